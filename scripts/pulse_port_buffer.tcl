# Clock port buffer placement probe

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]

set corner [env_required TXS_CORNER]
set probe_dir [env_required TXS_SWEEP_DIR]

# Read one corner, the final layout and its parasitics
read_libraries $corner
read_stage_input
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
read_spef [env_required TXS_SPEF]

# Write the SDF and read the phases from it
set side [expr {$corner eq "SS" ? "ss" : "ff"}]
set sdf [file join $probe_dir txsched_$side.sdf]
set results [open [file join $probe_dir probe_$side.tsv] w]
puts $results "place\tparasitics\thigh_ps\tlow_ps"
proc record_phases {place parasitics} {
  global pnr_sdf_options sdf probe_dir side results corner
  write_sdf {*}$pnr_sdf_options $sdf
  set line [lindex [split [exec python3 scripts/pulse_stages.py $probe_dir --corner $side] "\n"] end]
  if {![regexp {clock ([0-9.]+) ps, low ([0-9.]+) ps} $line -> high low]} {
    error "no phases from scripts/pulse_stages.py: $line"
  }
  puts $results "$place\t$parasitics\t$high\t$low"
  flush $results
  puts [format "Probe %s %s, %s: high %s ps, low %s ps" $corner $place $parasitics $high $low]
}

# Find the tx64_clk buffer and its pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bterm [$block findBTerm tx64_clk]
set box [[lindex [$bterm getBPins] 0] getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
lassign [$buffer getLocation] layout_x layout_y
set layout_place [format "layout, %.2f um west" [expr {double($pin_x - $layout_x) / $dbu}]]
record_phases $layout_place extracted

# Move the buffer along its row, on estimated wires
# The row and orientation stay, so only the wires to the pin and to the
# branch gate change. The layout's own place is estimated too, to give the
# offset between estimate and extraction. The database is not saved, so the
# buffer's fixed status is lifted here.
apply_timing_settings
set site [expr {round($site_width * $dbu)}]
$buffer setPlacementStatus PLACED
estimate_parasitics -placement
record_phases $layout_place estimated
foreach offset {1.0 3.0 5.0 7.0 9.0} {
  $buffer setLocation [expr {($pin_x - round($offset * $dbu)) / $site * $site}] $layout_y
  estimate_parasitics -placement
  record_phases "$offset um west" estimated
}
close $results
file delete $sdf
