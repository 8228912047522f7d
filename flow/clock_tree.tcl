# Clock tree

source flow/common.tcl
source flow/route_common.tcl

read_stage_corners detail_place
release_scan_enable
require_legal_macros
require_supplies
set reports $flow_dir/reports
set_placement_padding -masters $tie_cell -left 1 -right 1

# Put a buffer at every port, so that no port net reaches logic across the die;
# buffer_ports passes over test_mode, which the constraints hold at 0
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets test_mode] \
  -buffer_name test_mode_input -net_name test_mode_buffered
detailed_placement
estimate_parasitics -placement

# Build both trees from the clock cell list
# The SRAM clock pins are sinks of the core_clk tree like the registers.
# A buffer every 600 um at most keeps the ring_clk branch to the synchronizers in
# the core within the slew limit once it is routed. The slew bound is at the slow
# corner; 0.2 ns there left 72 leaves of the gated array clock at 152 ps at the
# typical corner once routed, over the 150 ps that sign-off allows.
# The builder taps each clock gate at the full depth of the tree and then delays
# the ungated registers to match the gated branch behind it. Allowed to copy
# gates, it splits the three small ones and taps the array's and backtrace's
# gates higher, which shortens the whole tree by about 0.9 ns at the slow corner.
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf [lindex $clock_tree_buffers end] \
  -distance_between_buffers 600 {*}[clock_tree_tool_options 0.2 0.15]
report_cts -out_file $reports/clock_tree_cts.rpt

# Time the tree from here on, with port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
release_scan_enable
estimate_parasitics -placement

# Delay each SRAM clock pin that arrives before its capture registers
delay_sram_clocks clock_tree placement

# Repair slew and load with test_mode free as well, since its net switches in
# test, then setup and hold at both corners with test_mode held again
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup
repair_timing -hold -hold_margin 0.05

# Legalize the new cells
detailed_placement
check_placement -verbose
require_placed
global_connect
require_supplies

write_db $flow_dir/clock_tree.odb

# Report in the functional mode, with the test inputs held as sign-off holds them
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_trees clock_tree $reports/clock_tree_clocks.rpt
write_sram_clock_report $reports/clock_tree_sram_clock.rpt
write_sram_pin_slew_report clock_tree $reports/clock_tree_sram_pins.rpt
report_corner_timing clock_tree $reports/clock_tree_summary.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 -corner slow > $reports/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 3 -corner fast > $reports/clock_tree_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_tree_drv.rpt
report_design_area
finish_stage clock_tree
