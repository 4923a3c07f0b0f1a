# txsched scan hop hold slack

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]

set db_file [env_required TXS_CHECK_DB]
set parasitics [env_required TXS_CHECK_PARASITICS]
set report_file [env_required TXS_CHECK_REPORT]
if {![file isfile $db_file]} {
  puts stderr "Error: no $db_file"
  exit 1
}

# Read both corners, the layout and every mode
set vt_tags {R L SL}
read_corner_libraries
read_db $db_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_constraints
apply_timing_settings

# Take the parasitics from placement, from the routed wires or from a SPEF
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  extract {
    read_extracted_parasitics [file rootname $report_file].spef
  }
  default {
    if {![file isfile $parasitics]} {
      puts stderr "Error: TXS_CHECK_PARASITICS is neither placement, extract nor a SPEF file: $parasitics"
      exit 1
    }
    read_spef $parasitics
  }
}
puts "Scan hops of $db_file with parasitics from $parasitics"

# Find the leaf buffer that drives a flop's clock pin
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Count the hold buffers on the hop from a flop's output to the next SI
proc hop_buffers {inst} {
  set count 0
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    incr count
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

# Walk the worst hold path of every SI pin in each fast scene
set hops [dict create]
foreach scene [lsearch -all -inline -glob $timing_scenes *_fast] {
  set paths [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 -endpoint_path_count 1]
  puts "Reading [llength $paths] hold endpoints in $scene"
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    if {![string match */SI $end]} {
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    if {[string first / $start] < 0} {
      continue
    }
    set capture [$block findInst [regsub {/SI$} $end {}]]
    set launch [$block findInst [regsub {/[^/]+$} $start {}]]
    if {$capture eq "NULL" || $launch eq "NULL"} {
      continue
    }
    set name [$capture getName]
    set slack [get_property $path slack]
    if {![dict exists $hops $name]} {
      set same [expr {[clock_leaf $capture] ne "" && [clock_leaf $capture] eq [clock_leaf $launch]}]
      dict set hops $name [dict create same $same buffers [hop_buffers $capture] launch [$launch getName] \
        skew [expr {[get_property [get_pins [$capture getName]/CLK] arrival_max_rise] \
          - [get_property [get_pins [$launch getName]/CLK] arrival_max_rise]}]]
    }
    dict set hops $name $scene $slack
  }
}

# Sum the hops by leaf and by slack in one scene
set limits {0 10 20 40}
proc bucket_row {label slacks buffers} {
  set counts [lrepeat [expr {[llength $::limits] + 1}] 0]
  foreach slack $slacks {
    set index 0
    while {$index < [llength $::limits] && $slack >= [lindex $::limits $index]} {
      incr index
    }
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  set sorted [lsort -real $slacks]
  set worst [expr {[llength $sorted] ? [format %.1f [lindex $sorted 0]] : "-"}]
  set median [expr {[llength $sorted] ? [format %.1f [lindex $sorted [expr {[llength $sorted] / 2}]]] : "-"}]
  return [format "  %-22s %6d %7d %7d %7d %7d %7d %8s %8s %8d" $label [llength $slacks] {*}$counts $worst $median $buffers]
}

set report [open $report_file w]
puts $report "Scan hops of $db_file"
puts $report "Parasitics: $parasitics"
puts $report ""
puts $report "Hold slack of each scan hop, from a flop's clock to the next flop's SI, in ps. A hop is on one"
puts $report "leaf when both flops hang on the same clock-tree buffer. Buffers are those on the hop now."
foreach scene [lsearch -all -inline -glob $timing_scenes *_fast] {
  puts $report ""
  puts $report "$scene"
  puts $report [format "  %-22s %6s %7s %7s %7s %7s %7s %8s %8s %8s" hops count "<0" "0-10" "10-20" "20-40" ">=40" worst median buffers]
  foreach {label filter} {"on one leaf" {[dict get $entry same]} "across leaves" {![dict get $entry same]} "all" 1} {
    set slacks {}
    set buffers 0
    dict for {name entry} $hops {
      if {[dict exists $entry $scene] && [expr $filter]} {
        lappend slacks [dict get $entry $scene]
        incr buffers [dict get $entry buffers]
      }
    }
    puts $report [bucket_row $label $slacks $buffers]
  }
}

# List every hop that carries a delay cell, with what it would have been
# without them, in the first fast scene
set scene [lindex [lsearch -all -inline -glob $timing_scenes *_fast] 0]
puts $report ""
puts $report "Hops with delay cells, $scene: capture flop, launch flop, leaf, late clock arrival of the capture"
puts $report "flop less the launch flop's at SS without derate, slack now, delay cells"
dict for {name entry} $hops {
  if {[dict get $entry buffers] > 0 && [dict exists $entry $scene]} {
    puts $report [format "  %s from %s: %s, %+.1f ps, slack %.1f ps, %d cells" $name [dict get $entry launch] \
      [expr {[dict get $entry same] ? "one leaf" : "across leaves"}] [dict get $entry skew] \
      [dict get $entry $scene] [dict get $entry buffers]]
  }
}
close $report

# Summarize on the console
set same 0
dict for {name entry} $hops {
  incr same [dict get $entry same]
}
puts "Scan hops: [dict size $hops], $same on one leaf; report $report_file"
exit 0
