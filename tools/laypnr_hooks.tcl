# laypnr hooks for the layout stages

# Bound the tree's skew and leaf slew, and copy no gates of the clock network
set pnr_clock_tree_options {-max_skew 50 -max_slew 55 -no_gate_clones}

# Extract for the final reports even where the router left a short, which
# the routing check counts on its own
set pnr_extract_options {-allow_connection_faults}

# Give the SDF the arcs that timing leaves out, such as the set and reset arcs
# of the clock mux enables, which would otherwise hold 0
set pnr_sdf_options {-compute_unused_arcs}

proc pnr_net_layers {net layers} {
  set_net_routing -layers $layers [get_nets $net]
}

proc pnr_detailed_route_options {seconds} {
  return [list -droute_time_limit $seconds]
}

# Repair on extracted routes, routing and extracting again each round
# Every net is extracted exactly, as in the final stage, because a quick
# reading of most nets left 4 ps of setup for the final stage to find.
proc pnr_repair_routed {rules_file setup_margin hold_margin route_args} {
  repair_routed_timing -extract_args [list -ext_model_file $rules_file -exact] \
    -setup_margin $setup_margin -hold_margin $hold_margin -hold_args {-hold_missed_only} \
    -route_args $route_args
}

# Pad only the ends that miss the margin. Without -hold_missed_only the
# repair also keeps slack in hand at ends that meet it: on global routes it
# added 1,800 buffers for 90 ends that missed.
proc pnr_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

proc pnr_count_markers {report} {
  detailed_route -check_only -output_drc $report
  set handle [open $report]
  set markers [regexp -all {violation type} [read $handle]]
  close $handle
  return $markers
}

proc pnr_check_wiring {} {
  return [check_wiring]
}
