# Release 1.2 engineering change set-up and procs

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

# Rows of the spare assignment, each a dict keyed by the CSV's header
proc read_plan {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set header [split [lindex $lines 0] ,]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line ,] {
      dict set row $key $value
    }
    lappend rows $row
  }
  if {[llength $rows] != 8} {
    error "the plan $path has [llength $rows] stages, not 8"
  }
  return $rows
}

# Database names escape brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# Instances, cells and their places, as a list for a before-and-after comparison
proc cell_signature {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $cells]
}

# Clock sinks of leaf nets: arrival at each corner and the worst hold slack at the
# fast corner of the paths that end at the sink's register and that start from it
proc write_leaf_sink_report {nets file} {
  set out [open $file w]
  puts $out "net,sink,arrival_slow_ns,arrival_fast_ns,hold_in_fast_ns,hold_out_fast_ns"
  foreach name $nets {
    foreach pin [get_pins -of_objects [get_nets $name]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set slack_in [worst_hold [find_timing_paths -to $cell -path_delay min -corner fast \
        -group_path_count 1 -endpoint_path_count 1]]
      set slack_out [worst_hold [find_timing_paths -from $pin -path_delay min -corner fast \
        -group_path_count 1 -endpoint_path_count 1]]
      puts $out [format "%s,%s,%.4f,%.4f,%s,%s" $name [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $slack_in $slack_out]
    }
  }
  close $out
}

proc worst_hold {paths} {
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}
