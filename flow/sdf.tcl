# txsched SDF for one corner

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

set corner [env_required TXS_CORNER]
if {$corner ni {SS TT FF}} {
  puts stderr "Error: TXS_CORNER is $corner, not SS, TT or FF"
  exit 1
}
if {"SL" ni $vt_tags} {
  lappend vt_tags SL
}

# Read one corner alone
read_libraries $corner
read_stage_input

# Drive and load the ports as the modes do
# The mode constraints are not read. Their case analysis would leave the
# idle branch of the clock mux without delays, and their derates are for
# timing, not for a simulation of the nominal corner.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Read the routed parasitics
set spef [env_required TXS_SPEF]
read_spef $spef
puts "Read $spef for corner $corner"

# Write the delays and timing checks
set sdf [env_required TXS_SDF]
file mkdir [file dirname $sdf]
write_sdf {*}$pnr_sdf_options $sdf
puts "Wrote $sdf"
