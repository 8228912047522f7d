# Routed clock skew ECO

source flow/common.tcl
source flow/route_common.tcl

# Take the routed layout of the stage before, with its extraction
set source_stage $::env(CLOCK_SKEW_FROM)
set stage $::env(STAGE)
set ::clock_tree_built 1
read_stage_corners $source_stage
release_scan_enable
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/${source_stage}_$corner.spef
}
require_placed
set reports $flow_dir/reports
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]
set macros [sram_instances]

# The tree is balanced on estimates, and routed it comes out with the north
# branches early and the gated branches along the south band late (R31). The
# stage resizes clock buffers on the extracted wires, which a resized cell keeps,
# and puts a delay cell before a leaf that is still early by more than a cell's
# delay, then routes the changed nets again. It aims below the release's skew
# target (CLOCK_SKEW_TARGET) and keeps every delayed register 0.03 ns under the
# latest arrival, since the new wires of a changed cell moved arrivals by up to
# 0.04 ns in trials. A second pass on its own result made the skew worse, as the
# cells it changed again were timed on wires that routing then replaced.
set skew_target $::env(CLOCK_SKEW_TARGET)
set guard 0.03
set delay_cell sky130_fd_sc_hd__clkbuf_2

# Clock slew at the slow corner that a smaller leaf buffer may give its registers
# Sign-off holds clock slew to 150 ps at the typical corner, about 0.2 ns at ss.
set leaf_slew_limit 0.17

# Describe each signal net by its pins, their cells and places
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

# Group the core_clk registers by the clock buffer that drives them
proc leaf_arrivals {} {
  global macros clock_tree_buffers
  set leaves [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_full_name [get_property $pin instance]] in $macros} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set buffer [get_property $driver instance]
    set key [expr {[get_property $buffer ref_name] in $clock_tree_buffers ? [get_full_name $buffer] : "-"}]
    dict lappend leaves $key [get_property $pin arrival_max_rise]
  }
  return $leaves
}

proc leaf_sinks {buffer} {
  return [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/X]] -filter "direction == input"]
}

# Check a leaf against the latest arrival and the slew limit, and every SRAM
# clock pin against the lag that it had
proc leaf_fits {buffer latest} {
  global leaf_slew_limit lag_floor
  foreach sink [leaf_sinks $buffer] {
    if {[get_property $sink arrival_max_rise] > $latest || [get_property $sink slew_max] > $leaf_slew_limit} {
      return 0
    }
  }
  dict for {pin floor} $lag_floor {
    if {[sram_clock_lag $pin] < $floor - 0.001} {
      return 0
    }
  }
  return 1
}

proc leaf_first {buffer} {
  return [tcl::mathfunc::min {*}[lmap sink [leaf_sinks $buffer] {get_property $sink arrival_max_rise}]]
}

# Measure the registers
set leaves [leaf_arrivals]
set arrivals [concat {*}[dict values $leaves]]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
puts [format "%s: core_clk registers at ss from %.3f to %.3f ns (skew %.3f), target %.3f ns" \
  $stage $earliest $latest [expr {$latest - $earliest}] $skew_target]

set lag_floor [dict create]
foreach macro $macros {
  foreach clock_pin {clk0 clk1} {
    dict set lag_floor $macro/$clock_pin [expr {min([sram_clock_lag $macro/$clock_pin], $sram_lag_margin)}]
  }
}

set signatures_before [net_signatures]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# Find the registers below each clock cell
proc clock_input {inst} {
  set pin A
  if {[get_property $inst ref_name] eq $::clock_gate_cell} {
    set pin CLK
  }
  return [get_pins -quiet [get_full_name $inst]/$pin]
}
set below [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_full_name [get_property $pin instance]] in $macros} {
    continue
  }
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set inst [get_property $driver instance]
    dict lappend below [get_full_name $inst] $pin
    set input [clock_input $inst]
    if {$input eq ""} {
      break
    }
    set net [get_nets -of_objects $input]
  }
}
proc branch_span {inst} {
  set arrivals [lmap pin [dict get $::below $inst] {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Check a branch's registers against the latest arrival and the slew limit, and
# every SRAM clock pin against the lag that it had
proc branch_fits {inst latest} {
  global leaf_slew_limit lag_floor
  foreach pin [dict get $::below $inst] {
    if {[get_property $pin arrival_max_rise] > $latest + 0.001 || [get_property $pin slew_max] > $leaf_slew_limit} {
      return 0
    }
  }
  dict for {pin floor} $lag_floor {
    if {[sram_clock_lag $pin] < $floor - 0.001} {
      return 0
    }
  }
  return 1
}

# Take the clock buffers from the root down
set buffers {}
dict for {inst pins} $below {
  set db_inst [$block findInst [string map {\\ {}} $inst]]
  if {[get_property [get_cells $inst] ref_name] in $clock_tree_buffers && $db_inst ne "NULL" && ![$db_inst isDoNotTouch]} {
    lappend buffers [list $inst [get_property [clock_input [get_cells $inst]] arrival_max_rise]]
  }
}
set buffers [lmap item [lsort -real -index 1 $buffers] {lindex $item 0}]

# Speed up each branch that is late as a whole by a larger buffer at its root,
# where that brings its latest register earlier and no other register later
set upsized 0
foreach inst $buffers {
  lassign [branch_span $inst] low high
  set master [get_property [get_cells $inst] ref_name]
  set size [lsearch -exact $clock_tree_buffers $master]
  if {$size == [llength $clock_tree_buffers] - 1 || $low < $latest - 0.5 * $skew_target} {
    continue
  }
  set best $master
  set best_high $high
  foreach larger [lrange $clock_tree_buffers [expr {$size + 1}] end] {
    replace_cell [get_cells $inst] $larger
    set now [lindex [branch_span $inst] 1]
    set overall [tcl::mathfunc::max {*}[concat {*}[dict values [leaf_arrivals]]]]
    if {$now < $best_high - 0.002 && $overall <= $latest} {
      set best $larger
      set best_high $now
    }
  }
  replace_cell [get_cells $inst] $best
  if {$best ne $master} {
    incr upsized
    puts [format "%s: %s, registers %.3f to %.3f ns, now %s, latest of them %.3f ns" $stage $inst $low $high $best $best_high]
  }
}
set latest [tcl::mathfunc::max {*}[concat {*}[dict values [leaf_arrivals]]]]
puts [format "%s: %d clock buffers of late branches made larger, latest register %.3f ns" $stage $upsized $latest]

# Slow down each branch that is early as a whole by a smaller buffer at its
# root, from the root down; resizing keeps the extracted wires, so each step is
# timed as it will be routed
set downsized 0
foreach inst $buffers {
  lassign [branch_span $inst] low high
  if {$latest - $low <= $skew_target} {
    continue
  }
  set master [get_property [get_cells $inst] ref_name]
  set size [lsearch -exact $clock_tree_buffers $master]
  set best $master
  set best_low $low
  foreach smaller [lreverse [lrange $clock_tree_buffers 0 [expr {$size - 1}]]] {
    replace_cell [get_cells $inst] $smaller
    if {![branch_fits $inst [expr {$latest - $guard}]]} {
      break
    }
    set now [lindex [branch_span $inst] 0]
    if {$now > $best_low + 0.002} {
      set best $smaller
      set best_low $now
    }
  }
  replace_cell [get_cells $inst] $best
  if {$best ne $master} {
    incr downsized
    lassign [branch_span $inst] new_low new_high
    puts [format "%s: %s, registers %.3f to %.3f ns, now %s, %.3f to %.3f ns" $stage $inst $low $high $best $new_low $new_high]
  }
}
puts "$stage: $downsized clock buffers of early branches made smaller"

set leaves [leaf_arrivals]

# Slow each leaf that is still early down, by a smaller leaf buffer or else by
# a delay cell at its input
set changed 0
set cell_count 0
dict for {buffer leaf} $leaves {
  if {$buffer eq "-"} {
    continue
  }
  set first [tcl::mathfunc::min {*}$leaf]
  if {$latest - $first <= $skew_target} {
    continue
  }
  set input [get_pins $buffer/A]
  set choice {}
  set original [get_property [get_cells $buffer] ref_name]
  set best $original
  foreach master [lrange $clock_tree_buffers 0 [expr {[lsearch -exact $clock_tree_buffers $original] - 1}]] {
    replace_cell [get_cells $buffer] $master
    if {[leaf_fits $buffer $latest]} {
      set best $master
      break
    }
  }
  replace_cell [get_cells $buffer] $best
  if {$best ne $original} {
    set choice $best
  }
  if {$latest - [leaf_first $buffer] > $skew_target} {
    set name clock_skew_$cell_count
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins $input -buffer_name $name -net_name ${name}_net]
    if {[leaf_fits $buffer [expr {$latest - $guard}]]} {
      set_dont_touch $cell
      incr cell_count
      set choice "$best behind $delay_cell"
    } else {
      set cell_name [get_full_name $cell]
      if {[llength [get_cells $cell_name]] != 1} {
        error "$stage: cannot find the delay cell $cell_name again"
      }
      remove_buffers $cell_name
    }
  }
  if {$choice ne {}} {
    incr changed
    puts [format "%s: %s, registers from %.3f ns, now %s from %.3f ns" $stage $buffer $first $choice [leaf_first $buffer]]
  }
}
puts "$stage: $changed leaf buffers of core_clk changed, $cell_count delay cells in all"

# Repair setup and hold, then the slew that a hold buffer on a long net leaves
# (a single-drive hold buffer gave 0.74 ns over 300 um, R31), and hold again
# The hold margin is above the ECO's 0.05 ns: with it, sign-off read the worst
# hold path of this stage's layout 0.026 ns below the flow's own figure, and
# 0.009 ns below layout B's, so the stage gave up hold for skew (R31).
set hold_margin 0.08
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin

# Legalize with the cells that were not changed held where they stand
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
      [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
require_placed

# Route the nets whose pins changed or moved again
set rerouted 0
dict for {name signature} [net_signatures] {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $signature} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "$stage: $rerouted nets to route again"
global_route -end_incremental
filler_placement [concat [lreverse $decap_cells] [lreverse $filler_cells]]
global_connect
require_supplies
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $reports/${stage}_drc.rpt -verbose 1

# Repair antennas as the ECO does
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $reports/${stage}_antennas.rpt]
  puts "$stage: $violations antenna violations after round $round"
  if {$violations == 0} {
    break
  }
  repair_antennas $antenna_cell -ratio_margin 30
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $reports/${stage}_drc.rpt -verbose 1
}
set diode_rounds 3
if {[info exists ::env(ANTENNA_DIODE_ROUNDS)] && $::env(ANTENNA_DIODE_ROUNDS) ne ""} {
  set diode_rounds $::env(ANTENNA_DIODE_ROUNDS)
}
for {set round 1} {[repair_antennas_as_signoff $stage [expr {1 << ($round - 1)}]] > 0} {incr round} {
  if {$round > $diode_rounds} {
    error "antenna violations remain after $diode_rounds rounds of diodes"
  }
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $reports/${stage}_drc.rpt -verbose 1
}
global_connect
require_supplies
check_placement -verbose

set drc [open $reports/${stage}_drc.rpt]
puts "$stage: [regexp -all -line {^violation type:} [read $drc]] router violations"
close $drc

# Save before extraction, which drops the router's patches
write_db $flow_dir/$stage.odb
write_def $flow_dir/$stage.def

# Extract each corner again and report in the functional mode
foreach {corner rules} [list slow $rcx_rules_max fast $rcx_rules_min] {
  extract_parasitics -ext_model_file $rules
  write_spef $flow_dir/${stage}_$corner.spef
}
read_sdc $::env(SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/${stage}_$corner.spef
}
set arrivals [concat {*}[dict values [leaf_arrivals]]]
puts [format "%s: routed, core_clk registers at ss from %.3f to %.3f ns (skew %.3f)" $stage \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
report_clock_trees $stage $reports/${stage}_clocks.rpt
write_sram_clock_report $reports/${stage}_sram_clock.rpt
write_sram_pin_slew_report $stage $reports/${stage}_sram_pins.rpt
report_corner_timing $stage $reports/${stage}_summary.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 -corner slow > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 3 -corner fast > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
finish_stage $stage
