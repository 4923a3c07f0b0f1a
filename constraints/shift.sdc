# txsched shift mode

# tx64_clk period in ps: the specification's 1000, or 909 for the fast
# grade, from TXS_TX64_PERIOD. Bounds of one core period follow it.
set tx64_period [expr {[info exists ::env(TXS_TX64_PERIOD)] && $::env(TXS_TX64_PERIOD) ne "" ? $::env(TXS_TX64_PERIOD) : 1000}]

# clocks
create_clock -name tx64_clk -period $tx64_period [get_ports tx64_clk]
create_clock -name tx32_clk -period 2000 [get_ports tx32_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 60 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode: scan_mode puts scan_clk on the core and the APB domain, holds
# both PLL branches of the clock mux off and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input, and every clock gate is
# held open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.tcl]
source /opt/signoff/sdc.tcl

# scan_clk: every port but ll_rate64, from the mean arrival at the scan flops
set scan [at_mean_arrival scan_clk]

# link layer transmit
set_output_delay {*}$scan -max 4000 $ll_tx_outputs
set_output_delay {*}$scan -min 0 $ll_tx_outputs
set_input_delay {*}$scan -max 4000 $ll_tx_inputs
set_input_delay {*}$scan -min 0 $ll_tx_inputs

# credit and replay-space returns
set_input_delay {*}$scan -max 4000 $ll_cr_inputs
set_input_delay {*}$scan -min 0 $ll_cr_inputs
set_output_delay {*}$scan -max 4000 $ll_cr_outputs
set_output_delay {*}$scan -min 0 $ll_cr_outputs

# received requests
set_input_delay {*}$scan -max 4000 $ll_rx_inputs
set_input_delay {*}$scan -min 0 $ll_rx_inputs
set_output_delay {*}$scan -max 4000 $ll_rx_outputs
set_output_delay {*}$scan -min 0 $ll_rx_outputs

# rate acknowledge
set_output_delay {*}$scan -max 4000 $ll_rate_outputs
set_output_delay {*}$scan -min 0 $ll_rate_outputs

# script load
set_input_delay {*}$scan -max 4000 $sl_inputs
set_input_delay {*}$scan -min 0 $sl_inputs
set_output_delay {*}$scan -max 4000 $sl_outputs
set_output_delay {*}$scan -min 0 $sl_outputs

# APB
set_input_delay {*}$scan -max 4000 $apb_inputs
set_input_delay {*}$scan -min 0 $apb_inputs
set_output_delay {*}$scan -max 4000 $apb_outputs
set_output_delay {*}$scan -min 0 $apb_outputs

# test
set_input_delay {*}$scan -max 4000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 4000 $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs

# resets, which reach the registers directly through the bypass
set_input_delay {*}$scan -max 4000 [get_ports {core_rst_n apb_rst_n}]
set_input_delay {*}$scan -min 0 [get_ports {core_rst_n apb_rst_n}]

# tx64_clk and tx32_clk: the mux enable synchronizers, which keep running
# while scan_mode holds both branches off

# ll_rate64 is asynchronous and has a two-flop synchronizer in each place
# that reads it. Bound it to one period of the capturing clock, so that a new
# level is seen within a cycle. The synchronizers absorb metastability, so
# hold is not checked.
set_max_delay -ignore_clock_latency $tx64_period -from [get_ports ll_rate64] -to [get_pins u_clock_mux.u_en64_meta/D]
set_false_path -hold -from [get_ports ll_rate64] -to [get_pins u_clock_mux.u_en64_meta/D]
# ll_rate64 into the 32 branch synchronizer, as above
set_max_delay -ignore_clock_latency 2000 -from [get_ports ll_rate64] -to [get_pins u_clock_mux.u_en32_meta/D]
set_false_path -hold -from [get_ports ll_rate64] -to [get_pins u_clock_mux.u_en32_meta/D]
# ll_rate64 into the rate controller's synchronizer, as above
set_max_delay -ignore_clock_latency 10000 -from [get_ports ll_rate64] -to [get_pins u_rate_ctrl.u_sync_rate.meta_q*/D]
set_false_path -hold -from [get_ports ll_rate64] -to [get_pins u_rate_ctrl.u_sync_rate.meta_q*/D]

# The other branch's enable reaches the first stage of each branch enable
# synchronizer. Bound it to one period of that branch, as ll_rate64.
set_max_delay -ignore_clock_latency $tx64_period -from [get_clocks tx32_clk] -to [get_pins u_clock_mux.u_en64_meta/D]
set_false_path -hold -from [get_clocks tx32_clk] -to [get_pins u_clock_mux.u_en64_meta/D]
# the same into the 32 branch synchronizer
set_max_delay -ignore_clock_latency 2000 -from [get_clocks tx64_clk] -to [get_pins u_clock_mux.u_en32_meta/D]
set_false_path -hold -from [get_clocks tx64_clk] -to [get_pins u_clock_mux.u_en32_meta/D]
# The request mux (rate select, its release flag, and core_rst_n through the
# reset bypass) reaches the same first stages from scan_clk. Its ports arrive
# up to 4 ns after scan_clk in this mode, so the bound is that delay plus one
# period of the capturing branch.
set_max_delay -ignore_clock_latency [expr {4000 + $tx64_period}] -from [get_clocks scan_clk] -to [get_pins u_clock_mux.u_en64_meta/D]
set_false_path -hold -from [get_clocks scan_clk] -to [get_pins u_clock_mux.u_en64_meta/D]
# the same into the 32 branch synchronizer
set_max_delay -ignore_clock_latency 6000 -from [get_clocks scan_clk] -to [get_pins u_clock_mux.u_en32_meta/D]
set_false_path -hold -from [get_clocks scan_clk] -to [get_pins u_clock_mux.u_en32_meta/D]

# Both branch enables reach the core's status synchronizers in the rate
# controller. Bound them to one scan_clk period, and leave hold to the
# synchronizer.
set_max_delay -ignore_clock_latency 10000 -from [get_cells u_clock_mux.u_en*_sync] -to [get_pins u_rate_ctrl.u_sync_run.meta_q*/D]
set_false_path -hold -from [get_cells u_clock_mux.u_en*_sync] -to [get_pins u_rate_ctrl.u_sync_run.meta_q*/D]

# core_rst_n asserts the mux enables asynchronously, and they are released in
# their own clocks. It arrives up to 4 ns after scan_clk in this mode, so the
# recovery bound is that delay plus one tx64_clk period. Removal is left to
# the synchronizers.
set enable_reset_pins [get_pins {u_clock_mux.u_en*_meta/RESETN u_clock_mux.u_en*_sync/SETN}]
set_max_delay -ignore_clock_latency [expr {4000 + $tx64_period}] -from [get_ports core_rst_n] -to $enable_reset_pins
set_false_path -hold -from [get_ports core_rst_n] -to $enable_reset_pins
