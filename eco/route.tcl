# txsched functional ECO: detailed route

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir settings.tcl]

read_eco_input
puts "Start cells kept: [read_start_cells]"

# Route the changed nets in detail
route_detailed [file join $out_dir route_drc.rpt]

# Check the route
puts "Wiring faults: [pnr_check_wiring]"
puts "Router markers: [pnr_count_markers [file join $out_dir route_check.rpt]]"

# Report timing on extracted wires
extract_parasitics -ext_model_file $rules_file {*}$pnr_extract_options
report_scenes "After routing"

save_stage route
