# Spare cells

source flow/common.tcl
source flow/route_common.tcl
source flow/eco_1_1/eco_common.tcl

set ::clock_tree_built 1
read_eco_database $flow_dir/patch.odb
require_placed
set reports $flow_dir/reports
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kit sky130_fd_sc_hd__

# Cluster pitch and mix, from the reach of a metal-only change (specification, Spare cells)
set pitch_um 110
set cluster_mix {
  inv_2 2 nand2_2 2 nor2_2 2 a21oi_2 1 o21ai_2 1 mux2_2 1 xor2_1 1 buf_2 1
  sdfrtp_1 1 sdfstp_1 1
}

# Grid squares over the core
# Each square that holds logic cells gets a cluster at the centre of its cells, so
# squares over the SRAMs and empty corners get none, and a square that an SRAM
# covers in part has its cluster beside its logic.
set core [$block getCoreArea]
set pitch [expr {int($pitch_um * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]

# Logic cells and registers by grid node
array set logic_count {}
array set sum_x {}
array set sum_y {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $inst] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {int(round(double($x - $x_start) / $pitch))}]
  set row [expr {int(round(double($y - $y_start) / $pitch))}]
  incr logic_count($column,$row)
  set sum_x($column,$row) [expr {[info exists sum_x($column,$row)] ? $sum_x($column,$row) + $x : $x}]
  set sum_y($column,$row) [expr {[info exists sum_y($column,$row)] ? $sum_y($column,$row) + $y : $y}]
  if {[regexp {__sdf[a-z]+_} [$master getName]]} {
    lappend registers $inst
  }
}

# Clock root of a net, through buffers and inverters: the port, or "gated"
proc clock_root {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return undriven
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      return gated
    }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq {}} {
      return undriven
    }
    set net $input
  }
  return undriven
}

# Registers on ungated clock branches, and registers with a reset, as spare
# flip-flops' neighbours
array set root_of {}
set ungated {}
set reset_registers {}
foreach inst $registers {
  set clock [[$inst findITerm CLK] getNet]
  if {![info exists root_of([$clock getName])]} {
    set root_of([$clock getName]) [clock_root $clock]
  }
  if {$root_of([$clock getName]) in {core_clk ring_clk}} {
    lappend ungated $inst
  }
  if {[regexp {__sdf[rs]tp_} [[$inst getMaster] getName]]} {
    lappend reset_registers $inst
  }
}
puts "spares: [llength $ungated] of [llength $registers] registers are on ungated clock branches"

proc nearest_register {candidates x y} {
  set best {}
  set best_distance {}
  foreach inst $candidates {
    lassign [$inst getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no register to take a clock or reset from"
  }
  return $best
}

# Lay the clusters down
# Each cluster has a tie cell that holds every spare input low. The spare
# flip-flops' clock is held low and their reset or set held active, so that they
# never switch and their state is known. A change connects the clock to a leaf net
# of the clock branch that its function needs, and the reset to a reset net; the
# nearest ungated leaf and reset net are recorded with each cluster.
build_row_map
set_placement_padding -masters $tie_cell -left 1 -right 1
set spares {}
set removed_fillers {}
set touched {}
set cluster_lines [list "cluster,x_um,y_um,cells,clock_net,reset_net"]
set counts [dict create]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![info exists logic_count($column,$row)] || $logic_count($column,$row) == 0} {
      continue
    }
    set node_x [expr {$sum_x($column,$row) / $logic_count($column,$row)}]
    set node_y [expr {$sum_y($column,$row) / $logic_count($column,$row)}]
    set cluster [format "spare_r%02dc%02d" $row $column]

    set low [odb::dbNet_create $block ${cluster}_low]
    lappend touched [$low getName]
    set neighbour [nearest_register $ungated $node_x $node_y]
    set clock_net [[$neighbour findITerm CLK] getNet]
    set reset_neighbour [nearest_register $reset_registers $node_x $node_y]
    set reset_pin [expr {[[$reset_neighbour getMaster] findMTerm RESET_B] ne "NULL" ? "RESET_B" : "SET_B"}]
    set reset_net [[$reset_neighbour findITerm $reset_pin] getNet]

    set cells 1
    foreach {kind count} $cluster_mix {
      for {set index 0} {$index < $count} {incr index} {
        set master [$db findMaster $kit$kind]
        if {$master eq "NULL"} {
          error "no cell $kit$kind"
        }
        set inst [odb::dbInst_create $block $master ${cluster}_${kind}_$index]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          set pin [$mterm getName]
          [$inst findITerm $pin] connect $low
        }
        set place [find_place [$master getWidth] $node_x $node_y 0]
        if {$place eq {}} {
          error "no room for [$inst getName]"
        }
        lappend removed_fillers {*}[place_in_fillers $inst $place]
        $inst setDoNotTouch 1
        lappend spares $inst
        dict incr counts $kind
        incr cells
      }
    }

    # Place the tie last, with a free site on either side
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${cluster}_tie]
    [$tie findITerm LO] connect $low
    set place [find_place [[$tie getMaster] getWidth] $node_x $node_y 1]
    if {$place eq {}} {
      error "no room for the tie of $cluster"
    }
    lappend removed_fillers {*}[place_in_fillers $tie $place]
    $tie setDoNotTouch 1
    lappend spares $tie
    lappend cluster_lines [format "%s,%.2f,%.2f,%d,%s,%s" $cluster [expr {double($node_x) / $dbu}] \
      [expr {double($node_y) / $dbu}] $cells [$clock_net getName] [$reset_net getName]]
  }
}
global_connect
puts "spares: [expr {[llength $cluster_lines] - 1}] clusters, [llength $spares] cells"

# Legalize the spares with every other cell locked
set locked [lock_cells [lmap inst $spares {$inst getName}]]
detailed_placement
unlock_cells $locked
check_placement -verbose
require_placed
require_supplies

# Count what was laid down and what gave way
set decaps 0
set fills 0
foreach filler $removed_fillers {
  if {[string match *decap* [lindex $filler 1]]} {
    incr decaps
  } else {
    incr fills
  }
}
set summary [list "kind,count"]
dict for {kind count} $counts {
  lappend summary "$kind,$count"
}
lappend summary "conb_1 (tie),[expr {[llength $cluster_lines] - 1}]"
lappend summary "decap cells removed,$decaps" "fill cells removed,$fills"
write_lines $reports/spares_summary.csv $summary
write_lines $reports/spares_clusters.csv $cluster_lines
write_lines $reports/spares_removed_fillers.txt [lmap filler $removed_fillers {join $filler " "}]
write_lines $flow_dir/spares_nets.txt [lsort -unique $touched]
foreach line $summary {
  puts "spares: $line"
}

write_db $flow_dir/spares.odb
finish_stage spares
