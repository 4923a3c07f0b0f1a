run,date,commit or netlist,stage reached,WNS r64 ps,TNS r64 ps,worst hold ps,overflow,DRC count,cell area um2,note
synth-w16,2026-12-22,first full RTL at 16 entries,synthesis,-47,,,,,10340,73075 cells; estimate with wires
real1,2026-12-22,first full RTL at 16 entries,placement,-349.3,-23869,,,,,no setup repair at placement
real4,2026-12-22,first full RTL at 16 entries,placement,26.6,0,,0 (global route trial),,,repair by sizing and Vt swap; r32 +482 ps; SLVT 11.0%
synth-w11,2026-12-22,a27958d,synthesis,1,,,,,9297,65045 cells; estimate with wires
place-w11,2026-12-22,a27958d,placement,36.9,0,,,,11476,utilization 52.0% at floorplan and 53.8% placed; core 168.4 x 269.5 um
