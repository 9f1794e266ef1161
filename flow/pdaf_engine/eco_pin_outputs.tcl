# Top ECO step: a buffer beside each slow partition output pin
#
# A partition output pin whose edge at SS is slower than ECO_PIN_OUT_SLEW
# (ps) and whose net reaches a top cell gets a buffer (ECO_PIN_OUT_CELL)
# just outside the partition, ECO_PIN_OUT_GAP um from its edge beside the
# pin, on the rows and clear of the clock trunk's buffers
# (ECO_PIN_OUT_KEEPOUT, um), so that the pin drives a short wire only and
# the buffer drives the rest of the net.
#
# The partition's hold repair leaves a hold delay cell (HB4xp67) at its
# scan_out[3] port, so its timing view gives that pin a weak drive. At SS it
# takes 515 ps from clk at 0.36 fF and 633 ps at 11.5 fF (rise), where
# scan_out[2], which an output buffer drives, takes 420 and 433 ps at 2.9
# and 11.5 fF. With the top's first buffer of that net placed some way off,
# the slow edge at the pin can cost the top's scan_out[19] its setup at SS.
# Nets that reach only partitions (the ring and bus hops) are left to the
# partitions' own port buffers.
#
# Only pins on a path with less than ECO_PIN_OUT_SLACK ps of setup slack at
# SS are buffered: the ring's outputs (ring_clk, 10 ns) and the cost ports
# have edges up to about 120 ps and hundreds of picoseconds of slack.
#
# Uses outside_point of flow/pdaf_engine/eco_pin_buffers.tcl.

# Partition output pins over the edge limit and under the slack limit
# whose nets reach a top cell, as {instance iterm slew}
proc slow_partition_outputs {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set to_top 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
          set to_top 1
        }
      }
      if {!$to_top} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {![string is double -strict $slew]} {
        error "no edge at [get_full_name $pin]"
      }
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack]} {
        error "no setup slack at [get_full_name $pin]"
      }
      if {$slew > $::env(ECO_PIN_OUT_SLEW) && $slack < $::env(ECO_PIN_OUT_SLACK)} {
        lappend found [list $inst $iterm $slew]
      }
    }
  }
  return $found
}

proc pin_output_pending {} {
  set pending [slow_partition_outputs]
  foreach item $pending {
    lassign $item inst iterm slew
    puts [format "ECO: output %s/%s edge %.1f ps, over %s ps, on a path with less than %s ps of slack" \
      [$inst getName] [[$iterm getMTerm] getName] $slew $::env(ECO_PIN_OUT_SLEW) $::env(ECO_PIN_OUT_SLACK)]
  }
  return [llength $pending]
}

# Centres of the clock trunk's buffers (clock_root and clock_trunk_*), in
# database units. The router moves the trunk's wires beside new cells, which
# delays a partition's clock pin.
proc trunk_driver_points {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_trunk_* [$inst getName]] || [$inst getName] eq "clock_root"} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$points eq {}} {
    error "no clock trunk buffers found"
  }
  return $points
}

# A point for a cell of width by height centred at x y (database units),
# more than ECO_PIN_OUT_KEEPOUT um from every trunk buffer and clear of
# every block grown by ECO_PIN_OUT_GAP - 1 um (the rows stop 2 um short of
# the blocks), moved in steps of 1 um up to 12 um, nearest first. The
# repeaters' clear_of_clock can move a point back into the partition, and
# a keep-out around every clock driver, as the repeaters have, leaves no free
# point within 12 um of u_corr2's scan_out[3] pin, below which the top's
# leaf buffers of the fusion's port FIFO sit about 2 um apart.
proc clear_outside {x y width height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grow [expr {round(($::env(ECO_PIN_OUT_GAP) - 1.0) * $dbu)}]
  set reach [expr {$::env(ECO_PIN_OUT_KEEPOUT) * $dbu}]
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  set offsets {0 0}
  for {set k 1} {$k <= 12} {incr k} {
    lappend offsets 0 [expr {-$k}] 0 $k [expr {-$k}] 0 $k 0
  }
  foreach {ox oy} $offsets {
    set px [expr {$x + $ox * $dbu}]
    set py [expr {$y + $oy * $dbu}]
    set near 0
    foreach point $::trunk_points {
      lassign $point cx cy
      if {abs($cx - $px) < $reach && abs($cy - $py) < $reach} {
        set near 1
        break
      }
    }
    if {$near} {
      continue
    }
    set x0 [expr {$px - $width / 2}]
    set y0 [expr {$py - $height / 2}]
    set x1 [expr {$x0 + $width}]
    set y1 [expr {$y0 + $height}]
    set inside 0
    foreach box $blocks {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return [list $px $py]
    }
  }
  error "no free point within 12 um of [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
}

proc pin_output_steps {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_PIN_OUT_CELL)]
  if {$master eq "NULL"} {
    error "no master $::env(ECO_PIN_OUT_CELL)"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set ::trunk_points [trunk_driver_points]
  set index 0
  foreach item [slow_partition_outputs] {
    lassign $item inst iterm slew
    set net [$iterm getNet]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    lassign [clear_outside {*}[outside_point $inst $iterm $::env(ECO_PIN_OUT_GAP)] $width $height] x y
    set buffer [odb::dbInst_create $block $master eco_pin_out_$index]
    $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block eco_pin_out_net_$index]
    $pin_net setSigType SIGNAL
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm Y] connect $net
    incr index
    puts [format "ECO: %s edge %.1f ps, buffered beside the pin by %s" $name $slew [$master getName]]
  }
  puts "ECO: $index partition output pins buffered beside the pin"
  return $index
}
