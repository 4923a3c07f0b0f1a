# txsched hand-off views

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

set view [env_required TXS_VIEW]
set view_file [env_or TXS_VIEW_FILE ""]
if {$view ni {liberty sdc abstract readback}} {
  puts stderr "Error: TXS_VIEW is $view, not liberty, sdc, abstract or readback"
  exit 1
}
set corner [env_or TXS_CORNER SS]
if {$corner ni {SS TT FF}} {
  puts stderr "Error: TXS_CORNER is $corner, not SS, TT or FF"
  exit 1
}

# Read the views back as the top will
# Every file must load, and the block must come out as one master and one
# Liberty cell a file.
if {$view eq "readback"} {
  read_lef $tech_lef
  read_lef [env_required TXS_VIEW_LEF]
  set master [[ord::get_db] findMaster $design_top]
  if {$master eq "NULL"} {
    puts stderr "Error: the LEF holds no macro $design_top"
    exit 1
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set reserved [[[ord::get_db] getTech] findLayer $reserved_layer]
  set stripes 0
  set rule_width {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $reserved} {
      incr stripes
      lappend rule_width [expr {double([$box getDesignRuleWidth]) / $dbu}]
    }
  }
  puts [format "Read %s: %.3f x %.3f um, %d pins, %d %s obstructions at design rule width %s um" \
    [$master getName] [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [llength [$master getMTerms]] $stripes $reserved_layer [lsort -unique $rule_width]]
  foreach lib_file [split [env_required TXS_VIEW_LIBS]] {
    read_liberty $lib_file
    set library [file rootname [file tail $lib_file]]
    set cells [get_lib_cells -quiet $library/$design_top]
    if {[llength $cells] != 1} {
      puts stderr "Error: $lib_file holds no cell $library/$design_top"
      exit 1
    }
    puts "Read $library/$design_top with [llength [get_lib_pins $library/$design_top/*]] pins"
  }
  exit 0
}

if {$view_file eq ""} {
  puts stderr "Error: TXS_VIEW_FILE is not set"
  exit 1
}

# Read one corner alone
read_libraries $corner [expr {$view ne "abstract"}]
read_stage_input

# Write the abstract and the netlist with physical cells
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_file
  puts "Wrote $view_file"

  set physical_file [env_required TXS_VIEW_PHYSICAL]
  write_verilog -include_pwr_gnd $physical_file
  puts "Wrote $physical_file with taps, fill and decaps"

  # Record the kit files and the reservation for the scripts that follow
  set settings_file [env_required TXS_VIEW_SETTINGS]
  set handle [open $settings_file w]
  puts $handle [format {{"tech_lef": "%s", "klayout_tech": "%s", "top_layer": "%s", "reserved_layer": "%s", "reserved_step": %d, "reserved_phase": %d}} \
    $tech_lef [file join $platform_dir KLayout asap7.lyt] $supply_layer_max $reserved_layer $reserved_track_step $reserved_track_phase]
  close $handle
  puts "Wrote $settings_file: one $reserved_layer track in $reserved_track_step is kept free, from track $reserved_track_phase"
  exit 0
}

# Time the mode with the tree built and the routed parasitics
# The port budgets pick their reference register from the clock arrivals as
# the SDC is read, so the parasitics come first. They are read again after
# it because the timer takes the SDC's output loads only with a fresh read.
set sdc_file [env_required TXS_SDC]
set spef_file [env_required TXS_SPEF]
set mode [file rootname [file tail $sdc_file]]
set ::clock_tree_built 1
read_spef $spef_file
read_sdc $sdc_file
read_spef $spef_file

# Check that tx64_clk runs at the grade's period
# The constraints fall back to 1000 ps without TXS_TX64_PERIOD, so a view of
# the fast grade could otherwise come out at the 1.0 GHz period unnoticed.
set period [env_required TXS_TX64_PERIOD]
set clock_period [get_property [get_clocks tx64_clk] period]
if {abs($clock_period - $period) > 0.001} {
  error "tx64_clk has a period of $clock_period ps in $sdc_file, not the $period ps of TXS_TX64_PERIOD"
}
puts "Timing $mode at $corner from $sdc_file, tx64_clk at [format %.3f $clock_period] ps"

if {$view eq "sdc"} {
  write_sdc -digits 3 $view_file
  puts "Wrote $view_file"
  exit 0
}

set library [file rootname [file tail $view_file]]
write_timing_model -library_name $library $view_file

# Give the model the block's footprint as its area
# The timer writes the sum of the cells' own area, about half of the die.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set footprint [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set handle [open $view_file]
set text [read $handle]
close $handle
if {![regsub {(\n\s*cell \("?[^\n]*\) \{\n\s*area : )[0-9.]+;} $text "\\1$footprint;" text]} {
  puts stderr "Error: no cell area in $view_file"
  exit 1
}
set handle [open $view_file w]
puts -nonewline $handle $text
close $handle
puts "Wrote $view_file as library $library, area $footprint um2"
