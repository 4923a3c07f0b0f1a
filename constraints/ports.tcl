# txsched ports and operating environment

# link layer transmit
set ll_tx_outputs [get_ports -filter "direction == output" ll_tx_*]
set ll_tx_inputs [get_ports ll_tx_ready]

# credit and replay-space returns
set ll_cr_inputs [get_ports -filter "direction == input" ll_cr_*]
set ll_cr_outputs [get_ports ll_cr_resync]

# received requests
set ll_rx_inputs [get_ports {ll_rx_valid ll_rx_hdr}]
set ll_rx_outputs [get_ports ll_rx_ready]

# rate acknowledge
set ll_rate_outputs [get_ports ll_rate_ack]

# script load
set sl_inputs [get_ports {sl_valid sl_addr sl_data}]
set sl_outputs [get_ports sl_ready]

# APB
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]

# Test. Chain 15 holds the APB domain, which runs on apb_clk outside shift,
# and the other chains hold the core.
set scan_apb_inputs [get_ports {scan_in[15]}]
set scan_apb_outputs [get_ports {scan_out[15]}]
set scan_core_inputs [get_ports {scan_en scan_mode}]
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_core_inputs [get_ports "scan_in\[$chain\]"]
    lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_inputs [get_ports {scan_in scan_en scan_mode}]
set scan_outputs [get_ports scan_out]

# drive every input and load every output
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view alone, so they take 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
