# Floorplan procs shared by the blocks

# Return the names of the instances of a master, sorted
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Round a length in microns down to a multiple of the grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Return the core or die box as {x0 y0 x1 y1} in microns
proc area_um {which} {
  set block [ord::get_db_block]
  set box [expr {$which eq "die" ? [$block getDieArea] : [$block getCoreArea]}]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Return the bit names of a bus port, least significant first
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Place pins one above the other on the west or east edge, upwards from y
proc place_pin_column {pins edge layer y pitch} {
  lassign [area_um die] x0 y0 x1 y1
  set x [expr {$edge eq "west" ? $x0 : $x1}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

# Place pins side by side on the south edge, eastwards from x
proc place_pin_row {pins layer x pitch} {
  lassign [area_um die] x0 y0 x1 y1
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y0] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
