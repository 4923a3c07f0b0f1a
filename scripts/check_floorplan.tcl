# txsched floorplan and scan check

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]

set def_file [env_required TXS_CHECK_DEF]
set stage [env_or TXS_CHECK_STAGE placed]
if {$stage ni {floorplan placed routed}} {
  puts stderr "Error: TXS_CHECK_STAGE is $stage, not floorplan, placed or routed"
  exit 1
}
set centre_tolerance 0.10
set channel_minimum 12.0
set scan_port_count 16
set scan_chain_limit 1040
set scan_core_spread 1

read_lef $tech_lef
foreach tag {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach macro $macro_masters {
  read_lef [file join $lef_dir $macro.lef]
}
read_def $def_file
puts "Checking $def_file at the $stage stage"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0
set open 0

# Read the project's own open items, keyed floorplan.NAME in tb/pending
set pending [dict create]
set pending_file [file join $script_dir .. tb pending]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan\.(\S+)\s+(.*)$} $line -> key reason]} {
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

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_centre_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]

# Utilization and outline
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "INFO utilization: %.2f%% of the core at the %s stage" $utilization $stage]
result outline [expr {abs([um [$core dx]] - $core_width) < 0.001 && abs([um [$core dy]] - $core_height) < 0.001}] \
  [format "core %.3f x %.3f um, frozen outline %.3f x %.3f um" [um [$core dx]] [um [$core dy]] $core_width $core_height]

# Macros: count, orientation, halves and halos
proc signal_pin_box {inst} {
  set box ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {$box eq ""} {
      set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
        [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
  }
  return $box
}

result macro_count [expr {[llength $macros] == 14}] "[llength $macros] macros"
set facing_east 0
set wrong_side {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [signal_pin_box $inst] pin_x0 pin_y0 pin_x1 pin_y1
  if {$pin_x0 >= [$box xMax] - [expr {$dbu / 10}]} {
    incr facing_east
  } else {
    lappend wrong_side "[$inst getName] [$inst getOrient]"
  }
}
result macro_orientation [expr {$facing_east == [llength $macros]}] \
  "$facing_east of [llength $macros] macros have their pins on the east edge [lrange $wrong_side 0 3]"

# Units by the data flow: script store west, calendar between it and the
# pattern store in the east half, completion table above the pattern store
proc unit_box {master pattern} {
  set box ""
  foreach inst $::macros {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} {
      continue
    }
    set edge [$inst getBBox]
    if {$box eq ""} {
      set box [list [$edge xMin] [$edge yMin] [$edge xMax] [$edge yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$edge xMin])}] [expr {min($y0, [$edge yMin])}] \
        [expr {max($x1, [$edge xMax])}] [expr {max($y1, [$edge yMax])}]]
    }
  }
  return [lmap value $box {um $value}]
}

lassign [unit_box fakeram_256x128 *engine*] script_x0 script_y0 script_x1 script_y1
lassign [unit_box fakeram_256x128 *packer*] pattern_x0 pattern_y0 pattern_x1 pattern_y1
lassign [unit_box fakeregfile_128x64 *calendar*] calendar_x0 calendar_y0 calendar_x1 calendar_y1
lassign [unit_box fakeregfile_128x64 *completer*] completer_x0 completer_y0 completer_x1 completer_y1
set arranged [expr {$script_x1 <= $die_centre_x && $pattern_x0 >= $die_centre_x
    && $calendar_x0 >= $script_x1 && $calendar_x1 <= $pattern_x0
    && $completer_y0 >= $pattern_y1 && $completer_x0 >= $pattern_x0}]
result macro_arrangement $arranged \
  [format "script store %.1f to %.1f um, calendar %.1f to %.1f, pattern store %.1f to %.1f (centre %.1f), completion table from y %.1f over the pattern store's %.1f" \
    $script_x0 $script_x1 $calendar_x0 $calendar_x1 $pattern_x0 $pattern_x1 $die_centre_x $completer_y0 $pattern_y1]

set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders {}
set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend overlaps "[$inst getName] outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend overlaps [$inst getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x &&
        [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result macro_overlap [expr {[llength $overlaps] == 0}] "macros inside the core and apart [lrange $overlaps 0 3]"
result macro_halo [expr {[llength $intruders] == 0}] \
  [format "%d cells inside the %.1f x %.1f um halos %s" [llength $intruders] $macro_halo_x $macro_halo_y [lrange $intruders 0 3]]

# M6 channels over the pattern store
# Gaps under 1 um lie between the two straps of a pair and carry no signal.
set m6 [$tech findLayer M6]
set narrowest ""
foreach inst $macros {
  if {![string match *packer* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set straps {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m6
            && [$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]
            && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
          lappend straps [list [$wire yMin] [$wire yMax]]
        }
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  for {set index 1} {$index < [llength $straps]} {incr index} {
    set gap [um [expr {[lindex $straps $index 0] - [lindex $straps [expr {$index - 1}] 1]}]]
    if {$gap >= 1.0 && ($narrowest eq "" || $gap < $narrowest)} {
      set narrowest $gap
    }
  }
}
result m6_channels [expr {$narrowest ne "" && $narrowest >= $channel_minimum}] \
  "narrowest M6 channel over the pattern store $narrowest um, at least $channel_minimum"

# Pins by interface
proc pin_place {term} {
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die $::die
  set reach $::dbu
  if {$x >= [$die xMax] - $reach} {
    set edge east
  } elseif {$x <= [$die xMin] + $reach} {
    set edge west
  } elseif {$y <= [$die yMin] + $reach} {
    set edge south
  } elseif {$y >= [$die yMax] - $reach} {
    set edge north
  } else {
    set edge inside
  }
  return [list $edge [um $x] [um $y] [[$box getTechLayer] getName]]
}

set pins [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$term getBPins]] == 0} {
    dict set pins [$term getName] [list none 0 0 none]
  } else {
    dict set pins [$term getName] [pin_place $term]
  }
}

proc pins_matching {pattern} {
  return [lsort [lmap name [dict keys $::pins] {expr {[string match $pattern $name] ? $name : [continue]}}]]
}

proc check_side {label pattern edge} {
  set names [pins_matching $pattern]
  set wrong {}
  foreach name $names {
    if {[lindex [dict get $::pins $name] 0] ne $edge} {
      lappend wrong "$name [lindex [dict get $::pins $name] 0]"
    }
  }
  result pins_$label [expr {[llength $names] > 0 && [llength $wrong] == 0}] \
    "[llength $names] pins on the $edge edge, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

check_side transmit {ll_tx_*} east
check_side credit {ll_cr_*} east
check_side receive {ll_rx_*} east
check_side rate {ll_rate*} east
check_side script_load {sl_*} west
check_side apb {apb_p*} south
check_side scan {scan_*} south
check_side clocks {*_clk} south
check_side resets {*_rst_n} south

proc coordinate_range {pattern index} {
  set values [lmap name [pins_matching $pattern] {lindex [dict get $::pins $name] $index}]
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end]]
}

set transmit [coordinate_range {ll_tx_*} 2]
set north_group [concat [coordinate_range {ll_cr_*} 2] [coordinate_range {ll_rx_*} 2]]
set rate [coordinate_range {ll_rate*} 2]
result pins_east_order [expr {[tcl::mathfunc::min {*}$north_group] > [lindex $transmit 1] && [lindex $rate 1] < [lindex $transmit 0]}] \
  "returns and requests above the transmit pins, rate select below them"

set clock_x [coordinate_range {*_clk} 1]
set apb_x [coordinate_range {apb_p*} 1]
set half_width [expr {[um [$die dx]] / 2}]
result pins_clock_centre [expr {abs([lindex $clock_x 0] - $die_centre_x) <= $centre_tolerance * $half_width
    && abs([lindex $clock_x 1] - $die_centre_x) <= $centre_tolerance * $half_width
    && [lindex $apb_x 1] < $die_centre_x}] \
  [format "clocks from %.2f to %.2f um around the centre at %.2f, APB west of it" {*}$clock_x $die_centre_x]

# Buses in bit order along their edge
set buses [dict create]
foreach name [dict keys $pins] {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base [list $bit $name]
  }
}
set disordered {}
dict for {base bits} $buses {
  lassign [dict get $pins [lindex $bits 0 1]] edge
  set index [expr {$edge in {east west} ? 2 : 1}]
  set positions [lmap entry [lsort -integer -index 0 $bits] {lindex [dict get $pins [lindex $entry 1]] $index}]
  set rising 1
  set falling 1
  for {set position 1} {$position < [llength $positions]} {incr position} {
    set step [expr {[lindex $positions $position] - [lindex $positions [expr {$position - 1}]]}]
    if {$step <= 0} { set rising 0 }
    if {$step >= 0} { set falling 0 }
  }
  if {!$rising && !$falling} {
    lappend disordered $base
  }
}
result pins_bit_order [expr {[llength $disordered] == 0}] \
  "[dict size $buses] buses, [llength $disordered] out of bit order [lrange $disordered 0 3]"

# Routing layers
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
result routing_layers [expr {[lsearch $layer_order $signal_layer_min] >= 0
    && [lsearch $layer_order $signal_layer_max] <= [lsearch $layer_order M7]
    && [lsearch $layer_order $clock_layer_max] <= [lsearch $layer_order M7]
    && $supply_layer_max eq "M9"}] \
  "signals on $signal_layer_min to $signal_layer_max, clocks on $clock_layer_min to $clock_layer_max, supply up to $supply_layer_max"

# List the shapes of a routed net's wire: via flag, the layers it touches
# and its box
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set is_via 1
      } else {
        set layers [list [[$shape getTechLayer] getName]]
        set is_via 0
      }
      lappend shapes [list $is_via $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lassign $shape is_via layers
      if {!$is_via && [lsearch $layer_order [lindex $layers 0]] > [lsearch $layer_order M7]} {
        incr high_wires
      }
    }
  }
}
set high_pins [llength [lmap name [dict keys $pins] {expr {[lsearch $layer_order [lindex [dict get $pins $name] 3]] > [lsearch $layer_order M7] ? $name : [continue]}}]]
result signal_top_layer [expr {$high_wires == 0 && $high_pins == 0}] \
  "$high_wires signal wires and $high_pins pins above M7"

# M7 reservation
set reserved [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $reserved]
set tracks [$grid getGridX]
set blocked_x {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend blocked_x [list [$box xMin] [$box xMax]]
  }
}
set blocked_x [lsort -integer -index 0 $blocked_x]
proc covered {x} {
  set low 0
  set high [expr {[llength $::blocked_x] - 1}]
  while {$low <= $high} {
    set middle [expr {($low + $high) / 2}]
    lassign [lindex $::blocked_x $middle] x0 x1
    if {$x < $x0} { set high [expr {$middle - 1}] } elseif {$x > $x1} { set low [expr {$middle + 1}] } else { return 1 }
  }
  return 0
}
set open_tracks 0
set count 0
for {set index $reserved_track_phase} {$index < [llength $tracks]} {incr index $reserved_track_step} {
  incr count
  if {![covered [lindex $tracks $index]]} {
    incr open_tracks
  }
}
result m7_reservation [expr {$count > 0 && $open_tracks == 0}] \
  "$count reserved $reserved_layer tracks, $open_tracks not blocked over the full height"

set supply_on_reserved 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layers [list [$via getTopLayer] [$via getBottomLayer]]
        if {$reserved ni $layers} {
          continue
        }
      } elseif {[$wire getTechLayer] ne $reserved} {
        continue
      }
      for {set index $reserved_track_phase} {$index < [llength $tracks]} {incr index $reserved_track_step} {
        set x [lindex $tracks $index]
        if {$x + [$reserved getWidth] / 2 > [$wire xMin] && $x - [$reserved getWidth] / 2 < [$wire xMax]} {
          incr supply_on_reserved
          break
        }
      }
    }
  }
}
result m7_supply [expr {$supply_on_reserved == 0}] "$supply_on_reserved supply shapes or vias on reserved $reserved_layer tracks"

# Signal wires on reserved M7 tracks
# Every wire and via that reaches M7 is held against the reserved tracks,
# its own width included.
if {$stage eq "routed"} {
  set reserved_x {}
  for {set index $reserved_track_phase} {$index < [llength $tracks]} {incr index $reserved_track_step} {
    lappend reserved_x [lindex $tracks $index]
  }
  set reserved_x [lsort -integer $reserved_x]
  set track_half [expr {[$reserved getWidth] / 2}]
  proc on_reserved_track {x0 x1} {
    set low 0
    set high [expr {[llength $::reserved_x] - 1}]
    while {$low <= $high} {
      set middle [expr {($low + $high) / 2}]
      set x [lindex $::reserved_x $middle]
      if {$x + $::track_half <= $x0} {
        set low [expr {$middle + 1}]
      } elseif {$x - $::track_half >= $x1} {
        set high [expr {$middle - 1}]
      } else {
        return 1
      }
    }
    return 0
  }
  set signal_on_reserved 0
  set m7_shapes 0
  set offenders {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $wire] {
      lassign $shape is_via layers x0 y0 x1 y1
      if {$reserved_layer ni $layers} {
        continue
      }
      incr m7_shapes
      if {[on_reserved_track $x0 $x1]} {
        incr signal_on_reserved
        if {[llength $offenders] < 4} {
          lappend offenders [format "%s at x %.3f" [$net getName] [um $x0]]
        }
      }
    }
  }
  result m7_signals [expr {$m7_shapes > 0 && $signal_on_reserved == 0}] \
    "$signal_on_reserved of $m7_shapes signal shapes and vias on $reserved_layer touch a reserved track $offenders"
}

# Scan chains
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port:[$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_root {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match port:* $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

proc crosses_in {inst root} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    if {[string match port:* $driver]} {
      return [expr {[string range $driver 5 end] in $::scan_async_ports}]
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      set net [[$source findITerm A] getNet]
    } elseif {[$master isSequential] && [$source findITerm CLK] ne "NULL"} {
      return [expr {[tree_root [[$source findITerm CLK] getNet]] ne $root}]
    } else {
      return 0
    }
  }
  return 0
}

# Follow a net through repair buffers and inverters to the scan inputs and
# ports it feeds
proc scan_successors {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
                || ([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
        # the AND gate that holds scan_out low outside scan mode passes A
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return [list $flops $ports]
}

# Trace every chain from its scan_in port
# Repair after stitching may put buffers into a chain, so the chains are
# traced at the routed stage as well as after placement.
if {$stage in {placed routed}} {
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]]} {
      incr spare_flops [string match SDFH* [[$inst getMaster] getName]]
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set chained [dict create]
  set chain_faults {}
  set lengths [dict create]
  set chain_roots [dict create]
  for {set index 0} {$index < $scan_port_count} {incr index} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$index\] unconnected"
      continue
    }
    set net [$in_port getNet]
    set length 0
    set root ""
    set last ""
    set reached_port ""
    while 1 {
      lassign [scan_successors $net] next ports
      if {[llength $next] > 1} {
        lappend chain_faults "net [$net getName] fans out to [llength $next] scan inputs"
      }
      if {[llength $ports] > 0} {
        set reached_port [lindex $ports 0]
      }
      if {[llength $next] == 0} {
        break
      }
      set next [lindex $next 0]
      if {[dict exists $chained [$next getName]]} {
        lappend chain_faults "[$next getName] is stitched twice"
        break
      }
      dict set chained [$next getName] $index
      set flop_root [tree_root [[$next findITerm CLK] getNet]]
      if {$root eq ""} {
        set root $flop_root
      } elseif {$flop_root ne $root} {
        lappend chain_faults "chain $index crosses from $root to $flop_root at [$next getName]"
      }
      incr length
      set last $next
      set reached_port ""
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$reached_port ne "scan_out\[$index\]"} {
      lappend chain_faults "chain $index does not end on scan_out\[$index\]"
    }
    if {$last ne "" && [crosses_in $last $root]} {
      lappend chain_faults "chain $index ends on synchronizer first stage [$last getName]"
    }
    if {$length == 0} {
      lappend chain_faults "chain $index holds no flop"
    }
    dict set lengths $index $length
    dict set chain_roots $index $root
  }
  puts "INFO scan chain lengths: [dict values $lengths]"

  result scan_ports [expr {[llength $chain_faults] == 0 && $scan_chain_count == $scan_port_count}] \
    "[dict size $lengths] chains traced from scan_in to scan_out, $scan_chain_count in the flow settings [lrange $chain_faults 0 3]"
  # A spare flop that an ECO put to use joins a chain, and the rest stay off
  set chained_spares [llength [lsearch -all -glob [dict keys $chained] ${spare_prefix}_*]]
  result scan_coverage [expr {[dict size $chained] - $chained_spares == $scan_flops}] \
    "[expr {[dict size $chained] - $chained_spares}] of $scan_flops scan flops in a chain, $chained_spares spare flops in use on one, [expr {$spare_flops - $chained_spares}] free on none"

  # APB domain alone on the last port
  set apb_port [expr {$scan_port_count - 1}]
  set apb_elsewhere {}
  dict for {index root} $chain_roots {
    if {$index != $apb_port && [string match u_apb_clock_mux.* $root]} {
      lappend apb_elsewhere $index
    }
  }
  set apb_root [expr {[dict exists $chain_roots $apb_port] ? [dict get $chain_roots $apb_port] : ""}]
  set apb_length [expr {[dict exists $lengths $apb_port] ? [dict get $lengths $apb_port] : 0}]
  result scan_apb_apart [expr {[string match u_apb_clock_mux.* $apb_root] && [llength $apb_elsewhere] == 0
      && $apb_length <= $scan_chain_limit}] \
    "chain $apb_port holds $apb_length flops of tree $apb_root, [llength $apb_elsewhere] other chains hold APB flops [lsort -integer $apb_elsewhere]"

  # Core chains balanced on one tree
  set core_lengths {}
  set core_trees [dict create]
  dict for {index length} $lengths {
    if {$index != $apb_port} {
      lappend core_lengths $length
      dict set core_trees [dict get $chain_roots $index] 1
    }
  }
  set longest [tcl::mathfunc::max 0 {*}$core_lengths]
  set shortest [tcl::mathfunc::min $longest {*}$core_lengths]
  result scan_chains [expr {[llength $core_lengths] == $apb_port && [dict size $core_trees] == 1
      && $longest - $shortest <= $scan_core_spread && $longest <= $scan_chain_limit}] \
    [format "%d core chains of %d to %d flops, spread %d (at most %d), longest at most %d, on %d clock trees" \
      [llength $core_lengths] $shortest $longest [expr {$longest - $shortest}] $scan_core_spread $scan_chain_limit [dict size $core_trees]]
}

puts "$open open in tb/pending"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
