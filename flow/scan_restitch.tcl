# Scan chain stitching by clock-tree leaf

source [file join [file dirname [info script]] scan_common.tcl]

# A leaf whose clock arrives this much later at SS still counts as no later
set arrival_tolerance 3.0

# Find the scan flops and the synchronizer first stages
set core_flops {}
set apb_flops {}
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {[string match u_apb_clock_mux.* $root]} {
    lappend apb_flops $inst
  } else {
    lappend core_flops $inst
  }
  set source [data_source $inst]
  if {[string match clock:* $source] && $source ne "clock:$root"} {
    dict set first_stages [$inst getName] 1
  }
  if {[string match port:* $source] && [string range $source 5 end] in $scan_async_ports} {
    dict set first_stages [$inst getName] 1
  }
}

# Find the net that starts each chain, behind its port buffer
# Timing repair may have rebuffered the port with a pair of inverters, so
# the walk passes inverters too and takes the chain's start only where an
# even number of them lies behind the port.
proc chain_start {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set inverted 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && !$inverted} {
        return $net
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        set step [string match INV* $master]
      }
    }
    if {$next ne "" && $step} {
      set inverted [expr {!$inverted}]
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  puts stderr "Error: scan_in\[$index\] reaches no SI pin"
  exit 1
}

set chain_count [expr {$scan_chain_count}]
set start_nets {}
set start_names [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set net [chain_start $index]
  lappend start_nets $net
  dict set start_names [$net getName] 1
}

# Take a net that nothing reads any more out, with the buffers that fed
# only it, back to the flop or port that drives the hop
proc drop_unread {net} {
  if {[dict exists $::start_names [$net getName]] || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input eq "NULL"} {
    return 1
  }
  return [expr {1 + [drop_unread $input]}]
}

# Undo the chains of the placement stage
set old_nets {}
foreach inst [concat $core_flops $apb_flops] {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}
set gates {}
for {set index 0} {$index < $chain_count} {incr index} {
  set gate [$block findInst "scan_out_gate_$index"]
  if {$gate eq "NULL"} {
    puts stderr "Error: no scan_out_gate_$index"
    exit 1
  }
  lappend gates $gate
  set iterm [$gate findITerm A]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
}
set dropped 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr dropped [drop_unread $net]
  }
}
puts "Scan restitch: [llength $core_flops] core and [llength $apb_flops] APB flops taken off their chains, $dropped hop buffers removed"

# Group the flops by the tree buffer that drives their clock pin
proc leaf_groups {flops} {
  set members [dict create]
  foreach inst $flops {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set groups {}
  dict for {leaf insts} $members {
    set x 0.0
    set y 0.0
    set arrival 0.0
    foreach inst $insts {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      set arrival [expr {$arrival + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    }
    set count [llength $insts]
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    lappend groups [list $leaf $insts [expr {$x / $count}] [expr {$y / $count}] [expr {$arrival / $count}] $box]
  }
  return $groups
}

# Shorten an open path of flops that starts at its first flop: reverse any
# stretch whose reversal shortens the path, until none does
proc shorten_path {order} {
  set points [lmap inst $order {$inst getLocation}]
  set count [llength $points]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] ax ay
      lassign [lindex $points $i] bx by
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $points $j] cx cy
        set before [expr {abs($bx - $ax) + abs($by - $ay)}]
        set after [expr {abs($cx - $ax) + abs($cy - $ay)}]
        if {$j < $count - 1} {
          lassign [lindex $points [expr {$j + 1}]] dx dy
          set before [expr {$before + abs($dx - $cx) + abs($dy - $cy)}]
          set after [expr {$after + abs($dx - $bx) + abs($dy - $by)}]
        }
        if {$after < $before} {
          set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] [lrange $points [expr {$j + 1}] end]]
          set order [concat [lrange $order 0 [expr {$i - 1}]] [lreverse [lrange $order $i $j]] [lrange $order [expr {$j + 1}] end]]
          lassign [lindex $points $i] bx by
          set improved 1
        }
      }
    }
  }
  return $order
}

# Order the flops of one leaf from where the chain enters it: nearest
# neighbour first, then shortened
proc order_flops {insts x y} {
  set left $insts
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $left {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend order $inst
    set left [lreplace $left $best $best]
    lassign [$inst getLocation] x y
  }
  return [shorten_path $order]
}

# Distance from a point to the box of a leaf's flops
proc box_distance {group x y} {
  lassign [lindex $group 5] x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {$dx + $dy}]
}

# Order leaves from the latest clock towards the earliest: from each leaf
# the chain goes on to the nearest leaf, measured from its last flop, whose
# clock arrives no later, so that a hop between leaves captures on an
# earlier clock than it launches on, and to the nearest of the others only
# where none is left. Each leaf's flops follow from where the chain enters.
proc flop_sequence {groups} {
  set left [lsort -real -decreasing -index 4 $groups]
  set current [lindex $left 0]
  set left [lrange $left 1 end]
  lassign $current leaf insts x y arrival
  set sequence {}
  while 1 {
    set order [order_flops [lindex $current 1] $x $y]
    set sequence [concat $sequence $order]
    lassign [[lindex $order end] getLocation] x y
    if {[llength $left] == 0} {
      break
    }
    set arrival [lindex $current 4]
    set best ""
    set best_distance ""
    set best_any ""
    set best_any_distance ""
    set index 0
    foreach group $left {
      set distance [box_distance $group $x $y]
      if {[lindex $group 4] <= $arrival + $::arrival_tolerance && ($best eq "" || $distance < $best_distance)} {
        set best $index
        set best_distance $distance
      }
      if {$best_any eq "" || $distance < $best_any_distance} {
        set best_any $index
        set best_any_distance $distance
      }
      incr index
    }
    if {$best eq ""} {
      set best $best_any
    }
    set current [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return $sequence
}

# Cut the core into vertical stripes of whole leaves, west to east, and
# order each stripe's leaves by clock arrival
set core_chain_count [expr {$chain_count - 1}]
set core_groups [lsort -real -index 2 [leaf_groups $core_flops]]
set total [llength $core_flops]
set stripes [dict create]
set counted 0
foreach group $core_groups {
  set size [llength [lindex $group 1]]
  set stripe [expr {min($core_chain_count - 1, int(($counted + $size / 2.0) * $core_chain_count / $total))}]
  dict lappend stripes $stripe $group
  incr counted $size
}
set sequence {}
for {set stripe 0} {$stripe < $core_chain_count} {incr stripe} {
  if {[dict exists $stripes $stripe]} {
    set sequence [concat $sequence [flop_sequence [dict get $stripes $stripe]]]
  }
}

# Cut the sequence into chains within one flop of each other
set chains {}
set first 0
for {set index 0} {$index < $core_chain_count} {incr index} {
  set length [expr {$total / $core_chain_count + ($index < $total % $core_chain_count ? 1 : 0)}]
  lappend chains [lrange $sequence $first [expr {$first + $length - 1}]]
  incr first $length
}
lappend chains [flop_sequence [leaf_groups $apb_flops]]

# Stitch the chains again on the same ports and gates
set hops 0
set same_leaf 0
set later 0
set wire 0.0
set longest 0
set long_hops [dict create 20 0 50 0 100 0]
set index 0
foreach order $chains {
  set order [move_first_stage_from_end $order]
  set net [lindex $start_nets $index]
  set previous ""
  foreach flop $order {
    [$flop findITerm SI] connect $net
    if {$previous ne ""} {
      incr hops
      set launch [[$previous findITerm CLK] getNet]
      set capture [[$flop findITerm CLK] getNet]
      if {$launch eq $capture} {
        incr same_leaf
      } elseif {[get_property [get_pins [$flop getName]/CLK] arrival_max_rise] > [get_property [get_pins [$previous getName]/CLK] arrival_max_rise]} {
        incr later
      }
      lassign [$previous getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set wire [expr {$wire + $length}]
      set longest [expr {max($longest, $length)}]
      foreach limit {20 50 100} {
        if {$length > $limit * $dbu} {
          dict incr long_hops $limit
        }
      }
    }
    set net [output_net $flop]
    set previous $flop
  }
  set gate [lindex $gates $index]
  [$gate findITerm A] connect $net
  $gate setLocation {*}[[lindex $order end] getLocation]
  $gate setPlacementStatus PLACED
  puts [format "Scan chain %2d: %4d flops, from %s to %s" $index [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
puts [format "Scan restitch: %d hops, %d on one leaf, %d across leaves onto a later clock, %.0f um from flop to flop, longest %.1f um" \
  $hops $same_leaf $later [expr {$wire / $dbu}] [expr {$longest / $dbu}]]
puts "Scan restitch: hops over 20, 50 and 100 um: [dict values $long_hops]"
detailed_placement
