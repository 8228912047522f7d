# Clock tree and routing procs

set stage_start [clock seconds]

# Extraction rules of the kit, maximum for the slow corner and minimum for the fast
set kit_dir [file dirname [file dirname [file dirname [file dirname $tech_lef]]]]
set rcx_rules_dir $kit_dir/libs.tech/openlane
set rcx_rules_max $rcx_rules_dir/rules.openrcx.[file tail $kit_dir].max.calibre
set rcx_rules_nom $rcx_rules_dir/rules.openrcx.[file tail $kit_dir].nom.calibre
set rcx_rules_min $rcx_rules_dir/rules.openrcx.[file tail $kit_dir].min.calibre

# Read a stage's database with the slow and fast views as two corners
# The SRAM has only its typical view, which both corners read.
proc read_stage_corners {stage} {
  global flow_dir tech_dir liberty_slow liberty_fast sram_liberty dont_use_cells
  global min_signal_layer max_signal_layer rc_script
  define_corners slow fast
  read_db $flow_dir/$stage.odb
  read_liberty -corner slow $liberty_slow
  read_liberty -corner slow $sram_liberty
  read_liberty -corner fast $liberty_fast
  read_liberty -corner fast $sram_liberty
  read_sdc $::env(SDC)
  source $rc_script
  set_routing_layers -signal $min_signal_layer-$max_signal_layer {*}[clock_trunk_range]
  route_gate_feeds_as_trunk
  set_dont_use $dont_use_cells
}

# Hold the clock nets that feed clock gates to the trunk layers as well
# The router takes a net that reaches a clock gate's latch as a leaf net, so the
# nets from the tree to the SRAM port gates, which also feed leaf buffers and run
# up to 900 um to the north edge, went 60% on met2 (R31). The trunk is every
# clock net that reaches no register or macro clock pin, and each is given the
# trunk layers by name.
proc route_gate_feeds_as_trunk {} {
  if {![info exists ::env(CLOCK_TRUNK_LAYERS)] || $::env(CLOCK_TRUNK_LAYERS) eq ""} {
    return
  }
  lassign $::env(CLOCK_TRUNK_LAYERS) low high
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [string map {\\ {}} [get_full_name $pin]] 1
  }
  set gate_master [[ord::get_db] findMaster $::clock_gate_cell]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set feeds_gate 0
    set leaf 0
    foreach iterm [$net getITerms] {
      set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $clock_pins $pin]} {
        set leaf 1
        break
      }
      if {[[$iterm getInst] getMaster] eq $gate_master && [[$iterm getMTerm] getName] eq "CLK"} {
        set feeds_gate 1
      }
    }
    if {$feeds_gate && !$leaf} {
      lappend nets [$net getName]
    }
  }
  if {[llength $nets] > 0} {
    route_nets_on_layers $nets $low $high
  }
  puts "clock trunks: [llength $nets] nets that feed clock gates held to $low to $high"
}

# Give the clock trunks the layers of a release's settings (CLOCK_TRUNK_LAYERS,
# lowest and highest), or no range of their own where none are given
# The router's clock range binds only the clock nets that reach no register or
# macro clock pin, so the leaf nets keep every signal layer. The tree builder and
# the placement estimate price trunks on the layers that they will be routed on,
# so the same range also sets the tree stage's estimate of them, and the leaf
# nets' estimate stays as it was.
proc clock_trunk_range {} {
  global signal_layers
  if {![info exists ::env(CLOCK_TRUNK_LAYERS)] || $::env(CLOCK_TRUNK_LAYERS) eq ""} {
    return {}
  }
  set layers $::env(CLOCK_TRUNK_LAYERS)
  if {[llength $layers] != 2} {
    error "CLOCK_TRUNK_LAYERS must name the lowest and the highest trunk layer, not '$layers'"
  }
  lassign $layers low high
  set low_index [lsearch -exact $signal_layers $low]
  set high_index [lsearch -exact $signal_layers $high]
  if {$low_index < 0 || $high_index < 0} {
    error "CLOCK_TRUNK_LAYERS names a layer outside the signal layers $signal_layers: $layers"
  }
  if {$low_index >= $high_index} {
    error "CLOCK_TRUNK_LAYERS must go from a lower to a higher layer: $layers"
  }
  puts "clock trunks routed on $low to $high"
  return [list -clock $low-$high]
}

# Read the clock trunk wire table of a release's settings (CLOCK_TRUNK_RC), or
# none where it is not given. Gives each trunk layer with its slow values, which
# every corner takes as in the signal fit; a layer, line or value that does not
# fit the trunk range stops the stage.
proc clock_trunk_rc {} {
  global signal_layers
  if {![info exists ::env(CLOCK_TRUNK_RC)] || $::env(CLOCK_TRUNK_RC) eq ""} {
    return {}
  }
  set path $::env(CLOCK_TRUNK_RC)
  if {![info exists ::env(CLOCK_TRUNK_LAYERS)] || $::env(CLOCK_TRUNK_LAYERS) eq ""} {
    error "CLOCK_TRUNK_RC needs CLOCK_TRUNK_LAYERS, since its values hold for trunks on their own layers"
  }
  lassign $::env(CLOCK_TRUNK_LAYERS) low high
  set trunk_layers [lrange $signal_layers [lsearch -exact $signal_layers $low] [lsearch -exact $signal_layers $high]]
  if {![file isfile $path]} {
    error "no clock trunk wire table $path"
  }
  set table [open $path]
  set lines [split [string trim [read $table]] \n]
  close $table

  # Check the header and every row
  set rows [lsearch -all -inline -not -glob $lines #*]
  if {[lindex $rows 0] ne "corner,layer,kind,resistance_kohm,capacitance_pf,sample"} {
    error "$path does not start with the header of a wire table"
  }
  set values [dict create]
  foreach row [lrange $rows 1 end] {
    set fields [split $row ,]
    if {[llength $fields] != 6} {
      error "$path: unreadable line '$row'"
    }
    lassign $fields corner layer kind resistance capacitance sample
    if {$corner ni {slow fast} || $kind ne "wire" || $layer ni $trunk_layers} {
      error "$path: line '$row' is no trunk wire of $trunk_layers at the slow or fast corner"
    }
    foreach value [list $resistance $capacitance] {
      if {![string is double -strict $value] || $value <= 0.0} {
        error "$path: line '$row' holds a value that is no positive number"
      }
    }
    if {[dict exists $values $corner $layer]} {
      error "$path: $layer at the $corner corner is given twice"
    }
    dict set values $corner $layer [list $resistance $capacitance]
  }

  # Give the slow values of every trunk layer
  set layers {}
  foreach layer $trunk_layers {
    foreach corner {slow fast} {
      if {![dict exists $values $corner $layer]} {
        error "$path has no $layer wire at the $corner corner"
      }
    }
    lappend layers $layer {*}[dict get $values slow $layer]
  }
  return $layers
}

# Give the trunk layers the trunk table's values, for every corner
proc apply_clock_trunk_rc {layers} {
  foreach {layer resistance capacitance} $layers {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    puts [format "clock trunk wire on %s: %.4f ohm/um, %.4f fF/um" $layer [expr {$resistance * 1e3}] [expr {$capacitance * 1e3}]]
  }
}

# Take the case analysis off scan_en, so that repair buffers the scan enable
# and hold repair sees the shift paths. test_mode stays at 0.
proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Worst slack and total negative slack of one corner and side
proc corner_slack {corner side} {
  set paths [find_timing_paths -corner $corner -path_delay $side -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed $side path at the $corner corner"
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing [find_timing_paths -corner $corner -path_delay $side -slack_max 0.0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total [llength $failing]]
}

# Print setup and hold at both corners and write them to the stage's summary
proc report_corner_timing {stage file} {
  set summary [open $file w]
  puts $summary [format "%-6s %-5s %9s %11s %9s" corner check wns_ns tns_ns failing]
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      lassign [corner_slack $corner $side] worst total count
      puts $summary [format "%-6s %-5s %9.3f %11.3f %9d" $corner $check $worst $total $count]
      puts [format "%s: %s %s worst slack %.3f ns, total negative slack %.3f ns, %d failing endpoints" \
        $stage $corner $check $worst $total $count]
    }
  }
  close $summary
}

# Find the SRAM instances and the capture registers of each wrapper
proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 6} {
    error "expected six SRAMs, found [llength $found]"
  }
  return [lsort $found]
}

proc capture_registers {macro} {
  set wrapper [string range $macro 0 [expr {[string last . $macro] - 1}]]
  set registers [get_cells -quiet -regexp "[string map {. \\.} $wrapper]\\.p\[01\]_read_data.*"]
  if {[llength $registers] == 0} {
    error "SRAM $macro has no capture registers"
  }
  return $registers
}

# Give the latest capture register clock pin of a macro, and its arrival
# Arrivals are the timer's extremes for a pin: late ones at the slow corner
# (property arrival_max_rise) and early ones at the fast corner (arrival_min_rise).
proc latest_capture {macro property} {
  set latest {}
  set latest_arrival -1e9
  foreach register [capture_registers $macro] {
    set pin [get_pins [get_full_name $register]/CLK]
    set arrival [get_property $pin $property]
    if {$arrival > $latest_arrival} {
      set latest [get_full_name $pin]
      set latest_arrival $arrival
    }
  }
  return [list $latest $latest_arrival]
}

# Delay each SRAM clock pin until it arrives after its wrapper's capture
# registers, at both corners and by at least the margin. The kit's model drives
# dout unknown 1 ns after the rising edge and the Liberty has no such arc, so a
# macro clocked early would fail in silicon with clean timing reports. A pin
# that leads gets one clock cell beside it, lengthened step by step; a later
# stage lengthens it again where its own wires call for that. The delay cells
# are the double-drive ones, since the single ones gave the SRAM clock pins up to
# 0.22 ns of slew at the slow corner, over the 0.15 ns that the pins are held to.
set sram_delay_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
set sram_lag_margin 0.1

proc sram_clock_lag {pin} {
  set macro [file dirname $pin]
  set lags {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set register_arrival [lindex [latest_capture $macro $property] 1]
    lappend lags [expr {[get_property [get_pins $pin] $property] - $register_arrival}]
  }
  return [tcl::mathfunc::min {*}$lags]
}

proc delay_sram_clocks {stage parasitics} {
  global sram_delay_cells sram_lag_margin
  set delayed 0
  foreach macro [sram_instances] {
    set wrapper [file rootname $macro]
    foreach clock_pin {clk0 clk1} {
      set pin $macro/$clock_pin
      set lag [sram_clock_lag $pin]
      if {$lag >= $sram_lag_margin} {
        puts [format "%s: %s arrives %.3f ns after its capture registers" $stage $pin $lag]
        continue
      }

      # Find the pin's delay cell, or insert one
      set name [string map {. _} $wrapper]_${clock_pin}_delay
      set driver [get_property [get_pins -of_objects [get_property [get_pins $pin] net] -filter "direction == output"] instance]
      if {[string match ${name}* [get_full_name $driver]]} {
        set cell $driver
        unset_dont_touch $cell
        set step [lsearch -exact $sram_delay_cells [get_property $cell ref_name]]
      } else {
        set cell [insert_buffer -buffer_cell [lindex $sram_delay_cells 0] -load_pins [get_pins $pin] \
          -buffer_name $name -net_name ${name}_net]
        set step 0
      }
      estimate_parasitics -$parasitics

      # Lengthen it until the pin lags by the margin
      while {[set lag [sram_clock_lag $pin]] < $sram_lag_margin} {
        incr step
        if {$step >= [llength $sram_delay_cells]} {
          error [format "%s still arrives only %.3f ns after its capture registers" $pin $lag]
        }
        replace_cell $cell [lindex $sram_delay_cells $step]
        estimate_parasitics -$parasitics
      }
      set_dont_touch $cell
      incr delayed
      puts [format "%s: %s delayed by %s, now %.3f ns after its capture registers" \
        $stage $pin [get_property $cell ref_name] $lag]
    }
  }
  puts "$stage: $delayed SRAM clock pins given more delay"
}

# List the nets and pins that an antenna report marks as violated
proc read_antenna_report {file} {
  set pins {}
  set net {}
  set pin {}
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin {}
    }
    regexp {^\s+Pin:\s+(\S+)} $line -> pin
    if {[string match *VIOLATED* $line]} {
      if {$pin eq {}} {
        error "antenna report $file marks a violation outside any pin"
      }
      lappend pins [list [string map {\\ {}} $net] [string map {\\ {}} $pin]]
    }
  }
  close $report
  return [lsort -unique $pins]
}

# Put antenna diodes beside each violated pin, each in place of the nearest
# filler that is wide enough, and fill what is left over
proc place_antenna_diodes {stage pins {per_pin 1}} {
  global antenna_cell filler_cells
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  set diode_width [$diode_master getWidth]
  set count 0
  foreach item $pins {
    lassign $item net_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "antenna report names net $net_name, which the layout lacks"
    }
    set sink NULL
    foreach iterm [$net getITerms] {
      if {[string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] eq $pin_name} {
        set sink $iterm
      }
    }
    if {$sink eq "NULL"} {
      error "antenna report names pin $pin_name, which net $net_name lacks"
    }
    set box [$sink getBBox]
    set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set copy 0} {$copy < $per_pin} {incr copy} {
      set best NULL
      set best_distance 0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER" || [$master getWidth] < $diode_width} {
          continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
      if {$best eq "NULL"} {
        error "no room for an antenna diode beside $pin_name"
      }
      lassign [$best getLocation] x y
      set orient [$best getOrient]
      odb::dbInst_destroy $best
      set index 0
      while {[$block findInst ${stage}_antenna_diode_$index] ne "NULL"} {
        incr index
      }
      set diode [odb::dbInst_create $block $diode_master ${stage}_antenna_diode_$index]
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      incr count
    }
  }
  filler_placement $filler_cells
  global_connect
  return $count
}

# Check a routed layout's antennas in OpenROAD with the LEFs that sign-off
# reads, and put a diode at every pin that it finds violated; the layout tool's
# check, on the kit's LEFs, passes a few of them. Gives the diodes added.
proc repair_antennas_as_signoff {stage {per_pin 1}} {
  global flow_dir tech_dir
  set def $flow_dir/${stage}_antenna.def
  set report $flow_dir/reports/${stage}_antenna_check.rpt
  file delete -force $report
  write_def $def
  set log $flow_dir/reports/${stage}_antenna_check.log
  exec env TECH_DIR=$tech_dir ANTENNA_DEF=$def ANTENNA_REPORT=$report \
    openroad -no_splash -exit flow/antenna_check.tcl > $log 2>@1
  file delete $def
  set log_file [open $log]
  set found [regexp -line {^antenna_check: ([0-9]+) violations} [read $log_file] -> violations]
  close $log_file
  if {!$found || ![file exists $report]} {
    error "the antenna check did not finish, see $log"
  }
  set pins [read_antenna_report $report]
  if {$violations > 0 && [llength $pins] == 0} {
    error "the antenna check found $violations violations, and none could be read from $report"
  }
  puts "$stage: $violations antenna violations in the sign-off check, on [llength $pins] pins"
  if {[llength $pins] == 0} {
    return 0
  }
  global_route -start_incremental
  set added [place_antenna_diodes $stage $pins $per_pin]
  global_route -end_incremental
  return $added
}

# Write each SRAM clock pin's arrival against the latest capture register of its wrapper
proc write_sram_clock_report {file} {
  set report [open $file w]
  puts $report "# SRAM clock pins against the latest capture register, arrivals of the rising edge in ns"
  puts $report "# corner arrival pin pin_arrival register register_arrival lead"
  foreach {corner kind property} {slow late arrival_max_rise fast early arrival_min_rise} {
    foreach macro [sram_instances] {
      lassign [latest_capture $macro $property] register register_arrival
      foreach clock_pin {clk0 clk1} {
        set pin $macro/$clock_pin
        set pin_arrival [get_property [get_pins $pin] $property]
        puts $report [format "%s %s %s %.4f %s %.4f %.4f" $corner $kind $pin $pin_arrival \
          $register $register_arrival [expr {$register_arrival - $pin_arrival}]]
      }
    }
  }
  close $report
}

# Write the worst input slew of each SRAM pin class at the slow and fast corners
set sram_pin_classes {clocks {clk0 clk1} chip_selects {csb0 csb1} write_enables {web0}
  address {addr0* addr1*} data_in {din0*} mask {wmask0*}}

proc sram_pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
    error "unparsed slew report for [get_full_name $pin]: $text"
  }
  return [tcl::mathfunc::max $rise_max $fall_max]
}

proc write_sram_pin_slew_report {stage file} {
  global sram_pin_classes
  set report [open $file w]
  puts $report [format "%-6s %-14s %5s %9s %s" corner class pins worst_ns pin]
  foreach corner {slow fast} {
    foreach {class patterns} $sram_pin_classes {
      set count 0
      set worst 0.0
      set worst_pin {}
      foreach macro [sram_instances] {
        foreach pin [get_pins [lmap pattern $patterns {string cat $macro / $pattern}]] {
          incr count
          set slew [sram_pin_slew $pin $corner]
          if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
          }
        }
      }
      if {$count == 0} {
        error "no SRAM pin of class $class"
      }
      puts $report [format "%-6s %-14s %5d %9.3f %s" $corner $class $count $worst $worst_pin]
      puts [format "%s: SRAM %s at the %s corner, worst input slew %.3f ns (%s)" $stage $class $corner $worst $worst_pin]
    }
  }
  close $report
}

# Report each clock's insertion delay and skew over its register clock pins,
# late arrivals at the slow corner and early ones at the fast corner; the SRAM
# clock pins have a report of their own
proc report_clock_trees {stage file} {
  set report [open $file w]
  puts $report [format "%-9s %-6s %6s %12s %12s %9s" clock corner pins min_delay_ns max_delay_ns skew_ns]
  set macros [sram_instances]
  foreach clock {core_clk ring_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_full_name [get_property $pin instance]] ni $macros} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      error "clock $clock reaches no register"
    }
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      set arrivals [lmap pin $pins {get_property $pin $property}]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      puts $report [format "%-9s %-6s %6d %12.3f %12.3f %9.3f" $clock $corner [llength $pins] \
        $earliest $latest [expr {$latest - $earliest}]]
      puts [format "%s: %s at the %s corner, insertion delay %.3f to %.3f ns, skew %.3f ns" \
        $stage $clock $corner $earliest $latest [expr {$latest - $earliest}]]
    }
  }
  close $report
  report_clock_skew -digits 3 >> $file
  report_clock_latency -digits 3 >> $file
}

proc finish_stage {stage} {
  global stage_start
  puts [format "%s: finished in %d s" $stage [expr {[clock seconds] - $stage_start}]]
}
