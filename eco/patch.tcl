# txsched functional ECO: patch

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir settings.tcl]

read_eco_input
set block [ord::get_db_block]
set db [ord::get_db]

# Record the start cells
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
puts "Start database: [dict size $start_cells] cells"

# Commands of the patch script
proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  return $inst
}

proc eco_find_net {kind name} {
  if {$kind eq "port"} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name in the database"
    }
    return [$bterm getNet]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

proc eco_add_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell master $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "cell $name is already in the database"
  }
  lappend ::eco_new_cells [odb::dbInst_create $::block $master $name]
}

proc eco_add_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name is already in the database"
  }
  lappend ::eco_new_nets [odb::dbNet_create $::block $name]
}

proc eco_connect {inst_name pin kind net_name} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  set net [eco_find_net $kind $net_name]
  $iterm connect $net
  dict set ::eco_touched_nets [$net getName] $net
}

proc eco_rewire {inst_name pin old_net_name kind net_name} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net eq "NULL" || [$old_net getName] ne $old_net_name} {
    error "$inst_name/$pin is not on net $old_net_name"
  }
  $iterm disconnect
  lappend ::eco_released_nets [$old_net getName]
  set net [eco_find_net $kind $net_name]
  $iterm connect $net
  dict set ::eco_touched_nets [$net getName] $net
  incr ::eco_rewired
}

# Apply the patch
set eco_new_cells {}
set eco_new_nets {}
set eco_released_nets {}
set eco_touched_nets [dict create]
set eco_rewired 0
source [env_required TXS_ECO_PATCH]
puts "Patch: [llength $eco_new_cells] cells and [llength $eco_new_nets] nets added, $eco_rewired register inputs moved"

# Remove the logic that drives nothing
# Only the old cones of the moved register inputs can have lost their loads,
# so the sweep walks back from those nets, by name, since a net may be
# removed while it waits. Registers, macros and cells kept from the optimizer
# stay.
proc net_is_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed_cells {}
set removed_nets 0
set work $eco_released_nets
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || ![net_is_dead $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![net_is_dead [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $pin_net
    } else {
      lappend outputs $pin_net
    }
  }
  lappend removed_cells [list [$driver getName] [$master getName]]
  dict unset start_cells [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      dict unset eco_touched_nets [$output getName]
      odb::dbNet_destroy $output
      incr removed_nets
    }
  }
  foreach input $inputs {
    dict set eco_touched_nets [$input getName] $input
    lappend work [$input getName]
  }
}
puts "Sweep: [llength $removed_cells] cells and $removed_nets nets removed"
set handle [open [file join $out_dir removed_cells.txt] w]
foreach item $removed_cells {
  puts $handle [join $item "\t"]
}
close $handle

# Keep the lists for the later steps
write_start_cells [dict keys $start_cells]
set handle [open [file join $out_dir touched_nets.txt] w]
foreach name [lsort [dict keys $eco_touched_nets]] {
  puts $handle $name
}
close $handle
puts "Nets touched by the patch: [dict size $eco_touched_nets]"

save_stage patch
