# txsched hold correlation with sign-off

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]

set db_file [env_required TXS_CHECK_DB]
set spef_file [env_required TXS_CHECK_SPEF]
set ends_file [env_required TXS_CHECK_ENDPOINTS]
set report_file [env_required TXS_CHECK_REPORT]
foreach file [list $db_file $spef_file $ends_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts stderr "Error: no $file"
    exit 1
  }
}

# Read both corners, the layout, every mode and the flow's parasitics
set vt_tags {R L SL}
read_corner_libraries
read_db $db_file
set ::clock_tree_built 1
read_mode_constraints
apply_timing_settings
read_spef $spef_file

# Time each of sign-off's worst hold ends at FF in the flow
# Each row of the endpoints file gives a mode, an endpoint (a cell or a port)
# and sign-off's slack there in ns.
set handle [open $ends_file]
set rows [split [string trim [read $handle]] "\n"]
close $handle
set report [open $report_file w]
puts $report "Hold at FF, sign-off against the flow on $db_file with $spef_file"
puts $report [format "%-6s %9s %9s %9s  %s" mode "sign-off" flow "flow less" endpoint]
set worst_gap ""
set count 0
foreach row $rows {
  lassign $row mode end signoff_ns
  if {[llength [get_ports -quiet $end]] > 0} {
    set target [get_ports $end]
  } else {
    set target [get_cells -quiet $end]
  }
  if {[llength $target] == 0} {
    puts stderr "Error: the flow has no endpoint $end"
    exit 1
  }
  set path [lindex [find_timing_paths -path_delay min -scene ${mode}_fast -to $target -sort_by_slack] 0]
  if {$path eq ""} {
    puts stderr "Error: the flow times no hold path to $end in ${mode}_fast"
    exit 1
  }
  set flow [get_property $path slack]
  set signoff [expr {$signoff_ns * 1000.0}]
  set gap [expr {$flow - $signoff}]
  if {$worst_gap eq "" || $gap > $worst_gap} {
    set worst_gap $gap
  }
  puts $report [format "%-6s %9.1f %9.1f %9.1f  %s" $mode $signoff $flow $gap $end]
  incr count
}
puts $report [format "The flow read hold at most %.1f ps better than sign-off over %d ends" $worst_gap $count]
close $report
puts [format "Hold correlation: %d ends, the flow at most %.1f ps better than sign-off; %s" $count $worst_gap $report_file]
exit 0
