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

# Nets of the ungated tree, reached from the root through buffers only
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
      if {![string match BUF* [[$inst getMaster] getName]] || [string match memory_clock_buffer* [$inst getName]]} {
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

# The tap whose loads beside the point arrive nearest the target. A new load
# sees about the arrival of the net's existing loads near it.
proc nearest_tap {root x0 y0 target} {
  set best ""
  set best_cost 1e9
  foreach reach {30 60 120} {
    foreach net [ungated_tree_nets $root] {
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        lassign [$load getAvgXY] - x y
        set distance [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]
        if {$distance > $reach} {
          continue
        }
        set arrival [clock_arrival "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {$arrival eq ""} {
          continue
        }
        set cost [expr {abs($arrival - $target)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $net $arrival $distance]
        }
      }
    }

    # A longer wire only where no tap near the memory comes close
    if {$best ne "" && $best_cost < 8} {
      return $best
    }
  }
  if {$best eq ""} {
    error "no clock tap within 120 um of ($x0, $y0)"
  }
  return $best
}

# Each memory's 25 fF clock pin gets a buffer of its own beside it, driven
# from the tap, so that the pin does not slow a leaf net and its flops
set buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set taps {}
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
  lassign [nearest_tap $root $pin_x $pin_y [expr {$flops - $tap_lead - 15}]] tap
  [$buffer findITerm A] connect $tap
  lappend taps [list $memory_name $buffer $root $flops $pin_x $pin_y [llength $arrivals]]
  incr index
}

# Move each buffer's input once by the error of the first guess
estimate_parasitics -placement
foreach entry $taps {
  lassign $entry memory_name buffer root flops pin_x pin_y
  set error [expr {[clock_arrival $memory_name/clk] - ($flops - $tap_lead)}]
  set input [$buffer findITerm A]
  set arrival [clock_arrival "[$buffer getName]/A"]
  lassign [nearest_tap $root $pin_x $pin_y [expr {$arrival - $error}]] tap
  $input disconnect
  $input connect $tap
}
estimate_parasitics -placement
foreach entry $taps {
  lassign $entry memory_name buffer root flops - - talkers
  set arrival [clock_arrival $memory_name/clk]
  puts [format "Memory clock: %s at %.1f ps at FF, %.1f ps ahead of its %s flops, from %s" \
    $memory_name $arrival [expr {$flops - $arrival}] $talkers \
    [[[$buffer findITerm A] getNet] getName]]
}

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
