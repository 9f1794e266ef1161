# Memory clock taps and timing repair after the tree

set block [ord::get_db_block]
set tap_lead $::env(MEMORY_CLOCK_LEAD)

# Early clock arrival at a pin over the loaded corners, which is the fast
# corner's
proc clock_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_min_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Registers within a few cells of a memory's data pins, found by walking the
# netlist backwards from its inputs and forwards from its outputs
proc memory_talkers {memory} {
  set found {}
  set seen {}
  set pending {}
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "clk" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pending [list $net [expr {[$iterm getIoType] eq "INPUT" ? "back" : "forward"}] 0]
  }
  while {$pending ne {}} {
    lassign [lindex $pending 0] net way depth
    set pending [lrange $pending 1 end]
    if {[dict exists $seen "$way [$net getName]"] || $depth > 8} {
      continue
    }
    dict set seen "$way [$net getName]" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set io [$iterm getIoType]
      if {($way eq "back" && $io ne "OUTPUT") || ($way eq "forward" && $io ne "INPUT")} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
          continue
        }
        if {($way eq "back" && [$other getIoType] eq "INPUT") || ($way eq "forward" && [$other getIoType] eq "OUTPUT")} {
          lappend pending [list $other_net $way [expr {$depth + 1}]]
        }
      }
    }
  }
  return [dict keys $found]
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# Nets of the ungated tree, reached from the root through buffers only,
# without the memories' own buffers and delay cells
proc ungated_tree_nets {root} {
  set found {}
  set pending [list $root]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match memory_clock_* [$inst getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $found
}

# The tap net whose loads beside the point arrive nearest the target, and
# that arrival. A new load sees about the arrival of the net's existing loads
# near it.
proc nearest_tap {root x0 y0 target} {
  foreach reach {30 60 120} {
    set cost {}
    foreach net [ungated_tree_nets $root] {
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        lassign [$load getAvgXY] - x y
        if {[ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]] > $reach} {
          continue
        }
        set arrival [clock_arrival "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {$arrival eq ""} {
          continue
        }
        set error [expr {abs($arrival - $target)}]
        if {![dict exists $cost $net] || $error < [lindex [dict get $cost $net] 0]} {
          dict set cost $net [list $error $arrival]
        }
      }
    }

    # A longer wire only where no tap near the memory comes close
    set ranked [lsort -real -stride 2 -index {1 0} $cost]
    if {$ranked ne {} && ([lindex $ranked 1 0] < 8 || $reach == 120)} {
      return [list [lindex $ranked 0] [lindex $ranked 1 1]]
    }
  }
  error "no clock tap within 120 um of ($x0, $y0)"
}

# Mean arrival of a memory's talkers now. A tap loads its net with the wire
# to the memory's buffer, which delays every register below that net, so the
# mean moves as the taps move.
set ::memory_talker_pins {}
proc talker_mean {memory_name} {
  set arrivals {}
  foreach pin [dict get $::memory_talker_pins $memory_name] {
    lappend arrivals [clock_arrival $pin]
  }
  return [mean $arrivals]
}

# Move register pins that the tree builder left on the tree's own nets to a
# leaf below (clock_branch_sinks), size up the tree's drivers for the SDC's
# clock path limit, less a margin
# for routing, halve the wire in front of a pin that no size mends, and
# delay the branches that this leaves early back to the rest of the tree,
# ahead of the memory taps, which then measure the repaired tree
source $::env(PROJECT_ROOT)/flow/lib/clock_slew.tcl
set clock_slew_target [expr {[clock_slew_limit] - $::env(CLOCK_SLEW_MARGIN)}]
clock_branch_sinks
estimate_parasitics -placement
repair_clock_slew $clock_slew_target $::env(CLOCK_SLEW_REPEATER) clock_slew_repeater

# The input load or driver of a net nearest a point, as its location
proc tap_point {net x0 y0 {skip NULL}} {
  set best {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  if {$best eq {}} {
    error "no pin on [$net getName]"
  }
  return [lrange $best 1 2]
}

# Join a memory's feed buffer to a tap net, beside the tap's pin nearest the
# memory
proc connect_feed {feed tap pin_x pin_y} {
  set input [$feed findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  lassign [tap_point $tap $pin_x $pin_y $feed] x y
  $feed setLocation $x $y
  $input connect $tap
}

# Each memory's 25 fF clock pin gets a buffer of its own beside it, and that
# buffer a feed buffer of its own at the tap, beside the tap net's pin
# nearest the memory. The wire from the tap to the memory is then the feed's
# and not the tap net's, so that neither the memory's edge nor the leaf net
# and its flops are slowed by it.
set buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set taps {}
set estimates {}
set index 0
foreach entry $::memory_clock_pins {
  lassign $entry memory_name root_name
  set memory [$block findInst $memory_name]
  set root [$block findNet $root_name]

  # Registers that talk to the memory, and their mean arrival at FF
  set arrivals {}
  foreach name [memory_talkers $memory] {
    set inst [$block findInst $name]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [clock_arrival $name/CLK]
    if {$arrival ne ""} {
      lappend arrivals $arrival
      dict lappend ::memory_talker_pins $memory_name $name/CLK
    }
  }
  if {$arrivals eq {}} {
    error "no clocked register talks to $memory_name"
  }
  set flops [mean $arrivals]

  # Buffer at the clock pin
  lassign [[$memory findITerm clk] getAvgXY] - pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
  set box [$memory getBBox]
  set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $outward * [ord::microns_to_dbu 3.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$memory findITerm clk] connect $net
  set feed [odb::dbInst_create $block $buffer_master memory_clock_feed_$index]
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block memory_clock_feed_$index]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  lassign [nearest_tap $root $pin_x $pin_y [expr {$flops - $tap_lead - 25}]] tap estimate
  connect_feed $feed $tap $pin_x $pin_y
  lappend taps [list $memory_name $buffer $root $flops $pin_x $pin_y [llength $arrivals] $feed]
  dict set estimates $memory_name $estimate
  incr index
}

# Rank a tap by the lead that it gives. A tap that starts the memory too early
# can be delayed afterwards, and one that starts it too late cannot, so a lead
# below the window ranks behind any lead above it.
proc tap_cost {lead} {
  set lowest [expr {$::env(MEMORY_CLOCK_LEAD) - 10}]
  if {$lead < $lowest} {
    return [expr {1000 + $lowest - $lead}]
  }
  if {$lead > $::env(MEMORY_CLOCK_LEAD)} {
    return [expr {($lead - $::env(MEMORY_CLOCK_LEAD)) / 4.0}]
  }
  return [expr {$::env(MEMORY_CLOCK_LEAD) - $lead}]
}

# Move each feed's input by what the last guess missed, up to three times,
# and keep the tap that came nearest. The guess from the existing loads
# misses the delay of the two buffers and of the wire between them, so these
# are measured on the tap just tried and taken off the next target.
estimate_parasitics -placement
set best {}
for {set round 0} {$round < 4} {incr round} {
  foreach entry $taps {
    lassign $entry memory_name buffer root - pin_x pin_y - feed
    set flops [talker_mean $memory_name]
    set input [$feed findITerm A]
    set lead [expr {$flops - [clock_arrival $memory_name/clk]}]
    puts [format "Memory clock: %s try %d from %s, %.1f ps ahead" $memory_name $round [[$input getNet] getName] $lead]
    if {![dict exists $best $memory_name] || [tap_cost $lead] < [tap_cost [lindex [dict get $best $memory_name] 1]]} {
      dict set best $memory_name [list [$input getNet] $lead]
    }
    if {$round == 3 || abs($lead - $tap_lead) < 4} {
      continue
    }
    set missed [expr {[clock_arrival $memory_name/clk] - [dict get $estimates $memory_name]}]
    lassign [nearest_tap $root $pin_x $pin_y [expr {$flops - $tap_lead - 5 - $missed}]] tap estimate
    dict set estimates $memory_name $estimate
    connect_feed $feed $tap $pin_x $pin_y
  }
  if {$round < 3} {
    estimate_parasitics -placement
  }
}
foreach entry $taps {
  lassign $entry memory_name buffer - - pin_x pin_y - feed
  if {[[$feed findITerm A] getNet] ne [lindex [dict get $best $memory_name] 0]} {
    connect_feed $feed [lindex [dict get $best $memory_name] 0] $pin_x $pin_y
  }
}
estimate_parasitics -placement

# Two ways to bring the memories to their lead. With MEMORY_CLOCK_SETTLE = 1
# (both levels) each memory is settled in turn as below; without it delay
# cells go in for every early memory at once, one a round.
if {[info exists ::env(MEMORY_CLOCK_SETTLE)] && $::env(MEMORY_CLOCK_SETTLE) == 1} {
  # Every memory's feed moves in each round above, and the memories share
  # talkers and tap nets, so the restored set can leave a memory later than
  # any of its own tries did. So each memory is settled in turn, with the
  # parasitics estimated after each edit. A late one (more than 5 ps under
  # the target, about half a delay cell) first loses the last of its own
  # delay cells, and with none left moves to a tap that starts it about
  # 10 ps early, counting the delay of its buffers and wires as now measured,
  # and is kept there if it then starts early, since the delay cells take
  # that back. An early one (more than 3 ps over) gets delay cells ahead of
  # its buffer, one at a time, as long as each brings the lead nearer the
  # target. An edit that leaves the lead further from the target is taken
  # back. Later passes settle what the later memories' edits moved.
  proc memory_lead {memory_name} {
    return [expr {[talker_mean $memory_name] - [clock_arrival $memory_name/clk]}]
  }

  # A delay cell between a memory's buffer and the net that feeds it, as
  # {delay net previous_net}
  set ::delay_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_DELAY_CELL)]
  set ::memory_delay_index 0
  proc add_memory_delay {buffer} {
    set block [ord::get_db_block]
    set input [$buffer findITerm A]
    set tap [$input getNet]
    set name memory_clock_delay_${::memory_delay_index}_[$buffer getName]
    incr ::memory_delay_index
    set delay [odb::dbInst_create $block $::delay_master $name]
    lassign [$buffer getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $tap
    [$delay findITerm Y] connect $net
    $input connect $net
    return [list $delay $net $tap]
  }

  # The memory's own delay cell that drives its buffer, or NULL
  proc own_delay {buffer} {
    set net [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match "memory_clock_delay_*_[$buffer getName]" [$inst getName]]} {
        return $inst
      }
    }
    return NULL
  }

  # Take out the delay cell that drives the buffer, joining the buffer to the
  # delay cell's input net
  proc remove_memory_delay {buffer delay} {
    set input [$buffer findITerm A]
    set net [$input getNet]
    set tap [[$delay findITerm A] getNet]
    $input disconnect
    $input connect $tap
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
  }

  for {set pass 0} {$pass < 3} {incr pass} {
    set edits 0
    foreach entry $taps {
      lassign $entry memory_name buffer root - pin_x pin_y - feed
      set input [$feed findITerm A]
      set lead [memory_lead $memory_name]

      # Late: one delay cell fewer
      if {$lead < $tap_lead - 5 && [set delay [own_delay $buffer]] ne "NULL"} {
        set name [$delay getName]
        remove_memory_delay $buffer $delay
        estimate_parasitics -placement
        set shorter [memory_lead $memory_name]
        if {abs($shorter - $tap_lead) < abs($lead - $tap_lead)} {
          puts [format "Memory clock: %s without %s, %.1f to %.1f ps ahead" $memory_name $name $lead $shorter]
          set lead $shorter
          incr edits
        } else {
          add_memory_delay $buffer
          estimate_parasitics -placement
          set lead [memory_lead $memory_name]
          puts [format "Memory clock: %s kept its delay cell (%.1f ps ahead without it)" $memory_name $shorter]
        }
      }

      # Late with no delay cell of its own: an earlier tap
      if {$lead < $tap_lead - 5 && [own_delay $buffer] eq "NULL"} {
        set old [$input getNet]
        set buffer_delay [expr {[clock_arrival $memory_name/clk] - [clock_arrival [$feed getName]/A]}]
        lassign [nearest_tap $root $pin_x $pin_y [expr {[talker_mean $memory_name] - $tap_lead - 10 - $buffer_delay}]] tap -
        if {$tap eq $old} {
          puts [format "Memory clock: %s %.1f ps ahead, no earlier tap than %s" $memory_name $lead [$old getName]]
        } else {
          connect_feed $feed $tap $pin_x $pin_y
          estimate_parasitics -placement
          set moved [memory_lead $memory_name]
          # An early start is kept, since the delay cells below take it back
          if {($moved >= $tap_lead - 5 && $moved <= $tap_lead + 40) || abs($moved - $tap_lead) < abs($lead - $tap_lead)} {
            puts [format "Memory clock: %s from %s to %s, %.1f to %.1f ps ahead" $memory_name \
              [$old getName] [$tap getName] $lead $moved]
            set lead $moved
            incr edits
          } else {
            puts [format "Memory clock: %s stays on %s (%.1f ps ahead from %s)" $memory_name \
              [$old getName] $moved [$tap getName]]
            connect_feed $feed $old $pin_x $pin_y
            estimate_parasitics -placement
            set lead [memory_lead $memory_name]
          }
        }
      }

      # Early: delay cells, one at a time
      for {set count 0} {$count < 8 && $lead > $tap_lead + 3} {incr count} {
        lassign [add_memory_delay $buffer] delay net tap
        estimate_parasitics -placement
        set delayed [memory_lead $memory_name]
        if {abs($delayed - $tap_lead) >= abs($lead - $tap_lead)} {
          puts [format "Memory clock: %s %.1f ps ahead, %.1f with one more delay cell" $memory_name $lead $delayed]
          remove_memory_delay $buffer $delay
          estimate_parasitics -placement
          set lead [memory_lead $memory_name]
          break
        }
        puts [format "Memory clock: %s delay cell %s, %.1f to %.1f ps ahead" $memory_name [$delay getName] $lead $delayed]
        set lead $delayed
        incr edits
      }
    }
    if {$edits == 0} {
      break
    }
  }
} else {
  # Delay a memory that still starts early by buffers ahead of its own, one a
  # round, until its lead is within 5 ps of the target
  set delay_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_DELAY_CELL)]
  for {set round 0} {$round < 8} {incr round} {
    set added 0
    foreach entry $taps {
      lassign $entry memory_name buffer
      set lead [expr {[talker_mean $memory_name] - [clock_arrival $memory_name/clk]}]
      if {$lead <= $tap_lead + 5} {
        continue
      }
      set input [$buffer findITerm A]
      set tap [$input getNet]
      set delay [odb::dbInst_create $block $delay_master memory_clock_delay_${round}_[$buffer getName]]
      lassign [$buffer getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set net [odb::dbNet_create $block memory_clock_delay_${round}_[$buffer getName]]
      $net setSigType CLOCK
      $input disconnect
      [$delay findITerm A] connect $tap
      [$delay findITerm Y] connect $net
      $input connect $net
      incr added
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
foreach entry $taps {
  lassign $entry memory_name buffer - - - - talkers feed
  set flops [talker_mean $memory_name]
  set arrival [clock_arrival $memory_name/clk]
  puts [format "Memory clock: %s at %.1f ps at FF, %.1f ps ahead of its %s flops, from %s" \
    $memory_name $arrival [expr {$flops - $arrival}] $talkers [[[$feed findITerm A] getNet] getName]]
  if {abs($flops - $arrival - $tap_lead) > 7} {
    puts "Warning: memory clock of $memory_name outside $tap_lead +/- 7 ps"
  }
}

# Repair the clock slew again for the feeds, buffers and delay cells of the
# memories, before the constraints take their reference edges from the tree
repair_clock_slew $clock_slew_target $::env(CLOCK_SLEW_REPEATER) clock_slew_repeater

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

# With SCAN_IN_KEEP_PORT_NETS = 1 the repair leaves the net from each scan
# input pin to its own buffer alone, so that hold delay goes in behind the
# buffer, where the top's slow edge on the pin net does not reach it.
if {[info exists ::env(SCAN_IN_KEEP_PORT_NETS)] && $::env(SCAN_IN_KEEP_PORT_NETS) == 1} {
  set kept 0
  foreach inst [$block getInsts] {
    if {[string match scan_in_buffer_* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        error "scan input buffer [$inst getName] is not on a pin net"
      }
      set_dont_touch [get_nets [$net getName]]
      incr kept
    }
  }
  if {$kept == 0} {
    error "SCAN_IN_KEEP_PORT_NETS is set, but the block has no scan input buffers"
  }
  puts "Scan inputs: $kept pin nets kept out of the repair"
}

repair_timing_helper
detailed_placement
global_connect
