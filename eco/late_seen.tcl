# STATUS[8] late_seen on spare cells
#
# late_seen_q takes ~rst & (ev_late_cpl | late_seen_q & ~clear), where
# clear is the STAT_CLEAR write with wdata[2]. The spare flop keeps the state
# with the synthesis's polarity, so its QN is ~late_seen_q. rdata_q[8] takes
# its old next state or'ed with the STATUS read of late_seen_q.

# Find the registers it joins
set counter_point [cells_center u_apb_regs.u_core.stat_late_cpl_q*]
set rdata_flop [find_inst {u_apb_regs.u_core.rdata_q\[8\]*}]
set rdata_point [inst_center $rdata_flop]

# Place the state in the group near the counter that is closest to its signals
# The clear and wdata[2] taps come after the hold delay cells of those
# crossings, which the new flop needs in shift mode as the counters do.
set state_signals {event + core_run + wdata_bit2 + clear_write +}
set state_group [group_for $counter_point $state_signals 8]
set state_point [group_center $state_group]
set flop [take_spare $state_group SDFHx1 "late_seen_q, scan output ~late_seen_q"]
set keep_gate [take_spare $state_group AOI21x1 "late_seen_q & ~clear, clear = wdata\[2\] & STAT_CLEAR write"]
set next_gate [take_spare $state_group AO22x1 "next state, ~rst & (event | late_seen_q & ~clear)"]

# Place the read path in the nearest other group
foreach group [groups_near $rdata_point] {
  if {$group ne $state_group} {
    set read_group $group
    break
  }
}
set read_point [group_center $read_group]
set select_gate [take_spare $read_group NOR2x1 "STATUS read = read access & STATUS select"]
set state_inverter [take_spare $read_group INVx2 "late_seen_q from its scan output"]
set read_gate [take_spare $read_group AO22x1 "rdata_q\[8\] next state, old term | STATUS read & late_seen_q"]
set read_delay [take_spare $read_group HB1xp67 "hold delay of the STATUS read"]
puts "Rewire: state in group $state_group at $state_point, read path in group $read_group at $read_point"

# Take the existing signals
set event [signal_net event + $state_point]
set core_run [signal_net core_run + $state_point]
set wdata_high [signal_net wdata_bit2 + $state_point]
set clear_high [signal_net clear_write + $state_point]
set read_low [signal_net read_access - $read_point]
set select_low [signal_net status_select - $read_point]

# Next state
set state_low [new_net late_seen_qn]
set keep_net [new_net late_seen_keep]
set next_net [new_net late_seen_next]
connect $keep_gate A1 $wdata_high
connect $keep_gate A2 $clear_high
connect $keep_gate B $state_low
connect $keep_gate Y $keep_net
connect $next_gate A1 $core_run
connect $next_gate A2 $event
connect $next_gate B1 $core_run
connect $next_gate B2 $keep_net
connect $next_gate Y $next_net
connect $flop D $next_net
connect $flop QN $state_low

# Read path
# rdata_q[8] is fed through a chain of hold delay cells. The OR goes ahead
# of the chain, so that the new term gets its hold delay too, and the chain
# ends after its first cell: the OR's own delay stands in for the rest at FF,
# and the read path keeps its setup slack. The cells left out drive nothing
# and have their input tied low by the read path's group, since left on the
# chain they load the first cell and cost the read path 12 ps.
set hold_chain {}
set net [[$rdata_flop findITerm D] getNet]
while {[set driver [net_driver $net]] ne "" && [string match HB* [[$driver getMaster] getName]]} {
  set hold_chain [linsert $hold_chain 0 $driver]
  set net [[$driver findITerm A] getNet]
}
set rdata_old $net
# The STATUS read from the APB address takes the group's delay cell: in
# shift mode its path from the APB tree met hold at FF by 6 ps alone.
set select_net [new_net late_seen_read]
set select_delayed [new_net late_seen_read_delayed]
set state_net [new_net late_seen_state]
set rdata_next [new_net late_seen_rdata_next]
connect $select_gate A $read_low
connect $select_gate B $select_low
connect $select_gate Y $select_net
connect $read_delay A $select_net
connect $read_delay Y $select_delayed
connect $state_inverter A $state_low
connect $state_inverter Y $state_net
connect $read_gate A1 $rdata_old
connect $read_gate A2 [group_tie $read_group high]
connect $read_gate B1 $select_delayed
connect $read_gate B2 $state_net
connect $read_gate Y $rdata_next
if {[llength $hold_chain] == 0} {
  connect $rdata_flop D $rdata_next
} else {
  set first [lindex $hold_chain 0]
  connect $first A $rdata_next
  foreach cell [lrange $hold_chain 1 end] {
    puts "Rewire: hold cell [$cell getName] ([[$cell getMaster] getName]) left out of the chain, input tied low"
    connect $cell A [group_tie $read_group low]
  }
  connect $rdata_flop D [[$first findITerm Y] getNet]
}

# Scan: join a core chain of the shortest length at a hop near the flop
# Each core chain holds 1,019 or 1,020 flops, so the new flop joins a chain
# of 1,019. The last port's chain holds the APB domain. Of the hops that
# lengthen the chain by less than 10 um, the one with the lowest wires is
# taken, since its net is routed again.
set chains [trace_chains]
set core_count [expr {[dict size $chains] - 1}]
set shortest 1000000
for {set index 0} {$index < $core_count} {incr index} {
  set shortest [expr {min($shortest, [llength [dict get $chains $index]])}]
}
set best ""
set best_key {}
for {set index 0} {$index < $core_count} {incr index} {
  set flops [dict get $chains $index]
  if {[llength $flops] != $shortest} {
    continue
  }
  for {set position 0} {$position < [llength $flops] - 1} {incr position} {
    set previous [lindex $flops $position]
    set next [lindex $flops [expr {$position + 1}]]
    set hop [[$previous findITerm QN] getNet]
    if {[[$next findITerm SI] getNet] ne $hop} {
      continue
    }
    set cost [expr {[distance [inst_center $previous] $state_point] + [distance $state_point [inst_center $next]]
      - [distance [inst_center $previous] [inst_center $next]]}]
    if {$cost >= 10.0} {
      continue
    }
    set key [list [net_top_level $hop] $cost]
    if {$best eq "" || [key_less $key $best_key]} {
      set best [list $index $position $previous $next $hop]
      set best_key $key
    }
  }
}
if {$best eq ""} {
  error "no direct scan hop on a chain of $shortest flops within 10 um"
}
lassign $best chain position previous next hop
lassign $best_key hop_level hop_cost
puts [format "Rewire: scan chain %d of %d flops, between %s and %s, %.1f um longer, hop wires up to level %d" \
  $chain $shortest [$previous getName] [$next getName] $hop_cost $hop_level]

# Scan enable from the leaf net near the flop with the lowest wires
set enable ""
set enable_key {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  set gap [distance [inst_center $inst] $state_point]
  if {$gap > 15.0} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set key [list [net_top_level $net] $gap]
  if {$enable eq "" || [key_less $key $enable_key]} {
    set enable $net
    set enable_key $key
  }
}
puts [format "Rewire: scan enable from net %s, wires up to level %d, %.1f um away" [$enable getName] {*}$enable_key]
connect $flop SI $hop
connect $next SI $state_low
connect $flop SE $enable
