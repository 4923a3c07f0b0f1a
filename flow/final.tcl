# txsched final views and reports

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

if {"SL" ni $vt_tags} {
  lappend vt_tags SL
}
read_corner_libraries
read_stage_input
set ::clock_tree_built 1
read_mode_constraints
apply_timing_settings
set rules_file [file join $platform_dir rcx_patterns.rules]
set_extraction_rules_file $rules_file

# Write the views
# The database and DEF go out before extraction, which drops the router's
# patches. The netlist leaves out taps, fillers and decaps, which have no
# logic.
set base [file join $out_dir $design_top]
write_db $base.odb
write_def $base.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $base.v
puts "Saved the final stage as $base.odb, .def and .v"

# Count the router's markers, then extract
puts "Router markers: [pnr_count_markers [file join $out_dir final_drc.rpt]]"
extract_parasitics -ext_model_file $rules_file {*}$pnr_extract_options
write_spef $base.spef
read_spef $base.spef
reread_port_budgets

# Report timing in every mode at both corners
report_scenes "Final timing"
foreach scene $timing_scenes {
  report_checks -path_delay max -scene $scene -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out_dir final_setup_$scene.rpt]
  report_checks -path_delay min -scene $scene -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out_dir final_hold_$scene.rpt]
  report_checks -path_delay max -scene $scene -group_path_count 200 -format end -digits 1 \
    >> [file join $out_dir final_setup_$scene.rpt]
}
report_clock_latency -digits 1 > [file join $out_dir final_clock_latency.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out_dir final_drv.rpt]
report_constant_drv [file join $out_dir final_constant_drv.rpt]
report_design_area

# Count cells by threshold flavour
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT cells: %d of %d, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Merge the GDS
# The memories ship no layout, so their cells stay empty and are taken as
# black boxes by the decks.
set python [env_or PYTHON_EXE python3]
set merge_args [list --tech [file join $platform_dir KLayout asap7.lyt] --top $design_top --allow-empty {fake.*}]
lappend merge_args --lef $tech_lef
foreach tag $vt_tags {
  lappend merge_args --lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
  lappend merge_args --gds [file join $platform_dir gds asap7sc7p5t_28_${tag}_220121a.gds]
}
foreach macro $macro_masters {
  lappend merge_args --lef [file join $lef_dir $macro.lef]
}
puts [exec $python [file join $flow_dir stream_gds.py] {*}$merge_args $base.def $base.gds 2>@1]
