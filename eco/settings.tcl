# txsched functional ECO settings

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# Read a step's input with both corners and every mode
proc read_eco_input {} {
  if {"SL" ni $::vt_tags} {
    lappend ::vt_tags SL
  }
  read_corner_libraries
  read_stage_input
  set ::clock_tree_built 1
  read_mode_constraints
  apply_timing_settings
  set ::rules_file [file join $::platform_dir rcx_patterns.rules]
  set_extraction_rules_file $::rules_file
  set_routing_layers -signal ${::signal_layer_min}-${::signal_layer_max} -clock ${::clock_layer_min}-${::clock_layer_max}
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
}

# Cells of the start database that the patch kept
# Each step reads the list beside its input and passes it on.
proc write_start_cells {names} {
  set handle [open [file join $::out_dir start_cells.txt] w]
  puts $handle [join [lsort $names] "\n"]
  close $handle
}

proc read_start_cells {} {
  set path [file join [file dirname [env_required TXS_IN_DB]] start_cells.txt]
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $names] == 0} {
    error "no start cells in $path"
  }
  write_start_cells $names
  set ::start_cells [dict create]
  foreach name $names {
    dict set ::start_cells $name 1
  }
  return [dict size $::start_cells]
}

proc new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Hold the start cells in place and out of the optimizer's reach
# Legalization then moves only new cells, and repair sizes only new cells and
# adds buffers. Each cell's own status and don't-touch flag come back after.
proc hold_start_cells {} {
  set ::held_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      lappend ::held_cells [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
    }
  }
}

proc release_start_cells {} {
  foreach item $::held_cells {
    lassign $item inst status touch
    $inst setDoNotTouch $touch
    $inst setPlacementStatus $status
  }
  set ::held_cells {}
}

# Nets on the pins of the given cells
proc cell_nets {cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Route changed nets globally
# Wires of nets whose pins changed come off, so that the router routes them
# anew and every other wire stays.
proc route_changed {nets report} {
  global_route -start_incremental
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report
}

# Route in detail on M2 to M7, as the flow does
# The router keeps every wire that still connects its net and routes the nets
# left without wires.
proc route_detailed {report} {
  set limit [env_or TXS_ROUTE_TIME_LIMIT 3600]
  detailed_route -bottom_routing_layer $::signal_layer_min -top_routing_layer $::signal_layer_max \
    {*}[pnr_detailed_route_options $limit] -output_drc $report -verbose 1
}
