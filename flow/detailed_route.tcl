# Detailed routing

source flow/common.tcl
source flow/route_common.tcl

set ::clock_tree_built 1
read_stage_corners global_route
require_placed
set reports $flow_dir/reports

# Fill the free row space with decoupling cells, and the gaps too narrow for
# them with filler cells, ahead of routing; decoupling cells laid after routing
# can break spacing to the wires
filler_placement [concat [lreverse $decap_cells] [lreverse $filler_cells]]
global_connect
require_supplies
check_placement -verbose

# Route on met1 to met4
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $reports/detailed_route_drc.rpt -verbose 1

# Repair antennas that the router's check finds and route again, a few rounds at most
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $reports/detailed_route_antennas.rpt]
  puts "detailed_route: $violations antenna violations after round $round"
  if {$violations == 0} {
    break
  }
  repair_antennas $antenna_cell -ratio_margin 30
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $reports/detailed_route_drc.rpt -verbose 1
}

# Check antennas as sign-off does, protect what it finds with diodes and route again
# Each round doubles the diodes at a pin that is still violated, since a long tie
# net of release 2.1 needed more than a dozen; a release's settings may allow more
# rounds (ANTENNA_DIODE_ROUNDS)
set diode_rounds 3
if {[info exists ::env(ANTENNA_DIODE_ROUNDS)] && $::env(ANTENNA_DIODE_ROUNDS) ne ""} {
  set diode_rounds $::env(ANTENNA_DIODE_ROUNDS)
}
for {set round 1} {[repair_antennas_as_signoff detailed_route [expr {1 << ($round - 1)}]] > 0} {incr round} {
  if {$round > $diode_rounds} {
    error "antenna violations remain after $diode_rounds rounds of diodes"
  }
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $reports/detailed_route_drc.rpt -verbose 1
}

# Check the cells that antenna repair added
global_connect
require_supplies
check_placement -verbose
require_placed

# Count the router's violations
set drc [open $reports/detailed_route_drc.rpt]
set router_violations [regexp -all -line {^violation type:} [read $drc]]
close $drc
puts "detailed_route: $router_violations router violations"

# Save before extraction, which drops the router's patches
write_db $flow_dir/detailed_route.odb
write_def $flow_dir/detailed_route.def

# Extract each corner with the kit's rules and time on the result
foreach {corner rules} [list slow $rcx_rules_max fast $rcx_rules_min] {
  extract_parasitics -ext_model_file $rules
  write_spef $flow_dir/detailed_route_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/detailed_route_$corner.spef
}

# Report in the functional mode, with the test inputs held
report_clock_trees detailed_route $reports/detailed_route_clocks.rpt
write_sram_clock_report $reports/detailed_route_sram_clock.rpt
report_corner_timing detailed_route $reports/detailed_route_summary.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 -corner slow > $reports/detailed_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 3 -corner fast > $reports/detailed_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/detailed_route_drv.rpt
report_wire_length -summary -detailed_route
finish_stage detailed_route
