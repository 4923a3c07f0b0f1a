# txsched functional ECO: placement and global route

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir settings.tcl]

read_eco_input
set block [ord::get_db_block]
puts "Start cells kept: [read_start_cells]"
set added [new_cells]
puts "New cells: [llength $added]"

# Put each new cell where its connections are
# A cell starts at the mean of the pins that it reaches, and cells that reach
# only other new cells follow them in later rounds.
proc pin_center {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set still {}
  set located {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set center [pin_center $other]
        if {[$other getInst] ne $inst && [llength $center] == 2} {
          incr sum_x [lindex $center 0]
          incr sum_y [lindex $center 1]
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend still $inst
    } else {
      lappend located [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  foreach item $located {
    lassign $item inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] new cells reach no placed cell"
}

# Legalize the new cells alone
# Fill comes out so that the new cells find room beside their connections.
# The fill step puts it back in the gaps.
remove_fillers
hold_start_cells
detailed_placement
release_start_cells
check_placement -verbose

# Route the changed nets globally
set handle [open [file join [file dirname [env_required TXS_IN_DB]] touched_nets.txt]]
set changed [cell_nets [new_cells]]
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed $name $net
  }
}
close $handle
set_global_routing_layer_adjustment ${signal_layer_min}-${signal_layer_max} 0.25
route_changed $changed [file join $out_dir congestion.rpt]
estimate_parasitics -global_routing
report_scenes "After placement"

# Repair the new logic on the global routes
hold_start_cells
repair_design
repair_timing -setup -repair_tns 100
pnr_repair_hold 10
detailed_placement
release_start_cells
check_placement -verbose
set changed [cell_nets [new_cells]]
route_changed $changed [file join $out_dir congestion_repaired.rpt]
estimate_parasitics -global_routing
report_scenes "After repair on global routes"
puts "New cells after repair: [llength [new_cells]]"

save_stage place
