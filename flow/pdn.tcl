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
set m7_strap_pitch [expr {20 * $reserved_track_step * $m7_pitch}]
set core_box [$block getCoreArea]
set core_xmin [expr {double([$core_box xMin]) / $dbu}]
set first_track [expr {int(ceil(($core_xmin + 1.0 - $m7_origin) / $m7_pitch))}]
while {$first_track % $reserved_track_step != ($reserved_track_phase + 1) % $reserved_track_step} {
  incr first_track
}
set m7_offset [expr {$m7_origin + $first_track * $m7_pitch - $core_xmin}]

# Core grid: rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9
# The M6 pitch leaves channels of 12 um between straps for signals that cross
# the pattern store.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 12.96 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
  -pitch $m7_strap_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 1.0 -pitch 12.96 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 19.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen's default to meet the kit's via
# spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid: the M5 straps reach each macro's M4 supply pins
define_pdn_grid -macro -name macros -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
