# txsched metal-only ECO settings

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# Read a DEF with the cells' LEF alone
proc read_eco_def {} {
  read_lefs
  read_def [env_required TXS_IN_DB]
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
}

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Names in a list file, one a line
proc read_names {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

proc write_names {path names} {
  set handle [open $path w]
  puts $handle [join $names "\n"]
  close $handle
}
