# txsched clock tree

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

# The trunk and the tree are built from SLVT buffers
if {"SL" ni $vt_tags} {
  lappend vt_tags SL
}
read_corner_libraries
read_stage_input
set sdc [env_required TXS_SDC]
read_sdc $sdc
apply_timing_settings
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${clock_layer_min}-${clock_layer_max}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list [um $x] [um $y]]
    }
  }
  return {}
}

# Find the core clock at the mux output
set combine [$block findInst u_clock_mux.u_combine]
set mux_net [[$combine findITerm Y] getNet]
lassign [driver_location $mux_net] mux_x mux_y
puts [format "Clock mux output %s at %.2f %.2f um, %d pins" [$mux_net getName] $mux_x $mux_y [llength [$mux_net getITerms]]]

# Take the memories' clock pins off the core clock
# The tree builder would give them a tree of their own, clocked well apart
# from the registers that launch into them. They go back on an earlier tap
# of the register tree once it stands.
set macro_clock_pins {}
foreach iterm [$mux_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "Clock tree: [llength $macro_clock_pins] memory clock pins taken off [$mux_net getName]"

# Root buffer at the mux
# The AO221 that combines the branches keeps rise and fall matched only near
# a 4 to 5 fF load, so the root buffer is the one load of the mux and stands
# far enough away for its wire to make up the rest.
set root_cell BUFx24_ASAP7_75t_SL
set root_load 4.5
set root_pin_cap [get_property [lindex [get_lib_pins */$root_cell/A] 0] capacitance]
set wire_cap_per_um 0.18
set root_distance [expr {max(1.0, ($root_load - $root_pin_cap) / $wire_cap_per_um)}]
set root [insert_buffer -net [$mux_net getName] -buffer_cell $root_cell \
  -location [list $mux_x [expr {$mux_y + $root_distance}]] -buffer_name clock_root -net_name clock_root]

# Keep the root out of the tree builder
# The tree builder starts at the root's output and places its own first
# repeaters towards the centre. A repeater of our own at the core centre cost
# 14 ps of insertion delay in a trial, for nothing in skew.
detailed_placement
set_dont_touch [get_cells [get_full_name $root]]
set root_inst [$block findInst [get_full_name $root]]
$root_inst setPlacementStatus FIRM
set root_net [[$root_inst findITerm Y] getNet]
lassign [$root_inst getLocation] x y
puts [format "Clock tree: root %s %s at %.2f %.2f um drives %s" [$root_inst getName] $root_cell [um $x] [um $y] [$root_net getName]]

# Size up the core clock gates
# The RTL gives every gate an ICGx1, whose slow edge puts a gated branch two
# stages behind a free one and the whole tree behind it. An SLVT gate of
# larger drive takes the place of the first buffer below it.
set gate_cell ICGx3_ASAP7_75t_SL
set gate_master [$db findMaster $gate_cell]
set resized 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clock_mux.* [$inst getName]]} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "Clock tree: $resized clock gates now $gate_cell"

# Keep the clock mux, the test mux and the port clocks as they are
# The tree builder would size or copy the combining gate, whose rise and fall
# match only as chosen, and would delay the branch enable synchronizers to
# the core registers. Those talk to the core through synchronizers alone.
set_dont_touch [get_cells {u_clock_mux.u_* u_apb_clock_mux.u_*}]
set_dont_touch [get_nets {tx64_clk tx32_clk scan_clk}]

# Build the trees
# The core tree starts at the root. The APB domain gets its own tree behind
# its test mux. No tree wire runs longer than tree_buffer_distance between
# two cells: a trunk net of 286 um that the placement estimate read at 21 ps
# at FF routed at 61 ps, and the branch below it came 45 ps late.
set tree_cells {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tree_buffer_distance 100
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -tree_buf BUFx16f_ASAP7_75t_SL \
  -buf_list $tree_cells -sink_clustering_buffer BUFx12_ASAP7_75t_SL \
  -distance_between_buffers $tree_buffer_distance -apply_ndr half {*}$pnr_clock_tree_options
report_cts -out_file [file join $out_dir cts.rpt]

# Rank the register tree's nets by their stage below the root
# Gated branches are left out, so that a memory never waits on an enable.
set tree_level [dict create [$root_net getName] 0]
set frontier [list $root_net]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set level [dict get $tree_level [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $tree_level [$output getName]]} {
        dict set tree_level [$output getName] [expr {$level + 1}]
        lappend next $output
      }
    }
  }
  set frontier $next
}
set leaf_level [tcl::mathfunc::max {*}[dict values $tree_level]]
puts "Clock tree: [dict size $tree_level] register tree nets below the root, leaves at stage $leaf_level"

# Route the trunk on M6 and M7 at double width and spacing
# The trunk is the root's net and the first stage of repeaters below it,
# where the resistance of the wire counts most. A net that reaches a register
# is a leaf and keeps the lower layers.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_stages 2
set trunk_nets {}
dict for {name level} $tree_level {
  set buffers_only 1
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set buffers_only 0
    }
  }
  if {$level < $trunk_stages && $buffers_only} {
    assign_ndr -ndr clock_trunk -net $name
    pnr_net_layers $name M6-M7
    lappend trunk_nets $name
  }
}
puts "Clock tree: trunk nets [lsort $trunk_nets] on M6 and M7 at double width and spacing"

# Hang the memories on an earlier tap
# Each memory gets a driver of its own, fed from the nearest register tree
# net of a chosen stage. It starts two stages above the leaves, and a memory
# whose clock still comes less than the lead ahead of the register mean moves
# one stage up, but never onto the trunk. A lead of about 45 ps at SS covers
# most of the 50 ps hold time of the memory inputs at FF.
set macro_lead 45
set macro_driver_cell BUFx12f_ASAP7_75t_SL
set macro_driver_master [$db findMaster $macro_driver_cell]

proc nearest_tree_net {level x y} {
  set best ""
  set best_distance 0
  dict for {name net_level} $::tree_level {
    if {$net_level != $level} {
      continue
    }
    set net [$::block findNet $name]
    lassign [driver_location $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Stand a memory's driver beside the tree buffer that feeds it, so that the
# long wire to the memory hangs on the new driver and not on the tree. That
# wire takes the trunk's rule and layers, where its resistance is lowest.
proc place_beside_driver {inst net} {
  lassign [driver_location $net] x y
  $inst setLocation [expr {round(($x + 1.0) * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

set macro_pins_by_inst [dict create]
foreach iterm $macro_clock_pins {
  dict lappend macro_pins_by_inst [[$iterm getInst] getName] $iterm
}
set macro_drivers [dict create]
set macro_index 0
dict for {name iterms} $macro_pins_by_inst {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set pin_x [um $pin_x]
  set pin_y [um $pin_y]
  set driver [odb::dbInst_create $block $macro_driver_master "clock_macro_driver_$macro_index"]
  set clock_net [odb::dbNet_create $block "clock_macro_$macro_index"]
  $clock_net setSigType CLOCK
  [$driver findITerm Y] connect $clock_net
  assign_ndr -ndr clock_trunk -net [$clock_net getName]
  pnr_net_layers [$clock_net getName] M6-M7
  foreach iterm $iterms {
    $iterm connect $clock_net
  }
  set level [expr {max(2, $leaf_level - 2)}]
  lassign [nearest_tree_net $level $pin_x $pin_y] net distance
  [$driver findITerm A] connect $net
  place_beside_driver $driver $net
  dict set macro_drivers $name [list $driver $level $pin_x $pin_y [lindex $iterms 0]]
  incr macro_index
}
global_connect
detailed_placement

# Measure the register mean at SS and move late memories up the tree
set register_pins {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [dict exists $tree_level [$clock_net getName]]} {
      lappend register_pins [get_pins [$inst getName]/CLK]
    }
  }
}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set sum 0.0
  foreach pin $register_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set register_mean [expr {$sum / [llength $register_pins]}]
  set moved 0
  dict for {name entry} $macro_drivers {
    lassign $entry driver level pin_x pin_y iterm
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$register_mean - $arrival < $macro_lead && $level > 2} {
      incr level -1
      lassign [nearest_tree_net $level $pin_x $pin_y] net distance
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $net
      place_beside_driver $driver $net
      dict set macro_drivers $name [list $driver $level $pin_x $pin_y $iterm]
      incr moved
    }
  }
  puts [format "Clock tree: register mean %.1f ps at SS, %d memories moved up a stage" $register_mean $moved]
  if {$moved == 0} {
    break
  }
  detailed_placement
}

# Repeat the long memory clock wires
# A stage-2 tap can stand about 200 um from its memory. Unrepeated, that wire
# reached the completer's register files at the north edge with 340 to 400 ps
# edges at SS and after the register mean, and hold repair then padded every
# input of both memories. A repeater every 60 um along the wire keeps the
# edge near 40 ps.
set macro_repeater_distance 60.0
set repeater_index 0
set repeater_counts [dict create]
dict for {name entry} $macro_drivers {
  lassign $entry driver level pin_x pin_y iterm
  set net [[$driver findITerm Y] getNet]
  lassign [driver_location $net] driver_x driver_y
  set length [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
  set count [expr {int($length / $macro_repeater_distance)}]
  dict set repeater_counts $name $count
  if {$count == 0} {
    continue
  }
  set memory_pins {}
  foreach pin_iterm [$net getITerms] {
    if {[$pin_iterm getInst] ne $driver} {
      lappend memory_pins $pin_iterm
    }
  }
  foreach pin_iterm $memory_pins {
    $pin_iterm disconnect
  }
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set x [expr {$driver_x + ($pin_x - $driver_x) * $fraction}]
    set y [expr {$driver_y + ($pin_y - $driver_y) * $fraction}]
    set repeater [odb::dbInst_create $block $macro_driver_master "clock_macro_repeater_$repeater_index"]
    $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_macro_repeated_$repeater_index"]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    assign_ndr -ndr clock_trunk -net [$net getName]
    pnr_net_layers [$net getName] M6-M7
    incr repeater_index
  }
  foreach pin_iterm $memory_pins {
    $pin_iterm connect $net
  }
}
global_connect
detailed_placement
puts "Clock tree: $repeater_index repeaters on memory clock wires"

# Report each memory's tap, lead and edge
estimate_parasitics -placement
dict for {name entry} $macro_drivers {
  lassign $entry driver level pin_x pin_y iterm
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  puts [format "Clock tree: %-44s from stage %d, %d repeaters, %.1f ps ahead of the register mean, edge %.1f ps" \
    $name $level [dict get $repeater_counts $name] \
    [expr {$register_mean - [get_property $pin arrival_max_rise]}] [get_property $pin slew_max_rise]]
}

# Stitch the chains again along the tree
# Flops that share a leaf buffer share their clock up to its output, so a hop
# between them needs no hold delay, while the chains of the placement stage
# cross from one leaf to another at 44% of their hops.
source [file join $flow_dir scan_restitch.tcl]

# Keep repair off the spare flops, now that the tree has hung them on leaves
set_dont_touch [get_cells ${spare_prefix}_*]

# Time every mode with the tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints read once the tree stands.
set ::clock_tree_built 1
read_mode_constraints
apply_timing_settings
estimate_parasitics -placement
reread_port_budgets
report_scenes "After the tree"

# Repair setup, then hold in every mode at both corners
# The HB delay cells are barred with the other small cells, but hold repair
# into the memories needs them.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_design_constants
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
write_db [file join $out_dir $design_top.prehold.odb]
repair_hold_counted cts $hold_margin [file join $out_dir hold_census.rpt] {
  hold_delay_at_branches $hold_margin 30 8
  pnr_repair_hold $hold_margin
}
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_scenes "After repair"
foreach scene $timing_scenes {
  report_checks -path_delay max -scene $scene -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out_dir cts_setup_$scene.rpt]
  report_checks -path_delay min -scene $scene -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out_dir cts_hold_$scene.rpt]
}
report_clock_latency -digits 1 > [file join $out_dir clock_latency.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out_dir cts_drv.rpt]
report_constant_drv [file join $out_dir cts_constant_drv.rpt]
report_design_area

save_stage cts
