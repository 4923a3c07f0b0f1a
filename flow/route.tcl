# txsched routing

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

# Close the M4 strip along the register files' pin edge
# The register file abstract leaves the outer 0.1 um of its M4 open beside
# the pins, where the router then runs wires against the ends of the macro's
# own supply rails. The abstract in the database gets an obstruction over the
# strip, clear of the pins, as the larger memory's abstract has, so that those
# wires stay outside. The DEF and the kit's LEF are unchanged.
set tech [[ord::get_db] getTech]
set master [[ord::get_db] findMaster fakeregfile_128x64]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
odb::dbBox_create $master [$tech findLayer M4] [expr {round(0.024 * $dbu)}] 0 \
  [expr {round(0.1 * $dbu)}] [$master getHeight]

# Route globally and look at the congestion
# A quarter of each layer is kept back, as the kit's own flow does, so that
# the detailed router finds room at the dense pin rows of the register files.
set_global_routing_layer_adjustment ${signal_layer_min}-${signal_layer_max} 0.25
global_route -congestion_report_file [file join $out_dir congestion.rpt] -verbose
estimate_parasitics -global_routing
reread_port_budgets
report_scenes "After global routing"

# Repair timing on the global routes, then route the changes again
repair_design_constants
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Give the setup slack beyond the margin back for power
# Sizing down cells off the critical paths lowers their input and internal
# power, and the hold repair that follows sees the smaller cells.
repair_timing -recover_power 100 -setup_margin $setup_margin
repair_hold_counted global_route $hold_margin [file join $out_dir hold_census.rpt] {
  hold_delay_at_branches $hold_margin 30 8
  pnr_repair_hold $hold_margin
}
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file [file join $out_dir congestion_repaired.rpt]
estimate_parasitics -global_routing
report_scenes "After repair on global routes"
write_db [file join $out_dir $design_top.groute.odb]

# Check and repair antennas
# The kit's LEF states no antenna rules and the kit has no diode, so this
# finds nothing, and a fault would get metal bridges alone.
set antenna_faults [check_antennas -report_file [file join $out_dir antenna.rpt]]
puts "Antenna faults before detailed routing: $antenna_faults"
if {$antenna_faults > 0} {
  repair_antennas -jumper_only
}

# Route in detail on M2 to M7
# No wire or patch goes on M1, because a router shape that widens a cell's M1
# pin over its V0 cut breaks the kit's rule that the cut spans the full M1
# width (V0.M1.AUX.3). Pins are reached by V1 from M2.
# A route that has not converged by the time limit stops with its markers
# left, for the record and a decision, rather than running on.
set route_limit [env_or TXS_ROUTE_TIME_LIMIT 3600]
detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  {*}[pnr_detailed_route_options $route_limit] -output_drc [file join $out_dir route_drc.rpt] -verbose 1
write_db [file join $out_dir $design_top.droute.odb]

# Check the route
puts "Wiring faults: [pnr_check_wiring]"
puts "Router markers: [pnr_count_markers [file join $out_dir route_check.rpt]]"

# Report timing on extracted wires
# The misses left here are the ECO stage's to repair.
read_extracted_parasitics [file join $out_dir $design_top.spef]
report_scenes "After routing"
foreach scene $timing_scenes {
  report_checks -path_delay max -scene $scene -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out_dir route_setup_$scene.rpt]
  report_checks -path_delay min -scene $scene -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out_dir route_hold_$scene.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out_dir route_drv.rpt]
report_constant_drv [file join $out_dir route_constant_drv.rpt]
report_design_area

save_stage routed
