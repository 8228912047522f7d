# Functional patch on the release 1.0 layout

source flow/common.tcl
source flow/route_common.tcl
source flow/eco_1_1/eco_common.tcl

set ::clock_tree_built 1
read_eco_database $::env(ECO_START_DB)
require_placed
set reports $flow_dir/reports
set db [ord::get_db]
set block [ord::get_db_block]
set prefix eco_1_1_

source $::env(ECO_PATCH)
set patch $eco_patch
puts "patch: [llength [dict get $patch registers]] registers, [llength [dict get $patch cells]] new cells"

# Names as the layout holds them, with escaped brackets
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Registers of the layout by their RTL names
set register_insts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> base]} {
    dict set register_insts $base $inst
  }
}

# Locations of the changed registers, which their new cells are placed by
set register_places [dict create]
foreach entry [dict get $patch registers] {
  set name [dict get $entry register]
  if {![dict exists $register_insts $name]} {
    error "register $name is not in the layout"
  }
  dict set register_places $name [[dict get $register_insts $name] getLocation]
}

# Find the layout's net for a reference of the patch: a new net, or of the nets of
# the start that carry the wanted value, the one whose driver lies nearest the place
proc start_net {reference place} {
  global block new_nets
  if {[dict exists $reference cone]} {
    return [dict get $new_nets [dict get $reference cone]]
  }
  lassign $place x y
  set best {}
  set best_distance {}
  foreach name [dict get $reference nets] {
    set net [$block findNet [layout_name $name]]
    if {$net eq "NULL"} {
      error "net $name is not in the layout"
    }
    set distance {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      }
    }
    if {$distance eq {}} {
      # A net driven by a port counts as far away
      set distance 1000000000
    }
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Nets of the new cells
set new_nets [dict create]
foreach cell [dict get $patch cells] {
  dict for {pin reference} [dict get $cell pins] {
    if {[dict exists $reference cone]} {
      set name [dict get $reference cone]
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $prefix$name]
      }
    }
  }
}

# Copy the cone cells
set added {}
set changed_log {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master $prefix[dict get $cell name]]
  set place [dict get $register_places [dict get $cell register]]
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [start_net $reference $place]
  }
  lappend added $inst
  lappend changed_log "added [$inst getName] [$master getName]"
}

# Map the rows before anything moves, so that the space of a removed cell can be reused
build_row_map

# Rewire the changed registers
# A register whose reset changes from clear to set, or back, takes the scan cell of
# the new kind at the drive that the layout gave it, with its scan connections.
set swept_nets {}
set rewired_nets {}
set replaced {}
foreach entry [dict get $patch registers] {
  set name [dict get $entry register]
  set inst [dict get $register_insts $name]
  set old_master [[$inst getMaster] getName]
  set old_nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set old_nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {![regexp {^(.*__)(df[a-z]+)_([0-9]+)$} [dict get $entry master] -> kit base drive]} {
    error "new register cell [dict get $entry master] is not a flip-flop"
  }
  regexp {_([0-9]+)$} $old_master -> old_drive
  set twin [$db findMaster ${kit}s${base}_$old_drive]
  if {$twin eq "NULL"} {
    error "no scan cell ${kit}s${base}_$old_drive"
  }

  # Connect each pin the patch names
  set connections [dict create]
  dict for {pin reference} [dict get $entry pins] {
    if {[dict exists $reference old_pin]} {
      dict set connections $pin [dict get $old_nets [dict get $reference old_pin]]
    } else {
      dict set connections $pin [start_net $reference [dict get $register_places $name]]
    }
  }
  foreach pin {SCD SCE Q} {
    dict set connections $pin [dict get $old_nets $pin]
  }

  if {[$twin getName] eq $old_master} {
    dict for {pin net} $connections {
      set iterm [$inst findITerm $pin]
      set old_net [$iterm getNet]
      if {$old_net ne $net} {
        $iterm disconnect
        $iterm connect $net
        lappend swept_nets $old_net
        lappend rewired_nets [$old_net getName]
        lappend changed_log "rewired [$inst getName]/$pin from [$old_net getName] to [$net getName]"
      }
    }
    continue
  }

  set location [$inst getLocation]
  set orient [$inst getOrient]
  set old_name [$inst getName]
  odb::dbInst_destroy $inst
  vacate $old_name
  set new_inst [odb::dbInst_create $block $twin [layout_name [dict get $entry instance]]]
  dict for {pin net} $connections {
    [$new_inst findITerm $pin] connect $net
  }
  $new_inst setOrient $orient
  $new_inst setLocation {*}$location
  lappend replaced [list $new_inst $location]
  lappend changed_log "replaced $old_name $old_master by [$new_inst getName] [$twin getName]"
}
global_connect

# Sweep the gates left without loads
set removed_cells {}
while {[llength $swept_nets] > 0} {
  set net [lindex $swept_nets 0]
  set swept_nets [lrange $swept_nets 1 end]
  if {[$net getBTerms] ne {}} {
    continue
  }
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq {}} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$driver isDoNotTouch] || [regexp {__(s?df|s?dl|conb)} [$master getName]]} {
    continue
  }
  set other_loads 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr other_loads
    }
  }
  if {$other_loads > 0} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend swept_nets [$iterm getNet]
    }
  }
  lappend removed_cells [$driver getName]
  lappend changed_log "removed [$driver getName] [$master getName]"
  vacate [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "patch: [llength $removed_cells] cells left without loads were removed"

# Place the new cells
# Every cell of the start stays where it is. Each new or replaced cell goes to the
# nearest span of filler and decoupling cells, or of removed cells, which it takes
# the place of.
set removed_fillers {}
foreach item $replaced {
  lassign $item inst location
  lassign $location x y
  set place [find_place [[$inst getMaster] getWidth] $x $y 0]
  if {$place eq {}} {
    error "no room for [$inst getName]"
  }
  lappend removed_fillers {*}[place_in_fillers $inst $place]
  lappend changed_log "placed [$inst getName] at $place, [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}] from its start"
}
foreach inst $added {
  # Put each cone cell next to the register that it feeds
  set target {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getInst] isPlaced]} {
          set target [[$load getInst] getLocation]
        }
      }
    }
  }
  if {$target eq {}} {
    error "[$inst getName] drives no placed cell"
  }
  set place [find_place [[$inst getMaster] getWidth] {*}$target 0]
  if {$place eq {}} {
    error "no room for [$inst getName]"
  }
  lappend removed_fillers {*}[place_in_fillers $inst $place]
  lappend changed_log "placed [$inst getName] at $place"
}
foreach filler $removed_fillers {
  lappend changed_log "removed filler [lindex $filler 0] [lindex $filler 1]"
}
puts "patch: [llength $removed_fillers] filler and decoupling cells gave way"

# Legalize with every other cell locked
set new_names {}
foreach item $replaced {
  lappend new_names [[lindex $item 0] getName]
}
foreach inst $added {
  lappend new_names [$inst getName]
}
set locked [lock_cells $new_names]
detailed_placement
unlock_cells $locked
check_placement -verbose
require_placed
require_supplies

# List the nets whose pins changed or moved, for routing
set touched {}
foreach inst [concat $added [lmap item $replaced {lindex $item 0}]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
foreach net $rewired_nets {
  if {[$block findNet $net] ne "NULL"} {
    lappend touched $net
  }
}
write_lines $flow_dir/patch_nets.txt [lsort -unique $touched]
write_lines $reports/patch_changes.rpt $changed_log
write_db $flow_dir/patch.odb
puts "patch: [llength $added] cells added, [llength $replaced] registers replaced, [llength $removed_cells] cells removed"
finish_stage patch
