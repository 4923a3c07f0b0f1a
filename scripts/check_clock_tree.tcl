# txsched clock tree check

set script_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $script_dir]
source [file join $repo_dir flow settings.tcl]

set def_file [env_required TXS_CHECK_DEF]
set spef [env_or TXS_CHECK_SPEF ""]
set skew_limit [env_or TXS_CHECK_SKEW_PS 80]
set insertion_limit [env_or TXS_CHECK_INSERTION_PS 350]

# Each functional mode is read from the PLL port of its running branch
set mode_clocks {r64 tx64_clk r32 tx32_clk}
set mode_enables {r64 u_clock_mux.u_en64_sync/QN r32 u_clock_mux.u_en32_sync/QN}

# One scene: a mode at a corner, in a session of its own
# Latencies are read without the OCV derates, so that skew is the spread of
# the tree itself and insertion its own delay at that corner.
proc measure_scene {mode corner} {
  set process [dict get $::timing_corners $corner]
  read_lef $::tech_lef
  foreach tag {R L SL} {
    read_lef [file join $::lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  foreach macro $::macro_masters {
    read_lef [file join $::lef_dir $macro.lef]
  }
  foreach tag {R L SL} {
    foreach lib [liberty_files $tag $process] {
      read_liberty $lib
    }
  }
  foreach macro $::macro_masters {
    read_liberty [file join $::lib_dir $macro.lib]
  }
  read_def $::def_file

  set ::clock_tree_built 1
  read_sdc [file join $::repo_dir constraints $mode.sdc]
  source [file join $::platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
  if {$::spef ne ""} {
    read_spef $::spef
    set parasitics "extracted ($::spef)"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  unset_timing_derate

  # OpenSTA passes no rising edge through a clock gate whose enable is held
  # at 1, so the running branch's enable is freed here. The other branch
  # stays shut by its case analysis.
  unset_case_analysis [get_pins [dict get $::mode_enables $mode]]

  set clock [dict get $::mode_clocks $mode]
  set registers {}
  set macros {}
  set other_clocks 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set name [get_property $inst full_name]
    if {[regexp {^(fakeram|fakeregfile)} $master]} {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
          lappend macros [list [get_property $pin arrival_max_rise] [get_property $pin full_name]]
        }
      }
      continue
    }
    if {![regexp {^(SDF|DFF)} $master] || [string match u_clock_mux.* $name]} {
      continue
    }
    set pin [get_pins $name/CLK]
    set clocks [lmap item [get_property $pin clocks] {get_property $item full_name}]
    if {$clock ni $clocks} {
      continue
    }
    if {[llength $clocks] > 1} {
      incr other_clocks
    }
    lappend registers [list [get_property $pin arrival_max_rise] $name]
  }
  set registers [lsort -real -index 0 $registers]
  set macros [lsort -real -index 0 $macros]
  puts [format "SCENE %s %s registers %d macros %d other_clocks %d" $mode $corner [llength $registers] [llength $macros] $other_clocks]
  if {[llength $registers] > 0} {
    set sum 0.0
    foreach entry $registers {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    puts [format "LATENCY registers %.1f %.1f %.1f %s %s" [lindex $registers 0 0] [lindex $registers end 0] \
      [expr {$sum / [llength $registers]}] [lindex $registers 0 1] [lindex $registers end 1]]
  }
  if {[llength $macros] > 0} {
    puts [format "LATENCY macros %.1f %.1f %s %s" [lindex $macros 0 0] [lindex $macros end 0] \
      [lindex $macros 0 1] [lindex $macros end 1]]
  }
  puts "PARASITICS $parasitics"
}

if {[info exists ::env(TXS_CHECK_SCENE)]} {
  measure_scene {*}$::env(TXS_CHECK_SCENE)
  exit 0
}

# Read the project's own open items, keyed clock_tree.NAME in tb/pending
set passed 0
set failed 0
set open 0
set pending [dict create]
set pending_file [file join $repo_dir tb pending]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^clock_tree\.(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}

# A listed item still runs. It counts as open while it fails, and as a
# failure once it passes, so that its row is removed.
proc result {name ok detail} {
  set listed [dict exists $::pending $name]
  if {$ok && !$listed} {
    incr ::passed
    puts "PASS $name: $detail"
  } elseif {$ok} {
    incr ::failed
    puts "FAIL $name: passes but is still listed in tb/pending: $detail"
  } elseif {$listed} {
    incr ::open
    puts "OPEN $name: $detail (pending: [dict get $::pending $name])"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

puts "Checking the clock tree of $def_file against $skew_limit ps of skew and $insertion_limit ps of insertion delay"

# Measure the scenes side by side, each in a session of its own
set executable [info nameofexecutable]
set channels {}
dict for {mode clock} $mode_clocks {
  foreach corner [dict keys $timing_corners] {
    puts "Measuring $mode at $corner from $clock"
    set ::env(TXS_CHECK_SCENE) "$mode $corner"
    lappend channels [list $mode $corner [open "|[list $executable -no_splash -exit [info script]] 2>@1" r]]
    unset ::env(TXS_CHECK_SCENE)
  }
}

foreach entry $channels {
  lassign $entry mode corner channel
  set output [read $channel]
  catch {close $channel}
  set registers ""
  set macros ""
  puts "Results of $mode at $corner:"
  foreach line [split $output "\n"] {
    if {[regexp {^LATENCY registers (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> low high mean early late]} {
      set registers [list $low $high $mean $early $late]
    } elseif {[regexp {^LATENCY macros (\S+) (\S+) (\S+) (\S+)$} $line -> low high early late]} {
      set macros [list $low $high $early $late]
    } elseif {[regexp {^SCENE (.*)$} $line -> scene]} {
      puts "  $scene"
    } elseif {[regexp {^PARASITICS (.*)$} $line -> parasitics]} {
      puts "  parasitics $parasitics"
    }
  }
  if {$registers eq "" || [lindex $registers 0] in {INF -INF} || [lindex $registers 1] in {INF -INF}} {
    set reason [lindex [split [string trim $output] "\n"] end]
    result skew_${mode}_$corner 0 "no register latency was measured ($reason)"
    result insertion_${mode}_$corner 0 "no register latency was measured"
    continue
  }
  lassign $registers low high mean early late
  set skew [expr {$high - $low}]
  result skew_${mode}_$corner [expr {$skew <= $skew_limit}] \
    [format "%.1f ps from %.1f (%s) to %.1f (%s), at most %s" $skew $low $early $high $late $skew_limit]
  result insertion_${mode}_$corner [expr {$high <= $insertion_limit}] \
    [format "%.1f ps at the latest register, mean %.1f, at most %s" $high $mean $insertion_limit]
  if {$macros ne ""} {
    lassign $macros macro_low macro_high
    puts [format "INFO macros_${mode}_$corner: memory clock pins from %.1f to %.1f ps, %.1f to %.1f ps ahead of the register mean" \
      $macro_low $macro_high [expr {$mean - $macro_high}] [expr {$mean - $macro_low}]]
  }
}

puts "$open open in tb/pending"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
