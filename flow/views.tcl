# txsched hand-off views for one corner

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

set corner [env_required TXS_CORNER]
if {$corner ni {SS TT FF}} {
  puts stderr "Error: TXS_CORNER is $corner, not SS, TT or FF"
  exit 1
}

# Read one corner alone
# With several corners loaded, every timing view takes the slow corner's
# clock-to-output, which would hide hold misses at the top.
read_lef $tech_lef
foreach tag $vt_tags {
  read_lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach macro $macro_masters {
  read_lef [file join $lef_dir $macro.lef]
}
foreach tag $vt_tags {
  foreach lib [liberty_files $tag $corner] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty [file join $lib_dir $macro.lib]
}
read_stage_input

# Time the main mode with the tree built
set ::clock_tree_built 1
read_sdc [env_required TXS_SDC]
source [file join $platform_dir setRC.tcl]

# Take the ports' own drive out of the model
# The top drives the block's inputs itself, and a driving cell here would be
# counted into every arc of the view.
set_input_transition 0 [all_inputs]

set base [file join $out_dir $design_top]
set mode [file rootname [file tail [env_required TXS_SDC]]]

# Write the mode's constraints as read, with the port budgets resolved
write_sdc -digits 3 [file join $out_dir $mode.sdc]
puts "Wrote the $mode constraints"
if {[env_or TXS_VIEWS all] eq "sdc"} {
  exit 0
}

# Extract the routed wires
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]

set tag [string tolower $corner]
write_spef ${base}_$tag.spef
write_timing_model -library_name ${design_top}_$tag ${base}_$tag.lib
puts "Wrote ${base}_$tag.spef and ${base}_$tag.lib"

# Write the corner-free views once, from the slow corner
if {$corner eq "SS"} {
  write_abstract_lef ${base}.lef
  write_verilog ${base}.v
  puts "Wrote ${base}.lef and ${base}.v"
}
