# Third synchronizer stages from spare cells

source flow/common.tcl
source flow/route_common.tcl
source flow/eco_1_2/eco_common.tcl

set ::clock_tree_built 1
read_eco_database $::env(ECO_START_DB)
require_placed
set reports $flow_dir/reports
set block [ord::get_db_block]
set plan [read_plan $::env(ECO_PLAN)]
set cells_before [cell_signature]

# Record the clock sinks of the leaf nets that gain a pin, on the start's own wires
set start_dir [file dirname $::env(ECO_START_DB)]
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/final_$corner.spef
}
set leaf_nets [lsort -unique [lmap row $plan {dict get $row clock_net}]]
write_leaf_sink_report $leaf_nets $reports/connect_leaf_sinks_before.csv
puts "connect: [llength $leaf_nets] clock leaf nets gain a pin: [join $leaf_nets {, }]"

# Move one pin to a net, and note both nets as touched
# The spares are held by dont_touch since release 1.1; it is lifted for the edit
# and set again afterwards.
set touched {}
set held {}
proc release_cell {inst} {
  global held
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

proc move_pin {inst pin net} {
  global touched
  release_cell $inst
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched [$net getName]
}

# A spare's input must come off its cluster's tie net, and an output must be free
proc require_tied {inst pin tie} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $tie} {
    error "[$inst getName]/$pin is not on the tie net $tie"
  }
}

proc require_free {inst pin} {
  if {[[$inst findITerm $pin] getNet] ne "NULL"} {
    error "[$inst getName]/$pin is already connected"
  }
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet [db_name $name]] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $block [db_name $name]]
}

# Tie net of each spare, for spares outside the flip-flop's own cluster
foreach row $plan {
  foreach role {reset_repeater} {
    set name [dict get $row $role]
    if {$name ne ""} {
      set tie_net_of($name) [[[find_inst $name] findITerm A] getNet]
      set tie_net_of($name) [$tie_net_of($name) getName]
    }
  }
}

foreach row $plan {
  dict with row {}
  set old [find_inst $old_stage]
  set flop [find_inst $flop]
  set tie $tie_net
  set output [find_net $output_net]
  set reset_pin $flop_reset_pin
  foreach pin [list CLK D SCD SCE $reset_pin] {
    require_tied $flop $pin $tie
  }
  require_free $flop Q
  if {[llength [$output getBTerms]] > 0} {
    error "$output_net drives a port"
  }

  # The old last stage's loads move to the new stage's output
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $old} {
      lappend loads $iterm
    }
  }
  set stage_net [new_net $synchronizer.third_stage]
  foreach iterm $loads {
    release_cell [$iterm getInst]
    lappend touched [$output getName]
    $iterm disconnect
    $iterm connect $stage_net
  }
  lappend touched [$stage_net getName]

  # Data and scan input from the old last stage, inverted for a set flip-flop
  if {$kind eq "direct"} {
    set data $output
    move_pin $flop Q $stage_net
  } elseif {$kind eq "inverted"} {
    set in_inverter [find_inst $input_inverter]
    set out_inverter [find_inst $output_inverter]
    require_tied $in_inverter A $tie
    require_tied $out_inverter A $tie
    require_free $in_inverter Y
    require_free $out_inverter Y
    set data [new_net $synchronizer.third_stage_d_n]
    set stored [new_net $synchronizer.third_stage_n]
    move_pin $in_inverter A $output
    move_pin $in_inverter Y $data
    move_pin $flop Q $stored
    move_pin $out_inverter A $stored
    move_pin $out_inverter Y $stage_net
  } elseif {$kind eq "repeated"} {
    set buffer [find_inst $repeater]
    require_tied $buffer A $tie
    require_free $buffer X
    set data [new_net $synchronizer.third_stage_d]
    move_pin $buffer A $output
    move_pin $buffer X $data
    move_pin $flop Q $stage_net
  } else {
    error "unknown kind $kind for $synchronizer"
  }
  move_pin $flop D $data
  move_pin $flop SCD $data

  # Clock, reset and scan enable from nets of the old stage's sources
  move_pin $flop CLK [find_net $clock_net]
  if {$reset_repeater eq ""} {
    move_pin $flop $reset_pin [find_net $reset_net]
  } else {
    # A spare buffer beside the old stage's reset net drives the new stage's reset
    set buffer [find_inst $reset_repeater]
    require_tied $buffer A $tie_net_of($reset_repeater)
    require_free $buffer X
    set stage_reset [new_net $synchronizer.third_stage_reset]
    move_pin $buffer A [find_net $reset_net]
    move_pin $buffer X $stage_reset
    move_pin $flop $reset_pin $stage_reset
  }
  move_pin $flop SCE [find_net $scan_enable_net]
  puts [format "connect: %-30s %-8s %s after %s, clock %s, reset %s, scan enable %s, %d loads" \
    $synchronizer $kind [$flop getName] $old_stage $clock_net $reset_net $scan_enable_net [llength $loads]]
}

foreach inst [lsort -unique $held] {
  $inst setDoNotTouch 1
}

# Scan chains with the new stages
# Each new stage follows the old last stage in its chain. The chain is found by
# following scan inputs from the new stage to its scan_out port, and the report of
# the start's chains gets the new lengths, last registers and stitch wire.
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {first second} {
  lassign [centre $first] ax ay
  lassign [centre $second] bx by
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $dbu}]
}

# Next scan element after a flip-flop: {object chain}, where chain is set at a port.
# The path may branch through repair buffers and inverters, so every branch is searched.
proc next_in_chain {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  set found {}
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set following {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
          lappend found [list $bterm $chain]
        }
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [regexp {__sdf} [$master getName]]} {
          lappend found [list [$iterm getInst] {}]
        } elseif {$pin eq "A" && [regexp {__(buf|inv|clkbuf|clkinv|bufinv)_} [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        }
      }
    }
    set nets $following
  }
  if {[llength $found] != 1} {
    error "[llength $found] scan paths leave [$inst getName]"
  }
  return [lindex $found 0]
}

proc chain_of {inst} {
  set count 0
  while {$count < 2000} {
    lassign [next_in_chain $inst] next chain
    if {$chain ne {}} {
      return $chain
    }
    set inst $next
    incr count
  }
  error "no scan_out port within 2000 registers"
}

set chain_file [open $::env(SCAN_REPORT)]
set chain_lines [split [string trim [read $chain_file]] \n]
close $chain_file
array set chain_row {}
foreach line [lrange $chain_lines 1 end] {
  set chain_row([lindex $line 0]) $line
}
foreach row $plan {
  set old [find_inst [dict get $row old_stage]]
  set new [find_inst [dict get $row flop]]
  lassign [next_in_chain $new] next port_chain
  set chain [expr {$port_chain ne {} ? $port_chain : [chain_of $new]}]
  lassign $chain_row($chain) index clock length wire first last
  set wire [expr {$wire + [distance_um $old $new] + [distance_um $new $next] - [distance_um $old $next]}]
  if {$port_chain ne {}} {
    set last [string map {[ \\[ ] \\]} [$new getName]]
  }
  set chain_row($chain) [list $index $clock [expr {$length + 1}] [expr {round($wire)}] $first $last]
  puts "connect: [dict get $row flop] joins scan chain $chain after [dict get $row old_stage]"
}
set chain_file [open $reports/scan_chains.rpt w]
puts $chain_file [lindex $chain_lines 0]
foreach chain [lsort -integer [array names chain_row]] {
  lassign $chain_row($chain) index clock length wire first last
  puts $chain_file [format "%-6s %-9s %7s %9s  %-40s %s" $index $clock $length $wire $first $last]
}
close $chain_file

# No cell was added, moved, resized or removed
if {[cell_signature] ne $cells_before} {
  error "the cells changed"
}

# Nets whose pins changed
set touched [lsort -unique $touched]
set file [open $flow_dir/connect_nets.txt w]
puts $file [join $touched \n]
close $file
puts "connect: [llength $touched] nets changed their pins"

write_db $flow_dir/connect.odb
write_verilog $flow_dir/connect.v
