# Global placement

source flow/common.tcl

# Leave scan_en and test_mode free, so that repair buffers the scan enable
# and sees the shift paths
set free_test_inputs 1
read_stage scan_swap
require_legal_macros
require_supplies

# Place for timing
# A density of 0.6 left the add-compare-select loop more slack than 0.5 or
# 0.7, and congestion stays light without routability-driven placement. A
# release's settings may give another (GLOBAL_PLACE_DENSITY).
set density 0.6
if {[info exists ::env(GLOBAL_PLACE_DENSITY)] && $::env(GLOBAL_PLACE_DENSITY) ne ""} {
  set density $::env(GLOBAL_PLACE_DENSITY)
}
set options {}
if {[info exists ::env(GLOBAL_PLACE_ROUTABILITY)] && $::env(GLOBAL_PLACE_ROUTABILITY)} {
  lappend options -routability_driven
}
global_placement -timing_driven -density $density {*}$options
require_placed

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
require_placed

# Report placed timing at the slow corner
set reports $flow_dir/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/global_place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/global_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_place_drv.rpt
report_wns -digits 3
report_tns -digits 3
report_design_area
puts [format "global_place: worst slack %.3f ns, total negative slack %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_db $flow_dir/global_place.odb
