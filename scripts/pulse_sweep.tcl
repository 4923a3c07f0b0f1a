# Clock mux cell sweep

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]

set corner [env_required TXS_CORNER]
set sweep_dir [env_required TXS_SWEEP_DIR]
if {"SL" ni $vt_tags} {
  lappend vt_tags SL
}

# Read one corner, the final layout and its parasitics
read_libraries $corner
read_stage_input
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
read_spef [env_required TXS_SPEF]

# Find the 64 branch's cells
set block [ord::get_db_block]
set db [ord::get_db]
set port_buffer [[lindex [[[$block findBTerm tx64_clk] getNet] getITerms] 0] getInst]
set stages [list \
  [list port_buffer $port_buffer {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}] \
  [list branch_gate [$block findInst u_clock_mux.u_gate64] {ICGx1 ICGx2 ICGx3}] \
  [list combining_gate [$block findInst u_clock_mux.u_combine] {AO221x1 AO221x2}]]

# Write the SDF of each variant and read the phases from it
# One stage changes at a time, and the others keep their layout cells. The
# database is not saved, so the mux cells' don't-touch is lifted here.
set side [expr {$corner eq "SS" ? "ss" : "ff"}]
set sdf [file join $sweep_dir txsched_$side.sdf]
set results [open [file join $sweep_dir sweep_$side.tsv] w]
puts $results "stage\tcell\thigh_ps\tlow_ps"
foreach stage $stages {
  lassign $stage name inst bases
  set original [$inst getMaster]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach base $bases {
    foreach tag {R L SL} {
      set master [$db findMaster ${base}_ASAP7_75t_$tag]
      if {$master eq "NULL"} {
        puts "Sweep: no ${base}_ASAP7_75t_$tag"
        continue
      }
      $inst swapMaster $master
      write_sdf {*}$pnr_sdf_options $sdf
      set line [lindex [split [exec python3 scripts/pulse_stages.py $sweep_dir --corner $side] "\n"] end]
      if {![regexp {clock ([0-9.]+) ps, low ([0-9.]+) ps} $line -> high low]} {
        error "no phases from scripts/pulse_stages.py: $line"
      }
      puts $results "$name\t[$master getName]\t$high\t$low"
      flush $results
      puts [format "Sweep %s %s %s: high %s ps, low %s ps" $corner $name [$master getName] $high $low]
    }
  }
  $inst swapMaster $original
  $inst setDoNotTouch $kept
}
close $results
file delete $sdf
