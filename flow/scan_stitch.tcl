# Scan chain stitching

set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_common.tcl]

# Group the scan flops by clock tree
# A flop is the first stage of a synchronizer when its data comes straight
# from another tree or from an asynchronous port.
set groups [dict create]
set first_stages [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend groups $root [list $inst $x $y]
  set source [data_source $inst]
  if {[string match clock:* $source] && $source ne "clock:$root"} {
    dict set first_stages [$inst getName] 1
  }
  if {[string match port:* $source] && [string range $source 5 end] in $scan_async_ports} {
    dict set first_stages [$inst getName] 1
  }
  incr flop_count
}
puts "Scan stitch: $flop_count scan flops on [dict size $groups] clock trees, [dict size $first_stages] synchronizer first stages"

# Separate the APB tree from the core
# The core chains are balanced within one flop, which only a single tree
# allows, because the stitcher places no lockup latch between trees.
set apb_flops {}
set core_flops {}
set core_roots {}
dict for {root flops} $groups {
  if {[string match u_apb_clock_mux.* $root]} {
    set apb_flops [concat $apb_flops $flops]
  } else {
    lappend core_roots $root
    set core_flops [concat $core_flops $flops]
  }
}
if {[llength $apb_flops] == 0} {
  puts stderr "Error: no scan flop is clocked through u_apb_clock_mux"
  exit 1
}
if {[llength $core_roots] != 1} {
  puts stderr "Error: the core scan flops sit on [llength $core_roots] clock trees ($core_roots), not one"
  exit 1
}
set core_root [lindex $core_roots 0]
set apb_root [clock_root [[lindex $apb_flops 0 0] findITerm CLK]]

# Order flops up the west half of their stripe and back down the east half,
# so that both ends of the chain lie near the scan ports on the south edge
proc stripe_order {members} {
  set by_x [lsort -integer -index 1 $members]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 0}]
}

# Cut the core into vertical stripes of equal count, west to east
set core_chain_count [expr {$scan_chain_count - 1}]
set by_x [lsort -integer -index 1 $core_flops]
set total [llength $by_x]
set chains {}
for {set stripe 0} {$stripe < $core_chain_count} {incr stripe} {
  set first [expr {$stripe * $total / $core_chain_count}]
  set last [expr {($stripe + 1) * $total / $core_chain_count - 1}]
  lappend chains [list $core_root [stripe_order [lrange $by_x $first $last]]]
}

# Put the APB domain on the last port
lappend chains [list $apb_root [stripe_order $apb_flops]]

# Stitch an oversized netlist all the same, so that the layout can go on,
# and leave the chain lengths to the floorplan check.
set longest [expr {($total + $core_chain_count - 1) / $core_chain_count}]
if {$longest > $scan_chain_max || [llength $apb_flops] > $scan_chain_max} {
  puts "Warning: a chain holds more than $scan_chain_max flops"
}
puts [format "Scan stitch: %d core flops in %d chains of %d to %d, %d APB flops in chain %d" \
  $total $core_chain_count [expr {$total / $core_chain_count}] $longest [llength $apb_flops] $core_chain_count]

# Free a scan output from the tie cell that held it low
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}

# Stitch
set db [ord::get_db]
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_mode_net [[$block findBTerm scan_mode] getNet]
if {$scan_mode_net eq "NULL"} {
  puts stderr "Error: port scan_mode drives no net"
  exit 1
}
set index 0
foreach chain $chains {
  lassign $chain root order
  set order [move_first_stage_from_end $order]

  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    puts stderr "Error: ports scan_in\[$index\] and scan_out\[$index\] are missing"
    exit 1
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  # Gate the chain's end with scan_mode, so that scan_out stays low in the
  # functional modes while the last flop of a chain may hold an unknown value.
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$index"]
  $gate setLocation {*}[[lindex $order end] getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode_net
  release_port $out_port
  set out_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $out_net
  $out_port connect $out_net

  puts [format "Scan chain %2d: %4d flops on %s, from %s to %s" $index [llength $order] $root \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
