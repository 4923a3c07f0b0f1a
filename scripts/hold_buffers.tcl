# txsched hold buffer census

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]

set db_file [env_required TXS_CHECK_DB]
set spef_file [env_required TXS_CHECK_SPEF]
set report_file [env_required TXS_CHECK_REPORT]
foreach file [list $db_file $spef_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts stderr "Error: no $file"
    exit 1
  }
}

# Read both corners and the layout
set vt_tags {R L SL}
read_corner_libraries
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Counting the hold buffers of $db_file"

# Find the hold buffers both ways
# Hold repair names its buffers holdN, and the flow's own delay cells off
# setup-critical branches are hold_branchN, but timing repair can size other
# buffers down to HB delay cells and a holdN buffer up to a plain one, so
# the name and the cell are each counted. Spare cells are no hold buffers.
set buffers [dict create]
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  set named [regexp {^hold(_branch)?[0-9]+$} [$inst getName]]
  set delay_cell [string match HB* [[$inst getMaster] getName]]
  if {$named || $delay_cell} {
    dict set buffers [$inst getName] [dict create inst $inst named $named delay_cell $delay_cell \
      master [[$inst getMaster] getName] prefix [regsub {[0-9]+$} [$inst getName] {}]]
  }
}
set methods {named delay_cell}
set method_label {named "named holdN" delay_cell "HB delay cell"}
set totals [dict create named 0 delay_cell 0]
dict for {name entry} $buffers {
  foreach method $methods {
    dict incr totals $method [dict get $entry $method]
  }
}
puts "Found [dict get $totals named] buffers named holdN and [dict get $totals delay_cell] HB delay cells, [dict size $buffers] in all"
if {[dict size $buffers] == 0} {
  puts "FAIL hold_buffers: no buffer named holdN and no HB delay cell in $db_file"
  exit 1
}

# Trace each buffer back to its path starts and on to its path ends
# Flops, clock gates and memories end a trace, and so do the ports.
# Combinational cells are passed through, whatever case analysis holds, so a
# buffer is on a path class if any path through it has that start and end.
interp recursionlimit {} 20000

proc port_group {name} {
  regexp {^(ll_[a-z]+|[a-z]+)} $name -> group
  return ${group}_*
}

proc end_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[regexp {clk$} $pin] ? "clock" : "macro"}]
  }
  switch -- $pin {
    SI {return scan_in}
    SE {return scan_enable}
    D {return data}
    ENA {return gate}
    CLK {return clock}
    default {return reset}
  }
}

proc path_ends {net} {
  set name [$net getName]
  if {[info exists ::end_memo($name)]} {
    return $::end_memo($name)
  }
  set ::end_memo($name) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds "out [port_group [$bterm getName]]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      lappend kinds [end_kind $iterm]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend kinds {*}[path_ends [$output getNet]]
      }
    }
  }
  set ::end_memo($name) [lsort -unique $kinds]
  return $::end_memo($name)
}

proc path_starts {net} {
  set name [$net getName]
  if {[info exists ::start_memo($name)]} {
    return $::start_memo($name)
  }
  set ::start_memo($name) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend kinds "in [port_group [$bterm getName]]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
      lappend kinds memory
    } elseif {[regexp {^(SDF|DFF)} $cell]} {
      lappend kinds register
    } elseif {[regexp {^ICG} $cell]} {
      lappend kinds clock
    } elseif {[regexp {^TIE} $cell]} {
      lappend kinds constant
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend kinds {*}[path_starts [$input getNet]]
        }
      }
    }
  }
  set ::start_memo($name) [lsort -unique $kinds]
  return $::start_memo($name)
}

# Sort the path classes of a buffer from its starts and ends
# scan: ends at a scan input or a scan-out port. port: starts at an input
# port or ends at an output port. register: from a flop or memory output to
# a flop's D or a clock gate's enable. macro: ends at a memory input.
set class_order {scan port register macro other}
set class_label {scan "scan shift" port "port" register "register to register" macro "memory inputs" other "other"}

proc path_classes {starts ends} {
  set classes {}
  if {"scan_in" in $ends || "out scan_*" in $ends} {
    lappend classes scan
  }
  if {[lsearch -glob $starts {in *}] >= 0 || [lsearch -glob $ends {out *}] >= 0} {
    lappend classes port
  }
  if {("register" in $starts || "memory" in $starts) && ("data" in $ends || "gate" in $ends)} {
    lappend classes register
  }
  if {"macro" in $ends} {
    lappend classes macro
  }
  if {[llength $classes] == 0} {
    lappend classes other
  }
  return $classes
}

puts "Tracing the paths through [dict size $buffers] buffers"
dict for {name entry} $buffers {
  set inst [dict get $entry inst]
  set starts {}
  set ends {}
  set from ""
  set to ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set starts [path_starts [$iterm getNet]]
      set from [[$iterm getMTerm] getName]
    } elseif {[$iterm isOutputSignal]} {
      set ends [path_ends [$iterm getNet]]
      set to [[$iterm getMTerm] getName]
    }
  }
  set master [$inst getMaster]
  dict set buffers $name starts $starts
  dict set buffers $name ends $ends
  dict set buffers $name classes [path_classes $starts $ends]
  dict set buffers $name pins [list $from $to]
  dict set buffers $name area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Time every mode at both corners on the extracted parasitics
puts "Reading the constraints of every mode and $spef_file"
set ::clock_tree_built 1
read_mode_constraints
read_spef $spef_file
reread_port_budgets

# Take each buffer's delay from its arc
# The arc delays carry no derate. FF is the least of the scenes and SS the
# greatest, each the mean of rise and fall. An arc that case analysis holds
# constant in some mode reads 0 at FF, and is counted apart.
set untimed 0
set constant 0
dict for {name entry} $buffers {
  lassign [dict get $entry pins] from to
  set fast 0.0
  set slow 0.0
  if {[catch {get_timing_edges -from [get_pins $name/$from] -to [get_pins $name/$to]} edge] || [llength $edge] == 0} {
    incr untimed
  } else {
    set fast [expr {([get_property $edge delay_min_rise] + [get_property $edge delay_min_fall]) / 2.0}]
    set slow [expr {([get_property $edge delay_max_rise] + [get_property $edge delay_max_fall]) / 2.0}]
    if {$fast == 0.0 && $slow > 0.0} {
      incr constant
    }
  }
  dict set buffers $name fast $fast
  dict set buffers $name slow $slow
}
puts "Took the delays of [expr {[dict size $buffers] - $untimed}] buffers, $untimed without a timed arc, $constant held constant in some mode"

# Give each buffer the class of the worst hold path through it
# Every endpoint's worst hold path in each fast scene is walked, and a
# buffer takes the class of the one with the least slack. A path from a scan
# input port to a scan flop counts as scan shift, and one from a port into a
# memory as a port path.
proc timed_class {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {[string first / $end] < 0} {
    set end_kind [expr {[string match scan_out* $end] ? "scan_out" : "out"}]
  } else {
    set inst [$::block findInst [regsub {/[^/]+$} $end {}]]
    if {$inst eq "NULL"} {
      return other
    }
    set end_kind [end_kind [$inst findITerm [regsub {^.*/} $end {}]]]
  }
  if {$end_kind in {scan_in scan_out}} {
    return scan
  }
  if {[string first / $start] < 0 || $end_kind eq "out"} {
    return port
  }
  if {$end_kind eq "macro"} {
    return macro
  }
  if {$end_kind in {data gate}} {
    return register
  }
  return other
}

set fast_scenes [lsearch -all -inline -glob $timing_scenes *_fast]
foreach scene $fast_scenes {
  set paths [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 -endpoint_path_count 1]
  puts "Walking the worst hold path of [llength $paths] endpoints in $scene"
  foreach path $paths {
    set slack [get_property $path slack]
    set class ""
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      set inst [regsub {/[^/]+$} $pin {}]
      if {![dict exists $buffers $inst] || [regsub {^.*/} $pin {}] ne [lindex [dict get $buffers $inst pins] 1]} {
        continue
      }
      if {[dict exists $buffers $inst worst] && [dict get $buffers $inst worst] <= $slack} {
        continue
      }
      if {$class eq ""} {
        set class [timed_class $path]
      }
      dict set buffers $inst worst $slack
      dict set buffers $inst deciding $class
    }
  }
}

# Sum count, area and delay over the buffers that a filter selects
# The filter is a Tcl expression of the buffer's entry, in $entry.
proc sums {method filter} {
  set count 0
  set area 0.0
  set fast 0.0
  set slow 0.0
  dict for {name entry} $::buffers {
    if {![dict get $entry $method] || ![expr $filter]} {
      continue
    }
    incr count
    set area [expr {$area + [dict get $entry area]}]
    set fast [expr {$fast + [dict get $entry fast]}]
    set slow [expr {$slow + [dict get $entry slow]}]
  }
  return [list $count $area [expr {$fast / 1000.0}] [expr {$slow / 1000.0}]]
}

proc sum_row {label method filter} {
  lassign [sums $method $filter] count area fast slow
  return [format "  %-44s %6d %9.2f %9.2f %9.2f" $label $count $area $fast $slow]
}

# Write a row unless it counts no buffer
proc put_row {label method filter} {
  if {[lindex [sums $method $filter] 0] > 0} {
    puts $::report [sum_row $label $method $filter]
  }
}

set header [format "  %-44s %6s %9s %9s %9s" "" buffers "area um2" "FF ns" "SS ns"]
set report [open $report_file w]
puts $report "Hold buffers of $db_file"
puts $report "Parasitics $spef_file"
puts $report ""
puts $report "A buffer is on a class of path if some path through it, traced through"
puts $report "combinational cells whatever the case analysis, starts and ends as the"
puts $report "class asks. A buffer on several classes counts once in each of them, and"
puts $report "once in its combination. It is also given the one class of the worst"
puts $report "hold path through it among the endpoints' worst paths at FF. Delays are"
puts $report "the arc delays without derate, the mean of rise and fall, the least of"
puts $report "the scenes (FF) and the greatest (SS)."

# Write the identification table
puts $report ""
puts $report "Identification"
puts $report $header
puts $report [sum_row "named holdN" named 1]
puts $report [sum_row "HB delay cell" delay_cell 1]
puts $report [sum_row "named holdN and an HB cell" named {[dict get $entry delay_cell]}]
foreach master [lsort -unique [lmap entry [dict values $buffers] {dict get $entry master}]] {
  put_row "named holdN, $master" named "\[dict get \$entry master\] eq {$master}"
}
foreach prefix [lsort -unique [lmap entry [dict values $buffers] {dict get $entry prefix}]] {
  if {$prefix ne "hold"} {
    put_row "HB cell named ${prefix}N" delay_cell "\[dict get \$entry prefix\] eq {$prefix}"
  }
}
put_row "named holdN, arc held constant in some mode" named {[dict get $entry fast] == 0.0}
put_row "HB cell, arc held constant in some mode" delay_cell {[dict get $entry fast] == 0.0}

# Write the classes, each buffer in every class it is on
foreach method $methods {
  puts $report ""
  puts $report "Path classes, [dict get $method_label $method]"
  puts $report $header
  foreach class $class_order {
    puts $report [sum_row [dict get $class_label $class] $method "\"$class\" in \[dict get \$entry classes\]"]
  }
  puts $report [sum_row "on more than one class" $method {[llength [dict get $entry classes]] > 1}]
  puts $report [sum_row "all" $method 1]
}

# Write the combinations, each buffer once
set combinations [lsort -unique [lmap entry [dict values $buffers] {dict get $entry classes}]]
foreach method $methods {
  puts $report ""
  puts $report "Combinations of classes, [dict get $method_label $method]"
  puts $report $header
  foreach combination $combinations {
    set label [join [lmap class $combination {dict get $class_label $class}] " + "]
    put_row $label $method "\[dict get \$entry classes\] eq {$combination}"
  }
}

# Write the class of the worst hold path, each buffer once
foreach method $methods {
  puts $report ""
  puts $report "Class of the worst hold path through the buffer at FF, [dict get $method_label $method]"
  puts $report $header
  foreach class $class_order {
    put_row [dict get $class_label $class] $method \
      "\[dict exists \$entry deciding\] && \[dict get \$entry deciding\] eq {$class}"
  }
  put_row "on no endpoint's worst hold path" $method {![dict exists $entry deciding]}
  foreach class $class_order {
    put_row "on more than one class, given to [dict get $class_label $class]" $method \
      "\[llength \[dict get \$entry classes\]\] > 1 && \[dict exists \$entry deciding\] && \[dict get \$entry deciding\] eq {$class}"
  }
}

# Write the port paths by interface
set groups {}
dict for {name entry} $buffers {
  foreach kind [concat [dict get $entry starts] [dict get $entry ends]] {
    if {[regexp {^(in|out) } $kind]} {
      lappend groups $kind
    }
  }
}
foreach method $methods {
  puts $report ""
  puts $report "Port paths by interface, [dict get $method_label $method]"
  puts $report $header
  foreach group [lsort -unique $groups] {
    put_row [regsub {^in } [regsub {^out } $group {to }] {from }] $method \
      "{$group} in \[concat \[dict get \$entry starts\] \[dict get \$entry ends\]\]"
  }
}

# Write what the other class holds
puts $report ""
puts $report "Other, by path starts and ends (either identification)"
set others {}
dict for {name entry} $buffers {
  if {[dict get $entry classes] eq "other"} {
    dict incr others "from [join [dict get $entry starts] {, }] to [join [dict get $entry ends] {, }]"
  }
}
dict for {kinds count} $others {
  puts $report [format "  %6d %s" $count $kinds]
}
if {[dict size $others] == 0} {
  puts $report "  none"
}

# Check the worst hold path from script load in each fast scene
# The buffers' delay is taken off the slack as it stands, so the figure
# leaves out the smaller load that the path would see without them.
puts "Timing the hold paths from script load"
puts $report ""
puts $report "Worst hold path from script load at FF"
puts $report [format "  %-12s %-9s %8s %9s %9s %9s  %s" scene from "slack ps" "holdN ps" "HB ps" "less both" "path"]
set sources [list sl_* [get_ports {sl_valid sl_addr* sl_data*}] sl_valid [get_ports sl_valid]]
foreach scene $fast_scenes {
  foreach {label ports} $sources {
    set path [lindex [find_timing_paths -path_delay min -scene $scene -from $ports -sort_by_slack] 0]
    if {$path eq ""} {
      puts $report [format "  %-12s %-9s no hold path" $scene $label]
      continue
    }
    set slack [get_property $path slack]
    set delay [dict create named 0.0 delay_cell 0.0 either 0.0]
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [regsub {/[^/]+$} [get_full_name $pin] {}]
      if {[dict exists $buffers $inst] && [get_property $pin direction] eq "output" && $previous ne ""} {
        set step [expr {$arrival - $previous}]
        foreach method $methods {
          if {[dict get $buffers $inst $method]} {
            dict set delay $method [expr {[dict get $delay $method] + $step}]
          }
        }
        dict set delay either [expr {[dict get $delay either] + $step}]
      }
      set previous $arrival
    }
    puts $report [format "  %-12s %-9s %8.1f %9.1f %9.1f %9.1f  %s to %s" $scene $label $slack \
      [dict get $delay named] [dict get $delay delay_cell] [expr {$slack - [dict get $delay either]}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$scene eq [lindex $fast_scenes 0] && $label eq "sl_*"} {
      set first_path $path
    }
  }
}

# Show the first mode's path in full, then without the derates
# The input delay counts from a register near the mean clock arrival, and
# the port path gets no credit for the clock path that both sides share.
if {[info exists first_path]} {
  set start [get_property $first_path startpoint]
  set end [get_property $first_path endpoint]
  set scene [lindex $fast_scenes 0]
  with_output_to_variable text {
    report_checks -path_delay min -scene $scene -from $start -to $end -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  }
  puts $report ""
  puts $report "Worst hold path from script load, $scene"
  puts $report $text
  unset_timing_derate
  with_output_to_variable text {
    report_checks -path_delay min -scene $scene -from $start -to $end -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  }
  puts $report "The same path without the derates, $scene"
  puts $report $text
}
close $report

# Summarize on the console
foreach method $methods {
  set line "[dict get $method_label $method]: [dict get $totals $method];"
  foreach class $class_order {
    lassign [sums $method "\"$class\" in \[dict get \$entry classes\]"] count
    append line " [dict get $class_label $class] $count,"
  }
  puts [string trimright $line ,]
}
puts "Wrote $report_file"

# Hold the named buffers to the release's targets
set limit_total [env_required TXS_HOLD_BUFFER_MAX]
set limit_scan [env_required TXS_HOLD_SCAN_MAX]
lassign [sums named {"scan" in [dict get $entry classes]}] scan_count
set failed 0
foreach {name count limit} [list total [dict get $totals named] $limit_total scan_shift $scan_count $limit_scan] {
  if {$count > $limit} {
    puts "FAIL hold_buffers.$name: $count named hold buffers, at most $limit"
    set failed 1
  } else {
    puts "PASS hold_buffers.$name: $count named hold buffers, at most $limit"
  }
}
exit $failed
