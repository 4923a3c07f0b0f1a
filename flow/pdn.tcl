# txsched power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the M7 straps on tracks outside the reservation
# Each pair takes the two free tracks after a reserved one, so the via stacks
# from M6 to M8 never touch a track that the top keeps for its buses.
set m7_layer [[[ord::get_db] getTech] findLayer M7]
set m7_grid [[ord::get_db_block] findTrackGrid $m7_layer]
set m7_tracks [$m7_grid getGridX]
set m7_pitch [expr {double([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu}]
set m7_origin [expr {double([lindex $m7_tracks 0]) / $dbu}]
set m7_width [expr {double([$m7_layer getWidth]) / $dbu}]
set m7_strap_pitch [expr {10 * $reserved_track_step * $m7_pitch}]
set core_box [$block getCoreArea]
set core_xmin [expr {double([$core_box xMin]) / $dbu}]
set first_track [expr {int(ceil(($core_xmin + 1.0 - $m7_origin) / $m7_pitch))}]
while {$first_track % $reserved_track_step != ($reserved_track_phase + 1) % $reserved_track_step} {
  incr first_track
}
set m7_offset [expr {$m7_origin + $first_track * $m7_pitch - $core_xmin}]

# Rows of M6 under M8
# Each M6 strap lies under the inner edge of the M8 strap of its own net, so
# V6 and V7 stack on one spot of the single-track M7 strap and no current runs
# along M7. M8 stays under 1 um wide, where its spacing rule is 0.5 um, which
# keeps the M6 pair gap under 1 um too.
set m8_width 0.96
set m8_spacing 0.5
set m8_pitch 6.6
set m8_offset 2.0
set m6_width 0.288
set m6_offset [expr {$m8_offset + ($m8_width - $m6_width) / 2}]

# Core grid: rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9
# M6 takes every other M8 row, which leaves channels of 12.1 um between its
# straps for the signals that cross the pattern store.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m8_spacing -pitch [expr {2 * $m8_pitch}] \
  -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
  -pitch $m7_strap_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 19.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen's default to meet the kit's via
# spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids: M5 straps across each macro's M4 supply pins
# The straps end at least 1.5 um short of the pin edge to leave the signal
# pins their access from M5. Core straps are cut beside a macro but not above
# or below it, so they still reach the rows that start 2 um past its edge.
set macro_m5_width 0.216
set macro_m5_offset 0.4
set core_ymin [expr {double([$core_box yMin]) / $dbu}]

proc add_macro_grid {inst pitch with_m6} {
  set box [$inst getBBox]
  set width [expr {double([$box dx]) / $::dbu}]
  set ymin [expr {double([$box yMin]) / $::dbu}]
  set pair [expr {2 * $::macro_m5_width + 0.072}]
  set straps [expr {int(($width - 1.5 - $::macro_m5_offset - $pair) / $pitch) + 1}]
  set name "macro_[string map {\\ {} . _ \[ _ \] _} [$inst getName]]"

  # pdngen matches -instances as a regular expression, so the name is
  # anchored and its backslashes, brackets and dots are escaped.
  set pattern "^[string map {\\ \\\\ [ \\[ ] \\] . \\.} [$inst getName]]\$"
  define_pdn_grid -macro -name $name -voltage_domains CORE -grid_over_boundary \
    -instances [list $pattern] \
    -halo [list $::macro_halo_x 0 $::macro_halo_x 0]
  add_pdn_stripe -grid $name -layer M5 -width $::macro_m5_width -spacing 0.072 \
    -pitch $pitch -offset $::macro_m5_offset -number_of_straps $straps
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}

  # Put an M6 row under every M8 row over the macro
  if {$with_m6} {
    set row [expr {$::core_ymin + $::m6_offset}]
    set row [expr {$row + ceil(($ymin + 0.3 - $row) / $::m8_pitch) * $::m8_pitch}]
    add_pdn_stripe -grid $name -layer M6 -width $::m6_width -spacing $::m8_spacing \
      -pitch $::m8_pitch -offset [expr {$row - $ymin}]
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.078 0.078}
  }
}

# Memories, then the register files at twice the strap density
# A register file draws five times the current per area of a memory.
foreach inst [concat $script_store $pattern_store] {
  add_macro_grid $inst 2.88 0
}
foreach inst [concat $calendar_lists $completion_table] {
  add_macro_grid $inst 1.44 1
}

pdngen

# Straps at the row ends beside the macros
# pdngen cuts the core straps over a macro and its halo, so a row that ends
# beside a macro is fed along its rails alone from the first strap past the
# halo, up to 5.4 um away. The M1 and M2 rails take 28 ohm/um together, and a
# strong clock buffer on the first sites then dropped 10 mV on its own stub.
# Each rail end farther than row_end_reach from a strap of its net gets a
# core strap of that net on the first sites, with the via stacks of the core
# straps down to the rails and up to every M6 row of its net that crosses it.
set row_end_reach 1.0
set row_end_inset 0.3

proc power_shapes {net_name} {
  set shapes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      lappend shapes $sbox
    }
  }
  return $shapes
}

# Collect the rails, the M5 straps, the M6 rows and one via stack of each net
set m5_layer [$tech findLayer M5]
set m6_layer [$tech findLayer M6]
set core_m5_width [expr {round(0.12 * $dbu)}]
foreach net_name {VDD VSS} {
  set rails($net_name) {}
  set straps($net_name) {}
  set m6_rows($net_name) {}
  set vias($net_name) {}
  set fills($net_name) {}
  foreach sbox [power_shapes $net_name] {
    if {[$sbox isVia]} {
      lappend vias($net_name) $sbox
      continue
    }
    if {[$sbox getWireShapeType] eq "DRCFILL"} {
      lappend fills($net_name) $sbox
      continue
    }
    set layer [[$sbox getTechLayer] getName]
    set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    if {$layer eq "M2" && [$sbox getDY] < [$sbox getDX]} {
      lappend rails($net_name) $box
    } elseif {$layer eq "M5" && [$sbox getDX] < [$sbox getDY]} {
      lappend straps($net_name) $box
    } elseif {$layer eq "M6" && [$sbox getDY] < [$sbox getDX]} {
      lappend m6_rows($net_name) $box
    }
  }
}

# Find the via stack of a core strap at a rail and at an M6 row, by the
# bottom layer of each via, with the fill that pdngen puts between two vias
# of the stack to keep their shared layer one rectangle
proc via_template {net_name layers} {
  foreach strap $::straps($net_name) {
    lassign $strap x0 y0 x1 y1
    if {$x1 - $x0 != $::core_m5_width} {
      continue
    }
    set centre [expr {($x0 + $x1) / 2}]
    set found [dict create]
    foreach sbox $::vias($net_name) {
      lassign [$sbox getViaXY] x y
      if {$x != $centre || $y < $y0 || $y > $y1} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] in $layers} {
        dict lappend found $y $sbox
      }
    }
    dict for {y stack} $found {
      if {[llength $stack] == [llength $layers]} {
        set patches {}
        foreach sbox $::fills($net_name) {
          if {[$sbox xMin] + [$sbox xMax] == 2 * $centre && [$sbox yMin] + [$sbox yMax] == 2 * $y} {
            lappend patches [list [$sbox getTechLayer] [expr {[$sbox xMin] - $centre}] [expr {[$sbox yMin] - $y}] \
              [expr {[$sbox xMax] - $centre}] [expr {[$sbox yMax] - $y}]]
          }
        }
        return [list $centre $y $stack $patches]
      }
    }
  }
  error "no via stack of [join $layers /] on a core strap of $net_name"
}

# Find the rail ends out of reach of their own strap
set reach [expr {round($row_end_reach * $dbu)}]
set ends [dict create]
foreach net_name {VDD VSS} {
  foreach rail $rails($net_name) {
    lassign $rail x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    foreach {end side} [list $x0 1 $x1 -1] {
      set nearest ""
      foreach strap $straps($net_name) {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sy0 > $y || $sy1 < $y || $sx1 < $x0 || $sx0 > $x1} {
          continue
        }
        set distance [expr {$side > 0 ? $sx0 - $end : $end - $sx1}]
        if {$distance < 0} {
          set distance 0
        }
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest eq "" || $nearest > $reach} {
        dict lappend ends [list $net_name $end $side] $y
      }
    }
  }
}

# Lay a strap of the net along each run of such ends
# The strap goes 0.3 um inside the row end, or one strap pitch further in
# at a time where another supply strap stands in the way.
set inset [expr {round($row_end_inset * $dbu)}]
set pair_pitch [expr {round(0.192 * $dbu)}]
set strap_spacing [expr {round(0.072 * $dbu)}]
set half_width [expr {$core_m5_width / 2}]
set row_step [expr {round(2 * $row_height * $dbu) + 1}]
foreach net_name {VDD VSS} {
  set wire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set rail_stack($net_name) [via_template $net_name {M2 M3 M4}]
  set row_stack($net_name) [via_template $net_name {M5}]
}

proc strap_clear {x bottom top} {
  foreach net_name {VDD VSS} {
    foreach strap $::straps($net_name) {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 < $x + $::half_width + $::strap_spacing && $sx1 > $x - $::half_width - $::strap_spacing \
        && $sy0 < $top && $sy1 > $bottom} {
        return 0
      }
    }
  }
  return 1
}

proc add_stack {net_name template x y} {
  lassign $template template_x template_y stack patches
  foreach sbox $stack {
    set via [$sbox getBlockVia]
    odb::dbSBox_create $::wire($net_name) [expr {$via ne "NULL" ? $via : [$sbox getTechVia]}] $x $y STRIPE
  }
  foreach patch $patches {
    lassign $patch layer x0 y0 x1 y1
    odb::dbSBox_create $::wire($net_name) $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] DRCFILL
  }
}

set added 0
set rail_ends 0
dict for {key ys} $ends {
  lassign $key net_name end side
  set ys [lsort -integer -unique $ys]
  incr rail_ends [llength $ys]
  set runs {}
  set run [list [lindex $ys 0]]
  foreach y [lrange $ys 1 end] {
    if {$y - [lindex $run end] > $row_step} {
      lappend runs $run
      set run {}
    }
    lappend run $y
  }
  lappend runs $run
  foreach run $runs {
    set bottom [expr {[lindex $run 0] - $half_width}]
    set top [expr {[lindex $run end] + $half_width}]
    set x [expr {$end + $side * ($inset + $half_width)}]
    while {![strap_clear $x $bottom $top]} {
      incr x [expr {$side * $pair_pitch}]
    }
    if {abs($x - $end) > $reach} {
      puts "Power grid: no room for a $net_name strap within $row_end_reach um of the row end at [expr {double($end) / $dbu}] um"
      continue
    }

    # Add the strap with its via stacks to the rails and the M6 rows
    odb::dbSBox_create $wire($net_name) $m5_layer [expr {$x - $half_width}] $bottom \
      [expr {$x + $half_width}] $top STRIPE
    foreach rail $rails($net_name) {
      lassign $rail rx0 ry0 rx1 ry1
      set y [expr {($ry0 + $ry1) / 2}]
      if {$y >= $bottom && $y <= $top && $rx0 <= $x - $half_width && $rx1 >= $x + $half_width} {
        add_stack $net_name $rail_stack($net_name) $x $y
      }
    }
    foreach row $m6_rows($net_name) {
      lassign $row rx0 ry0 rx1 ry1
      set y [expr {($ry0 + $ry1) / 2}]
      if {$y >= $bottom && $y <= $top && $rx0 <= $x - $half_width && $rx1 >= $x + $half_width \
        && $ry1 - $ry0 >= round(0.288 * $dbu)} {
        add_stack $net_name $row_stack($net_name) $x $y
      }
    }
    lappend straps($net_name) [list [expr {$x - $half_width}] $bottom [expr {$x + $half_width}] $top]
    incr added
  }
}
puts "Power grid: $rail_ends rail ends beyond $row_end_reach um of a strap of their net, $added straps added at row ends"
