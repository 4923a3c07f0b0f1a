# txsched metal-only ECO: rewire the spares

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir settings.tcl]

# Read the release layout with its timing
# The taps are chosen by the setup slack of the paths through them, read on
# the release's own parasitics in every mode at both corners.
read_corner_libraries
read_def [env_required TXS_IN_DB]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_mode_constraints
apply_timing_settings
read_spef [env_required TXS_ECO_SPEF]
reread_port_budgets
source [env_required TXS_ECO_CANDIDATES]
set tap_reach 30.0

# Collect the spare groups
set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}_(\\d+)_" [$inst getName] -> group]} {
    dict lappend spare_groups $group $inst
  }
}
set group_centers [dict create]
dict for {group cells} $spare_groups {
  set x 0.0
  set y 0.0
  foreach inst $cells {
    lassign [inst_center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  dict set group_centers $group [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}
puts "Spare groups: [dict size $spare_groups]"

proc groups_near {point} {
  set order {}
  dict for {group center} $::group_centers {
    lappend order [list $group [distance $point $center]]
  }
  return [lmap item [lsort -real -index 1 $order] {lindex $item 0}]
}

proc group_center {group} {
  return [dict get $::group_centers $group]
}

# Names are matched without the DEF's escapes
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc cells_center {pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lassign [inst_center $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cell matches $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$pattern matches [llength $found] cells, not one"
  }
  return [lindex $found 0]
}

# Take a free spare of a type from a group
set used_spares {}
proc take_spare {group type function} {
  foreach inst [dict get $::spare_groups $group] {
    if {[string match ${type}_* [[$inst getMaster] getName]] && [lsearch -exact [lmap item $::used_spares {lindex $item 1}] [$inst getName]] < 0} {
      lappend ::used_spares [list $group [$inst getName] [[$inst getMaster] getName] $function]
      return $inst
    }
  }
  error "group $group has no free $type"
}

proc group_tie {group level} {
  return [$::block findNet ${::spare_prefix}_${group}_$level]
}

# Connect pins and keep the nets whose pins change
set changed_nets [dict create]
proc mark_changed {net} {
  if {$net ne "NULL"} {
    dict set ::changed_nets [$net getName] $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  mark_changed [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  mark_changed $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Highest routing level of a net's wire, 0 without one
proc net_top_level {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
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
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  return $top
}

# Pick the candidate net of a signal and polarity for a tap at a point
# A new load slows every path through the net, so the tap takes the net with
# the most setup slack within reach. The router routes the whole net again
# and its old wires go, so of equals the tap takes the net with the lowest
# wires, then the nearest. A net's distance counts from the box of its pins.
# In a trial that put the lowest wires first among nets with 40 ps of slack,
# a tap met hold by -1.7 ps and the router left markers on a net of 17 pins.
proc key_less {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return 1
    }
    if {$x > $y} {
      return 0
    }
  }
  return 0
}

proc signal_choice {signal sign point {verbose 0}} {
  if {![info exists ::eco_candidates($signal)]} {
    error "no candidates for $signal"
  }
  set best ""
  set best_distance 1e9
  set best_key {}
  foreach entry $::eco_candidates($signal) {
    lassign $entry name polarity
    if {$polarity ne $sign} {
      continue
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$net eq "NULL"} {
      error "candidate $name of $signal is not in the layout"
    }
    set box [$net getTermBBox]
    lassign $point px py
    set dx [expr {max(0.0, max([to_um [$box xMin]] - $px, $px - [to_um [$box xMax]]))}]
    set dy [expr {max(0.0, max([to_um [$box yMin]] - $py, $py - [to_um [$box yMax]]))}]
    set distance [expr {$dx + $dy}]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set master [[$driver getMaster] getName]
    set output [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getMTerm] : [continue]}}] 0]
    set slack [get_property [get_pins [$driver getName]/[$output getName]] slack_max]
    set level [net_top_level $net]
    if {$verbose} {
      puts [format "Rewire: %s %s candidate %s, driver %s, %d pins, %.1f um, wires up to level %d, setup slack %.1f ps" \
        $signal $sign $name $master [llength [$net getITerms]] $distance $level $slack]
    }
    if {$distance > $::tap_reach} {
      continue
    }
    set key [list [expr {-round($slack)}] $level $distance]
    if {$best_key eq "" || [key_less $key $best_key]} {
      set best $net
      set best_distance $distance
      set best_key $key
    }
  }
  return [list $best $best_distance]
}

proc signal_net {signal sign point} {
  lassign [signal_choice $signal $sign $point 1] net distance
  if {$net eq ""} {
    error "no $sign candidate for $signal within $::tap_reach um"
  }
  puts [format "Rewire: %s %s is net %s, %.1f um from the group" $signal $sign [$net getName] $distance]
  return $net
}

# Of the groups nearest a point, the one closest to a set of signals
proc group_for {point signals count} {
  set best ""
  set best_cost 1e9
  foreach group [lrange [groups_near $point] 0 [expr {$count - 1}]] {
    set cost 0.0
    foreach {signal sign} $signals {
      set cost [expr {$cost + [lindex [signal_choice $signal $sign [group_center $group]] 1]}]
    }
    puts [format "Rewire: group %s, %.1f um to its signals" $group $cost]
    if {$cost < $best_cost} {
      set best $group
      set best_cost $cost
    }
  }
  return $best
}

# Trace the scan chains from their ports
# Each hop is a flop whose scan output drives the next flop's SI directly.
proc scan_follow {net} {
  set pending [list $net]
  set flops {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $flops
}

proc trace_chains {} {
  set chains [dict create]
  set index 0
  while {[set port [$::block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set flops {}
    set net [$port getNet]
    while {$net ne "NULL"} {
      set next [scan_follow $net]
      if {[llength $next] != 1} {
        break
      }
      set flop [lindex $next 0]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    dict set chains $index $flops
    incr index
  }
  return $chains
}

# Write the result
proc finish_rewire {} {
  foreach net [dict values $::changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set names [lsort [dict keys $::changed_nets]]
  write_names [file join $::out_dir changed_nets.txt] $names
  set rows [lmap item $::used_spares {join $item "\t"}]
  write_names [file join $::out_dir spares_used.txt] $rows
  foreach item $::used_spares {
    puts "Spare: [join $item {  }]"
  }
  puts "Changed nets: [llength $names]"
  write_def [file join $::out_dir $::design_top.def]
  write_verilog [file join $::out_dir $::design_top.v]
  puts "Saved the rewired layout"
}

source [env_required TXS_ECO_MAPPING]
finish_rewire
