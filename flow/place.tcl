# txsched placement

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

read_libraries
read_stage_input
read_sdc [env_required TXS_SDC]
apply_timing_settings
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${clock_layer_min}-${clock_layer_max}

# Place globally, with timing
# scan_en stays untouched here and gets its own tree once the chains are known.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
global_placement -timing_driven -routability_driven -density $place_density

# Pull the clock mux back to the clock pins
# Timing-driven placement draws the mux cells towards the rate controller,
# and the root of the core tree stands at the combining gate, so a mux off
# the centre of the south edge lengthens the whole tree. The gates and their
# enable synchronizers go in a row just above the pins and stay there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_x 0
set pin_count 0
foreach name {tx64_clk tx32_clk} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    set box [$bpin getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr pin_count
  }
}
set pin_x [expr {$pin_x / $pin_count}]
set mux_cells {u_gate_scan u_gate32 u_combine u_gate64 u_en32_meta u_en32_sync u_en64_meta u_en64_sync}
set row_width 0
foreach name $mux_cells {
  incr row_width [[[$block findInst u_clock_mux.$name] getMaster] getWidth]
}
set site [expr {round($site_width * $dbu)}]
set x [expr {($pin_x - $row_width / 2) / $site * $site}]
set y [[$block getCoreArea] yMin]
foreach name $mux_cells {
  set inst [$block findInst u_clock_mux.$name]
  $inst setLocation $x $y
  incr x [[$inst getMaster] getWidth]
}

# Take the SLVT twins of the branch gates and the combining gate
# They are the first stage of the insertion delay budget, which counts them
# in SLVT. The twins share the footprint and the pins.
foreach name {u_gate_scan u_gate32 u_gate64 u_combine} {
  set inst [$block findInst u_clock_mux.$name]
  set twin [regsub {_R$} [[$inst getMaster] getName] _SL]
  $inst swapMaster [[ord::get_db] findMaster $twin]
}
detailed_placement
foreach name $mux_cells {
  [$block findInst u_clock_mux.$name] setPlacementStatus FIRM
}
puts [format "Clock mux: %d cells in the first row, centred at %.2f um" [llength $mux_cells] [expr {double($pin_x) / $dbu}]]

# Stitch the chains on the first placement, then buffer scan_en
source [file join $flow_dir scan_stitch.tcl]
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]
source [file join $flow_dir scan_enable.tcl]

# Buffer the ports
# Sign-off wants a buffer between each port that switches and the logic
# behind it. buffer_ports leaves out scan_out, which is constant outside
# shift mode, and the clock inputs, so those get theirs by hand. The clock
# inputs take a strong SLVT buffer, which counts into the insertion delay.
buffer_ports
foreach port [get_ports scan_out*] {
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name port_buffer -net_name port_net
}
foreach port [get_ports {tx64_clk tx32_clk scan_clk}] {
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx6f_ASAP7_75t_SL \
    -buffer_name clock_port_buffer -net_name clock_port_net
}

# Place the tx64_clk buffer 7 um west of its pin
# The 1 GHz phases at the mux output move with the wires around this buffer.
# Moving it away from the pin slows the edges into the buffer and the branch
# gate, which widens the short phase at both SS and FF for about 1 ps of
# insertion delay per um. At 7 um the FF high phase gains about 0.1 ps on a
# buffer next to the pin, and the buffer stands in the same spot on every run.
set port_buffer_offset 7.0
set tx64_bterm [$block findBTerm tx64_clk]
set tx64_box [[lindex [$tx64_bterm getBPins] 0] getBBox]
set tx64_buffer [[lindex [[$tx64_bterm getNet] getITerms] 0] getInst]
set buffer_x [expr {([$tx64_box xMin] + [$tx64_box xMax]) / 2 - round($port_buffer_offset * $dbu)}]
set buffer_x [expr {$buffer_x / $site * $site}]
set buffer_y [expr {[[$block getCoreArea] yMin] + 2 * round($row_height * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $buffer_y} {
    $tx64_buffer setOrient [$row getOrient]
  }
}
$tx64_buffer setLocation $buffer_x $buffer_y
$tx64_buffer setPlacementStatus FIRM
puts [format "Clock port buffer %s at %.2f %.2f um" [$tx64_buffer getName] [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]]

# buffer_ports also leaves out scan_mode, which case analysis holds in every
# mode, so it gets its buffer by hand too.
foreach port [get_ports $constant_ports] {
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx4f_ASAP7_75t_R \
    -buffer_name port_buffer -net_name port_net
}

# Keep each input port on its own buffer through the repairs below
# Setup repair rebuilds logic, and on run closure-12 it merged the buffer of
# sl_valid into the gate behind it, which the sign-off check of port buffers
# fails. The port nets stay untouched until placement is done.
set input_port_nets [get_nets -of_objects [get_ports -filter "direction == input"]]
set_dont_touch $input_port_nets

# Add the spare cell groups
source [file join $flow_dir spares.tcl]

# Repair slew, capacitance and fanout, the constant nets included
estimate_parasitics -placement
repair_design_constants

# Legalize
detailed_placement

# Repair setup against the ideal clocks
# The worst paths are deep logic (the calendar's free-node search, the pick
# loop, the completer's deadline compare), which sizing and threshold swaps
# shorten before the tree is built.
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing in the flow's mode
estimate_parasitics -placement
set report [file join $out_dir place_timing.rpt]
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out_dir place_drv.rpt]
report_constant_drv [file join $out_dir place_constant_drv.rpt]
report_design_area
puts "Wrote $report"

# Count the share of SLVT cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT cells: %d of %d, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Connect the supplies of the cells that stitching and repair added
global_connect
unset_dont_touch $input_port_nets

save_stage placed
