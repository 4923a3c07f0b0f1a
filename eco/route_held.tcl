# txsched metal-only ECO: route the changed nets with every other net held

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir settings.tcl]

# The router rips up and moves neighbours of the nets it routes, even with
# their wires fixed. Every other net therefore becomes special here, with
# its shapes as special wires, so that the router sees fixed metal alone.
# Only the changed nets' routes leave this session.
read_eco_def
set changed [dict create]
foreach name [read_names [file join [file dirname [env_required TXS_IN_DB]] changed_nets.txt]] {
  dict set changed $name 1
}
set route_top [env_or TXS_ECO_TOP_LAYER M4]

# Hold every other net
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lassign [$shape getViaXY] x y
        if {$via ne "NULL"} {
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Held nets: $held with $held_shapes shapes"

# Route the changed nets on M2 up to the ECO's top layer
set_routing_layers -signal ${signal_layer_min}-$route_top
global_route -congestion_report_file [file join $out_dir congestion.rpt] -verbose
set limit [env_or TXS_ROUTE_TIME_LIMIT 1800]
detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $route_top \
  {*}[pnr_detailed_route_options $limit] -output_drc [file join $out_dir route_drc.rpt] -verbose 1

# Count the markers on the changed nets
# The held nets' special shapes break rules that their wires meet, such as
# minimum area on each piece, so their markers say nothing here. The final
# step checks the spliced layout as a whole.
set handle [open [file join $out_dir route_drc.rpt]]
set report [read $handle]
close $handle
set markers 0
set held_markers 0
foreach entry [regexp -all -inline {violation type[^\n]*\n[^\n]*srcs:[^\n]*} $report] {
  set on_changed 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $entry] {
    if {[dict exists $changed [string map {\\ {}} $name]]} {
      set on_changed 1
    }
  }
  if {$on_changed} {
    incr markers
    puts "Router marker on a changed net: [string map {\n { }} $entry]"
  } else {
    incr held_markers
  }
}
puts "Router markers: $markers on the changed nets, $held_markers between held shapes alone"

# Report the layers of the routed nets
set layers [dict create]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "Route: $name has no wire"
    }
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict incr layers [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
      } else {
        dict incr layers [[$shape getTechLayer] getName]
      }
    }
  }
}
puts "Route: shapes by layer [lsort -stride 2 -index 0 $layers]"
write_def [file join $out_dir $design_top.def]
puts "Saved the routed nets"
