# Top ECO step: repeaters on the top's nets into partition input pins
# (pin_repeater_steps and pin_repeater_pending, which flow/pdaf_engine/eco_level.tcl
# runs when ECO_PIN_BUFFER_MASTERS is set)
#
# The partition's sign-off assumes a BUFx4 at each input pin. Some top scan
# input nets run from the top's input buffers at the south edge up to the
# partitions' south pins over long wires and reach the pin with a slow edge,
# which slows the partition's first delay cell several times over. Upsizing
# the top's driver does not mend it, because the wire's own resistance makes
# the edge. Such a net gets a chain of repeaters along a Manhattan path from
# its driver to a point just outside the pin, one every ECO_PIN_REPEATER_SPAN
# um at most, the last beside the pin, so that each piece of wire is short
# and the pin sees a buffer's edge.
#
# Settings: ECO_PIN_BUFFER_MASTERS (the partitions' master names),
# ECO_PIN_BUFFER_SLEW (ps: pins with a slower edge get repeaters),
# ECO_PIN_REPEATER_SPAN (um), ECO_PIN_REPEATER_CELL (the repeater's master),
# ECO_PIN_BUFFER_SKIP (pin names left alone: the clock pins, which the top's
# tree drives and whose nets the abstract marks as signals),
# ECO_PIN_REPEATER_DRIVER (the least master of a buffer that drives such a
# net), ECO_PIN_REPEATER_GAP (um from the partition's edge to the last repeater),
# ECO_PIN_REPEATER_CORNER (the first leg of the path on a tie) and
# ECO_PIN_CLOCK_KEEPOUT (um around each clock driver that a repeater keeps
# clear of). The top's clock trunk ends in a buffer beside each partition's
# clock pin, a row below the partition, and repeaters beside it make the
# router move the trunk's wires.
# Pins that another partition drives are left to that partition.

# Top-driven signal input pins of the partitions whose edge at the loaded
# corner is slower than the limit, as {instance pin slew}
proc slow_partition_pins {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(ECO_PIN_BUFFER_MASTERS)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || [[$iterm getMTerm] getName] in $::env(ECO_PIN_BUFFER_SKIP)} {
        continue
      }
      set from_block 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
          set from_block 1
        }
      }
      if {$from_block} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $name]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $::env(ECO_PIN_BUFFER_SLEW)} {
        lappend found [list $inst $iterm $slew]
      }
    }
  }
  return $found
}

proc pin_repeater_pending {} {
  set pending [slow_partition_pins]
  foreach item $pending {
    lassign $item inst iterm slew
    puts [format "ECO: %s/%s edge %.1f ps, over %s ps" [$inst getName] [[$iterm getMTerm] getName] \
      $slew $::env(ECO_PIN_BUFFER_SLEW)]
  }
  return [llength $pending]
}

# Location of a net's driver, in database units
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has no driver"
}

# Centres of the cells that drive clock nets, in database units
proc clock_driver_points {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  return $points
}

# Whether a point lies within ECO_PIN_CLOCK_KEEPOUT um of a clock driver
proc near_clock {x y} {
  set reach [expr {$::env(ECO_PIN_CLOCK_KEEPOUT) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach point $::clock_points {
    lassign $point cx cy
    if {abs($cx - $x) < $reach && abs($cy - $y) < $reach} {
      return 1
    }
  }
  return 0
}

# A point off a clock driver's keep-out, moved in steps of 1 um up to 12 um
# away from where it was, nearest first; the point itself where none is free
proc clear_of_clock {x y} {
  set step [[ord::get_db_block] getDbUnitsPerMicron]
  if {![near_clock $x $y]} {
    return [list $x $y]
  }
  for {set k 1} {$k <= 12} {incr k} {
    foreach {ox oy} [list 0 [expr {-$k}] 0 $k [expr {-$k}] 0 $k 0] {
      set px [expr {$x + $ox * $step}]
      set py [expr {$y + $oy * $step}]
      if {![near_clock $px $py]} {
        return [list $px $py]
      }
    }
  }
  return [list $x $y]
}

# A point just outside the partition beside its pin, in database units,
# gap_um (by default ECO_PIN_REPEATER_GAP) from the partition's edge
proc outside_point {inst iterm {gap_um ""}} {
  if {$gap_um eq ""} {
    set gap_um $::env(ECO_PIN_REPEATER_GAP)
  }
  set gap [expr {round($gap_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "pin [$inst getName]/[[$iterm getMTerm] getName] has no shape"
  }
  set box [$inst getBBox]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] - px py
  return [list $px $py]
}

# Whether a segment crosses any hard macro or partition, as 0 or 1
proc crosses_block {x1 y1 x2 y2} {
  set xl [expr {min($x1, $x2)}]
  set xh [expr {max($x1, $x2)}]
  set yl [expr {min($y1, $y2)}]
  set yh [expr {max($y1, $y2)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$xl < [$box xMax] && $xh > [$box xMin] && $yl < [$box yMax] && $yh > [$box yMin]} {
      return 1
    }
  }
  return 0
}

# Points at equal steps along a Manhattan path from the driver to the pin,
# the corner chosen so that the path crosses as few blocks as it can, and on
# a tie by ECO_PIN_REPEATER_CORNER (vertical or horizontal: the first leg)
proc repeater_points {driver target span} {
  lassign $driver dx dy
  lassign $target tx ty
  set vertical [expr {[crosses_block $dx $dy $dx $ty] + [crosses_block $dx $ty $tx $ty]}]
  set horizontal [expr {[crosses_block $dx $dy $tx $dy] + [crosses_block $tx $dy $tx $ty]}]
  set vertical_first [expr {$::env(ECO_PIN_REPEATER_CORNER) eq "vertical" ? $vertical <= $horizontal : $vertical < $horizontal}]
  set corner [expr {$vertical_first ? [list $dx $ty] : [list $tx $dy]}]
  lassign $corner cx cy
  set first [expr {abs($cx - $dx) + abs($cy - $dy)}]
  set length [expr {$first + abs($tx - $cx) + abs($ty - $cy)}]
  set count [expr {max(1, int(ceil(double($length) / $span)))}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {double($length) * $k / $count}]
    if {$along <= $first} {
      set f [expr {$first == 0 ? 0.0 : $along / $first}]
      lappend points [list [expr {round($dx + ($cx - $dx) * $f)}] [expr {round($dy + ($cy - $dy) * $f)}]]
    } else {
      set rest [expr {$length - $first}]
      set f [expr {$rest == 0 ? 1.0 : ($along - $first) / $rest}]
      lappend points [list [expr {round($cx + ($tx - $cx) * $f)}] [expr {round($cy + ($ty - $cy) * $f)}]]
    }
  }
  return [list $length $points]
}

# The net's driver, where it is a buffer weaker than ECO_PIN_REPEATER_DRIVER,
# takes that master, since it drives the first span alone. A BUFx2 input
# buffer over a full span gives the first repeater a slow edge and a long
# delay.
proc upsize_net_driver {net} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  regexp {^(BUFx[0-9]+f?)_} $::env(ECO_PIN_REPEATER_DRIVER) - wanted
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7} $master - size]} {
      return
    }
    if {[lsearch $sizes $size] < [lsearch $sizes $wanted]} {
      replace_cell [get_cells [$inst getName]] [get_lib_cells */$::env(ECO_PIN_REPEATER_DRIVER)]
      puts "ECO: [$inst getName] drives [$net getName], $master upsized to $::env(ECO_PIN_REPEATER_DRIVER)"
    }
    return
  }
}

proc pin_repeater_steps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($::env(ECO_PIN_REPEATER_SPAN) * $dbu)}]
  set master [[ord::get_db] findMaster $::env(ECO_PIN_REPEATER_CELL)]
  if {$master eq "NULL"} {
    error "no master $::env(ECO_PIN_REPEATER_CELL)"
  }
  set width [$master getWidth]
  set ::clock_points [clock_driver_points]
  set height [$master getHeight]
  set index 0
  set pins 0
  foreach item [slow_partition_pins] {
    lassign $item inst iterm slew
    set net [$iterm getNet]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    lassign [repeater_points [driver_point $net] [outside_point $inst $iterm] $span] length points
    upsize_net_driver $net
    $iterm disconnect
    set feed $net
    foreach point $points {
      lassign [clear_of_clock {*}$point] x y
      set repeater [odb::dbInst_create $block $master eco_pin_repeater_$index]
      $repeater setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
      $repeater setPlacementStatus PLACED
      set out [odb::dbNet_create $block eco_pin_net_$index]
      $out setSigType SIGNAL
      [$repeater findITerm A] connect $feed
      [$repeater findITerm Y] connect $out
      set feed $out
      incr index
    }
    $iterm connect $feed
    incr pins
    puts [format "ECO: %s edge %.1f ps over %.1f um from its driver, %d repeaters" $name $slew \
      [expr {double($length) / $dbu}] [llength $points]]
  }
  puts "ECO: $index repeaters on $pins partition input nets"
  return $pins
}
