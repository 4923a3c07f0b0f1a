# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow_box {box left bottom right top} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
}

# Find the keep-outs
# Macros count with their halo, and on their pin edge with room for the hold
# buffers of their inputs. The clock mux counts by its fixed row, with the
# clock pins and the room where the tree's root buffer will stand above it.
set keepouts {}
set pattern_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set pin_x [expr {$pin_x + [to_um $x]}]
        incr pin_count
      }
    }
  }
  set left $macro_halo_x
  set right $macro_halo_x
  if {$pin_count > 0 && $pin_x / $pin_count > ([lindex $box 0] + [lindex $box 2]) / 2} {
    set right [expr {$right + $spare_pin_clearance}]
  } else {
    set left [expr {$left + $spare_pin_clearance}]
  }
  lappend keepouts [grow_box $box $left $macro_halo_y $right $macro_halo_y]
  if {[string match u_packer.u_store.* [$inst getName]]} {
    lappend pattern_boxes $box
  }
}

set clock_box {}
foreach inst [$block getInsts] {
  if {![string match u_clock_mux.* [$inst getName]] || ![$inst isFixed]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  if {$clock_box eq ""} {
    set clock_box $box
  }
  lassign $clock_box x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  set clock_box [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
}
foreach name {tx64_clk tx32_clk scan_clk apb_clk} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    lassign $clock_box x0 y0 x1 y1
    lassign [box_um [$bpin getBBox]] bx0 by0 bx1 by1
    set clock_box [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
  }
}
set clock_keepout [grow_box $clock_box $spare_clock_clearance $spare_clock_clearance \
  $spare_clock_clearance [expr {$spare_clock_clearance + $spare_clock_root_room}]]
lappend keepouts $clock_keepout

# Keep the channel between the pattern store's columns for the 512-bit path
set column_edges [lsort -real -unique [lmap box $pattern_boxes {lindex $box 0}]]
if {[llength $column_edges] != 2} {
  puts stderr "Error: the pattern store stands in [llength $column_edges] columns, not two"
  exit 1
}
set inner_right 0
set outer_left 0
set pattern_bottom 1e9
set pattern_top -1e9
foreach box $pattern_boxes {
  lassign $box x0 y0 x1 y1
  if {$x0 == [lindex $column_edges 0]} {
    set inner_right $x1
  } else {
    set outer_left $x0
  }
  set pattern_bottom [expr {min($pattern_bottom, $y0)}]
  set pattern_top [expr {max($pattern_top, $y1)}]
}
set channel_box [list $inner_right $pattern_bottom $outer_left $pattern_top]
set clock_base_keepout [grow_box $clock_box $spare_clock_clearance $spare_clock_clearance \
  $spare_clock_clearance $spare_clock_clearance]
set macro_keepouts [lrange $keepouts 0 end-1]
lappend keepouts $channel_box
foreach box $keepouts {
  puts [format "Spares: keep-out %8.2f %8.2f %8.2f %8.2f" {*}$box]
}

# Collect the registers
# Control registers need a group closer than the rest. Each reach keeps a
# margin for the moves of later legalization.
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set reach $spare_reach
  foreach unit $spare_control_units {
    if {[string match $unit.* [$inst getName]]} {
      set reach $spare_control_reach
    }
  }
  lappend registers [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {$reach - $spare_reach_margin}]]
}
set register_count [llength $registers]
puts "Spares: $register_count registers"

# Lay out one group
# The cells fill a few stacked rows in the order of the mix, so that a group
# also fits the narrow strips beside the memories.
set group_cells {}
foreach {master_name count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells $master_name
  }
}
lappend group_cells $spare_tie_low $spare_tie_high
set total_width 0.0
foreach master_name $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    puts stderr "Error: no master $master_name"
    exit 1
  }
  set total_width [expr {$total_width + [to_um [$master getWidth]]}]
}
set row_target [expr {$total_width / $spare_group_rows}]
set group_layout {}
set row_index 0
set offset 0.0
set group_width 0.0
foreach master_name $group_cells {
  set width [to_um [[$db findMaster $master_name] getWidth]]
  if {$offset > 0 && $offset + $width > $row_target + 0.5 * $width && $row_index < $spare_group_rows - 1} {
    incr row_index
    set offset 0.0
  }
  lappend group_layout [list $master_name $row_index $offset]
  set offset [expr {$offset + $width}]
  set group_width [expr {max($group_width, $offset)}]
}
set group_height [expr {$spare_group_rows * $row_height}]
puts [format "Spares: a group holds %d cells, %.3f um2, in %d rows of %.3f um" \
  [llength $group_cells] [expr {$total_width * $row_height}] $spare_group_rows $group_width]

# Find the stretch of stacked rows nearest a point
# The stretch must hold the whole group clear of keep-outs, the row ends,
# fixed cells such as taps, and every group placed before.
set row_segments [dict create]
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  dict lappend row_segments [format %.3f $y0] [list $x0 $x1 [$row getOrient]]
}
set row_bottoms [lsort -real [dict keys $row_segments]]
set fixed_ranges [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict lappend fixed_ranges [format %.3f $y0] [list $x0 $x1]
  }
}
set group_boxes {}

proc stack_spans {bottom} {
  set spans {}
  foreach segment [dict get $::row_segments $bottom] {
    lassign $segment low high orient
    set orients [list $orient]
    for {set level 1} {$level < $::spare_group_rows} {incr level} {
      set key [format %.3f [expr {$bottom + $level * $::row_height}]]
      set found 0
      if {[dict exists $::row_segments $key]} {
        foreach other [dict get $::row_segments $key] {
          lassign $other other_low other_high other_orient
          if {$other_low < $high && $low < $other_high} {
            set low [expr {max($low, $other_low)}]
            set high [expr {min($high, $other_high)}]
            lappend orients $other_orient
            set found 1
            break
          }
        }
      }
      if {!$found} {
        break
      }
    }
    if {[llength $orients] == $::spare_group_rows} {
      lappend spans [list $low $high $orients]
    }
  }
  return $spans
}

proc nearest_stretch {target_x target_y} {
  set best {}
  set best_cost 1e12
  set site $::site_width
  set width $::group_width
  foreach bottom $::row_bottoms {
    set top [expr {$bottom + $::group_height}]
    set cost_y [expr {abs(($bottom + $top) / 2 - $target_y)}]
    if {$cost_y >= $best_cost} {
      continue
    }

    # Collect what blocks this band of rows
    set blocked {}
    foreach keepout $::keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$y0 < $top && $bottom < $y1} {
        lappend blocked [list $x0 $x1]
      }
    }
    for {set level 0} {$level < $::spare_group_rows} {incr level} {
      set key [format %.3f [expr {$bottom + $level * $::row_height}]]
      if {[dict exists $::fixed_ranges $key]} {
        lappend blocked {*}[dict get $::fixed_ranges $key]
      }
    }
    foreach other $::group_boxes {
      lassign [grow_box $other $::spare_spacing $::spare_spacing $::spare_spacing $::spare_spacing] x0 y0 x1 y1
      if {$y0 < $top && $bottom < $y1} {
        lappend blocked [list $x0 $x1]
      }
    }

    # Take the free left-edge positions nearest the target in each span
    foreach span [stack_spans $bottom] {
      lassign $span row_x0 row_x1 orients
      set free [list [list [expr {$row_x0 + $::spare_row_end}] [expr {$row_x1 - $::spare_row_end - $width}]]]
      foreach block_range $blocked {
        lassign $block_range b0 b1
        set next {}
        foreach interval $free {
          lassign $interval low high
          if {$high < $b0 - $width || $low > $b1} {
            lappend next $interval
            continue
          }
          if {$low < $b0 - $width} {
            lappend next [list $low [expr {$b0 - $width}]]
          }
          if {$high > $b1} {
            lappend next [list $b1 $high]
          }
        }
        set free $next
      }
      foreach interval $free {
        lassign $interval low high
        set low [expr {$row_x0 + ceil(($low - $row_x0) / $site - 1e-6) * $site}]
        set high [expr {$row_x0 + floor(($high - $row_x0) / $site + 1e-6) * $site}]
        if {$high < $low} {
          continue
        }
        set x [expr {min(max($target_x - $width / 2, $low), $high)}]
        set x [expr {$row_x0 + round(($x - $row_x0) / $site) * $site}]
        set x [expr {min(max($x, $low), $high)}]
        set cost [expr {abs($x + $width / 2 - $target_x) + $cost_y}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $x $bottom $orients]
        }
      }
    }
  }
  return $best
}

# Place groups until every register has one within its reach
# Each new group goes to the centre of the uncovered registers around the
# register that misses its reach by most.
# The control registers that the placer put into the channel or the clock
# root's room have no row in their reach outside them. A second pass gives
# them groups of their own, in the channel and beside the clock root but
# still 10 um clear of the mux and its pins.
set distances [lrepeat $register_count 1e9]
set relaxed {}
set spare_places {}
set main_groups 0
foreach pass {main control} {
  if {$pass eq "control"} {
    set main_groups [llength $spare_places]
    set keepouts [concat $macro_keepouts [list $clock_base_keepout]]
    foreach index $relaxed {
      lset registers $index 2 [expr {$spare_control_reach - $spare_reach_margin}]
    }
    set relaxed {}
  }
  while {1} {
    set worst -1
    set worst_miss 0.0
    set index 0
    foreach register $registers distance $distances {
      set miss [expr {$distance - [lindex $register 2]}]
      if {$miss > $worst_miss} {
        set worst $index
        set worst_miss $miss
      }
      incr index
    }
    if {$worst < 0} {
      break
    }
    lassign [lindex $registers $worst] worst_x worst_y worst_reach
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach register $registers distance $distances {
      lassign $register x y reach
      if {$distance > $reach && abs($x - $worst_x) + abs($y - $worst_y) <= $worst_reach} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    # Fall back to the stretch nearest the register itself where the centre's
    # stretch lies out of its reach.
    foreach target [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] [list $worst_x $worst_y]] {
      set place [nearest_stretch {*}$target]
      if {$place eq ""} {
        puts stderr "Error: no row stretch left for a spare group"
        exit 1
      }
      lassign $place group_x group_y orients
      set centre_x [expr {$group_x + $group_width / 2}]
      set centre_y [expr {$group_y + $group_height / 2}]
      if {abs($worst_x - $centre_x) + abs($worst_y - $centre_y) <= $worst_reach} {
        break
      }
    }
    set new_distances {}
    foreach register $registers distance $distances {
      lassign $register x y
      lappend new_distances [expr {min($distance, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    # A control register with no stretch in its reach, such as one in a
    # keep-out, falls back to the common reach.
    if {[lindex $new_distances $worst] > $worst_reach} {
      if {$worst_reach < $spare_reach - $spare_reach_margin} {
        lset registers $worst 2 [expr {$spare_reach - $spare_reach_margin}]
        lappend relaxed $worst
        continue
      }
      puts stderr [format "Error: no row stretch within %.1f um of the register at %.2f %.2f (nearest %s)" $worst_reach $worst_x $worst_y $place]
      exit 1
    }
    set distances $new_distances
    lappend spare_places $place
    lappend group_boxes [list $group_x $group_y [expr {$group_x + $group_width}] [expr {$group_y + $group_height}]]
    if {[llength $spare_places] > $spare_group_max} {
      puts stderr "Error: more than $spare_group_max spare groups"
      exit 1
    }
  }
}
set control_farthest 0.0
foreach register $registers distance $distances {
  if {[lindex $register 2] < $spare_reach - $spare_reach_margin} {
    set control_farthest [expr {max($control_farthest, $distance)}]
  }
}
puts [format "Spares: %d groups, %d of them for control registers in the channel or by the clock root, farthest register %.2f um from its group, farthest control register %.2f um, %d control registers at the common reach" \
  [llength $spare_places] [expr {[llength $spare_places] - $main_groups}] [tcl::mathfunc::max {*}$distances] \
  $control_farthest [llength $relaxed]]
foreach index $relaxed {
  lassign [lindex $registers $index] x y
  puts [format "Spares: control register at %.2f %.2f has no row within its reach" $x $y]
}

# Find the core clock
# The spare flops join the core clock ahead of the tree, so that the tree
# builder hangs them on their nearest leaf and balances them with the rest.
set core_clock [[[$block findInst u_clock_mux.u_combine] findITerm Y] getNet]

# Create, tie and place the groups
set group_index 0
foreach place $spare_places {
  lassign $place group_x group_y orients
  set prefix [format "%s_%03d" $spare_prefix $group_index]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  set cell_index 0
  foreach entry $group_layout {
    lassign $entry master_name row_index offset
    set master [$db findMaster $master_name]
    if {$master_name eq $spare_tie_low} {
      set name ${prefix}_tie_low
    } elseif {$master_name eq $spare_tie_high} {
      set name ${prefix}_tie_high
    } else {
      set name [format "%s_%02d" $prefix $cell_index]
      incr cell_index
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [lindex $orients $row_index]
    $inst setLocation [expr {round(($group_x + $offset) * $dbu)}] [expr {round(($group_y + $row_index * $row_height) * $dbu)}]
    $inst setPlacementStatus LOCKED
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$master_name eq $spare_tie_low} {
          $iterm connect $low_net
        } elseif {$master_name eq $spare_tie_high} {
          $iterm connect $high_net
        }
      } elseif {[$iterm isInputSignal]} {
        if {[$master isSequential] && $pin eq "CLK"} {
          $iterm connect $core_clock
        } elseif {$master_name in $spare_tie_high_masters} {
          $iterm connect $high_net
        } else {
          $iterm connect $low_net
        }
      }
    }
  }
  incr group_index
}
global_connect

# Legalize the function's cells around the spares
# The spares stay locked where they were put through every legalization, and
# repair leaves don't-touch cells and nets alone. The flops stay free of
# don't-touch until the tree is built, because the tree builder stops on a
# don't-touch sink.
detailed_placement
set spare_cells {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] isSequential]} {
    lappend spare_flops [$inst getName]
  } else {
    lappend spare_cells [$inst getName]
  }
}
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets [list ${spare_prefix}_*_low ${spare_prefix}_*_high]]
puts "Spares: [llength $spare_cells] gates and ties, [llength $spare_flops] flops, locked"
