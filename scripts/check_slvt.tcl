# txsched SLVT share check

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]

set def_file [env_required TXS_CHECK_DEF]
set limit [env_or TXS_CHECK_SLVT_PCT 32.0]

read_lef $tech_lef
foreach tag {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach macro $macro_masters {
  read_lef [file join $lef_dir $macro.lef]
}
read_def $def_file
puts "Checking the SLVT share of $def_file"

# Count logic cells by flavour
# Taps, fillers and decaps carry no logic and are left out, as are the
# memories.
set counts [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    dict incr counts $tag
  } else {
    lappend unknown $name
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
foreach {tag label} {R RVT L LVT SL SLVT} {
  puts [format "INFO %-4s %6d cells, %5.1f%%" $label [dict get $counts $tag] \
    [expr {$cells > 0 ? 100.0 * [dict get $counts $tag] / $cells : 0.0}]]
}

set passed 0
set failed 0
if {$cells == 0 || [llength $unknown] > 0} {
  puts "FAIL slvt_share: $cells cells counted, [llength $unknown] of no known flavour [lrange [lsort -unique $unknown] 0 3]"
  incr failed
} else {
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  if {$share <= $limit} {
    puts [format "PASS slvt_share: %.1f%% of %d cells, at most %.1f%%" $share $cells $limit]
    incr passed
  } else {
    puts [format "FAIL slvt_share: %.1f%% of %d cells, at most %.1f%%" $share $cells $limit]
    incr failed
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
