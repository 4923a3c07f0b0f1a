# txsched spare cell check

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]

set def_file [env_required TXS_CHECK_DEF]
set stage [env_or TXS_CHECK_STAGE placed]
if {$stage ni {placed routed}} {
  puts stderr "Error: TXS_CHECK_STAGE is $stage, not placed or routed"
  exit 1
}
set share_min 1.0
set share_max 2.2
# Release 1.6's goal of 12,100 um2 of standard cells, of which 300 um2 are
# kept for the spares, as release 1.4 kept them under its 11,700
set function_area_max [env_or TXS_FUNCTION_AREA_MAX 11800]
set cell_area_max [env_or TXS_CELL_AREA_MAX 12100]

read_lef $tech_lef
foreach tag {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach macro $macro_masters {
  read_lef [file join $lef_dir $macro.lef]
}
read_def $def_file
puts "Checking the spare cells of $def_file at the $stage stage"

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS spares.$name: $detail"
  } else {
    incr ::failed
    puts "FAIL spares.$name: $detail"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

# Sort the cells into groups, spares and function
set groups [dict create]
set spare_area 0.0
set function_area 0.0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp "^${spare_prefix}_(\[0-9\]+)_(.+)\$" $name -> group role]} {
    dict lappend groups $group [list $inst $role]
    set spare_area [expr {$spare_area + [cell_area $inst]}]
    continue
  }
  set function_area [expr {$function_area + [cell_area $inst]}]
  if {[string match SDFH* [$master getName]]} {
    set reach $spare_reach
    foreach unit $spare_control_units {
      if {[string match $unit.* $name]} {
        set reach $spare_control_reach
      }
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend registers [list $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $reach]
  }
}
set group_count [dict size $groups]
puts "INFO [llength $registers] function registers, $group_count spare groups"
result groups [expr {$group_count > 0}] "$group_count groups named ${spare_prefix}_NNN_*"

# Each group's cells by type
set expected [dict create]
foreach {master_name count} $spare_mix {
  dict incr expected $master_name $count
}
set mix_faults {}
dict for {group members} $groups {
  set found [dict create]
  set ties [dict create]
  foreach member $members {
    lassign $member inst role
    set master_name [[$inst getMaster] getName]
    if {$role in {tie_low tie_high}} {
      dict set ties $role $master_name
    } else {
      dict incr found $master_name
    }
  }
  if {[lsort -stride 2 [dict get $found]] ne [lsort -stride 2 [dict get $expected]]} {
    lappend mix_faults "group $group holds [dict get $found]"
  }
  if {![dict exists $ties tie_low] || [dict get $ties tie_low] ne $spare_tie_low
      || ![dict exists $ties tie_high] || [dict get $ties tie_high] ne $spare_tie_high} {
    lappend mix_faults "group $group has ties [dict get $ties]"
  }
}
set mix_text {}
dict for {master_name count} $expected {
  lappend mix_text "$count [regsub {_ASAP7_75t_.*} $master_name {}]"
}
result mix [expr {[llength $mix_faults] == 0}] \
  "every group holds [join $mix_text {, }] and one tie-low and one tie-high cell [lrange $mix_faults 0 3]"

# Cells that an ECO put to use
# A spare is in use once one of its outputs drives a net. It then keeps its
# master and place, and the checks of ties and open outputs cover the rest.
set used [dict create]
dict for {group members} $groups {
  foreach member $members {
    lassign $member inst role
    if {$role in {tie_low tie_high}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        dict lappend used $group [$inst getName]
        break
      }
    }
  }
}
set used_count 0
dict for {group names} $used {
  incr used_count [llength $names]
  set types [lmap name $names {regsub {_ASAP7_75t_.*} [[[$block findInst $name] getMaster] getName] {}}]
  puts "INFO group $group: in use [join [lmap name $names type $types {expr {"$name ($type)"}}] {, }]"
}
puts "INFO $used_count spare cells in use in [dict size $used] groups"

# Every free input on a tie cell of its own group, or the clock on a leaf
set input_faults {}
set output_faults {}
set tie_faults {}
set input_count 0
set clock_count 0
dict for {group members} $groups {
  foreach member $members {
    lassign $member inst role
    set master [$inst getMaster]
    set in_use [expr {[dict exists $used $group] && [$inst getName] in [dict get $used $group]}]
    foreach iterm [$inst getITerms] {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$in_use && !([$master isSequential] && [[$iterm getMTerm] getName] eq "CLK")} {
        if {[$iterm isInputSignal] && $net eq "NULL"} {
          lappend input_faults "$pin floats"
        }
        continue
      }
      if {[$iterm isInputSignal]} {
        incr input_count
        if {$net eq "NULL"} {
          lappend input_faults "$pin floats"
          continue
        }
        set driver [driver_of $net]
        if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          set shared 0
          foreach other [$net getITerms] {
            if {[$other isInputSignal] && ![string match ${spare_prefix}_* [[$other getInst] getName]]
                && [[[$other getInst] getMaster] isSequential]} {
              set shared 1
              break
            }
          }
          if {$driver eq "" || !$shared} {
            lappend input_faults "$pin is on [$net getName], which no function register shares"
          } else {
            incr clock_count
          }
          continue
        }
        set tie_role [expr {[[$inst getMaster] getName] in $spare_tie_high_masters ? "tie_high" : "tie_low"}]
        set tie_name [format "%s_%s_%s" $spare_prefix $group $tie_role]
        if {$driver eq "" || [[$driver getInst] getName] ne $tie_name} {
          lappend input_faults "$pin is not on $tie_name"
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$role in {tie_low tie_high}} {
          if {$net eq "NULL"} {
            continue
          }
          # A cell that an ECO left out of use drives nothing and may have
          # its inputs on a group's tie net.
          foreach other [$net getITerms] {
            set load [$other getInst]
            if {$other ne $iterm && ![string match ${spare_prefix}_${group}_* [$load getName]] && ![drives_nothing $load]} {
              lappend tie_faults "[$net getName] reaches [$load getName]"
            }
          }
          if {[llength [$net getBTerms]] > 0} {
            lappend tie_faults "[$net getName] reaches a port"
          }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          lappend output_faults "$pin drives [$net getName]"
        }
      }
    }
  }
}
result inputs [expr {[llength $input_faults] == 0}] \
  "$input_count free spare inputs, each on its group's tie cell or, for $clock_count flop clocks, on a clock net shared with function registers [lrange $input_faults 0 3]"
result outputs [expr {[llength $output_faults] == 0}] "every free spare output open, $used_count spares in use [lrange $output_faults 0 3]"
result ties [expr {[llength $tie_faults] == 0}] "every tie net stays within its group [lrange $tie_faults 0 3]"

# Fixed places, clear of the keep-outs
set keepouts {}
set pattern_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    lappend keepouts [list "halo of [$inst getName]" \
      [list [expr {$x0 - $macro_halo_x}] [expr {$y0 - $macro_halo_y}] [expr {$x1 + $macro_halo_x}] [expr {$y1 + $macro_halo_y}]]]
    if {[string match u_packer.u_store.* [$inst getName]]} {
      lappend pattern_boxes $box
    }
  }
}
set clock_box {}
foreach inst [$block getInsts] {
  if {[string match u_clock_mux.* [$inst getName]] && [$inst isFixed]} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$clock_box eq ""} {
      set clock_box [list $x0 $y0 $x1 $y1]
    }
    lassign $clock_box cx0 cy0 cx1 cy1
    set clock_box [list [expr {min($cx0, $x0)}] [expr {min($cy0, $y0)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
  }
}
foreach name {tx64_clk tx32_clk scan_clk apb_clk} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
    lassign $clock_box cx0 cy0 cx1 cy1
    set clock_box [list [expr {min($cx0, $x0)}] [expr {min($cy0, $y0)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
  }
}
# The channel and the clock root's room take only groups that a control
# register needs, because no other group stands within its reach.
set needed_areas {}
if {$clock_box ne ""} {
  lassign $clock_box cx0 cy0 cx1 cy1
  lappend keepouts [list "clock mux" [list [expr {$cx0 - $spare_clock_clearance}] [expr {$cy0 - $spare_clock_clearance}] \
    [expr {$cx1 + $spare_clock_clearance}] [expr {$cy1 + $spare_clock_clearance}]]]
  lappend needed_areas [list "clock root room" [list [expr {$cx0 - $spare_clock_clearance}] [expr {$cy0 - $spare_clock_clearance}] \
    [expr {$cx1 + $spare_clock_clearance}] [expr {$cy1 + $spare_clock_clearance + $spare_clock_root_room}]]]
}
set columns [lsort -real -unique [lmap box $pattern_boxes {lindex $box 0}]]
if {[llength $columns] == 2} {
  set channel {1e9 1e9 -1e9 -1e9}
  foreach box $pattern_boxes {
    lassign $box x0 y0 x1 y1
    lassign $channel kx0 ky0 kx1 ky1
    if {$x0 == [lindex $columns 0]} {
      set kx0 $x1
    } else {
      set kx1 $x0
    }
    set channel [list $kx0 [expr {min($ky0, $y0)}] $kx1 [expr {max($ky1, $y1)}]]
  }
  lappend needed_areas [list "512-bit channel" $channel]
}
set place_faults {}
set needed_groups [dict create]
set spread_faults {}
set centres [dict create]
dict for {group members} $groups {
  set group_box {}
  foreach member $members {
    lassign $member inst role
    if {![$inst isFixed]} {
      lappend place_faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    set box [box_um [$inst getBBox]]
    foreach keepout $keepouts {
      lassign $keepout label area
      if {[overlaps $box $area]} {
        lappend place_faults "[$inst getName] in the $label"
      }
    }
    foreach keepout $needed_areas {
      lassign $keepout label area
      if {[overlaps $box $area]} {
        dict set needed_groups $group $label
      }
    }
    lassign $box x0 y0 x1 y1
    if {$group_box eq ""} {
      set group_box $box
    }
    lassign $group_box gx0 gy0 gx1 gy1
    set group_box [list [expr {min($gx0, $x0)}] [expr {min($gy0, $y0)}] [expr {max($gx1, $x1)}] [expr {max($gy1, $y1)}]]
  }
  lassign $group_box gx0 gy0 gx1 gy1
  dict set centres $group [list [expr {($gx0 + $gx1) / 2}] [expr {($gy0 + $gy1) / 2}]]
  if {$gx1 - $gx0 > $spare_group_extent || $gy1 - $gy0 > $spare_group_extent} {
    lappend spread_faults [format "group %s spans %.2f x %.2f um" $group [expr {$gx1 - $gx0}] [expr {$gy1 - $gy0}]]
  }
}

# Check that each group in the channel or the clock root's room is the only
# one within reach of some control register
proc nearest_group {x y skip} {
  set nearest 1e9
  dict for {group centre} $::centres {
    if {[dict exists $skip $group]} {
      continue
    }
    lassign $centre gx gy
    set nearest [expr {min($nearest, abs($x - $gx) + abs($y - $gy))}]
  }
  return $nearest
}
set control_registers [lsearch -all -inline -index 3 -real -not $registers $spare_reach]
dict for {group label} $needed_groups {
  lassign [dict get $centres $group] gx gy
  set served 0
  foreach register $control_registers {
    lassign $register name x y reach
    if {abs($x - $gx) + abs($y - $gy) <= $spare_control_reach && [nearest_group $x $y $needed_groups] > $spare_control_reach} {
      incr served
    }
  }
  if {$served == 0} {
    lappend place_faults "group $group in the $label serves no control register out of reach of the other groups"
  } else {
    puts "INFO group $group in the $label: the only group within $spare_control_reach um of $served control registers"
  }
}
result placement [expr {[llength $place_faults] == 0}] \
  "every spare fixed in place and clear of [llength $keepouts] keep-outs (macro halos, clock mux), [dict size $needed_groups] groups in the 512-bit channel or the clock root's room, each needed by control registers [lrange $place_faults 0 3]"
result together [expr {[llength $spread_faults] == 0}] \
  "every group within $spare_group_extent um [lrange $spread_faults 0 3]"

# Nearest group of every register
set farthest 0.0
set farthest_name ""
set control_farthest 0.0
set beyond_control {}
set beyond_where [dict create]
set beyond {}
foreach register $registers {
  lassign $register name x y reach
  set nearest 1e9
  dict for {group centre} $centres {
    lassign $centre gx gy
    set nearest [expr {min($nearest, abs($x - $gx) + abs($y - $gy))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name $name
  }
  if {$reach < $spare_reach} {
    set control_farthest [expr {max($control_farthest, $nearest)}]
    if {$nearest > $spare_control_reach} {
      lappend beyond_control $name
      foreach keepout [concat $keepouts $needed_areas] {
        lassign $keepout label area
        if {[overlaps [list $x $y $x $y] $area] || [overlaps [list [expr {$x - 0.01}] [expr {$y - 0.01}] [expr {$x + 0.01}] [expr {$y + 0.01}]] $area]} {
          dict incr beyond_where $label
          break
        }
      }
    }
  }
  if {$nearest > $spare_reach} {
    lappend beyond $name
  }
}
result control_reach [expr {[llength $beyond_control] == 0}] \
  [format "farthest control register %.2f um from its nearest group, at most %.1f um, %d beyond, of them in keep-outs: %s %s" \
    $control_farthest $spare_control_reach [llength $beyond_control] $beyond_where [lrange $beyond_control 0 3]]
result reach [expr {[llength $registers] > 0 && [llength $beyond] == 0}] \
  [format "farthest register %.2f um from its nearest group (%s), at most %.1f um, %d beyond [lrange $beyond 0 3]" \
    $farthest $farthest_name $spare_reach [llength $beyond]]

# Reach of the free spares of each type that some group has used up
set free_types [dict create]
dict for {group members} $groups {
  foreach member $members {
    lassign $member inst role
    if {$role ni {tie_low tie_high} && !([dict exists $used $group] && [$inst getName] in [dict get $used $group])} {
      dict set free_types [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}] $group 1
    }
  }
}
dict for {type free_groups} $free_types {
  if {[dict size $free_groups] == $group_count} {
    continue
  }
  set type_farthest 0.0
  set type_control 0.0
  foreach register $registers {
    lassign $register name x y reach
    set nearest 1e9
    foreach group [dict keys $free_groups] {
      lassign [dict get $centres $group] gx gy
      set nearest [expr {min($nearest, abs($x - $gx) + abs($y - $gy))}]
    }
    set type_farthest [expr {max($type_farthest, $nearest)}]
    if {$reach < $spare_reach} {
      set type_control [expr {max($type_control, $nearest)}]
    }
  }
  puts [format "INFO free %s in %d groups: farthest register %.2f um, farthest control register %.2f um" \
    $type [dict size $free_groups] $type_farthest $type_control]
}

# Spare area apart from the function's
set share [expr {$function_area > 0 ? 100.0 * $spare_area / $function_area : 0}]
result area [expr {$share >= $share_min && $share <= $share_max}] \
  [format "spares %.1f um2, %.2f%% of the function's %.1f um2 (%.1f%% to %.1f%%)" $spare_area $share $function_area $share_min $share_max]
if {$stage eq "routed"} {
  set total [expr {$spare_area + $function_area}]
  result function_area [expr {$function_area <= $function_area_max}] \
    [format "function %.1f um2, at most %.1f" $function_area $function_area_max]
  result cell_area [expr {$total <= $cell_area_max}] \
    [format "standard cells with the spares %.1f um2, at most %.1f" $total $cell_area_max]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
