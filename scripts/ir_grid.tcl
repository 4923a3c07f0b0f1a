# txsched static IR drop

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]

set def_file [env_required TXS_CHECK_DEF]
set spef_file [env_or TXS_CHECK_SPEF ""]
set activity_file [env_required TXS_IR_ACTIVITY]
set activity_period [env_or TXS_IR_ACTIVITY_PERIOD 1000]
set period [env_or TXS_TX64_PERIOD 1000]
set limit [env_or TXS_IR_LIMIT_PCT 3.0]
set supply 0.7
set ir_dir [env_or TXS_IR_DIR ir]
file mkdir $ir_dir

# Macro power of the specification at 1.0 GHz, in mW, added to what the
# macro's own Liberty gives for the workload, as sign-off counts it. It
# scales with the clock.
set macro_mw_1ghz {fakeram_256x128 4.0 fakeregfile_128x64 2.0}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Read the layout and the TT libraries
foreach file [list $def_file $activity_file] {
  if {![file readable $file]} {
    puts "FAIL ir: cannot read $file"
    exit 1
  }
}
read_lef $tech_lef
foreach tag {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach macro $macro_masters {
  read_lef [file join $lef_dir $macro.lef]
}
foreach tag {R L SL} {
  foreach lib [liberty_files $tag TT] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty [file join $lib_dir $macro.lib]
}
read_def $def_file
if {$spef_file ne ""} {
  read_spef $spef_file
}

# Read the r64 constraints, so that pins without workload activity, such as
# those of a placed layout, get the timer's default activity from the clocks
read_sdc [file join $script_dir .. constraints r64.sdc]
puts "IR drop of $def_file at tx64_clk $period ps, TT, $supply V"

# Set the layer resistances
# The platform gives M8 and M9 none, which stops the solver (PSM-0021), so
# they take 10 ohm/um at the default width (0.4 ohm a square), as sign-off.
source [file join $platform_dir setRC.tcl]
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.0e-10

# Annotate the workload activity, scaled to the clock period
# The activity was recorded with tx64_clk at TXS_IR_ACTIVITY_PERIOD. Every
# density scales by the same ratio, which also speeds up the APB and scan
# clocks and so errs on the safe side.
set scale [expr {double($activity_period) / $period}]
namespace eval ::so {}
source $activity_file
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
  puts "FAIL ir: no activity in $activity_file"
  exit 1
}
set annotated 0
set missed 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
    continue
  }
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    sta::set_power_pin_activity $pin [expr {$density * $scale}] $duty
    incr annotated
  } elseif {[[$pin instance] liberty_cell] ne "NULL"} {
    incr missed
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    sta::set_power_input_port_activity $port [expr {$density * $scale}] $duty
  }
}
puts [format "INFO activity: %d pins annotated from %s, scaled by %.4f; %d pins of cells without it" \
  $annotated $activity_file $scale $missed]
if {$annotated == 0} {
  puts "FAIL ir: no pin of the layout matches the activity"
  exit 1
}

# Give each macro its Liberty power plus the specification's share
set block [ord::get_db_block]
set total_macro 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw_1ghz $master]} {
    continue
  }
  set added [expr {[dict get $macro_mw_1ghz $master] * 1.0e-3 * 1000.0 / $period}]
  set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
  set power [expr {$own + $added}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total_macro [expr {$total_macro + $power}]
  incr macros
}
puts [format "INFO macros: %d, %.2f mW together (%.2f and %.2f mW a macro added)" $macros \
  [expr {1e3 * $total_macro}] [expr {4.0 * 1000.0 / $period}] [expr {2.0 * 1000.0 / $period}]]

# Solve each rail with its M9 pin shapes held at the supply
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set results {}
set passes 0
foreach net {VDD VSS} {
  set voltage_file [file join $ir_dir $net.voltage.csv]
  file delete $voltage_file
  analyze_power_grid -net $net -voltage_file $voltage_file

  # Find the worst instance terminal in the voltage map
  if {![file readable $voltage_file]} {
    fail "ir.$net: the solver wrote no voltage map"
    continue
  }
  set handle [open $voltage_file]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $handle
    fail "ir.$net: unknown header in $voltage_file: $header"
    continue
  }
  # The worst instance is taken among the cells that draw current, since
  # a filler beside it shares its rail node.
  set worst ""
  set worst_cell ""
  set rows 0
  set bad ""
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      set bad $line
      break
    }
    lassign $fields inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
    }
    if {![regexp {^(FILLER|DECAP|TAP|PHY_)} $inst] && ($worst_cell eq "" || $drop > [lindex $worst_cell 0])} {
      set worst_cell [list $drop $inst $x $y]
    }
    incr rows
  }
  close $handle
  if {$bad ne ""} {
    fail "ir.$net: unparsed line in $voltage_file: $bad"
    continue
  }
  if {$rows == 0} {
    fail "ir.$net: empty voltage map"
    continue
  }
  set drop $worst
  lassign $worst_cell cell_drop inst x y
  set pct [expr {100.0 * $drop / $supply}]
  set line [format "ir.%s: worst %.2f%% (%.1f mV), worst cell %s at %s, %s um with %.1f mV, limit %.1f%%" \
    $net $pct [expr {1e3 * $drop}] $inst $x $y [expr {1e3 * $cell_drop}] $limit]
  if {$pct > $limit} {
    fail $line
  } else {
    puts "PASS $line"
    incr passes
  }
  lappend results [format "%s\t%.3f\t%.2f\t%s\t%s\t%s" $net $pct [expr {1e3 * $drop}] $inst $x $y]
}

set handle [open [file join $ir_dir ir.tsv] w]
puts $handle "net\tdrop_pct\tdrop_mv\tinstance\tx_um\ty_um"
foreach row $results {
  puts $handle $row
}
close $handle

puts "$passes passed, $failures failed"
if {$failures > 0 || [llength $results] != 2} {
  exit 1
}
