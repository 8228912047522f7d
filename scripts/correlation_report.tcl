# Global-route estimate and extraction, side by side

source flow/common.tcl
source flow/route_common.tcl

# Time both stages as sign-off does: no margin, propagated clocks, test inputs held
set stage $::env(CORRELATION_STAGE)
set out_dir $::env(CORRELATION_DIR)
set endpoint_count 200
file mkdir $out_dir
set ::clock_tree_built 1
read_stage_corners $stage

# Take the global-route estimate, or the extracted SPEF of each corner
if {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(EXTRACTED_SPEF_[string toupper $corner])
  }
}

# Find the worst late path to every endpoint at the slow corner
set slacks [dict create]
foreach path [find_timing_paths -corner slow -path_delay max -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
    dict set slacks $endpoint $slack
  }
}
if {[dict size $slacks] == 0} {
  error "no timed endpoint at the slow corner"
}
puts "correlation_report: $stage, [dict size $slacks] endpoints timed at the slow corner"

# Pick the worst endpoints at global route, and the same ones after extraction
if {$stage eq "global_route"} {
  set endpoints [lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * $endpoint_count - 1}]]
  set endpoints [dict keys $endpoints]
} else {
  set list_file [open $::env(CORRELATION_ENDPOINTS)]
  gets $list_file
  set endpoints {}
  while {[gets $list_file line] >= 0} {
    lappend endpoints [lindex [split $line ,] 0]
  }
  close $list_file
}

# Write the list, marking an endpoint that this stage does not time
set file $out_dir/${stage}_endpoint_slack.csv
set list_file [open $file w]
puts $list_file "endpoint,slack_ns"
set missing 0
foreach endpoint $endpoints {
  if {[dict exists $slacks $endpoint]} {
    puts $list_file [format "%s,%.4f" $endpoint [dict get $slacks $endpoint]]
  } else {
    puts $list_file "$endpoint,untimed"
    incr missing
  }
}
close $list_file
puts "correlation_report: [llength $endpoints] endpoints, $missing untimed, written to $file"

# Measure the estimate's own wire length of each net on each layer, at global route
# The estimate is linear in each layer's capacitance, so the rise of a net's
# wire capacitance for a small step on one layer, over that step, is the
# net's length there as the estimate counts it. The stage's wire-length
# summary counts less than that, so it cannot price the estimate by layer.
if {$stage eq "global_route"} {

  # Read each layer's values, and step its capacitance
  set rc_file [open $rc_script]
  set rc_text [read $rc_file]
  close $rc_file
  set corner [sta::find_corner slow]
  set nets [get_nets *]
  set base [dict create]
  foreach net $nets {
    dict set base [get_full_name $net] [$net wire_capacitance $corner max]
  }
  set step 1e-5
  set lengths [dict create]
  set layer_capacitance {}
  foreach layer $signal_layers {
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> resistance capacitance]} {
      error "no capacitance for $layer in $rc_script"
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance + $step}]
    estimate_parasitics -global_routing
    set total 0.0
    foreach net $nets {
      set name [get_full_name $net]
      set length [expr {([$net wire_capacitance $corner max] - [dict get $base $name]) * 1e12 / $step}]
      dict set lengths $name $layer $length
      set total [expr {$total + $length}]
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    lappend layer_capacitance $layer $total $capacitance
  }
  estimate_parasitics -global_routing

  # Write the estimate by net and by layer
  set file $out_dir/global_route_estimate_nets.csv
  set table [open $file w]
  puts $table "net,[join $signal_layers ,],wire_capacitance_pf"
  foreach net $nets {
    set name [get_full_name $net]
    set row [list $name]
    foreach layer $signal_layers {
      lappend row [format %.3f [dict get $lengths $name $layer]]
    }
    lappend row [format %.6g [expr {[dict get $base $name] * 1e12}]]
    puts $table [join $row ,]
  }
  close $table
  set file $out_dir/global_route_estimate_layers.csv
  set table [open $file w]
  puts $table "layer,wire_length_um,capacitance_per_um_pf,capacitance_pf"
  foreach {layer length capacitance} $layer_capacitance {
    puts $table [format "%s,%.1f,%.6g,%.3f" $layer $length $capacitance [expr {$length * $capacitance}]]
    puts [format "correlation_report: %s %.0f um as the estimate counts it, %.1f pF" $layer $length [expr {$length * $capacitance}]]
  }
  close $table
  puts "correlation_report: estimate by net and layer written to $out_dir"
}
