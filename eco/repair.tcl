# txsched functional ECO: repair and fill

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir settings.tcl]

read_eco_input
puts "Start cells kept: [read_start_cells]"

# Repair what the patch broke on extracted wires
# Only new cells are sized and only new buffers are added, with the 10 ps
# hold margin of the flow's repair on global routes. Each round routes the
# changed cells and extracts again, since a new route can speed up a
# neighbouring path, and the rounds stop when a round changes nothing.
proc new_cell_state {} {
  set state {}
  foreach inst [new_cells] {
    lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $state]
}

set first [llength [new_cells]]
for {set round 1} {$round <= 4} {incr round} {
  extract_parasitics -ext_model_file $rules_file {*}$pnr_extract_options
  write_spef [file join $out_dir round.spef]
  read_spef [file join $out_dir round.spef]
  report_scenes "Before repair round $round"
  set before [llength [new_cells]]
  set state [new_cell_state]
  hold_start_cells
  repair_timing -setup -repair_tns 100
  pnr_repair_hold 10
  detailed_placement
  release_start_cells
  set added [expr {[llength [new_cells]] - $before}]
  puts "Repair round $round: $added cells added"
  if {[new_cell_state] eq $state} {
    break
  }
  check_placement -verbose
  route_changed [cell_nets [new_cells]] [file join $out_dir congestion.rpt]
  route_detailed [file join $out_dir repair_drc.rpt]
}
file delete [file join $out_dir round.spef]
puts "Repair: [expr {[llength [new_cells]] - $first}] cells added"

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
puts "Router markers after fill: [pnr_count_markers [file join $out_dir repair_check.rpt]]"

# Report timing after the repair
extract_parasitics -ext_model_file $rules_file {*}$pnr_extract_options
write_spef [file join $out_dir $design_top.spef]
read_spef [file join $out_dir $design_top.spef]
report_scenes "After repair"
foreach scene $timing_scenes {
  report_checks -path_delay max -scene $scene -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out_dir repair_setup_$scene.rpt]
  report_checks -path_delay min -scene $scene -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out_dir repair_hold_$scene.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out_dir repair_drv.rpt]
report_constant_drv [file join $out_dir repair_constant_drv.rpt]
report_design_area

save_stage repair
