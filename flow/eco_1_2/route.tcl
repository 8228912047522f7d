# Routing of the changed nets in the metal layers alone

source flow/common.tcl
source flow/route_common.tcl
source flow/eco_1_2/eco_common.tcl

set ::clock_tree_built 1
read_eco_database $flow_dir/connect.odb
require_placed
set reports $flow_dir/reports
set block [ord::get_db_block]
set plan [read_plan $::env(ECO_PLAN)]
set cells_before [cell_signature]

set file [open $flow_dir/connect_nets.txt]
set touched [split [string trim [read $file]] \n]
close $file

# Keep every other net's wires, and the changed nets below met4
# The grid's straps and the upper layers stay as release 1.1 drew them, so
# the change needs no mask above met3.
set kept 0
set fixed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $touched [$net getName]] >= 0} {
    continue
  }
  set_dont_touch [$net getName]
  if {[$net getWireType] eq "ROUTED"} {
    $net setWireType FIXED
    lappend fixed $net
  }
  incr kept
}
route_nets_on_layers $touched $min_signal_layer met3
puts "route: [llength $touched] nets to route below met4, $kept nets keep their wires"

# Take the wires off the changed nets and route them again
global_route -start_incremental
set destroyed 0
foreach name $touched {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental
puts "route: $destroyed of [llength $touched] changed nets had wires"

# Antennas are cured by bridges in metal, never by a diode, which is a base-layer cell
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  {*}[metal_only_route_options] -output_drc $reports/route_drc.rpt -verbose 1
foreach net $fixed {
  $net setWireType ROUTED
}
set violations [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $violations antenna violations"

if {[cell_signature] ne $cells_before} {
  error "routing changed the cells"
}
require_supplies
check_placement -verbose
set drc [open $reports/route_drc.rpt]
puts "route: [regexp -all -line {^violation type:} [read $drc]] router violations"
close $drc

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
set leaf_nets [lsort -unique [lmap row $plan {dict get $row clock_net}]]
write_leaf_sink_report $leaf_nets $reports/route_leaf_sinks_after.csv
report_clock_trees route $reports/route_clocks.rpt
write_sram_clock_report $reports/route_sram_clock.rpt
report_corner_timing route $reports/route_summary.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 -corner slow > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 3 -corner fast > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.rpt
finish_stage route
