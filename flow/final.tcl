# Final layout export

source flow/common.tcl
source flow/route_common.tcl

# Take the routed layout, or the ECO's where one was run
set source_stage detailed_route
if {[info exists ::env(FINAL_STAGE)] && $::env(FINAL_STAGE) ne ""} {
  set source_stage $::env(FINAL_STAGE)
}
set ::clock_tree_built 1
read_stage_corners $source_stage
require_placed
require_supplies
set reports $flow_dir/reports
puts "final: from $source_stage, constraints read with a margin of $::env(STAGE_MARGIN_NS) ns"

# Write the database, the DEF that sign-off reads and the netlist without physical cells
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells $decap_cells] $flow_dir/cringle_sm_final.v

# Extract each corner with the kit's rules
foreach {corner rules} [list slow $rcx_rules_max typical $rcx_rules_nom fast $rcx_rules_min] {
  extract_parasitics -ext_model_file $rules
  write_spef $flow_dir/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/final_$corner.spef
}

# Report in the functional mode, with the test inputs held
report_clock_trees final $reports/final_clocks.rpt
write_sram_clock_report $reports/final_sram_clock.rpt
write_sram_pin_slew_report final $reports/final_sram_pins.rpt
report_corner_timing final $reports/final_summary.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 -corner slow > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 3 -corner fast > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
check_antennas -report_file $reports/final_antennas.rpt
report_design_area

# Stream the GDS, with the kit's cells and the SRAM drawn from their own GDS
set kit_gds [list \
  $kit_dir/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $kit_dir/libs.ref/sky130_sram_macros/gds/$sram_master.gds]
file delete -force $flow_dir/final.gds $reports/final.png
exec klayout -zz -r flow/stream_gds.py -rd def=$flow_dir/final.def -rd out=$flow_dir/final.gds \
  -rd lefs=[join [list $tech_lef $cell_lef $sram_lef]] -rd gds=[join $kit_gds] \
  -rd map=$kit_dir/libs.tech/klayout/tech/[file tail $kit_dir].map >@ stdout 2>@ stderr
if {![file exists $flow_dir/final.gds]} {
  error "no GDS was written"
}

# Draw the routed layout in OpenROAD from the DEF, since the layout tool draws none
exec env QT_QPA_PLATFORM=offscreen TECH_DIR=$tech_dir LAYOUT_DEF=$flow_dir/final.def \
  LAYOUT_IMAGE=$reports/final.png openroad -no_splash -exit flow/layout_image.tcl \
  > $reports/final_image.log 2>@1
if {![file exists $reports/final.png]} {
  error "no layout picture was written, see $reports/final_image.log"
}
finish_stage final
