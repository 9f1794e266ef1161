# Clock path slew repair

# Clock pins over the SDC's clock path limit at the loaded slow corner, as
# {pin slew} pairs, worst first. The resizer's own slew repair leaves clock
# nets alone, and the tree builder sizes its buffers for the library's limit.
proc clock_slew_misses {limit} {
  set misses {}
  set pins 0
  foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin clocks] eq ""} {
        continue
      }
      incr pins
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        lappend misses [list $pin $slew]
      }
    }
  }
  if {$pins == 0} {
    error "no pin carries a clock"
  }
  return [lsort -real -decreasing -index 1 $misses]
}

# Next drive strength of a clock buffer, inverter or clock gate, or nothing
proc clock_next_size {master} {
  set sizes(BUF) {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set sizes(INV) {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  set sizes(ICG) {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  if {![regexp {^((BUF|INV|ICG)x[0-9]+f?)_ASAP7_75t_(\w+)$} $master - size kind vt]} {
    return ""
  }
  set index [lsearch $sizes($kind) $size]
  if {$index < 0} {
    return ""
  }
  foreach next [lrange $sizes($kind) [expr {$index + 1}] end] {
    set cell [get_lib_cells -quiet */${next}_ASAP7_75t_$vt]
    if {$cell ne ""} {
      return [lindex $cell 0]
    }
  }
  return ""
}

# Driver pin of the net at a pin, or nothing for a port
proc clock_driver {pin} {
  if {[get_property $pin direction] eq "output"} {
    return $pin
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# Upsize the driver of every clock pin over the limit, one size a round, and
# the drivers above it on a later round when their own load grows. Returns
# the misses that no size mends (the driver is a port or a macro, or is at
# its largest size), for a repeater.
proc upsize_clock_slew_drivers {limit {estimate 1}} {
  set resized {}
  for {set round 1} {$round <= 8} {incr round} {
    set misses [clock_slew_misses $limit]
    set count 0
    set stuck {}
    set drivers {}
    foreach miss $misses {
      set driver [clock_driver [lindex $miss 0]]
      set name [expr {$driver eq "" ? "" : [get_full_name [get_cells -of_objects $driver]]}]
      if {$name ne "" && ![dict exists $drivers $name]} {
        # A fixed cell, such as a buffer of the top's trunk, keeps its size
        set next [clock_next_size [get_property [get_cells $name] ref_name]]
        if {[[sta::sta_to_db_inst [get_cells $name]] getPlacementStatus] ne "PLACED"} {
          set next ""
        }
        if {$next eq ""} {
          dict set drivers $name largest
        } else {
          replace_cell [get_cells $name] $next
          dict set resized $name [get_name $next]
          dict set drivers $name upsized
          incr count
        }
      }
      if {$name eq "" || [dict get $drivers $name] eq "largest"} {
        lappend stuck $miss
      }
    }
    puts [format "Clock slew: round %d, %d pins over %s ps, %d drivers upsized" $round [llength $misses] $limit $count]
    if {$count == 0} {
      break
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  dict for {name cell} $resized {
    puts "Clock slew: $name now $cell"
  }
  return $stuck
}

# Location of a pin in database units: the middle of a port's shape or of an
# instance pin's
proc clock_pin_location {pin} {
  set block [ord::get_db_block]
  if {[string first / [get_full_name $pin]] < 0} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] - x y
  return [list $x $y]
}

# The driver of a clock net and the pins that it reaches, for a miss that no
# size mends
proc clock_miss_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  return $driver
}

# Shorten the wire in front of each clock pin that no driver size mends: a
# buffer with that pin as its only input moves toward its driver, and a
# macro pin or clock gate gets a repeater halfway. A moved buffer then
# drives the far part itself, and keeps the tree's depth, so a memory's
# clock keeps its lead. With moves off (a routed database, whose placement
# the ECO keeps), only the repeaters go in.
proc clock_slew_halves {misses limit cell prefix {moves 1}} {
  set block [ord::get_db_block]
  set edits 0
  set shared {}
  set counts {}
  foreach miss $misses {
    set driver [clock_miss_driver [lindex $miss 0]]
    if {$driver ne "" && [string first / [get_full_name $driver]] >= 0} {
      dict incr counts [get_full_name $driver]
    }
  }
  foreach miss $misses {
    set pin [lindex $miss 0]
    set driver [clock_miss_driver $pin]
    if {[get_property $pin direction] ne "input" || $driver eq ""} {
      puts [format "Clock slew: %s left at %.1f ps, no input or no driver" [get_full_name $pin] [lindex $miss 1]]
      continue
    }
    lassign [clock_pin_location $driver] x0 y0
    lassign [clock_pin_location $pin] x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    set name [$inst getName]
    set inputs 0
    set macro_load 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[[[$load getInst] getMaster] isBlock]} {
            set macro_load 1
          }
        }
      }
    }

    # Worst slew among the loads of the pin's cell
    set output_slew 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
        set output_slew [expr {max($output_slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
      }
    }
    # A buffer at a macro's clock pin moves CLOCK_SLEW_MACRO_SHIFT toward
    # its driver at a time, twice at most, while the macro's pin keeps 10 ps
    # under the limit, since that pin at the end of a longer wire is slower
    # still, and a repeater ahead of the buffer would start a memory later
    # than its tap was chosen for
    set buffer [expr {$inputs == 1 && [regexp {^(BUF|INV)x} [$master getName]]}]
    if {$buffer && $macro_load} {
      set length [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
      set shifts [expr {[info exists ::clock_slew_shifted($name)] ? $::clock_slew_shifted($name) : 0}]
      if {!$moves || $shifts >= 2 || $length == 0 || $output_slew > $limit - 10
          || [$inst getPlacementStatus] ne "PLACED"} {
        puts [format "Clock slew: %s left at %.1f ps, its cell drives a macro" [get_full_name $pin] [lindex $miss 1]]
        continue
      }
      set shift [ord::microns_to_dbu $::env(CLOCK_SLEW_MACRO_SHIFT)]
      set fraction [expr {min(0.5, double($shift) / $length)}]
      set ::clock_slew_shifted($name) [expr {$shifts + 1}]
      lassign [$inst getLocation] old_x old_y
      $inst setLocation [expr {$old_x + round($fraction * ($x0 - $x1))}] [expr {$old_y + round($fraction * ($y0 - $y1))}]
      puts [format "Clock slew: %s moved %.1f um toward %s, was %.1f ps" [$inst getName] \
        [ord::dbu_to_microns [expr {round($fraction * $length)}]] [get_full_name $driver] [lindex $miss 1]]
      incr edits
      continue
    }

    # A buffer moves halfway toward its driver, or CLOCK_SLEW_BUFFER_SHIFT
    # where that is set and shorter, twice at most, and only while its own
    # loads keep 10 ps under the limit, since the move lengthens its output
    # wire. Buffers that share a driving cell with another miss share a
    # repeater instead (below); the loads of a port move, since a repeater
    # there would add a stage to the whole tree below. A register keeps its pin on
    # the leaf, since a repeater of its own would clock it apart from the
    # rest of its cluster.
    if {!$buffer && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      puts [format "Clock slew: %s left at %.1f ps, a register pin" [get_full_name $pin] [lindex $miss 1]]
      continue
    }
    set length [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
    set shifts [expr {[info exists ::clock_slew_shifted($name)] ? $::clock_slew_shifted($name) : 0}]
    if {$buffer && (!$moves || $output_slew > $limit - 10 || [$inst getPlacementStatus] ne "PLACED"
        || $shifts >= 2 || $length == 0
        || ([dict exists $counts [get_full_name $driver]] && [dict get $counts [get_full_name $driver]] > 1))} {
      dict lappend shared [get_full_name $driver] [list $pin $x0 $y0 $x1 $y1 [lindex $miss 1]]
      continue
    }
    if {$buffer} {
      set fraction 0.5
      if {[info exists ::env(CLOCK_SLEW_BUFFER_SHIFT)]} {
        set fraction [expr {min(0.5, double([ord::microns_to_dbu $::env(CLOCK_SLEW_BUFFER_SHIFT)]) / $length)}]
      }
      set ::clock_slew_shifted($name) [expr {$shifts + 1}]
      lassign [$inst getLocation] old_x old_y
      $inst setLocation [expr {$old_x + round($fraction * ($x0 - $x1))}] [expr {$old_y + round($fraction * ($y0 - $y1))}]
      puts [format "Clock slew: %s moved %.1f um toward %s, was %.1f ps" [$inst getName] \
        [ord::dbu_to_microns [expr {round($fraction * $length)}]] [get_full_name $driver] [lindex $miss 1]]
    } else {
      set name ${prefix}_$edits
      while {[$block findInst $name] ne "NULL"} {
        incr edits
        set name ${prefix}_$edits
      }
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
      set repeater [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
      puts [format "Clock slew: %s halfway from %s to %s, was %.1f ps" [get_full_name $repeater] \
        [get_full_name $driver] [get_full_name $pin] [lindex $miss 1]]
    }
    incr edits
  }

  # Buffers that cannot move go with the other such loads of their driver
  # within CLOCK_SLEW_GROUP_UM to a copy of the driver, halfway from it to
  # their middle, fed from the driver's own input, which takes their wire and
  # their input pins off the driver's long net without a stage more. A
  # driver that is no placed buffer (a port, a clock gate or a fixed trunk
  # buffer) gets a repeater there instead. A driver whose copies took every
  # load goes.
  set reach [ord::microns_to_dbu [expr {[info exists ::env(CLOCK_SLEW_GROUP_UM)] ? $::env(CLOCK_SLEW_GROUP_UM) : 40}]]
  set copied {}
  dict for {driver_name entries} $shared {
    set driver_pin [get_pins -quiet $driver_name]
    if {$driver_pin ne ""} {
      lappend copied [[sta::sta_to_db_inst [get_cells -of_objects $driver_pin]] getName]
    }
    set entries [lsort -integer -index 3 $entries]
    while {$entries ne {}} {
      lassign [lindex $entries 0] - x0 y0 first_x first_y
      set group {}
      set rest {}
      foreach entry $entries {
        lassign $entry - - - ex ey
        if {abs($ex - $first_x) + abs($ey - $first_y) <= $reach} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set entries $rest
      set pins [lmap entry $group { lindex $entry 0 }]
      set middle_x [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 3 }]] / double([llength $group]))}]
      set middle_y [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 4 }]] / double([llength $group]))}]
      set x [expr {($x0 + $middle_x) / 2}]
      set y [expr {($y0 + $middle_y) / 2}]
      set name ${prefix}_$edits
      while {[$block findInst $name] ne "NULL"} {
        incr edits
        set name ${prefix}_$edits
      }
      set copy [clock_driver_copy $driver_name $pins $x $y $name]
      if {$copy eq ""} {
        insert_buffer -buffer_cell $cell -load_pins $pins \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
        set net [get_nets -of_objects [lindex $pins 0]]
        [sta::sta_to_db_net $net] setSigType CLOCK
        set kind repeater
      } else {
        set net [get_nets -of_objects [lindex $pins 0]]
        set kind copy
      }
      puts [format "Clock slew: %s %s from %s to %d buffers, worst was %.1f ps" $kind \
        [get_full_name [get_pins -of_objects $net -filter "direction == output"]] $driver_name [llength $pins] \
        [tcl::mathfunc::max {*}[lmap entry $group { lindex $entry 5 }]]]
      incr edits
    }
  }
  clock_remove_unloaded $copied
  return $edits
}

# Remove the named placed buffers and inverters whose output drives nothing,
# as a driver does when its copies took every load, with their output nets,
# and then any driver above that such a removal leaves without a load.
# Returns the count removed.
proc clock_remove_unloaded {names} {
  set block [ord::get_db_block]
  set removed 0
  while {$names ne {}} {
    set name [lindex $names 0]
    set names [lrange $names 1 end]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
        || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1)} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    puts "Clock slew: $name removed, it drove no load"
    incr removed
    if {$input ne "NULL" && [$input getFirstOutput] ne "NULL"} {
      lappend names [[[$input getFirstOutput] getInst] getName]
    }
  }
  return $removed
}

# A copy of a placed buffer or inverter at (x, y), fed from the driver's
# input net, that takes over the given load pins; nothing for another driver
proc clock_driver_copy {driver_name pins x y name} {
  set driver [get_pins -quiet $driver_name]
  if {$driver eq ""} {
    return ""
  }
  set block [ord::get_db_block]
  set source [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [$source getMaster]
  if {![regexp {^(BUF|INV)x} [$master getName]] || [$source getPlacementStatus] ne "PLACED"} {
    return ""
  }
  set input [[$source findITerm A] getNet]
  if {$input eq "NULL"} {
    return ""
  }
  set copy [odb::dbInst_create $block $master $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $net
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    $iterm disconnect
    $iterm connect $net
  }
  return $copy
}

# A register clock pin that the tree builder left on a net that also drives
# the tree's own buffers is clocked a stage or more ahead of its neighbours.
# It moves to the leaf net below that net whose driver is nearest to it: a
# net of the subtree, reached through buffers and inverters, that clocks
# registers. Memories, clock gates and hardened blocks stay where they are,
# since their taps are chosen. Returns the count moved.
proc clock_branch_sinks {} {
  set block [ord::get_db_block]
  set moved 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match fakeram* [$master getName]] || [string match ICG* [$master getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    # Leaf nets of the subtree below the pin's net, with their drivers
    set leaves {}
    set pending {}
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT" && [regexp {^(BUF|INV)x} [[[$load getInst] getMaster] getName]]} {
        lappend pending [list [$load getInst] 0]
      }
    }
    while {$pending ne {}} {
      lassign [lindex $pending 0] buffer depth
      set pending [lrange $pending 1 end]
      set output [[$buffer findITerm Y] getNet]
      if {$output eq "NULL" || $depth > 8} {
        continue
      }
      set registers 0
      foreach load [$output getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        set load_master [[$load getInst] getMaster]
        if {[regexp {^(BUF|INV)x} [$load_master getName]]} {
          lappend pending [list [$load getInst] [expr {$depth + 1}]]
        } elseif {[$load_master isSequential] && ![$load_master isBlock] && ![string match ICG* [$load_master getName]]} {
          incr registers
        }
      }
      if {$registers > 0} {
        lappend leaves [list $output $buffer]
      }
    }
    if {$leaves eq {}} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set best {}
    foreach leaf $leaves {
      lassign [[[lindex $leaf 1] findITerm Y] getAvgXY] - leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list [lindex $leaf 0] $distance]
      }
    }
    lassign $best leaf_net distance
    $iterm disconnect
    $iterm connect $leaf_net
    puts [format "Clock branch sinks: %s moved from %s to %s (%.1f um)" [get_full_name $pin] [$net getName] \
      [$leaf_net getName] [ord::dbu_to_microns $distance]]
    incr moved
  }
  puts "Clock branch sinks: $moved register clock pins moved from tree nets to a leaf below"
  return $moved
}

# Late clock arrival at the loaded slow corner at every register clock pin of
# the block's own tree, memories, clock gates and hardened blocks aside, as a
# dict of pin to {clock arrival}
proc clock_sink_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match fakeram* [$master getName]] || [string match ICG* [$master getName]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {$clocks eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    dict set arrivals $pin [list [get_name [lindex $clocks 0]] $arrival]
  }
  if {[dict size $arrivals] == 0} {
    error "no register clock pin has a clock arrival"
  }
  return $arrivals
}

# The clock input pin of a clock buffer, inverter or clock gate, as an
# instance terminal, or NULL for any other cell
proc clock_cell_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV)x} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

# The clock tree above the given register pins: for each net, its parent
# net (empty at a root), the instance that drives it (empty for a port), the
# register pins below it, and its child nets
proc clock_tree_above {pins} {
  set parent {}
  set driver {}
  set below {}
  set children {}
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
      set name [$net getName]
      dict lappend below $name $pin
      if {[dict exists $parent $name]} {
        # The path above is known: count the pin on every net up to the root
        set up [dict get $parent $name]
        while {$up ne ""} {
          dict lappend below $up $pin
          set up [dict get $parent $up]
        }
        break
      }
      set output [$net getFirstOutput]
      set input [expr {$output eq "NULL" ? "NULL" : [clock_cell_input [$output getInst]]}]
      dict set driver $name [expr {$output eq "NULL" ? "" : [[$output getInst] getName]}]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        dict set parent $name ""
        break
      }
      set up [[$input getNet] getName]
      dict set parent $name $up
      dict lappend children $up $name
      set net [$input getNet]
    }
  }
  return [list $parent $driver $below $children]
}

# Offset of each register pin's arrival shift from its clock's median shift
proc clock_shift_offsets {before after} {
  set shifts {}
  dict for {pin entry} $after {
    if {![dict exists $before $pin]} {
      continue
    }
    lassign $entry clock arrival
    dict lappend shifts $clock [list $pin [expr {$arrival - [lindex [dict get $before $pin] 1]}]]
  }
  set offsets {}
  dict for {clock entries} $shifts {
    set sorted [lsort -real -index 1 $entries]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
    foreach entry $entries {
      dict set offsets [lindex $entry 0] [expr {[lindex $entry 1] - $median}]
    }
  }
  return $offsets
}

# Branches that the repair left early against the rest of their clock: the
# highest nets whose register pins lie at least half the tolerance early (a
# twentieth of them may lie nearer), by at least the tolerance on the mean,
# and that a placed clock cell drives
proc clock_early_branches {net tree offsets tolerance} {
  lassign $tree parent driver below children
  set values {}
  foreach pin [dict get $below $net] {
    if {[dict exists $offsets $pin]} {
      lappend values [dict get $offsets $pin]
    }
  }
  if {$values eq {}} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set near 0
  foreach value $values {
    incr near [expr {$value > -$tolerance / 2.0}]
  }
  set name [dict get $driver $net]
  set inst [expr {$name eq "" ? "NULL" : [[ord::get_db_block] findInst $name]}]
  if {$mean <= -$tolerance && $near <= [llength $values] / 20 && $inst ne "NULL"
      && [$inst getPlacementStatus] eq "PLACED" && [clock_cell_input $inst] ne "NULL"} {
    return [list [list $net $name [dict get $below $net]]]
  }
  set found {}
  if {[dict exists $children $net]} {
    foreach child [lsort -unique [dict get $children $net]] {
      lappend found {*}[clock_early_branches $child $tree $offsets $tolerance]
    }
  }
  return $found
}

# Mean offset of a branch's register pins
proc clock_branch_offset {pins before} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $before $pin] && [string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend values [expr {$arrival - [lindex [dict get $before $pin] 1]}]
    }
  }
  if {$values eq {}} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A delay cell in front of a clock cell's clock input, beside it
proc clock_delay_insert {inst_name master_name name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set input [clock_cell_input $inst]
  set net [$input getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lassign [$inst getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $output
  $input connect $output
  return $delay
}

proc clock_delay_remove {delay} {
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $delay} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
}

# Bring the branches that a repair made early back to the rest of their
# clock. Each register pin's arrival shift since the arrivals before is taken
# against its clock's median shift, so that a change that moves the whole
# tree leaves it alone. Delay cells go in front of the clock cell at the head
# of each early branch, one a round, each of the three threshold voltages of
# CLOCK_SLEW_DELAY_CELL tried, and the one that brings the branch's mean
# nearest is kept, while it brings it nearer.
proc restore_clock_balance {before tolerance prefix} {
  set block [ord::get_db_block]
  set masters {}
  foreach vt {L R SL} {
    set name [regsub {_ASAP7_75t_\w+$} $::env(CLOCK_SLEW_DELAY_CELL) _ASAP7_75t_$vt]
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
      error "no master $name for the clock balance delay cells"
    }
    lappend masters $name
  }
  set total 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set after [clock_sink_arrivals]
    set offsets [clock_shift_offsets $before $after]
    set tree [clock_tree_above [dict keys $after]]
    set roots {}
    dict for {net up} [lindex $tree 0] {
      if {$up eq ""} {
        lappend roots $net
      }
    }
    set branches {}
    foreach root $roots {
      lappend branches {*}[clock_early_branches $root $tree $offsets $tolerance]
    }
    puts [format "Clock balance after the slew repair, pass %d: %d early branches" $pass [llength $branches]]
    if {$branches eq {}} {
      break
    }

    # Mean shift of each branch against its clock's median
    set active {}
    foreach branch $branches {
      lassign $branch net head pins
      set values [lmap pin $pins { expr {[dict exists $offsets $pin] ? [dict get $offsets $pin] : 0.0} }]
      set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      set median_shift [expr {[clock_branch_offset $pins $before] - $mean}]
      dict set active $net [list $head $pins $mean $median_shift {}]
    }
    set kept 0
    for {set round 0} {$round < 8 && [dict size $active] > 0} {incr round} {
      set tries {}
      dict for {net entry} $active {
        lassign $entry head
        set name ${prefix}_$total
        while {[$block findInst $name] ne "NULL"} {
          incr total
          set name ${prefix}_$total
        }
        incr total
        dict set tries $net [clock_delay_insert $head [lindex $masters 0] $name]
      }
      set results {}
      foreach master $masters {
        dict for {net delay} $tries {
          if {[[$delay getMaster] getName] ne $master} {
            $delay swapMaster [[ord::get_db] findMaster $master]
          }
        }
        estimate_parasitics -placement
        dict for {net delay} $tries {
          lassign [dict get $active $net] head pins mean median_shift
          dict lappend results $net [list $master [expr {[clock_branch_offset $pins $before] - $median_shift}]]
        }
      }
      dict for {net delay} $tries {
        lassign [dict get $active $net] head pins mean median_shift cells
        set best [lindex [lsort -real -index 1 [lmap result [dict get $results $net] {
          list [lindex $result 0] [expr {abs([lindex $result 1])}] [lindex $result 1] }]] 0]
        lassign $best master error offset
        if {$error < abs($mean) - 0.5} {
          $delay swapMaster [[ord::get_db] findMaster $master]
          lappend cells "[$delay getName] $master"
          incr kept
          if {$error < $tolerance / 2.0} {
            puts [format "Clock balance: %s from %.1f ps to %+.1f ps against its clock, %d register pins, by %s" \
              $head [expr {$mean - 0.0}] $offset [llength $pins] [join $cells ", "]]
            dict unset active $net
          } else {
            dict set active $net [list $head $pins $offset $median_shift $cells]
          }
        } else {
          clock_delay_remove $delay
          puts [format "Clock balance: %s left at %+.1f ps against its clock, %d register pins%s" $head $mean \
            [llength $pins] [expr {$cells eq {} ? "" : ", by [join $cells {, }]"}]]
          dict unset active $net
        }
      }
      estimate_parasitics -placement
    }
    dict for {net entry} $active {
      lassign $entry head pins mean - cells
      puts [format "Clock balance: %s at %+.1f ps against its clock after 8 delay cells, %d register pins" $head $mean [llength $pins]]
    }

    # A pass that kept no delay cell leaves the same branches for the next
    if {$kept == 0} {
      break
    }
  }
  set offsets [clock_shift_offsets $before [clock_sink_arrivals]]
  set values [dict values $offsets]
  set outside 0
  foreach value $values {
    incr outside [expr {abs($value) > $tolerance}]
  }
  puts [format "Clock balance after the slew repair: %d of %d register pins more than %.1f ps from their clock's\
    median shift, offsets %+.1f to %+.1f ps" $outside [llength $values] $tolerance \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Sizes first, then halved wires, then sizes again for the halves. With
# estimates on (the tree step), the branches that the repair leaves early
# are then delayed back to the rest of their clock, within
# CLOCK_SLEW_SKEW_TOLERANCE.
proc repair_clock_slew {limit cell prefix {moves 1} {estimate 1}} {
  if {$estimate} {
    set before [clock_sink_arrivals]
  }
  for {set pass 1} {$pass <= 4} {incr pass} {
    set stuck [upsize_clock_slew_drivers $limit $estimate]
    if {$stuck eq {} || $pass == 4} {
      break
    }
    clock_slew_halves $stuck $limit $cell $prefix $moves
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  if {$estimate} {
    restore_clock_balance $before $::env(CLOCK_SLEW_SKEW_TOLERANCE) clock_balance_delay
  }
  set left [clock_slew_misses $limit]
  puts "Clock slew: [llength $left] pins over $limit ps after repair"
  foreach miss [lrange $left 0 9] {
    puts [format "Clock slew:   %-60s %.1f ps" [get_full_name [lindex $miss 0]] [lindex $miss 1]]
  }
  return [llength $left]
}

# The clock path limit that the block's SDC sets for every clock
proc clock_slew_limit {} {
  set stream [open $::env(BLOCK_SDC)]
  set text [read $stream]
  close $stream
  set settings [regexp -all -line -inline {^set_max_transition -clock_path (\S+) \[all_clocks\]$} $text]
  if {[llength $settings] != 2 || ![string is double -strict [lindex $settings 1]]} {
    error "expected one set_max_transition -clock_path on all clocks in $::env(BLOCK_SDC)"
  }
  return [lindex $settings 1]
}
