# Routed-timing ECO

source flow/common.tcl
source flow/route_common.tcl

set ::clock_tree_built 1
read_stage_corners detailed_route
release_scan_enable
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/detailed_route_$corner.spef
}
require_placed
set reports $flow_dir/reports
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]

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
set signatures_before [net_signatures]

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Free the rows, then repair slew, load, setup and hold on the extracted
# parasitics, slew with test_mode free as in the clock tree stage
remove_fillers
global_route -start_incremental

# Give the loads of a buffered constant net tie cells of their own
# Synthesis leaves one tie cell for each constant, and where placement put it
# far from its loads repair buffered the net: release 2.1's constant one runs
# 1.6 mm from the top edge through two buffers to the reset synchronizers and the
# ring's running and core_ready registers, and sign-off's extraction gives those
# D pins 0.518 ns of slew against the 0.5 ns limit; its constant zero runs through
# six buffers to 21 registers. Where a release's settings ask for it
# (TIE_AT_LOADS=1), each load of such a net gets a tie cell beside it, and the
# buffers, the diodes on their nets and the far tie cell are removed. The loads
# keep their value, so the function is unchanged.
proc constant_tree {net buffers_var diodes_var loads_var} {
  upvar 1 $buffers_var buffers $diodes_var diodes $loads_var loads
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::antenna_cell} {
      lappend diodes $inst
    } elseif {[string match *__buf_* $master]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          constant_tree [$output getNet] buffers diodes loads
        }
      }
    } else {
      lappend loads $iterm
    }
  }
}

set tied_loads 0
if {[info exists ::env(TIE_AT_LOADS)] && $::env(TIE_AT_LOADS) eq "1"} {
  set tie_master [[ord::get_db] findMaster $tie_cell]
  set far_ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_cell || [string match spare_* [$inst getName]]} {
      continue
    }
    foreach tie_iterm [$inst getITerms] {
      if {![$tie_iterm isOutputSignal] || [$tie_iterm getNet] eq "NULL"} {
        continue
      }
      set buffers {}
      set diodes {}
      set loads {}
      constant_tree [$tie_iterm getNet] buffers diodes loads
      if {[llength $buffers] > 0} {
        lappend far_ties [list $inst [[$tie_iterm getMTerm] getName] [$tie_iterm getNet] $buffers $diodes $loads]
      }
    }
  }
  foreach far_tie $far_ties {
    lassign $far_tie tie_inst port net buffers diodes loads
    foreach load $loads {
      set name eco_tie_$tied_loads
      set tie [odb::dbInst_create $block $tie_master $name]
      lassign [[$load getInst] getLocation] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${name}_net]
      $load disconnect
      $load connect $tie_net
      [$tie findITerm $port] connect $tie_net
      incr tied_loads
    }
    set dead_nets [list $net]
    foreach buffer $buffers {
      foreach output [$buffer getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend dead_nets [$output getNet]
        }
      }
    }
    puts "eco: [$tie_inst getName]/$port: [llength $loads] loads tied beside them;\
      [llength $buffers] buffers and [llength $diodes] diodes removed"
    foreach inst [concat $buffers $diodes [list $tie_inst]] {
      odb::dbInst_destroy $inst
    }
    foreach dead $dead_nets {
      if {[llength [$dead getITerms]] != 0} {
        error "eco: constant net [$dead getName] still has pins after its loads were tied"
      }
      odb::dbNet_destroy $dead
    }
  }
}
puts "eco: $tied_loads loads of buffered constant nets given their own tie cells"

# Sharpen each SRAM clock pin that its delay cell drives too slowly
# Repair leaves clock nets alone, and the longest delay cells give the SRAM clock
# pins up to 0.18 ns of slew at ss once routed, over the 0.15 ns that the pins are
# held to. A clock buffer between the delay cell and the pin restores the edge and
# only adds to the pin's lag behind its capture registers.
set sram_clock_slew_limit 0.135
set sharpened 0
foreach macro [sram_instances] {
  foreach clock_pin {clk0 clk1} {
    set pin $macro/$clock_pin
    set slew [sram_pin_slew [get_pins $pin] slow]
    if {$slew <= $sram_clock_slew_limit} {
      continue
    }
    set name [string map {. _} [file rootname $macro]]_${clock_pin}_sharpen
    set buffer [insert_buffer -buffer_cell [lindex $clock_tree_buffers 0] -load_pins [get_pins $pin] \
      -buffer_name $name -net_name ${name}_net]
    set_dont_touch $buffer
    incr sharpened
    puts [format "eco: %s had %.3f ns of slew at ss, now driven by %s" $pin $slew [get_full_name $buffer]]
  }
}
puts "eco: $sharpened SRAM clock pins given a clock buffer"
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup

# Repair hold to the ECO's margin, or to a release's own (ECO_HOLD_MARGIN), and
# where a release's settings ask for it (ECO_SLEW_AFTER_HOLD=1) repair slew and
# hold once more: a single-drive hold buffer that hold repair put on a 300 um
# net drove it with 0.74 ns of slew at ss against 0.5 (R31)
set hold_margin 0.05
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists ::env(ECO_SLEW_AFTER_HOLD)] && $::env(ECO_SLEW_AFTER_HOLD) eq "1"} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -hold -hold_margin $hold_margin
}

# Legalize with the cells that repair left alone held where they stand, so
# that only new and resized cells move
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

# Remove the wires of every net whose pins changed or moved, so that they are routed again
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
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# Refill the rows, then route the changed nets
filler_placement [concat [lreverse $decap_cells] [lreverse $filler_cells]]
global_connect
require_supplies
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $reports/eco_drc.rpt -verbose 1

# Repair antennas that the router's check finds and route again, a few rounds at most
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $reports/eco_antennas.rpt]
  puts "eco: $violations antenna violations after round $round"
  if {$violations == 0} {
    break
  }
  repair_antennas $antenna_cell -ratio_margin 30
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $reports/eco_drc.rpt -verbose 1
}

# Check antennas as sign-off does, protect what it finds with diodes and route again
# Each round doubles the diodes at a pin that is still violated, since a long tie
# net of release 2.1 needed more than a dozen; a release's settings may allow more
# rounds (ANTENNA_DIODE_ROUNDS)
set diode_rounds 3
if {[info exists ::env(ANTENNA_DIODE_ROUNDS)] && $::env(ANTENNA_DIODE_ROUNDS) ne ""} {
  set diode_rounds $::env(ANTENNA_DIODE_ROUNDS)
}
for {set round 1} {[repair_antennas_as_signoff eco [expr {1 << ($round - 1)}]] > 0} {incr round} {
  if {$round > $diode_rounds} {
    error "antenna violations remain after $diode_rounds rounds of diodes"
  }
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $reports/eco_drc.rpt -verbose 1
}

global_connect
require_supplies
check_placement -verbose

set drc [open $reports/eco_drc.rpt]
puts "eco: [regexp -all -line {^violation type:} [read $drc]] router violations"
close $drc

# Save before extraction, which drops the router's patches
write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def

# Extract each corner again and report in the functional mode
foreach {corner rules} [list slow $rcx_rules_max fast $rcx_rules_min] {
  extract_parasitics -ext_model_file $rules
  write_spef $flow_dir/eco_$corner.spef
}
read_sdc $::env(SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/eco_$corner.spef
}
report_clock_trees eco $reports/eco_clocks.rpt
write_sram_clock_report $reports/eco_sram_clock.rpt
write_sram_pin_slew_report eco $reports/eco_sram_pins.rpt
report_corner_timing eco $reports/eco_summary.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 -corner slow > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 3 -corner fast > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv.rpt
finish_stage eco
