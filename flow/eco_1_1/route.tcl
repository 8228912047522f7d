# Routing of the changed nets

source flow/common.tcl
source flow/route_common.tcl
source flow/eco_1_1/eco_common.tcl

set ::clock_tree_built 1
read_eco_database $flow_dir/spares.odb
require_placed
set reports $flow_dir/reports
set block [ord::get_db_block]

# Nets whose pins changed or moved in the patch and the spare cells
set touched {}
foreach stage {patch spares} {
  set file [open $flow_dir/${stage}_nets.txt]
  foreach name [split [string trim [read $file]] \n] {
    lappend touched $name
  }
  close $file
}
set touched [lsort -unique $touched]

# Take the wires off those nets and route them again over the global routes of the rest
global_route -start_incremental
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the layout"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental
puts "route: [llength $touched] nets to route, $destroyed of them had wires"

# Fill what the new cells left of the row space
filler_placement [concat [lreverse $decap_cells] [lreverse $filler_cells]]
global_connect
require_supplies
check_placement -verbose

detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

# Repair antennas that the router's check finds and route again, a few rounds at most
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $reports/route_antennas.rpt]
  puts "route: $violations antenna violations after round $round"
  if {$violations == 0} {
    break
  }
  repair_antennas $antenna_cell -ratio_margin 30
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $reports/route_drc.rpt -verbose 1
}

# Check antennas as sign-off does, protect what it finds with diodes and route again
for {set round 1} {[repair_antennas_as_signoff route] > 0} {incr round} {
  if {$round > 3} {
    error "antenna violations remain after three rounds of diodes"
  }
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $reports/route_drc.rpt -verbose 1
}

global_connect
require_supplies
check_placement -verbose
require_placed

set drc [open $reports/route_drc.rpt]
puts "route: [regexp -all -line {^violation type:} [read $drc]] router violations"
close $drc

# Save before extraction, which drops the router's patches
write_db $flow_dir/route.odb
write_def $flow_dir/route.def

# Extract each corner and report in the functional mode
foreach {corner rules} [list slow $rcx_rules_max fast $rcx_rules_min] {
  extract_parasitics -ext_model_file $rules
  write_spef $flow_dir/route_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/route_$corner.spef
}
report_clock_trees route $reports/route_clocks.rpt
write_sram_clock_report $reports/route_sram_clock.rpt
report_corner_timing route $reports/route_summary.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 -corner slow > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 3 -corner fast > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.rpt
finish_stage route
