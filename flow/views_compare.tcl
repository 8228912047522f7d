# Port timing of the final layout for the timing model check

source flow/common.tcl
set views_dir $::env(VIEWS_DIR)
set table_file $::env(COMPARE_TABLE)
set ::clock_tree_built 1

# Time the final layout as the slow model was written
set model_sdc $views_dir/timing_model_func.sdc
foreach path [list $flow_dir/final.odb $flow_dir/final_slow.spef $model_sdc] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
}
read_db $flow_dir/final.odb
read_liberty $liberty_slow
read_liberty $sram_liberty
read_sdc $model_sdc
read_spef $flow_dir/final_slow.spef
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "clock [get_name $clock] is not propagated"
  }
}

# Arcs: kind, port, clock
set arcs {
  setup s_left_tdata[0] core_clk
  setup s_left_tvalid core_clk
  setup ring_sdi ring_clk
  clock_to_output m_match_tdata[0] core_clk
  clock_to_output m_match_tvalid core_clk
  clock_to_output ring_sdo ring_clk
}

# Arc in ns of the worst path on one data edge, from the rising clock edge
# A setup arc is the delay from the port to the register, less the capture clock's
# latency, plus the setup time. A clock-to-output arc is the arrival at the port.
proc port_arc {kind port clock edge} {
  set clock [get_clocks $clock]
  set worst ""
  if {$kind eq "setup"} {
    set ends [find_timing_paths -${edge}_from [get_ports $port] -rise_to $clock \
      -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -rise_from $clock -${edge}_to [get_ports $port] \
      -path_delay max -group_path_count 1 -endpoint_path_count 1]
  }
  foreach end $ends {
    if {$kind eq "setup"} {
      if {![$end is_check]} {
        continue
      }
      set port_arrival [[lindex [$end points] 0] arrival]
      set arc [expr {[$end data_arrival_time] - $port_arrival - [$end target_clk_delay] + [$end margin]}]
    } else {
      set arc [expr {[$end data_arrival_time] - [lindex [$clock waveform] 0]}]
    }
    if {$worst eq "" || $arc > $worst} {
      set worst $arc
    }
  }
  if {$worst eq ""} {
    error "no $kind path for $port ($edge) on [get_name $clock]"
  }
  return [expr {$worst * 1e9}]
}

# Find each arc with the constraints' derates, then without them
set values {}
foreach derates {with without} {
  if {$derates eq "without"} {
    unset_timing_derate
  }
  foreach {kind port clock} $arcs {
    foreach edge {rise fall} {
      dict set values $kind,$port,$edge $derates [port_arc $kind $port $clock $edge]
    }
  }
}

# Write the arcs with the operating point of each
set table [open $table_file w]
puts $table [join {kind port clock edge block_ns block_no_derate_ns clock_slew_ns data_slew_ns load_pf} \t]
foreach {kind port clock} $arcs {
  set clock_port [lindex [[lindex [get_clocks $clock] 0] sources] 0]
  set clock_slew [get_property $clock_port slew_max_rise]
  foreach edge {rise fall} {
    if {$kind eq "setup"} {
      set data_slew [get_property [get_ports $port] slew_max_$edge]
      set load ""
    } else {
      set data_slew ""
      set load [format %.6f [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e12}]]
    }
    set arc [dict get $values $kind,$port,$edge]
    puts $table [join [list $kind $port $clock $edge [format %.5f [dict get $arc with]] \
      [format %.5f [dict get $arc without]] $clock_slew $data_slew $load] \t]
    puts [format "compare: %s %s %s (%s): %.5f ns, %.5f ns without derates" $kind $port $clock $edge \
      [dict get $arc with] [dict get $arc without]]
  }
}
close $table
puts "compare: wrote $table_file"
