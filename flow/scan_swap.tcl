# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL" || [$scan_en_term getNet] eq "NULL"} {
  puts stderr "Error: port scan_en has no net"
  exit 1
}
set scan_en_net [$scan_en_term getNet]

# Collect the flops to swap
# The clock mux enables and the reset synchronizers keep their asynchronous
# reset flops, and a plain flop in a reset synchronizer is left alone as well.
set swap_list {}
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN?x[0-9]+_ASAP7_75t_(R|L|SL)$} $master_name]} {
    if {[[$inst getMaster] isSequential]} {
      incr kept
    }
    continue
  }
  if {[regexp {^u_reset_} [$inst getName]]} {
    incr kept
    continue
  }
  lappend swap_list $inst
}
puts "Scan swap: [llength $swap_list] flops to swap, $kept sequential cells kept"

# Replace each flop by its scan twin of the same drive and flavour
# SDFH has only QN, so a DFFHQx4 gets an inverter after it to restore Q.
set swapped 0
set inverted 0
foreach inst $swap_list {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regexp {^DFFHQ(N?)x([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> has_qn drive vt
  set scan_drive [expr {$drive > 4 ? 4 : $drive}]
  set scan_master [$db findMaster "SDFHx${scan_drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    puts stderr "Error: no scan twin for $master_name"
    exit 1
  }
  set d_net [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  if {$has_qn eq "N"} {
    set q_net [[$inst findITerm QN] getNet]
  } else {
    set q_net [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$d_net ne "NULL"} { [$scan_inst findITerm D] connect $d_net }
  if {$clk_net ne "NULL"} { [$scan_inst findITerm CLK] connect $clk_net }
  [$scan_inst findITerm SE] connect $scan_en_net

  if {$has_qn eq "N"} {
    if {$q_net ne "NULL"} { [$scan_inst findITerm QN] connect $q_net }
  } elseif {$q_net ne "NULL"} {
    set qn_net [odb::dbNet_create $block "${name}_qn"]
    [$scan_inst findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block [$db findMaster "INVx2_ASAP7_75t_${vt}"] "${name}_qinv"]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $q_net
    incr inverted
  }
  incr swapped
}
puts "Scan swap: $swapped flops now scan flops, $inverted with an output inverter"
