# r64 setup endpoints by class

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir settings.tcl]

set stage [env_required TXS_CLASSES_STAGE]
if {$stage ni {place cts route final}} {
  puts stderr "Error: stage $stage is not one of place, cts, route, final"
  exit 1
}
set sdc [file normalize [env_required TXS_SDC]]
set period [env_or TXS_TX64_PERIOD 1000]

# Read the stage at SS alone
# The tree and the routed stages hold SLVT buffers whatever the netlist had.
if {$stage ne "place" && "SL" ni $vt_tags} {
  lappend vt_tags SL
}
read_libraries SS
read_stage_input
puts "Classes: read [env_required TXS_IN_DB], stage $stage, tx64_clk $period ps"

# Time the stage as its own script does
# Placement has ideal clocks and estimated wires. From the tree on, the
# clocks are propagated, and the port budgets are counted again once the
# stage's wires are in, as reread_port_budgets does for each mode.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
apply_timing_settings
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${clock_layer_min}-${clock_layer_max}
if {$stage in {place cts}} {
  estimate_parasitics -placement
} else {
  set spef [file join [file dirname [env_required TXS_IN_DB]] $design_top.spef]
  if {![file exists $spef]} {
    puts stderr "Error: no extracted parasitics for the $stage stage at $spef"
    exit 1
  }
  read_spef $spef
  puts "Classes: parasitics from $spef"
}
if {$stage ne "place"} {
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  read_sdc $sdc
}

# Units by instance name
# Cells that the flow adds (repair buffers, the clock tree, hold buffers,
# spare groups) carry no hierarchy and are counted as top.
set units {}
for {set engine 0} {$engine < 4} {incr engine} {
  lappend units "g_engine\[$engine\].u_engine" [list "g_engine\[$engine\].u_engine."]
}
lappend units \
  u_calendar {u_calendar.} \
  u_completer {u_completer.} \
  u_credits {u_credits.} \
  u_window {u_window.} \
  u_packer {u_packer.} \
  u_script_load {u_script_load.} \
  u_apb_regs {u_apb_regs.} \
  "u_rate_ctrl, u_clock_mux, resets" {u_rate_ctrl. u_clock_mux. u_apb_clock_mux. u_reset_core. u_reset_apb.}

proc unit_of {name} {
  dict for {unit prefixes} $::units {
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        return $unit
      }
    }
  }
  return ""
}

# The pick loop's registers
# The pick register of u_window is named after the ports it drives: the
# RTL's pick_valid_q, pick_vc_q, pick_cls_q, pick_dcred_q and pick_rcost_q
# appear as cons_*, and pick_pay_q as pick_pay_valid. In u_credits,
# replay_q and replay_fast_q appear as replay_cnt and replay_fast. The loop
# runs from these registers through the count update or the eligibility
# and back into them in one cycle, so a path belongs to it when it starts
# and ends on one of them. The window's entry contents, age matrix, fresh
# bits and source counts, and the tracker's return and infinite flags,
# change only on insertion, return or APB writes and stay outside.
set loop_patterns {
  {^u_window\.cons_(valid|vc|cls|dcred|rcost)\[}
  {^u_window\.pick_(src_q\[|pay_valid\$|multi_q\$)}
  {^u_window\.(sel0_q|sel1_q|valid_q|fit_credit_q|fit_replay_q|picked2_q)\[}
  {^u_window\.any_pick2_q\$}
  {^u_credits\.g_vc\[[0-9]+\]\.g_cls\[[0-9]+\]\.(hdr_q\[|data_q\[|fast_q\$)}
  {^u_credits\.(replay_cnt\[|replay_fast\$)}
}

proc in_loop {name} {
  foreach pattern $::loop_patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Classes in order of precedence
# An endpoint goes to the first class that its worst path matches: a port
# path before a memory path, a memory path before a clock gate, and those
# before register paths.
set port_prefixes {ll_tx_ ll_cr_ ll_rx_ ll_rate sl_ apb_p scan_}
set classes {}
foreach prefix $port_prefixes {
  lappend classes "in $prefix"
}
foreach prefix $port_prefixes {
  lappend classes "out $prefix"
}
lappend classes "memory outputs" "memory inputs" "clock gate enables" "pick loop"
foreach unit [dict keys $units] {
  lappend classes "inside $unit"
}
lappend classes "between units"

# The timer's is_macro property reads 0 on the memories here, so they are
# known by their masters.
proc is_macro_pin {pin} {
  set inst [get_property $pin instance]
  return [expr {$inst ne "" && [get_property $inst ref_name] in $::macro_masters}]
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  set start_inst [expr {$start_port ? "" : [get_full_name [get_property $start instance]]}]
  set end_inst [expr {$end_port ? "" : [get_full_name [get_property $end instance]]}]
  set start_unit [unit_of $start_inst]
  set end_unit [unit_of $end_inst]
  set candidates {}
  foreach prefix $::port_prefixes {
    if {$start_port && [string match $prefix* $start_name]} {
      lappend candidates "in $prefix"
    }
    if {$end_port && [string match $prefix* $end_name]} {
      lappend candidates "out $prefix"
    }
  }
  if {!$start_port && [is_macro_pin $start]} {
    lappend candidates "memory outputs"
  }
  if {!$end_port && [is_macro_pin $end]} {
    lappend candidates "memory inputs"
  }
  if {!$end_port && [regexp {/(ENA|SE)$} $end_name] && [string match ICG* [get_property [get_property $end instance] ref_name]]} {
    lappend candidates "clock gate enables"
  }
  if {[in_loop $start_inst] && [in_loop $end_inst]} {
    lappend candidates "pick loop"
  }
  if {$start_unit ne "" && $start_unit eq $end_unit} {
    lappend candidates "inside $start_unit"
  } elseif {$start_unit ne "" && $end_unit ne ""} {
    lappend candidates "between units"
  }
  foreach class $::classes {
    if {$class in $candidates} {
      return $class
    }
  }
  return ""
}

# Classify every setup endpoint by its worst path
set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max 1e30]

# An endpoint in more than one path group keeps its worst path.
set worst_paths [dict create]
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  if {![dict exists $worst_paths $end] || [get_property $path slack] < [get_property [dict get $worst_paths $end] slack]} {
    dict set worst_paths $end $path
  }
}
set paths [dict values $worst_paths]
puts "Classes: [llength $paths] constrained setup endpoints of [sta::endpoint_count] in the graph"
set stats [dict create]
foreach class $classes {
  dict set stats $class [dict create count 0 failing 0 tns 0.0 wns "" worst ""]
}
set other [dict create count 0 wns "" names {}]
set unclassed {}
set failing 0
set total_negative 0.0
foreach path $paths {
  set slack [get_property $path slack]
  set class [path_class $path]
  if {$slack < 0} {
    incr failing
    set total_negative [expr {$total_negative + $slack}]
  }
  if {$class eq ""} {
    if {$slack < 0} {
      lappend unclassed [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $slack]
    } else {
      dict incr other count
      dict lappend other names [get_full_name [get_property $path endpoint]]
      if {[dict get $other wns] eq "" || $slack < [dict get $other wns]} {
        dict set other wns $slack
      }
    }
    continue
  }
  set entry [dict get $stats $class]
  dict incr entry count
  if {[dict get $entry wns] eq "" || $slack < [dict get $entry wns]} {
    dict set entry wns $slack
    dict set entry worst $path
  }
  if {$slack < 0} {
    dict incr entry failing
    dict set entry tns [expr {[dict get $entry tns] + $slack}]
  }
  dict set stats $class $entry
}
puts [format "Classes: %d failing endpoints, TNS %.1f ps" $failing $total_negative]

# Stop on a failing endpoint that no class takes
if {[llength $unclassed] > 0} {
  foreach item $unclassed {
    lassign $item start end slack
    puts stderr [format "Error: failing endpoint %s (slack %.1f ps, from %s) matches no class" $end $slack $start]
  }
  puts stderr "Error: [llength $unclassed] failing endpoints match no class"
  exit 1
}

# Measure a path
# Wire delay is the rise in arrival from a driver (a cell output or an input
# port) to the next point, a load pin or an output port. The data path runs
# from the launching clock pin (or the input port) to the endpoint, so the
# clock insertion delay and an input port's external delay stay out of the
# share. The cells are every instance with an arc on the path, the launching
# register or memory included. The launch edge and the launching clock pin's
# arrival are read off the path's own report, because a pin's arrival
# property is the latest over every clock that reaches it.
proc path_report {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set from [expr {[get_property $start is_port] ? $start : [get_property $start instance]}]
  with_output_to_variable report {report_checks -path_delay max -from $from -to $end \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3}
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $report -> slack] || abs($slack - [get_property $path slack]) > 0.01} {
    error "the report of the path to [get_full_name $end] is not the path classified"
  }
  return $report
}

proc launch_times {path report} {
  set start [get_property $path startpoint]
  set first [lindex [get_property $path points] 0]
  if {![regexp -line {^\s*((?:-?[0-9.]+\s+){1,4})clock \S+ \((rise|fall) edge\)} $report -> numbers]} {
    error "no launch clock edge in the report of the path to [get_full_name [get_property $path endpoint]]"
  }
  set edge [lindex $numbers end]
  if {[get_property $start is_port]} {
    return [list $edge [get_property $first arrival]]
  }
  set inst [get_full_name [get_property $start instance]]
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(?:-?[0-9.]+\s+){0,3}(-?[0-9.]+)\s+[\^v]\s+(\S+)/(\S+)\s+\(} $line -> time name pin_name]} {
      if {$name eq $inst && [get_property [get_pins $name/$pin_name] is_register_clock]} {
        return [list $edge $time]
      }
    }
  }
  error "no launching clock pin of $inst in the report of the path to [get_full_name [get_property $path endpoint]]"
}

proc measure_path {path report} {
  set wire 0.0
  set cells {}
  set last_inst ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set driver [expr {[get_property $pin is_port] ? [get_property $pin direction] eq "input" : [get_property $pin direction] eq "output"}]
    if {$previous ne "" && [lindex $previous 0] && !$driver} {
      set wire [expr {$wire + $arrival - [lindex $previous 1]}]
    }
    if {$driver && ![get_property $pin is_port]} {
      set inst [get_full_name [get_property $pin instance]]
      if {$inst ne $last_inst} {
        lappend cells [get_property [get_property $pin instance] ref_name]
      }
      set last_inst $inst
    }
    set previous [list $driver $arrival]
  }
  lassign [launch_times $path $report] edge launch
  set arrival [expr {[get_property $path arrival] - $edge}]
  set data [expr {[get_property $path arrival] - $launch}]
  set vt [dict create SL 0 L 0 R 0 other 0]
  set drive [dict create]
  foreach master $cells {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
      dict incr vt $tag
    } else {
      dict incr vt other
    }
    if {[regexp {x(p?[0-9]+(p[0-9]+)?f?)_ASAP7} $master -> size]} {
      dict incr drive x$size
    } else {
      dict incr drive other
    }
  }
  return [dict create depth [llength $cells] wire $wire data $data arrival $arrival launch $launch vt $vt drive $drive]
}

proc mix_text {counts} {
  set parts {}
  dict for {key count} $counts {
    if {$count > 0} {
      lappend parts "$key $count"
    }
  }
  return [join $parts ", "]
}

proc drive_value {name} {
  if {![regexp {^x(p?[0-9]+(p[0-9]+)?)f?$} $name -> size]} {
    return 1e9
  }
  return [string map {p .} [regsub {^p} $size {0p}]]
}

proc drive_order {a b} {
  return [expr {[drive_value $a] < [drive_value $b] ? -1 : ([drive_value $a] > [drive_value $b] ? 1 : [string compare $a $b])}]
}

# Cells of each unit by threshold flavour
# Synthesis names the combinational cells without hierarchy, so by name a
# unit holds little more than its registers and memories. A second count
# gives a combinational cell to the unit whose registers, memories and clock
# gates it feeds when they all lie in that one unit. Cells that feed more
# than one unit or an output port, and the clock tree, stay top.
proc load_units {net} {
  set name [$net getName]
  if {[info exists ::load_memo($name)]} {
    return $::load_memo($name)
  }
  set ::load_memo($name) {}
  set found {}
  if {[llength [$net getBTerms]] > 0} {
    lappend found top
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      set unit [unit_of [string map {\\ {}} [$inst getName]]]
      lappend found [expr {$unit eq "" ? "top" : $unit}]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[load_units [$output getNet]]
      }
    }
  }
  set ::load_memo($name) [lsort -unique $found]
  return $::load_memo($name)
}

set unit_cells [dict create]
foreach unit [concat [dict keys $units] top] {
  dict set unit_cells $unit [dict create named 0 named_SL 0 named_L 0 named_R 0 cone 0 cone_SL 0 cone_L 0 cone_R 0]
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set named [unit_of [string map {\\ {}} [$inst getName]]]
  set cone $named
  if {$named eq "" && ![$master isSequential] && ![string match ICG* [$master getName]]} {
    set loads {}
    set clock 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        if {[[$output getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
        lappend loads {*}[load_units [$output getNet]]
      }
    }
    set loads [lsort -unique $loads]
    if {!$clock && [llength $loads] == 1} {
      set cone [lindex $loads 0]
    }
  }
  regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag
  foreach {kind unit} [list named $named cone $cone] {
    if {$unit eq ""} {
      set unit top
    }
    set entry [dict get $unit_cells $unit]
    dict incr entry $kind
    if {[info exists tag]} {
      dict incr entry ${kind}_$tag
    }
    dict set unit_cells $unit $entry
  }
  unset -nocomplain tag
}
puts "Classes: cells counted by unit"

# Write the table and the worst paths
set out_dir [env_required TXS_OUT_DIR]
file mkdir $out_dir
set rst [open [file join $out_dir classes.rst] w]
set text_file [file join $out_dir worst_paths.txt]
set text [open $text_file w]
close $text

proc cell {value} {
  return [expr {$value eq "" ? "-" : $value}]
}

set title "r64 setup at SS by class, $stage stage, tx64_clk $period ps"
puts $rst $title
puts $rst [string repeat = [string length $title]]
puts $rst ""
puts $rst "Layout [env_required TXS_IN_DB], timed with the SS Liberty and the r64 constraints"
puts $rst [format "as the %s stage times it. Of %d constrained setup endpoints, %d fail, with a" $stage [llength $paths] $failing]
puts $rst [format "total negative slack of %.1f ps. An endpoint is counted in the first class" $total_negative]
puts $rst "that its worst path matches, in the order of the table. Depth counts the cells"
puts $rst "with an arc on the worst path, the launching register or memory included."
puts $rst "Wire share is the wire delay over the data path from the launching clock pin"
puts $rst "or input port to the endpoint."
puts $rst ""
puts $rst ".. list-table:: Classes"
puts $rst "   :header-rows: 1"
puts $rst ""
foreach heading {Class Endpoints Failing "WNS (ps)" "TNS (ps)" Depth "Wire share" "SL, L, R" Drive Start End} {
  puts $rst [format "   %s %s" [expr {$heading eq "Class" ? "* -" : "  -"}] $heading]
}
foreach class $classes {
  set entry [dict get $stats $class]
  set wns [dict get $entry wns]
  set row [list $class [dict get $entry count] [dict get $entry failing] \
    [expr {$wns eq "" ? "" : [format %.1f $wns]}] [format %.1f [dict get $entry tns]]]
  set path [dict get $entry worst]
  if {$path ne "" && $wns < 0} {
    set report [path_report $path]
    set measure [measure_path $path $report]
    set vt [dict get $measure vt]
    set drive [dict get $measure drive]
    set drive_sorted [dict create]
    foreach key [lsort -command drive_order [dict keys $drive]] {
      dict set drive_sorted $key [dict get $drive $key]
    }
    set share [expr {[dict get $measure data] > 0 ? 100.0 * [dict get $measure wire] / [dict get $measure data] : 0.0}]
    lappend row [dict get $measure depth] [format "%.0f%%" $share] \
      [format "%d, %d, %d" [dict get $vt SL] [dict get $vt L] [dict get $vt R]] \
      [mix_text $drive_sorted] \
      "``[get_full_name [get_property $path startpoint]]``" "``[get_full_name [get_property $path endpoint]]``"

    set text [open $text_file a]
    puts $text [format "Class %s: %d of %d endpoints fail, WNS %.1f ps, TNS %.1f ps" $class \
      [dict get $entry failing] [dict get $entry count] $wns [dict get $entry tns]]
    puts $text [format "  depth %d cells, wire %.1f ps of %.1f ps data path (%.0f%%), %.0f%% of %.1f ps arrival from the launch edge" \
      [dict get $measure depth] [dict get $measure wire] [dict get $measure data] $share \
      [expr {100.0 * [dict get $measure wire] / [dict get $measure arrival]}] [dict get $measure arrival]]
    puts $text "  flavours [mix_text $vt], drives [mix_text $drive_sorted]"
    puts $text $report
    close $text
  } else {
    lappend row "" "" "" "" "" ""
  }
  puts $rst "   * - [lindex $row 0]"
  foreach value [lrange $row 1 end] {
    puts $rst "     - [cell $value]"
  }
}
puts $rst "   * - met, no class"
puts $rst "     - [dict get $other count]"
puts $rst "     - 0"
puts $rst "     - [expr {[dict get $other wns] eq "" ? "-" : [format %.1f [dict get $other wns]]}]"
foreach value {0.0 - - - - - -} {
  puts $rst "     - $value"
}
puts $rst ""

puts $rst "Cells by unit count standard cells, without taps, fillers and decaps. By"
puts $rst "name, a unit holds the cells whose names begin with its instance name. With"
puts $rst "cones, it also holds every unnamed combinational cell whose loads (registers,"
puts $rst "memories, clock gates) all lie in that unit."
puts $rst ""
puts $rst ".. list-table:: Cells by unit and threshold flavour"
puts $rst "   :header-rows: 1"
puts $rst ""
set headings {Unit "By name" SLVT LVT RVT "With cones" SLVT LVT RVT}
puts $rst "   * - [lindex $headings 0]"
foreach heading [lrange $headings 1 end] {
  puts $rst "     - $heading"
}
proc share {entry kind tag} {
  set cells [dict get $entry $kind]
  return [format "%.1f%%" [expr {$cells > 0 ? 100.0 * [dict get $entry ${kind}_$tag] / $cells : 0.0}]]
}
set all_cells [dict create named 0 named_SL 0 named_L 0 named_R 0 cone 0 cone_SL 0 cone_L 0 cone_R 0]
dict for {unit entry} $unit_cells {
  puts $rst "   * - $unit"
  foreach kind {named cone} {
    puts $rst "     - [dict get $entry $kind]"
    foreach tag {SL L R} {
      puts $rst "     - [share $entry $kind $tag]"
    }
  }
  dict for {key value} $entry {
    dict incr all_cells $key $value
  }
}
puts $rst "   * - all"
foreach kind {named cone} {
  puts $rst "     - [dict get $all_cells $kind]"
  foreach tag {SL L R} {
    puts $rst "     - [share $all_cells $kind $tag]"
  }
}
close $rst

set text [open $text_file a]
puts $text "Met endpoints in no class: [join [lsort [dict get $other names]] {, }]"
close $text
puts "Classes: wrote [file join $out_dir classes.rst] and $text_file"
