# Detailed placement

source flow/common.tcl

# Take the stitched placement, or the stage that placed spare cells after it
set source_stage scan_stitch
if {[info exists ::env(DETAIL_PLACE_FROM)] && $::env(DETAIL_PLACE_FROM) ne ""} {
  set source_stage $::env(DETAIL_PLACE_FROM)
}
read_stage $source_stage
require_legal_macros
require_supplies

# Legalize, with room beside tie cells where they would break npc.2
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Repair setup on the legal placement where the release's settings ask for it
# Release 2.1's gated groups left an input port path 0.19 ns short of the
# placement's margin, which the tree stage's repair would mend only later.
# With PLACEMENT_REPAIR=few only the cells of failing paths change.
if {[info exists ::env(PLACEMENT_REPAIR)] && $::env(PLACEMENT_REPAIR) ne "" && $::env(PLACEMENT_REPAIR) ne "0"} {
  estimate_parasitics -placement
  if {$::env(PLACEMENT_REPAIR) eq "few"} {
    repair_timing -setup {*}[few_cell_repair_options]
  } else {
    repair_timing -setup
  }
  detailed_placement
}
optimize_mirroring
check_placement -verbose
require_placed

set reports $flow_dir/reports
write_db $flow_dir/detail_place.odb
write_def $flow_dir/detail_place.def

# Report utilization by macros, taps and logic
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set areas [dict create macro 0.0 tap 0.0 logic 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas macro [expr {[dict get $areas macro] + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set areas tap [expr {[dict get $areas tap] + $area}]
  } else {
    dict set areas logic [expr {[dict get $areas logic] + $area}]
  }
}
set utilization [open $reports/detail_place_utilization.rpt w]
puts $utilization [format "core          %10.0f um2" $core_area]
dict for {kind area} $areas {
  puts $utilization [format "%-13s %10.0f um2  %5.1f%%" $kind $area [expr {100.0 * $area / $core_area}]]
}
set total [expr {[dict get $areas macro] + [dict get $areas tap] + [dict get $areas logic]}]
puts $utilization [format "total         %10.0f um2  %5.1f%%" $total [expr {100.0 * $total / $core_area}]]
close $utilization
puts [format "detail_place: %.1f%% of the core used, %.1f%% by logic" [expr {100.0 * $total / $core_area}] \
  [expr {100.0 * [dict get $areas logic] / $core_area}]]
report_design_area

# Report placed timing at the slow corner, worst path of each class
estimate_parasitics -placement
set classes [list \
  "add-compare-select" [list -to [get_cells -regexp {u_array\..*cell\.value.*}]] \
  "pair scorer" [list -to [get_cells -regexp {u_array\.scorer.*}]] \
  "backtrace slot update" [list -to [get_cells -regexp {u_backtrace\.walk_.*}]] \
  "SRAM read" [list -from [get_cells -filter is_memory]] \
  "input port" [list -from [all_inputs -no_clocks]] \
  "output port" [list -to [all_outputs]] \
]
set timing $reports/detail_place_timing.rpt
set summary [open $reports/detail_place_classes.rpt w]
puts $summary [format "%-22s %8s  %s" class slack endpoint]
report_checks -path_delay max -group_path_count 5 -format end -digits 3 > $timing
foreach {class selection} $classes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$selection]
  if {[llength $paths] == 0} {
    error "no timed path in class $class"
  }
  set worst [lindex $paths 0]
  puts $summary [format "%-22s %8.3f  %s" $class [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
  puts "detail_place: worst $class path, slack [format %.3f [get_property $worst slack]] ns"
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 {*}$selection >> $timing
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/detail_place_drv.rpt
report_wns -digits 3
report_tns -digits 3

# Estimate congestion with a trial global route, after the database is saved
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
global_route -allow_congestion -congestion_report_file $reports/detail_place_congestion.rpt

# Draw the placement in OpenROAD from the DEF, since the layout tool draws none
exec env QT_QPA_PLATFORM=offscreen TECH_DIR=$tech_dir LAYOUT_DEF=$flow_dir/detail_place.def \
  LAYOUT_IMAGE=$reports/detail_place.png openroad -no_splash -exit flow/layout_image.tcl \
  > $reports/detail_place_image.log 2>@1
if {![file exists $reports/detail_place.png]} {
  error "no layout picture was written, see $reports/detail_place_image.log"
}
