# Engineering change set-up and procs

# Read a database with the slow and fast views as two corners
proc read_eco_database {path} {
  global tech_dir liberty_slow liberty_fast sram_liberty dont_use_cells
  global min_signal_layer max_signal_layer
  define_corners slow fast
  read_db $path
  read_liberty -corner slow $liberty_slow
  read_liberty -corner slow $sram_liberty
  read_liberty -corner fast $liberty_fast
  read_liberty -corner fast $sram_liberty
  read_sdc $::env(SDC)
  source $tech_dir/rc.tcl
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  set_dont_use $dont_use_cells
}

# Filler and decoupling cells, which new cells may take the place of
proc is_filler {inst} {
  global filler_cells decap_cells
  return [expr {[lsearch -exact [concat $filler_cells $decap_cells] [[$inst getMaster] getName]] >= 0}]
}

# Row map
# ::eco_rows holds, for each row's y, a sorted list of {x_min x_max name filler} of the
# placed row cells, so that free or filler-only spans can be found near a point.
proc build_row_map {} {
  set block [ord::get_db_block]
  array unset ::eco_rows
  array set ::eco_row_box {}
  set ::eco_site_width 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ::eco_row_box([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
    set ::eco_site_width [[$row getSite] getWidth]
    set ::eco_row_height [[$row getSite] getHeight]
    set ::eco_rows([$box yMin]) {}
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::eco_row_height} {
      if {[info exists ::eco_rows($y)]} {
        lappend ::eco_rows($y) [list [$box xMin] [$box xMax] [$inst getName] [is_filler $inst]]
      }
    }
  }
  foreach y [array names ::eco_rows] {
    set ::eco_rows($y) [lsort -integer -index 0 $::eco_rows($y)]
  }
}

# Spans of one row covered by abutting filler cells, as {x_min x_max}
# Every legal site of the start is filled, so a gap without fillers lies under a
# macro, its halo or a blockage and is never used.
proc filler_spans {y} {
  set spans {}
  set start {}
  set end {}
  foreach entry $::eco_rows($y) {
    lassign $entry x_min x_max name filler
    if {$filler && $start ne {} && $x_min == $end} {
      set end $x_max
      continue
    }
    if {$start ne {} && $end > $start} {
      lappend spans [list $start $end]
    }
    if {$filler} {
      set start $x_min
      set end $x_max
    } else {
      set start {}
      set end {}
    }
  }
  if {$start ne {} && $end > $start} {
    lappend spans [list $start $end]
  }
  return $spans
}

# Find the nearest legal place for a cell of the given width near (x, y), keeping
# pad sites free on either side; returns {x y} or an empty list
proc find_place {width x y pad {reach 400000}} {
  set site $::eco_site_width
  set best {}
  set best_cost {}
  set rows {}
  foreach row_y [array names ::eco_rows] {
    lappend rows [list [expr {abs($row_y - $y)}] $row_y]
  }
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row dy row_y
    if {$dy > $reach || ($best_cost ne {} && $dy >= $best_cost)} {
      break
    }
    lassign $::eco_row_box($row_y) row_min
    foreach span [filler_spans $row_y] {
      lassign $span span_min span_max
      set low [expr {$span_min + $pad * $site}]
      set high [expr {$span_max - $pad * $site - $width}]
      if {$high < $low} {
        continue
      }
      set place_x [expr {min(max($x, $low), $high)}]
      set place_x [expr {$row_min + (($place_x - $row_min + $site - 1) / $site) * $site}]
      if {$place_x > $high} {
        continue
      }
      set cost [expr {abs($place_x - $x) + $dy}]
      if {$best_cost eq {} || $cost < $best_cost} {
        set best [list $place_x $row_y]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Mark the row space of a removed cell as free for new cells
proc vacate {name} {
  foreach y [array names ::eco_rows] {
    set entries {}
    foreach entry $::eco_rows($y) {
      if {[lindex $entry 2] eq $name} {
        lset entry 3 1
      }
      lappend entries $entry
    }
    set ::eco_rows($y) $entries
  }
}

# Place an instance at {x y}, removing the fillers it covers; returns the fillers removed
# as {name master} pairs
proc place_in_fillers {inst place} {
  set block [ord::get_db_block]
  lassign $place x y
  set width [[$inst getMaster] getWidth]
  set kept {}
  set removed {}
  foreach entry $::eco_rows($y) {
    lassign $entry x_min x_max name filler
    if {$filler && $x_min < $x + $width && $x_max > $x} {
      # A vacated cell's space has no instance left to remove
      set filler_inst [$block findInst $name]
      if {$filler_inst ne "NULL"} {
        lappend removed [list $name [[$filler_inst getMaster] getName]]
        odb::dbInst_destroy $filler_inst
      }
      continue
    }
    if {!$filler && $x_min < $x + $width && $x_max > $x} {
      error "[$inst getName] would overlap $name"
    }
    lappend kept $entry
  }
  lappend kept [list $x [expr {$x + $width}] [$inst getName] 0]
  set ::eco_rows($y) [lsort -integer -index 0 $kept]
  lassign $::eco_row_box($y) row_min row_max orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $removed
}

# Hold every placed row cell where it stands, and return them for release
proc lock_cells {except} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $except [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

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
    foreach bterm [$net getBTerms] {
      lappend terms [list PIN [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

# Write a list of lines to a file
proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}
