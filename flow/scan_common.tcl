# Scan chain procedures

# Trace a clock pin back through buffers, inverters and clock gates to the
# cell or port that roots its tree
set clock_roots [dict create]
proc clock_root {iterm} {
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL"} {
    set net_name [$net getName]
    if {[dict exists $::clock_roots $net_name]} {
      set root [dict get $::clock_roots $net_name]
      break
    }
    lappend visited $net_name
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root "port:[$bterm getName]"
      }
    }
    if {$root ne ""} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      set root "undriven"
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set root [$inst getName]
      break
    }
  }
  if {$net eq "NULL"} {
    set root "unclocked"
  }
  foreach name $visited {
    dict set ::clock_roots $name $root
  }
  return $root
}

# Find where a flop's data comes from, through buffers and inverters
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[$master isSequential] && [$driver findITerm CLK] ne "NULL"} {
      return "clock:[clock_root [$driver findITerm CLK]]"
    } else {
      return ""
    }
  }
  return ""
}

# Keep a synchronizer's first stage off the end of a chain
proc move_first_stage_from_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![dict exists $::first_stages [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    puts stderr "Error: a chain holds only synchronizer first stages"
    exit 1
  }
  if {$index != $last} {
    set flop [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
  }
  return $order
}

# Find or make the net on a flop's QN
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

