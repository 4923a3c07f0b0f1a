# txsched timing ECO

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
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${clock_layer_min}-${clock_layer_max}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# Read the routed timing
read_extracted_parasitics [file join $out_dir $design_top.routed.spef]
report_scenes "Before the ECO"

# Repair the last misses on extracted wires
# Each round sizes or buffers the failing paths, legalizes the changed cells,
# routes the touched nets again and extracts every net exactly.
repair_hold_counted routed $routed_hold_margin [file join $out_dir hold_census.rpt] \
  {pnr_repair_routed $rules_file $routed_setup_margin $routed_hold_margin \
    [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max]}

# Fill the rows
# Each threshold flavour has its own implant, so each gets fillers of its own.
set fillers {}
foreach tag $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Check the route
puts "Wiring faults: [pnr_check_wiring]"
puts "Router markers after fill: [pnr_count_markers [file join $out_dir eco_check.rpt]]"

# Report timing after the ECO
extract_parasitics -ext_model_file $rules_file {*}$pnr_extract_options
write_spef [file join $out_dir $design_top.spef]
read_spef [file join $out_dir $design_top.spef]
reread_port_budgets
report_scenes "After the ECO"
foreach scene $timing_scenes {
  report_checks -path_delay max -scene $scene -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out_dir eco_setup_$scene.rpt]
  report_checks -path_delay min -scene $scene -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out_dir eco_hold_$scene.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out_dir eco_drv.rpt]
report_constant_drv [file join $out_dir eco_constant_drv.rpt]
report_design_area

save_stage eco
