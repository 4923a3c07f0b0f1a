# txsched layout settings

# Run environment
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc env_required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "Error: environment variable $name is not set"
    exit 1
  }
  return $::env($name)
}

set design_top txsched
set threads [env_or TXS_THREADS 4]
set out_dir [env_or TXS_OUT_DIR .]
file mkdir $out_dir
set_thread_count $threads

# Platform
set platform_dir [env_required TXS_PLATFORM_DIR]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set site_name asap7sc7p5t

# Threshold flavours: RVT is always read, since taps, fill and the scan
# flops' default come from it. Others follow the cells of the stage's input.
set vt_tags {R}
foreach source {TXS_NETLIST TXS_IN_DB TXS_IN_DEF} {
  if {[info exists ::env($source)] && [file exists $::env($source)]} {
    set handle [open $::env($source) rb]
    set text [read $handle]
    close $handle
    foreach tag {L SL} {
      if {[string first "_ASAP7_75t_${tag}\0" $text] >= 0 || [regexp "_ASAP7_75t_${tag}\[ \t\n(\]" $text]} {
        lappend vt_tags $tag
      }
    }
    unset text
    break
  }
}

# Libraries at SS (0.63 V, 100 C) unless FF is asked for
proc liberty_files {tag {process SS}} {
  set vt [string map {R RVT L LVT SL SLVT} $tag]
  set dir $::lib_dir
  return [list \
    $dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
}

proc read_lefs {} {
  read_lef $::tech_lef
  foreach tag $::vt_tags {
    read_lef [file join $::lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  foreach macro $::macro_masters {
    read_lef [file join $::lef_dir $macro.lef]
  }
}

# The cells and one corner's Liberty alone
# Views and delays are written with one corner loaded, because with several
# the fast view takes the slow clock-to-output.
proc read_libraries {{process SS} {liberty 1}} {
  read_lefs
  if {!$liberty} {
    return
  }
  foreach tag $::vt_tags {
    foreach lib [liberty_files $tag $process] {
      read_liberty $lib
    }
  }
  foreach macro $::macro_masters {
    read_liberty [file join $::lib_dir $macro.lib]
  }
}

# Libraries at two corners: slow (SS) for setup and fast (FF) for hold
# The memories have a typical view alone, which serves both corners under the
# derate of the mode constraints.
set timing_corners {slow SS fast FF}

proc corner_liberty_files {process} {
  set files {}
  foreach tag $::vt_tags {
    set files [concat $files [liberty_files $tag $process]]
  }
  foreach macro $::macro_masters {
    lappend files [file join $::lib_dir $macro.lib]
  }
  return $files
}

proc read_corner_libraries {} {
  define_corners {*}[dict keys $::timing_corners]
  read_lefs
  dict for {corner process} $::timing_corners {
    foreach lib [corner_liberty_files $process] {
      read_liberty -corner $corner $lib
    }
  }
}

# Modes, each timed at both corners, the flow's own mode first
# Sign-off times one corner at a time and counts the port budgets from the
# register nearest that corner's mean clock arrival, so each corner of a mode
# reads the mode's constraints as a mode of its own, named as its scene.
set timing_modes {r64 r32 shift}

proc read_mode_constraints {} {
  set flow_sdc [file normalize [env_required TXS_SDC]]
  set first [file rootname [file tail $flow_sdc]]
  set modes [concat [list $first] [lsearch -all -inline -not -exact $::timing_modes $first]]
  set ::timing_scenes {}
  foreach mode $modes {
    dict for {corner process} $::timing_corners {
      set scene ${mode}_$corner
      set_mode $scene
      define_scene $scene -mode $scene -liberty [corner_liberty_files $process]
      read_sdc [file join [file dirname $flow_sdc] $mode.sdc]
      lappend ::timing_scenes $scene
    }
  }
  set_mode [lindex $::timing_scenes 0]
}

# Count the port budgets again on the stage's wires
# The constraints choose the register nearest the mean clock arrival as they
# are read, before the stage has its parasitics, while sign-off chooses it on
# extracted wires. On a trial layout of release 1.4 the flow's choice was
# 16 ps later at FF, and it read the script-load port paths 17.7 ps better
# than sign-off. Each scene's mode drops its port delays and reads its
# constraints again.
proc reread_port_budgets {} {
  set sdc_dir [file dirname [file normalize [env_required TXS_SDC]]]
  foreach scene $::timing_scenes {
    set_mode $scene
    unset_input_delay [all_inputs]
    unset_output_delay [all_outputs]
    read_sdc [file join $sdc_dir [regsub {_[^_]+$} $scene {}].sdc]
  }
  set_mode [lindex $::timing_scenes 0]
}

# Nets held constant in every mode
# scan_mode keeps one value by case analysis in each mode, so the timer gives
# the cells behind it no output slew, and repair_design passes its nets by,
# while sign-off's electrical check judges them at their real slew. Each
# repair of slew, capacitance and fanout therefore runs with that case
# analysis lifted in every mode read, and puts it back from the constraints.
# Timing repair leaves that tree alone, because it too sees no slew there.
# scan_en, also constant in each mode, has its own tree of don't-touch
# buffers (scan_enable.tcl).
set constant_ports {scan_mode}

proc read_modes {} {
  if {[info exists ::timing_scenes]} {
    set modes {}
    foreach scene $::timing_scenes {
      set mode [regsub {_[^_]+$} $scene {}]
      if {$mode ni $modes} {
        lappend modes $mode
      }
    }
    return $modes
  }
  return [list [file rootname [file tail [env_required TXS_SDC]]]]
}

proc port_case_value {sdc_file port} {
  set handle [open $sdc_file]
  set text [read $handle]
  close $handle
  set pattern [format {set_case_analysis\s+([01])\s+\[get_ports %s\]} $port]
  if {![regexp $pattern $text -> value]} {
    error "$sdc_file sets no case analysis on $port"
  }
  return $value
}

# The nets behind the constant ports, through buffers and inverters, and
# the buffers and inverters that drive them, as {nets instances}
proc constant_tree {} {
  set nets {}
  set insts {}
  set frontier {}
  foreach port $::constant_ports {
    lappend frontier [[[ord::get_db_block] findBTerm $port] getNet]
  }
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[lsearch -exact $nets [$net getName]] >= 0} {
      continue
    }
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend insts [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return [list $nets $insts]
}

# Lift the case analysis on the constant ports in every scene's mode, and
# put it back from each mode's constraints
proc lift_constant_cases {} {
  if {![info exists ::timing_scenes]} {
    unset_case_analysis [get_ports $::constant_ports]
    return
  }
  foreach scene $::timing_scenes {
    set_mode $scene
    unset_case_analysis [get_ports $::constant_ports]
  }
  set_mode [lindex $::timing_scenes 0]
}

proc restore_constant_cases {} {
  set sdc_dir [file dirname [file normalize [env_required TXS_SDC]]]
  if {![info exists ::timing_scenes]} {
    set mode [lindex [read_modes] 0]
    foreach port $::constant_ports {
      set_case_analysis [port_case_value [file join $sdc_dir $mode.sdc] $port] [get_ports $port]
    }
    return
  }
  foreach scene $::timing_scenes {
    set_mode $scene
    set mode [regsub {_[^_]+$} $scene {}]
    foreach port $::constant_ports {
      set_case_analysis [port_case_value [file join $sdc_dir $mode.sdc] $port] [get_ports $port]
    }
  }
  set_mode [lindex $::timing_scenes 0]
}

# Repair every net with the constant nets in view, then keep timing repair
# off the constant tree: seeing no slew there, it would shrink those buffers
# to the smallest cell, even a delay cell.
proc repair_design_constants {} {
  lassign [constant_tree] nets insts
  unset_dont_touch [get_nets $nets]
  if {[llength $insts] > 0} {
    unset_dont_touch [get_cells $insts]
  }
  lift_constant_cases
  repair_design
  restore_constant_cases
  lassign [constant_tree] nets insts
  set_dont_touch [get_nets $nets]
  if {[llength $insts] > 0} {
    set_dont_touch [get_cells $insts]
  }
  puts "Constant tree: [llength $nets] nets and [llength $insts] buffers and inverters behind [join $::constant_ports {, }], repaired with the case analysis lifted"
}

# Slew, capacitance and fanout misses with the case analysis on the constant
# ports lifted, written to a report
proc report_constant_drv {report} {
  lift_constant_cases
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  restore_constant_cases
  set handle [open $report]
  set misses [regexp -all {VIOLATED} [read $handle]]
  close $handle
  puts "Limit misses with the case analysis on [join $::constant_ports {, }] lifted: $misses ($report)"
  return $misses
}

# Worst setup and hold slack of each scene, and the setup TNS of each mode
proc report_scenes {label} {
  puts "$label:"
  foreach scene $::timing_scenes {
    set line [format "  %-11s" $scene]
    foreach {side name} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -scene $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst [lindex [find_timing_paths -path_delay $side -scene $scene -sort_by_slack] 0]
      set slack [expr {$worst eq "" ? "none" : [format "%.1f" [get_property $worst slack]]}]
      append line [format "  %s WNS %8s ps TNS %10.1f ps (%d)" $name $slack $total [llength $paths]]
    }
    puts $line
  }
}

# Layout tool hooks
# The defaults keep to OpenROAD's own commands. A tool with commands of its
# own redefines them in the file that TXS_PNR_HOOKS names.
set pnr_clock_tree_options {}
set pnr_extract_options {}
set pnr_sdf_options {}

proc pnr_net_layers {net layers} {
}

proc pnr_detailed_route_options {seconds} {
  return {}
}

proc pnr_repair_routed {rules_file setup_margin hold_margin route_args} {
  puts "No repair on extracted routes: the repair on global routes stands"
}

proc pnr_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

proc pnr_count_markers {report} {
  return "not counted"
}

proc pnr_check_wiring {} {
  return "not checked"
}

if {[env_or TXS_PNR_HOOKS ""] ne ""} {
  source $::env(TXS_PNR_HOOKS)
}

# Timing
# The mode constraints carry the 5% derate and the macros' extra 10%, so
# the flow adds only wire estimates here. Clock wires are estimated on M5,
# where the trunk will run, because the platform's clock figure is nearly three
# times M5's resistance.
proc apply_timing_settings {} {
  source [file join $::platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
  set_dont_use $::dont_use_cells
}

# Repair margins, in ps
# Setup repair aims past the clock: the layout is built for the fast grade,
# whose sign-off needs r64 setup at SS of at least 0, and the 1.0 GHz grade
# then has the 91 ps of the shorter period on top. The hold margin on
# placement and global routes is 10 ps on top of the 8 ps hold uncertainty.
# On routed wires it is 10 ps: on release 1.5's layout the flow read hold at
# FF at most 9.0 ps better than sign-off over the 33 ends of sign-off's hold
# reports (make hold-correlation), now that each stage reads the port
# budgets on its own wires. The 14 ps of earlier releases covered a gap at
# the ports that those budgets have since closed.
set setup_margin 20
set routed_setup_margin 15
set hold_margin 10
set routed_hold_margin 10

# Cells the optimizer must not pick
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* ICG* SDFL*}

# Floorplan
# The outline was frozen with the RTL, from 52% utilization and a 1.6:1
# ratio of the first netlist at eleven window entries.
set core_width 168.534
set core_height 269.730
set row_height 0.270
set site_width 0.054
set core_margin_x 2.160
set core_margin_y 2.160
set macro_halo_x 3.0
set macro_halo_y 2.0
set pattern_channel 14.0
set script_channel 12.0
set macro_stack_gap 4.0
set east_strip 20.0
set west_strip 6.0
set north_margin 4.0
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# Routing layers
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set clock_layer_max M7
set supply_layer_max M9
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Every third M7 track stays free for the host buses of the top.
set reserved_layer M7
set reserved_track_step 3
set reserved_track_phase 0

# Placement
set place_density [env_or TXS_PLACE_DENSITY 0.55]

# Scan
set scan_chain_count 16
set scan_chain_max 1040
set scan_async_ports {ll_rate64}
set scan_buffer_leaf BUFx4_ASAP7_75t_R
set scan_buffer_trunk BUFx8_ASAP7_75t_R
set scan_tree_fanout 24

# Spare cells
# One group's mix, as master and count. The flops hang on the core clock.
# Inputs of the NOR-type gates go to the group's tie-high cell and all other
# inputs to its tie-low cell, which leaves each gate's off stack in series.
set spare_prefix spare
set spare_mix {
  SDFHx1_ASAP7_75t_R  1
  INVx2_ASAP7_75t_R   2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  2
  AOI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R  1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R  1
  BUFx4_ASAP7_75t_R   1
  HB1xp67_ASAP7_75t_R 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_high_masters {NOR2x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R}

# Largest distance from a register to its nearest group, in um
set spare_control_units {u_credits u_window u_calendar u_apb_regs}
set spare_reach 32.0
set spare_control_reach 20.0
set spare_reach_margin 1.0

# Group keep-outs and spacing, in um
set spare_pin_clearance 2.0
set spare_clock_clearance 10.0
set spare_clock_root_room 25.0
set spare_row_end 0.3
set spare_spacing 1.0
set spare_group_rows 3
set spare_group_extent 6.0
set spare_group_max 200

# Stage input and output
proc read_stage_input {} {
  set input [env_required TXS_IN_DB]
  if {[file extension $input] eq ".def"} {
    read_def $input
  } else {
    read_db $input
  }
}

proc save_stage {stage} {
  set base [file join $::out_dir $::design_top]
  write_db $base.odb
  write_def $base.def
  write_verilog $base.v
  puts "Saved the $stage stage as $base.odb, .def and .v"
}

# Extracted parasitics
# extract_parasitics annotates none of the mode scenes, so until its SPEF is
# read back, the timer keeps the estimates it had, or none in a new session,
# where every mode then read hold 20 to 40 ps worse and setup 60 ps better.
proc read_extracted_parasitics {spef} {
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules] {*}$::pnr_extract_options
  write_spef $spef
  read_spef $spef
  reread_port_budgets
}

# Hold delay off setup-critical branches
# Hold repair puts its delay cells at the endpoint, which lengthens every
# path into it. Where that would take the setup slack into the endpoint
# below a guard, as at the script-load registers, whose enable comes from
# sl_valid over a wide net, the delay goes instead before the latest cell
# input of the hold path whose own setup slack covers it. A delay cell takes
# about three times as long at SS as at FF, so an end that misses hold by d
# at FF is moved when its setup slack is under 3d plus the guard. Each round
# gives each such end one step more delay: the delay cell that an earlier
# round put on its path takes the next size up, and only a path whose cell
# is already the largest gets a new one. At the fast grade the script-load
# ports needed about 50 ps at FF, which four HB1 cells in a row gave where
# one HB4 and one HB1 give it now. The hold repair after it mends the rest.
set branch_delay_cell HB1xp67_ASAP7_75t_R
set branch_delay_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set branch_delay_ratio 3.0

proc worst_setup_slack {pin to} {
  set worst ""
  foreach scene [lsearch -all -inline -glob $::timing_scenes *_slow] {
    if {$to} {
      set path [lindex [find_timing_paths -path_delay max -to $pin -scene $scene -sort_by_slack] 0]
    } else {
      set path [lindex [find_timing_paths -path_delay max -through $pin -scene $scene -sort_by_slack] 0]
    }
    if {$path ne ""} {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Size up the first branch delay cell or input port buffer on a hold path,
# where its input's setup slack covers the need, and tell whether it was
# done. A port buffer is there anyway, so taking it as the delay cell saves
# the cell that a branch would add: a plain buffer becomes HB2, then the next
# size up.
proc hold_branch_upsize {points need} {
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {![regexp {^((hold_branch|input)[0-9]+)/A$} $name -> inst_name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    set master [[$inst getMaster] getName]
    set step [lsearch -exact $::branch_delay_sizes $master]
    if {$step < 0 && [string match input* $inst_name] && [string match BUF* $master]} {
      set step 0
    } elseif {$step < 0 || $step == [llength $::branch_delay_sizes] - 1} {
      return 0
    }
    set branch_setup [worst_setup_slack $pin 0]
    if {$branch_setup ne "" && $branch_setup < $need} {
      return 0
    }
    replace_cell $inst_name [lindex $::branch_delay_sizes [expr {$step + 1}]]
    return 1
  }
  return 0
}

proc hold_delay_at_branches {margin setup_guard rounds} {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [dict create]
    foreach scene [lsearch -all -inline -glob $::timing_scenes *_fast] {
      foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $ends $end] || [get_property $path slack] < [get_property [dict get $ends $end] slack]} {
          dict set ends $end $path
        }
      }
    }
    set moved 0
    set resized 0
    dict for {end path} $ends {
      set end_pin [get_property $path endpoint]
      set need [expr {$::branch_delay_ratio * ($margin - [get_property $path slack]) + $setup_guard}]
      set setup [worst_setup_slack $end_pin 1]
      if {$setup eq "" || $setup >= $need} {
        continue
      }
      set points [get_property $path points]
      if {[hold_branch_upsize $points $need]} {
        incr resized
        continue
      }
      for {set index [expr {[llength $points] - 2}]} {$index > 0} {incr index -1} {
        set pin [get_property [lindex $points $index] pin]
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set branch_setup [worst_setup_slack $pin 0]
        if {$branch_setup ne "" && $branch_setup < $need} {
          continue
        }
        set name [get_full_name $pin]
        set inst [[ord::get_db_block] findInst [regsub {/[^/]+$} $name {}]]
        if {$inst eq "NULL"} {
          continue
        }
        lassign [[$inst findITerm [regsub {^.*/} $name {}]] getAvgXY] found x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        if {[catch {insert_buffer -buffer_cell $::branch_delay_cell -load_pins [list $pin] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name hold_branch -net_name hold_branch_net}]} {
          continue
        }
        incr moved
        break
      }
    }
    puts "Hold delay off setup-critical branches, round [expr {$round + 1}]: [dict size $ends] ends under $margin ps, $moved delay cells added, $resized sized up"
    incr added $moved
    if {$moved == 0 && $resized == 0} {
      break
    }
  }
  return $added
}

# Hold repair census
# The worst hold slack of every endpoint under 100 ps over all scenes, as a
# dict from endpoint pin or port to slack
proc hold_end_slacks {} {
  set slacks [dict create]
  foreach scene $::timing_scenes {
    foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 100] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
        dict set slacks $end $slack
      }
    }
  }
  return $slacks
}

proc hold_buffer_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold(_branch)?[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# The endpoints that a net feeds, through combinational cells
proc hold_net_ends {net} {
  set name [$net getName]
  if {[info exists ::hold_end_memo($name)]} {
    return $::hold_end_memo($name)
  }
  set ::hold_end_memo($name) {}
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      lappend ends [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend ends {*}[hold_net_ends [$output getNet]]
      }
    }
  }
  set ::hold_end_memo($name) [lsort -unique $ends]
  return $::hold_end_memo($name)
}

# Count the buffers that a hold repair adds, by whether the ends they feed
# missed the margin before it, and write them to a report. The repair is a
# script that is run at the caller's level.
proc repair_hold_counted {label margin report repair} {
  puts "Hold census $label: reading endpoint slack before the repair"
  set before [hold_end_slacks]
  set missed_before 0
  dict for {end slack} $before {
    if {$slack < $margin} {
      incr missed_before
    }
  }
  set old_names [dict create]
  foreach name [hold_buffer_names] {
    dict set old_names $name 1
  }

  set handle [open $report.before w]
  dict for {end slack} $before {
    puts $handle [format "%s %.2f" $end $slack]
  }
  close $handle

  # A measurement run leaves hold unrepaired
  if {[env_or TXS_HOLD_REPAIR 1]} {
    uplevel 1 $repair
  } else {
    puts "Hold census $label: repair left out, TXS_HOLD_REPAIR is 0"
  }

  array unset ::hold_end_memo
  set block [ord::get_db_block]
  set counts [dict create missed 0 met 0 missed_scan 0 met_scan 0]
  set handle [open $report w]
  puts $handle "# hold census $label, margin $margin ps: buffer, class, worst slack before of the ends it feeds, ends"
  foreach name [hold_buffer_names] {
    if {[dict exists $old_names $name]} {
      continue
    }
    set inst [$block findInst $name]
    set ends {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set ends [hold_net_ends [$iterm getNet]]
      }
    }
    set worst ""
    set scan 0
    foreach end $ends {
      if {[string match */SI $end] || [string match scan_out* $end]} {
        set scan 1
      }
      if {[dict exists $before $end] && ($worst eq "" || [dict get $before $end] < $worst)} {
        set worst [dict get $before $end]
      }
    }
    set class [expr {$worst ne "" && $worst < $margin ? "missed" : "met"}]
    dict incr counts $class
    if {$scan} {
      dict incr counts ${class}_scan
    }
    puts $handle [format "%s %s %s %s" $name $class [expr {$worst eq "" ? ">100" : [format %.1f $worst]}] [join $ends ,]]
  }
  close $handle
  puts "Hold census $label: $missed_before ends under the $margin ps margin before the repair"
  puts [format "Hold census %s: %d buffers added, %d on ends that missed the margin (%d of them scan), %d on ends that met it (%d scan); %s" \
    $label [expr {[dict get $counts missed] + [dict get $counts met]}] [dict get $counts missed] \
    [dict get $counts missed_scan] [dict get $counts met] [dict get $counts met_scan] $report]
}
