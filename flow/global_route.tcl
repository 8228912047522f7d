# Global routing

source flow/common.tcl
source flow/route_common.tcl

set ::clock_tree_built 1
read_stage_corners clock_tree
release_scan_enable
require_placed
set reports $flow_dir/reports
set_placement_padding -masters $tie_cell -left 1 -right 1

# Hold back lower-layer capacity for pin access
# This is less than the placement's trial route holds back. With as much, short
# nets went to met3 and met4 or round detours that detailed routing draws on
# met1 and met2, and the estimate ran pessimistic on the array's deep paths.
# A release's settings may give others (GLOBAL_ROUTE_ADJUSTMENTS, layer and value pairs).
set adjustments {met1 0.30 met2 0.25 met3 0.1}
if {[info exists ::env(GLOBAL_ROUTE_ADJUSTMENTS)] && $::env(GLOBAL_ROUTE_ADJUSTMENTS) ne ""} {
  set adjustments $::env(GLOBAL_ROUTE_ADJUSTMENTS)
}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
# The router writes its congestion report only where overflow is left, so an
# earlier run's report is removed first. It does not stop on overflow: the final
# congestion table, printed after the last pass, is checked before detailed routing.
file delete -force $reports/global_route_congestion.rpt
global_route -congestion_report_file $reports/global_route_congestion.rpt

# Repair on the global routes, rerouting the nets touched; the SRAM clock
# delays are checked again on the routed clock wires first, and slew is
# repaired with test_mode free as in the clock tree stage
estimate_parasitics -global_routing
global_route -start_incremental
delay_sram_clocks global_route global_routing
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -verbose

# Reroute around what overflow is left, in as many more passes as the release's
# settings give (GLOBAL_ROUTE_PASSES); each pass reroutes the nets at the overflow
# with their neighbours and prints the router's final congestion report again
set passes 0
if {[info exists ::env(GLOBAL_ROUTE_PASSES)] && $::env(GLOBAL_ROUTE_PASSES) ne ""} {
  set passes $::env(GLOBAL_ROUTE_PASSES)
}
for {set pass 1} {$pass <= $passes} {incr pass} {
  global_route -start_incremental
  global_route -end_incremental -verbose
}
check_placement -verbose
require_placed

# Repair antennas on the routes, SRAM inputs included, keeping 30% below the ratio
repair_antennas $antenna_cell -ratio_margin 30
check_antennas -report_file $reports/global_route_antennas.rpt
check_placement -verbose
global_connect
require_supplies

write_db $flow_dir/global_route.odb
write_guides $flow_dir/global_route.guide

# Report in the functional mode, with the test inputs held
read_sdc $::env(SDC)
estimate_parasitics -global_routing -spef_file $reports/global_route_estimate.spef
report_clock_trees global_route $reports/global_route_clocks.rpt
write_sram_clock_report $reports/global_route_sram_clock.rpt
report_corner_timing global_route $reports/global_route_summary.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 -corner slow > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 3 -corner fast > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_drv.rpt

# Write the estimated wire capacitance by layer, for correlation with extraction
sta::redirect_string_begin
report_wire_length -summary -global_route
set lengths [sta::redirect_string_end]
set rc_file [open $rc_script]
set rc_text [read $rc_file]
close $rc_file
set estimate [open $reports/global_route_layers.csv w]
puts $estimate "layer,wire_length_um,capacitance_per_um_pf,capacitance_pf"
foreach layer $signal_layers {
  if {![regexp "set_layer_rc -layer $layer -resistance \\S+ -capacitance (\\S+)" $rc_text -> per_um]} {
    error "no capacitance for $layer in $rc_script"
  }
  if {![regexp -line "^\\s*$layer\\s+(\[0-9.\]+)" $lengths -> length]} {
    error "no global-route wire length for $layer"
  }
  puts $estimate [format "%s,%.1f,%.6g,%.3f" $layer $length $per_um [expr {$length * $per_um}]]
  puts [format "global_route: %s %.0f um, %.1f pF estimated" $layer $length [expr {$length * $per_um}]]
}
close $estimate
puts $lengths
finish_stage global_route
