# Spare cells

source flow/common.tcl
read_stage scan_stitch
require_legal_macros
require_placed
require_supplies

set stage_start [clock seconds]
set reports $flow_dir/reports
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kit sky130_fd_sc_hd__

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

# Measure the core's use by macros, taps and logic
proc core_use {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set areas [dict create core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}] macro 0.0 tap 0.0 logic 0.0]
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
  return $areas
}

set use_before [core_use]

# Macro outlines with their halos, the channels between them and any hard blockage
proc macro_outline {inst} {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow {0 0 0 0}
  if {$halo ne "NULL"} {
    set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $grow left bottom right top
  return [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}

set macro_outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_outlines [macro_outline $inst]
  }
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      return $box
    }
  }
  return {}
}

set channels {}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Cluster pitch, mix and each kind's reach in um, of release 1.1 (specification, Spare cells)
set pitch_um 110
set cluster_mix {
  inv_2 2 nand2_2 2 nor2_2 2 a21oi_2 1 o21ai_2 1 mux2_2 1 xor2_1 1 buf_2 1
  sdfrtp_1 1 sdfstp_1 1
}
set reach_um {
  inv_2 133 nand2_2 133 nor2_2 133 a21oi_2 126 o21ai_2 125 mux2_2 143 xor2_1 134 buf_2 153
  sdfrtp_1 137 sdfstp_1 139
}
foreach {kind count} $cluster_mix {
  if {![dict exists $reach_um $kind]} {
    error "no reach given for $kind"
  }
}

# Grid squares over the core
# Each square that holds logic cells gets a cluster at the centre of its cells, as in
# release 1.1, but from the global placement.
set core [$block getCoreArea]
set pitch [expr {int($pitch_um * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]

# Count the logic cells of each square
# Global placement leaves a few hundred cells over the macros, which detailed
# placement moves out to the nearest edge, so each is counted just outside that edge.
# The read buffers in the channels are counted like any other logic, so that the
# squares along a channel get their clusters inside it, as in release 1.1.
set over_macros 0
set in_channels 0
array set logic_count {}
array set sum_x {}
array set sum_y {}
set logic_places {}

proc count_logic {x y} {
  global x_start y_start pitch logic_count sum_x sum_y logic_places
  lappend logic_places [list $x $y]
  set node [expr {int(round(double($x - $x_start) / $pitch))}],[expr {int(round(double($y - $y_start) / $pitch))}]
  incr logic_count($node)
  set sum_x($node) [expr {[info exists sum_x($node)] ? $sum_x($node) + $x : $x}]
  set sum_y($node) [expr {[info exists sum_y($node)] ? $sum_y($node) + $y : $y}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set centre_x [expr {$x + [$master getWidth] / 2}]
  set centre_y [expr {$y + [$master getHeight] / 2}]
  set outline [inside $centre_x $centre_y $macro_outlines]
  if {$outline ne {}} {
    lassign $outline x_min y_min x_max y_max
    set edges [list [list [expr {$centre_x - $x_min}] [expr {$x_min - [$master getWidth]}] $y] \
      [list [expr {$x_max - $centre_x}] $x_max $y] \
      [list [expr {$centre_y - $y_min}] $x [expr {$y_min - [$master getHeight]}]] \
      [list [expr {$y_max - $centre_y}] $x $y_max]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    set centre_x [expr {$x + [$master getWidth] / 2}]
    set centre_y [expr {$y + [$master getHeight] / 2}]
    incr over_macros
  }
  if {[inside $centre_x $centre_y $channels] ne {}} {
    incr in_channels
  }
  count_logic $x $y
}

# Count a buffer beside each signal port, which the clock tree stage adds
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  count_logic $x $y
  incr ports
}
puts "spares: $over_macros logic cells over a macro are counted at its edge, $in_channels in the channels and $ports port buffers are counted"

# Map the row space that taps, macros with their halos and hard blockages take
# The placed logic cells are left out, since they still overlap and lie off the
# sites, and detailed placement moves them off the spares. The channels' soft
# blockages stay open to the spares, since only the placer keeps logic out of them.
set row_base [$core yMin]
set row_height 0
set site_width 0
array set row_segments {}
set segment 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
  lappend row_segments([$box yMin]) $segment
  set segment_row($segment) [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  set taken($segment) {}
  incr segment
}

proc row_of {y} {
  global row_base row_height
  return [expr {$row_base + (($y - $row_base) / $row_height) * $row_height}]
}

proc take_span {x_min y_min x_max y_max edge} {
  global row_segments segment_row taken row_height
  for {set y [row_of $y_min]} {$y < $y_max} {incr y $row_height} {
    if {![info exists row_segments($y)]} {
      continue
    }
    foreach segment $row_segments($y) {
      lassign $segment_row($segment) row_y row_min row_max
      if {$x_max > $row_min && $x_min < $row_max} {
        lappend taken($segment) [list [expr {max($x_min, $row_min)}] [expr {min($x_max, $row_max)}] $edge]
      }
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    take_span {*}[macro_outline $inst] hard
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax] hard
  }
}
foreach box $blockages {
  take_span {*}$box hard
}

# Turn each row's taken spans into free spans, as {x_min x_max left_edge right_edge}
array set free {}
foreach segment [array names taken] {
  lassign $segment_row($segment) row_y row_min row_max
  set spans {}
  set start $row_min
  set start_edge hard
  foreach span [lsort -integer -index 0 $taken($segment)] {
    lassign $span x_min x_max edge
    if {$x_min > $start} {
      lappend spans [list $start $x_min $start_edge $edge]
    }
    if {$x_max > $start} {
      set start $x_max
      set start_edge $edge
    }
  }
  if {$row_max > $start} {
    lappend spans [list $start $row_max $start_edge hard]
  }
  set free($segment) $spans
}

# Find the nearest free sites for a width near (x, y); returns {segment x} or an
# empty list
# The free sites kept beside an edge depend on its kind, and a tie keeps one more on
# either side, since detailed placement pads it and checks the padding of both
# neighbours. No other gap of a single site is left, because detailed placement
# closes those by moving the cells beside them.
array set edge_pad {hard 0 tie 1}

proc find_place {width x y tie {reach 400000}} {
  global row_segments segment_row free row_height site_width edge_pad
  set best {}
  set best_cost {}
  set centre [row_of $y]
  for {set step 0} {$step * $row_height <= $reach + $row_height} {incr step} {
    if {$best_cost ne {} && ($step - 1) * $row_height > $best_cost} {
      break
    }
    foreach row_y [lsort -unique [list [expr {$centre - $step * $row_height}] [expr {$centre + $step * $row_height}]]] {
      set dy [expr {abs($row_y - $y)}]
      if {($best_cost ne {} && $dy >= $best_cost) || ![info exists row_segments($row_y)]} {
        continue
      }
      foreach segment $row_segments($row_y) {
        set row_min [lindex $segment_row($segment) 1]
        foreach span $free($segment) {
          lassign $span span_min span_max left_edge right_edge
          set left_pad [expr {$edge_pad($left_edge) + $tie}]
          set right_pad [expr {$edge_pad($right_edge) + $tie}]
          set low [expr {$row_min + (($span_min + $left_pad * $site_width - $row_min + $site_width - 1) / $site_width) * $site_width}]
          set high [expr {$row_min + (($span_max - $right_pad * $site_width - $width - $row_min) / $site_width) * $site_width}]
          if {$high < $low} {
            continue
          }
          set place_x [expr {min(max($x, $low), $high)}]
          set place_x [expr {$row_min + (($place_x - $row_min + $site_width / 2) / $site_width) * $site_width}]
          if {$place_x - $low == $site_width} {
            set place_x $low
          } elseif {$high - $place_x == $site_width} {
            set place_x $high
          }
          set cost [expr {abs($place_x - $x) + $dy}]
          if {$best_cost eq {} || $cost < $best_cost} {
            set best [list $segment $place_x]
            set best_cost $cost
          }
        }
      }
    }
  }
  return $best
}

# Put an instance on the found sites and take them from the free spans
proc place_on_sites {inst place edge} {
  global segment_row free
  lassign $place segment x
  lassign $segment_row($segment) row_y row_min row_max orient
  set width [[$inst getMaster] getWidth]
  set spans {}
  foreach span $free($segment) {
    lassign $span span_min span_max left_edge right_edge
    if {$x >= $span_min && $x + $width <= $span_max} {
      if {$x > $span_min} {
        lappend spans [list $span_min $x $left_edge $edge]
      }
      if {$span_max > $x + $width} {
        lappend spans [list [expr {$x + $width}] $span_max $edge $right_edge]
      }
    } else {
      lappend spans $span
    }
  }
  set free($segment) $spans
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}

# Lay the clusters down
# Each cluster has a tie cell that holds every spare input low, so the spare
# flip-flops' clock is held low and their reset or set held active. A clock pin on
# the tie net is no sink of the tree builder, which would stop on a dont_touch sink.
# The spares of a cluster abut one another where they can, so that the cluster
# stays compact. They are placed FIRM, so that detailed placement moves the logic
# off them and no later stage moves them.
set spares {}
set cluster_lines [list "cluster,x_um,y_um,cells,logic_cells"]
set cell_lines [list "cell,master,x_um,y_um"]
set counts [dict create]

proc lay_cluster {cluster node_x node_y logic} {
  global block db kit dbu cluster_mix tie_cell counts spares cluster_of cell_lines cluster_lines
  set low [odb::dbNet_create $block ${cluster}_low]

  set members {}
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
        [$inst findITerm [$mterm getName]] connect $low
      }
      lappend members $inst
      dict incr counts $kind
    }
  }
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${cluster}_tie]
  [$tie findITerm LO] connect $low

  # Place the widest first, since wide gaps near the centre are few, and the tie last
  set members [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} $members]
  lappend members $tie
  foreach inst $members {
    set is_tie [expr {$inst eq $tie}]
    set place [find_place [[$inst getMaster] getWidth] $node_x $node_y $is_tie]
    if {$place eq {}} {
      error "no room for [$inst getName]"
    }
    place_on_sites $inst $place [expr {$is_tie ? "tie" : "hard"}]
    $inst setDoNotTouch 1
    lappend spares $inst
    set cluster_of([$inst getName]) $cluster
    lassign [$inst getLocation] x y
    lappend cell_lines [format "%s,%s,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  lappend cluster_lines [format "%s,%.2f,%.2f,%d,%d" $cluster [expr {double($node_x) / $dbu}] \
    [expr {double($node_y) / $dbu}] [llength $members] $logic]
}

# Lay one cluster in each square that holds logic
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![info exists logic_count($column,$row)]} {
      continue
    }
    lay_cluster [format "spare_r%02dc%02d" $row $column] \
      [expr {$sum_x($column,$row) / $logic_count($column,$row)}] \
      [expr {$sum_y($column,$row) / $logic_count($column,$row)}] $logic_count($column,$row)
  }
}

# Find the counted logic beyond a spare kind's reach, less a margin
# The 10% margin allows for detailed placement, which moves the logic off the
# spares and onto the rows, so that the coverage measured on its result passes.
set reach_share 0.9

proc beyond_reach {places} {
  global spares reach_um reach_share pitch dbu kit
  set core [[ord::get_db_block] getCoreArea]
  set x_base [$core xMin]
  set y_base [$core yMin]
  array set spare_at {}
  foreach inst $spares {
    set kind [string range [[$inst getMaster] getName] [string length $kit] end]
    if {![dict exists $reach_um $kind]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend spare_at($kind,[expr {($x - $x_base) / $pitch}],[expr {($y - $y_base) / $pitch}]) [list $x $y]
  }
  set beyond {}
  foreach place $places {
    lassign $place x y
    set column [expr {($x - $x_base) / $pitch}]
    set row [expr {($y - $y_base) / $pitch}]
    dict for {kind reach} $reach_um {
      set limit [expr {$reach * $reach_share * $dbu}]
      set span [expr {int(ceil($limit / $pitch))}]
      set within 0
      for {set dc -$span} {$dc <= $span && !$within} {incr dc} {
        for {set dr -$span} {$dr <= $span && !$within} {incr dr} {
          if {![info exists spare_at($kind,[expr {$column + $dc}],[expr {$row + $dr}])]} {
            continue
          }
          foreach spare $spare_at($kind,[expr {$column + $dc}],[expr {$row + $dr}]) {
            if {abs([lindex $spare 0] - $x) + abs([lindex $spare 1] - $y) <= $limit} {
              set within 1
              break
            }
          }
        }
      }
      if {!$within} {
        lappend beyond $place
        break
      }
    }
  }
  return $beyond
}

# Add a cluster at the centre of each group of logic beyond reach
# A square whose logic is lopsided has its cluster far from its node, which can
# leave a corner of the square out of reach. The cells beyond reach are grouped
# within half a pitch of the first cell of a group, and each group gets a cluster
# named after its square. Three rounds are allowed.
set added 0
array set extra_count {}
foreach round {1 2 3} {
  set beyond [beyond_reach $logic_places]
  if {[llength $beyond] == 0} {
    break
  }
  set groups {}
  foreach place [lsort -integer -index 1 [lsort -integer -index 0 $beyond]] {
    lassign $place x y
    set found -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] seed_x seed_y
      if {abs($seed_x - $x) + abs($seed_y - $y) <= $pitch / 2} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      lappend groups [list $place]
    } else {
      lset groups $found [concat [lindex $groups $found] [list $place]]
    }
  }
  foreach group $groups {
    set node_x [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 0}]] / [llength $group]}]
    set node_y [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / [llength $group]}]
    set column [expr {int(round(double($node_x - $x_start) / $pitch))}]
    set row [expr {int(round(double($node_y - $y_start) / $pitch))}]
    incr extra_count($column,$row)
    set suffix [string index abcdefghij $extra_count($column,$row)]
    lay_cluster [format "spare_r%02dc%02d%s" $row $column $suffix] $node_x $node_y [llength $group]
    incr added
  }
  puts "spares: round $round, [llength $beyond] logic cells beyond [expr {round(100 * $reach_share)}]% of a spare's reach, [llength $groups] clusters added"
}
set beyond [beyond_reach $logic_places]
if {[llength $beyond] > 0} {
  error "[llength $beyond] logic cells remain beyond [expr {round(100 * $reach_share)}]% of a spare's reach"
}
global_connect
require_placed
require_supplies

set cluster_count [expr {[llength $cluster_lines] - 1}]
puts "spares: $cluster_count clusters, $added of them added for reach, [llength $spares] cells"

# Count the spares that stand in the channels
set channel_cells 0
set channel_clusters {}
foreach inst $spares {
  set box [$inst getBBox]
  if {[inside [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $channels] ne {}} {
    incr channel_cells
    lappend channel_clusters $cluster_of([$inst getName])
  }
}
set channel_clusters [llength [lsort -unique $channel_clusters]]
puts "spares: $channel_cells cells of $channel_clusters clusters stand in the channels"

# Check each spare's place
# A spare must lie on the sites of a row in the row's orientation, clear of macros,
# halos, hard blockages, taps and the other spares.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc spare_faults {spares blockages} {
  global row_height row_segments segment_row site_width
  set block [ord::get_db_block]
  set faults {}

  # Index what no spare may cover by row
  set fixed $blockages
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend fixed [macro_outline $inst]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  array set fixed_at {}
  foreach area $fixed {
    lassign $area x_min y_min x_max y_max
    for {set y [row_of $y_min]} {$y < $y_max} {incr y $row_height} {
      lappend fixed_at($y) $area
    }
  }

  set placed {}
  foreach inst $spares {
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set on_row 0
    if {[info exists row_segments([$box yMin])]} {
      foreach segment $row_segments([$box yMin]) {
        lassign $segment_row($segment) y x_min x_max orient
        if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && ([$box xMin] - $x_min) % $site_width == 0 &&
            [$inst getOrient] eq $orient} {
          set on_row 1
        }
      }
    }
    if {!$on_row} {
      lappend faults "[$inst getName] is not on the sites of a row"
    }
    set y [row_of [$box yMin]]
    if {[info exists fixed_at($y)]} {
      foreach area $fixed_at($y) {
        if {[overlaps $outline $area]} {
          lappend faults "[$inst getName] lies over a macro, halo, hard blockage or tap"
          break
        }
      }
    }
    lappend placed [list [$box yMin] [$box xMin] [$box xMax] [$inst getName]]
  }
  set previous {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
    if {$previous ne {} && [lindex $entry 0] == [lindex $previous 0] && [lindex $entry 1] < [lindex $previous 2]} {
      lappend faults "[lindex $entry 3] overlaps [lindex $previous 3]"
    }
    set previous $entry
  }
  return $faults
}

set faults [spare_faults $spares $blockages]
foreach fault [lrange $faults 0 9] {
  puts "spares: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] spare cells are not on legal sites"
}

# Check that every spare input is on its cluster's tie net
foreach inst $spares {
  set low $cluster_of([$inst getName])_low
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $low} {
      error "[$inst getName]/[$mterm getName] is not tied to $low"
    }
  }
}

# Report the counts and the core's use before and after
set use_after [core_use]
set core_area [dict get $use_after core]
set free_area [expr {$core_area - [dict get $use_after macro]}]
dict set use_before total [expr {[dict get $use_before macro] + [dict get $use_before tap] + [dict get $use_before logic]}]
dict set use_after total [expr {[dict get $use_after macro] + [dict get $use_after tap] + [dict get $use_after logic]}]
set lines [list [format "core %.0f um2, of which %.0f um2 outside the macros" $core_area $free_area] "" \
  [format "%-8s %12s %7s %12s %7s" kind before_um2 core after_um2 core]]
foreach kind {macro tap logic total} {
  lappend lines [format "%-8s %12.0f %6.1f%% %12.0f %6.1f%%" $kind \
    [dict get $use_before $kind] [expr {100.0 * [dict get $use_before $kind] / $core_area}] \
    [dict get $use_after $kind] [expr {100.0 * [dict get $use_after $kind] / $core_area}]]
}
set rows_before [expr {100.0 * ([dict get $use_before tap] + [dict get $use_before logic]) / $free_area}]
set rows_after [expr {100.0 * ([dict get $use_after tap] + [dict get $use_after logic]) / $free_area}]
lappend lines "" [format "taps and logic outside the macros: %.1f%% before, %.1f%% after" $rows_before $rows_after]
write_lines $reports/spares_utilization.rpt $lines
puts [format "spares: %.1f%% of the core used before and %.1f%% after (taps and logic %.1f%% and %.1f%% outside the macros)" \
  [expr {100.0 * [dict get $use_before total] / $core_area}] [expr {100.0 * [dict get $use_after total] / $core_area}] \
  $rows_before $rows_after]

set summary [list "kind,count"]
dict for {kind count} $counts {
  lappend summary "$kind,$count"
}
lappend summary "conb_1 (tie),$cluster_count"
lappend summary "all,[llength $spares]"
lappend summary "in the channels,$channel_cells"
write_lines $reports/spares_summary.csv $summary
write_lines $reports/spares_clusters.csv $cluster_lines
write_lines $reports/spares_cells.csv $cell_lines
foreach line $summary {
  puts "spares: $line"
}

write_db $flow_dir/spares.odb
puts [format "spares: finished in %d s" [expr {[clock seconds] - $stage_start}]]
