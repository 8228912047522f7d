# Hand-off views

source flow/common.tcl
set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set liberty [dict create slow $liberty_slow typical $liberty_typical fast $liberty_fast]
set ::clock_tree_built 1

# Read the final layout with one corner's views
set corner [expr {[dict exists $liberty $view] ? $view : "slow"}]
read_db $flow_dir/final.odb
read_liberty [dict get $liberty $corner]
read_liberty $sram_liberty

if {$view in {func shift}} {
  # Write the mode's constraints as the timer reads them
  read_sdc $::env([string toupper $view]_SDC)
  read_spef $flow_dir/final_$corner.spef
  write_sdc $views_dir/cringle_sm_$view.sdc
  puts "views: wrote $views_dir/cringle_sm_$view.sdc"
} else {
  # Read the functional constraints without their driving cells, which the
  # model would otherwise count into every arc from an input
  set source [open $::env(FUNC_SDC)]
  set model_sdc [open $views_dir/timing_model_func.sdc w]
  foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $model_sdc $line
    }
  }
  close $source
  close $model_sdc
  read_sdc $views_dir/timing_model_func.sdc
  read_spef $flow_dir/final_$corner.spef

  # Write the corner's timing model, and the abstract with the slow corner
  write_timing_model -library_name cringle_sm_$corner $views_dir/cringle_sm_$corner.lib
  puts "views: wrote $views_dir/cringle_sm_$corner.lib"
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/cringle_sm.lef
    puts "views: wrote $views_dir/cringle_sm.lef"
  }

  # Write each clock's insertion delay at the registers, for the integration notes
  # The delays are nominal, without the constraints' on-chip variation derates, as in
  # the timing model's clock-to-output arcs.
  unset_timing_derate
  set clock_report [open $views_dir/cringle_sm_${corner}_clocks.rpt w]
  puts $clock_report [format "%-9s %-7s %6s %8s %8s %8s %8s" clock corner pins min_ns mean_ns max_ns skew_ns]
  foreach clock {core_clk ring_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster]
      if {![$master isBlock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if {[llength $arrivals] == 0} {
      error "clock $clock reaches no register"
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    puts $clock_report [format "%-9s %-7s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $arrivals] \
      $earliest $mean $latest [expr {$latest - $earliest}]]
    puts [format "views: %s at the %s corner, insertion delay %.3f to %.3f ns, mean %.3f ns" $clock $corner $earliest $latest $mean]
  }
  close $clock_report
}
