# Floorplan helpers

# Round a length up to a multiple of a grid
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# Round a length down to a multiple of a grid
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Sum the standard-cell area, counting each flop at the size of its scan twin
proc cell_area_with_scan {scan_map} {
  set db [ord::get_db]
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[dict exists $scan_map $name]} {
      set master [$db findMaster [dict get $scan_map $name]]
    }
    set total [expr {$total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $total
}

# Find the one instance of a master whose name matches a pattern
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name match $pattern, expected one"
  }
  return [lindex $found 0]
}

# Limit a group of ports to a stretch of one edge, in microns
proc pin_group {name patterns edge from to} {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "floorplan: pin group $name matches no port"
  }
  set names [lmap port $ports { get_full_name $port }]
  set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $from]-[format %.3f $to]
  puts "floorplan: pin group $name, [llength $names] ports on $edge [format %.1f $from] to [format %.1f $to] um"
  return $names
}

# Stop if a port is left out of every pin group
proc require_grouped_ports {grouped} {
  set loose {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $grouped} {
      lappend loose [get_full_name $port]
    }
  }
  if {[llength $loose]} {
    error "floorplan: ports in no pin group: $loose"
  }
}
