# txsched hold correlation with sign-off

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]

set db_file [env_required TXS_CHECK_DB]
set spef_file [env_required TXS_CHECK_SPEF]
set paths_file [env_required TXS_CHECK_ENDPOINTS]
set report_file [env_required TXS_CHECK_REPORT]
foreach file [list $db_file $spef_file $paths_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts stderr "Error: no $file"
    exit 1
  }
}

# Stop at a row that cannot be timed
proc row_error {number message} {
  puts stderr "Error: $::paths_file row $number: $message"
  exit 1
}

# Read sign-off's paths
# Each row holds, split by tabs, the mode, sign-off's slack in ns, the launch
# and capture clocks, the startpoint, the endpoint, the start and end pins,
# and the path as edge and pin pairs from the start pin to the end pin.
set handle [open $paths_file]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set rows {}
set number 0
foreach line $lines {
  incr number
  set fields [split $line "\t"]
  if {[llength $fields] != 9} {
    row_error $number "[llength $fields] fields, not 9"
  }
  lassign $fields mode signoff_ns launch capture start end start_pin end_pin route
  if {[lsearch -exact $timing_modes $mode] < 0} {
    row_error $number "no mode $mode"
  }
  if {![string is double -strict $signoff_ns]} {
    row_error $number "slack $signoff_ns is not a number"
  }
  set steps [split $route " "]
  if {[llength $steps] < 4 || [llength $steps] % 2} {
    row_error $number "path is not a list of edge and pin pairs"
  }
  foreach {edge pin} $steps {
    if {$edge ni {rise fall}} {
      row_error $number "edge $edge at $pin"
    }
  }
  if {[lindex $steps 1] ne $start_pin || [lindex $steps end] ne $end_pin} {
    row_error $number "path does not run from $start_pin to $end_pin"
  }
  lappend rows [list $number $mode $signoff_ns $launch $capture $start $end $steps]
}
puts "Read [llength $rows] of sign-off's hold paths from $paths_file"

# Read both corners, the layout, every mode and the flow's parasitics
set vt_tags {R L SL}
read_corner_libraries
read_db $db_file
set ::clock_tree_built 1
read_mode_constraints
apply_timing_settings
read_spef $spef_file
reread_port_budgets

# Find a pin or a port by its exact name
proc timing_object {number name} {
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 1 && [get_full_name $ports] eq $name} {
    return $ports
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1 && [get_full_name $pins] eq $name} {
    return $pins
  }
  row_error $number "the flow has no pin or port $name"
}

# Check that a flow path runs on sign-off's pins
# A register path starts in the flow at the clock-to-output pin, while
# sign-off lists the clock pin first, so only the data pins are compared.
proc same_route {path steps launch capture} {
  if {[get_full_name [get_property $path startpoint_clock]] ne $launch
      || [get_full_name [get_property $path endpoint_clock]] ne $capture} {
    return 0
  }
  set flow_pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
  set signoff_pins {}
  foreach {edge pin} $steps {
    lappend signoff_pins $pin
  }
  set first [lindex $flow_pins 0]
  if {$first ne [lindex $signoff_pins 0]} {
    if {[regsub {/[^/]+$} $first {}] ne [regsub {/[^/]+$} [lindex $signoff_pins 0] {}]} {
      return 0
    }
    set signoff_pins [lrange $signoff_pins 1 end]
  }
  set index 0
  foreach pin $signoff_pins {
    set index [lsearch -exact -start $index $flow_pins $pin]
    if {$index < 0} {
      return 0
    }
  }
  return [expr {[lindex $flow_pins end] eq [lindex $signoff_pins end]}]
}

# Time each of sign-off's paths in the flow
# The query pins sign-off's start pin, every pin between and the end pin,
# each on its edge, so that a cell with several timed inputs, such as a
# reset synchronizer's set and data pins, gives the same path as sign-off.
set table [list "Hold at FF, sign-off against the flow on $db_file with $spef_file"]
lappend table [format "%-6s %9s %9s %9s  %-42s %-38s %s" mode "sign-off" flow "flow less" endpoint "start pin" "end pin"]
set worst_gap ""
set count 0
set other_paths 0
foreach row $rows {
  lassign $row number mode signoff_ns launch capture start end steps
  set scene ${mode}_fast
  set start_pin [lindex $steps 1]
  set end_pin [lindex $steps end]
  set query [list -[lindex $steps 0]_from [timing_object $number $start_pin]]
  foreach {edge pin} [lrange $steps 2 end-2] {
    lappend query -${edge}_through [timing_object $number $pin]
  }
  lappend query -[lindex $steps end-1]_to [timing_object $number $end_pin]

  # Take the worst path of sign-off's clocks, then any path between the pins
  set note ""
  set found ""
  foreach path [find_timing_paths -path_delay min -scene $scene {*}$query \
      -group_path_count 100 -endpoint_path_count 100 -sort_by_slack] {
    if {[same_route $path $steps $launch $capture]} {
      set found $path
      break
    }
  }
  if {$found eq ""} {
    set found [lindex [find_timing_paths -path_delay min -scene $scene \
      -from [timing_object $number $start_pin] -to [timing_object $number $end_pin] -sort_by_slack] 0]
    if {$found eq ""} {
      row_error $number "the flow times no hold path from $start_pin to $end_pin in $scene"
    }
    set note "  other path: the flow has none on sign-off's pins, edges and clocks $launch to $capture"
    incr other_paths
  }

  set flow [get_property $found slack]
  set signoff [expr {$signoff_ns * 1000.0}]
  set gap [expr {$flow - $signoff}]
  if {$worst_gap eq "" || $gap > $worst_gap} {
    set worst_gap $gap
  }
  lappend table [format "%-6s %9.1f %9.1f %9.1f  %-42s %-38s %s%s" $mode $signoff $flow $gap $end $start_pin $end_pin $note]
  puts [format "%-6s %s to %s: sign-off %.1f ps, flow %.1f ps%s" $mode $start_pin $end_pin $signoff $flow $note]
  incr count
}
lappend table [format "The flow read hold at most %.1f ps better than sign-off over %d ends, %d of them on another path" \
  $worst_gap $count $other_paths]

# Write the table once every path is timed
set report [open $report_file w]
puts $report [join $table "\n"]
close $report
puts [format "Hold correlation: %d ends, %d on another path, the flow at most %.1f ps better than sign-off; %s" \
  $count $other_paths $worst_gap $report_file]
exit 0
