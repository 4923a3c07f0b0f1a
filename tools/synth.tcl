# txsched synthesis

set out $::env(SYNTH_OUT)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
if {![info exists ::env(TXS_PLATFORM_DIR)] || ![file isdirectory $::env(TXS_PLATFORM_DIR)]} {
    puts stderr "Error: TXS_PLATFORM_DIR does not name the ASAP7 platform folder"
    exit 1
}
set kit $::env(TXS_PLATFORM_DIR)
set_thread_count $threads

# read the SS libraries, RVT first for its units
foreach flavour {RVT LVT SLVT} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $flavour].lib.gz
    }
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib

# read the wire and cell views for the layout estimate
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeregfile_128x64.lef

# Port budgets count from the mean clock arrival at the registers, not from
# the clock pins, so the estimate must not charge the tree to port paths.
set_layout_estimate -figures {latency 0}

# Bar flops that have no scan twin, the scan flops themselves and latches.
# Scan is put in after the floorplan, by swapping DFFHQN for SDFH in place.
# Clock gates come only from the RTL. The small xp cells are the platform's
# own bar, since their pins are hard to reach.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Keep every register of the RTL under its own name and polarity, so that
# the sign-off comparison with the RTL and eqcheck pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# read the design
set list [open $::env(SYNTH_FILES)]
set files [split [string trim [read $list]] "\n"]
close $list
read_rtl -top txsched -ignore_assertions -arrays bits {*}$files

# read the r64 constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Time the core on tx64_clk alone. This timer takes both PLL clocks through
# the clock mux, although the r64 constraints hold the 32 branch off at its
# enable synchronizer, and at a tx64_clk period that does not divide 2 ns
# the two clocks' edges then meet within a few ps on every core path.
set_case_analysis 0 [get_ports tx32_clk]

# Keep the clock mux, the test mux and the reset synchronizers exactly as
# instantiated, and every clock gate, also one whose enable is constant.
set_dont_touch [get_cells {u_clock_mux.u_* u_apb_clock_mux.u_* u_reset_core.u_* u_reset_apb.u_*}]
set_dont_touch [get_cells *.u_icg]

# synthesize
synthesize -stages $out/stages
write_netlist $out/txsched.v
write_register_record -flat $out/registers.tsv

# report results and paths
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_memories > $out/memories.rpt

# count cells by flavour
set total 0
set flops 0
set area 0.0
set count [dict create R 0 L 0 SL 0 macro 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
        dict incr count $tag
    } else {
        dict incr count macro
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    }
}
set report [open $out/cells.rpt w]
puts $report [format "%-10s %8s %7s" flavour cells share]
foreach {tag name} {R RVT L LVT SL SLVT macro macro} {
    set number [dict get $count $tag]
    puts $report [format "%-10s %8d %6.1f%%" $name $number [expr {100.0 * $number / $total}]]
}
puts $report [format "%-10s %8d" total $total]
puts $report [format "%-10s %8d" flops $flops]
puts $report [format "%-10s %8.1f" area_um2 $area]
close $report
puts "synth: [dict get $count SL] SLVT of $total cells, $flops flops"
