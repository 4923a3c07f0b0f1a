# txsched r64 mode

# tx64_clk period in ps: the specification's 1000, or 909 for the fast
# grade, from TXS_TX64_PERIOD. Bounds of one core period follow it.
set tx64_period [expr {[info exists ::env(TXS_TX64_PERIOD)] && $::env(TXS_TX64_PERIOD) ne "" ? $::env(TXS_TX64_PERIOD) : 1000}]

# clocks
create_clock -name tx64_clk -period $tx64_period [get_ports tx64_clk]
create_clock -name tx32_clk -period 2000 [get_ports tx32_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks tx64_clk]
set_clock_uncertainty -setup 60 [get_clocks tx32_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: scan is off, so the APB test mux passes apb_clk.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: scan_clk is idle. Its gate in the clock mux is shut by
# scan_mode, but the timer cannot see that through the gate's latch.
set_case_analysis 0 [get_ports scan_clk]
# The clock mux runs the 64 branch. QN of the second synchronizer stage is
# the branch enable itself.
set_case_analysis 1 [get_pins u_clock_mux.u_en64_sync/QN]
# The clock mux holds the 32 branch off.
set_case_analysis 0 [get_pins u_clock_mux.u_en32_sync/QN]

source [file join [file dirname [info script]] ports.tcl]
source /opt/signoff/sdc.tcl

# tx64_clk: every core port, from the mean arrival at the core registers
set core [at_mean_arrival tx64_clk]

# link layer transmit
set_output_delay {*}$core -max 400 $ll_tx_outputs
set_output_delay {*}$core -min 0 $ll_tx_outputs
set_input_delay {*}$core -max 450 $ll_tx_inputs
set_input_delay {*}$core -min 0 $ll_tx_inputs

# credit and replay-space returns
set_input_delay {*}$core -max 450 $ll_cr_inputs
set_input_delay {*}$core -min 0 $ll_cr_inputs
set_output_delay {*}$core -max 400 $ll_cr_outputs
set_output_delay {*}$core -min 0 $ll_cr_outputs

# received requests
set_input_delay {*}$core -max 500 $ll_rx_inputs
set_input_delay {*}$core -min 0 $ll_rx_inputs
set_output_delay {*}$core -max 400 $ll_rx_outputs
set_output_delay {*}$core -min 0 $ll_rx_outputs

# rate acknowledge
set_output_delay {*}$core -max 400 $ll_rate_outputs
set_output_delay {*}$core -min 0 $ll_rate_outputs

# script load
set_input_delay {*}$core -max 550 $sl_inputs
set_input_delay {*}$core -min 0 $sl_inputs
set_output_delay {*}$core -max 550 $sl_outputs
set_output_delay {*}$core -min 0 $sl_outputs

# core scan chains
set_input_delay {*}$core -max 450 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 400 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs

# ll_rate64 is asynchronous and has a two-flop synchronizer in each place
# that reads it. Bound it to one period of the capturing clock, so that a new
# level is seen within a cycle. The synchronizers absorb metastability, so
# hold is not checked. In this mode the 32 branch request is held off.
set_max_delay -ignore_clock_latency $tx64_period -from [get_ports ll_rate64] -to [get_pins u_clock_mux.u_en64_meta/D]
set_false_path -hold -from [get_ports ll_rate64] -to [get_pins u_clock_mux.u_en64_meta/D]
# ll_rate64 into the rate controller's synchronizer, as above
set_max_delay -ignore_clock_latency $tx64_period -from [get_ports ll_rate64] -to [get_pins u_rate_ctrl.u_sync_rate.meta_q*/D]
set_false_path -hold -from [get_ports ll_rate64] -to [get_pins u_rate_ctrl.u_sync_rate.meta_q*/D]

# core_rst_n asserts asynchronously and is released through the reset
# synchronizer and the mux enable synchronizers. Bound it to one core period
# for recovery. The release is asynchronous to every clock and the second
# stage of each chain absorbs metastability, so removal is not checked.
set core_reset_pins [get_pins {u_reset_core.u_stage1/RESETN u_reset_core.u_stage2/SETN u_clock_mux.u_en*_meta/RESETN u_clock_mux.u_en*_sync/SETN}]
set_max_delay -ignore_clock_latency $tx64_period -from [get_ports core_rst_n] -to $core_reset_pins
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_pins

# apb_clk: APB ports, from the mean arrival at the APB registers
set apb [at_mean_arrival apb_clk]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# APB scan chain
set_input_delay {*}$apb -max 450 $scan_apb_inputs
set_input_delay {*}$apb -min 0 $scan_apb_inputs
set_output_delay {*}$apb -max 400 $scan_apb_outputs
set_output_delay {*}$apb -min 0 $scan_apb_outputs

# The APB request and the core's acknowledge each cross in a two-flop
# synchronizer of the capturing clock, bounded to one period of that clock.
# The synchronizers absorb metastability, so hold is not checked.
set_max_delay -ignore_clock_latency $tx64_period -from [get_cells u_apb_regs.u_bridge.req_q*] -to [get_pins u_apb_regs.u_core.u_sync_req.meta_q*/D]
set_false_path -hold -from [get_cells u_apb_regs.u_bridge.req_q*] -to [get_pins u_apb_regs.u_core.u_sync_req.meta_q*/D]
# the core's acknowledge into the APB synchronizer, as above
set_max_delay -ignore_clock_latency 10000 -from [get_cells u_apb_regs.u_core.ack_q*] -to [get_pins u_apb_regs.u_bridge.u_sync_ack.meta_q*/D]
set_false_path -hold -from [get_cells u_apb_regs.u_core.ack_q*] -to [get_pins u_apb_regs.u_bridge.u_sync_ack.meta_q*/D]
# the released core reset into the APB synchronizer, as above
set_max_delay -ignore_clock_latency 10000 -from [get_cells u_reset_core.u_stage2] -to [get_pins u_apb_regs.u_bridge.u_sync_core_reset.meta_q*/D]
set_false_path -hold -from [get_cells u_reset_core.u_stage2] -to [get_pins u_apb_regs.u_bridge.u_sync_core_reset.meta_q*/D]

# The bridge holds address, direction and write data from before it raises
# the request until the acknowledge has fallen. Bounded to one core period,
# they settle before the request leaves the second synchronizer stage, and
# they do not change while the core reads them, so hold is not checked.
set_max_delay -ignore_clock_latency $tx64_period -from [get_cells {u_apb_regs.u_bridge.addr_q* u_apb_regs.u_bridge.write_q* u_apb_regs.u_bridge.wdata_q*}] -to [get_clocks tx64_clk]
set_false_path -hold -from [get_cells {u_apb_regs.u_bridge.addr_q* u_apb_regs.u_bridge.write_q* u_apb_regs.u_bridge.wdata_q*}] -to [get_clocks tx64_clk]
# The core holds its read data and error from before it raises the
# acknowledge until the request has fallen: the same scheme the other way.
set_max_delay -ignore_clock_latency 10000 -from [get_cells {u_apb_regs.u_core.rdata_q* u_apb_regs.u_core.err_q*}] -to [get_clocks apb_clk]
set_false_path -hold -from [get_cells {u_apb_regs.u_core.rdata_q* u_apb_regs.u_core.err_q*}] -to [get_clocks apb_clk]

# apb_rst_n is the APB domain's own asynchronous reset, released through its
# synchronizer. Bound it to one APB period, and leave removal to the chain.
set apb_reset_pins [get_pins {u_reset_apb.u_stage1/RESETN u_reset_apb.u_stage2/SETN}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_rst_n] -to $apb_reset_pins
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_pins
