# Memory clock leads on the routed block, at FF
#
# The tree step sets each memory's clock pin ECO_MEMORY_LEAD ahead of the
# mean early arrival of the registers that talk to it, judged on placement
# parasitics. Routing moves that lead, by enough to take a memory out of the
# 30 to 50 ps window. The fast ECO pass measures the leads on the routed
# parasitics and puts delay cells in front of the clock pin of a memory that
# starts too early, one at a time, while each brings the lead nearer the
# target. A memory that starts too late is reported and left alone: only a
# new tap in the tree could mend it.
#
# ECO_MEMORY_LEAD: the target lead in ps; ECO_MEMORY_LEAD_SPAN: how far a
# lead may lie from it before the pass acts; ECO_MEMORY_DELAY_CELL: the cell,
# as strong as the buffer, so the clock pin keeps its edge.

# Early clock arrival at a pin, "" where there is none
proc memory_clock_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_min_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Registers within a few cells of a memory's data pins, found by walking the
# netlist backwards from its inputs and forwards from its outputs, as the
# tree step does (flow/lib/post_cts.tcl)
proc memory_lead_talkers {memory} {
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
        if {![string match ICG* [$master getName]]} {
          dict set found [$inst getName] 1
        }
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

# Lead of one memory: mean early arrival of its talkers less its clock pin's
proc memory_lead {memory_name talkers} {
  set arrivals {}
  foreach name $talkers {
    set arrival [memory_clock_arrival $name/CLK]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set own [memory_clock_arrival $memory_name/clk]
  if {$arrivals eq {} || $own eq ""} {
    error "memory lead: no clock arrival at $memory_name or its registers"
  }
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals] - $own}]
}

# Every memory of the block with its talkers
proc memory_lead_memories {} {
  set memories {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      dict set memories [$inst getName] [memory_lead_talkers $inst]
    }
  }
  return $memories
}

# Count of the memories outside the span, for the pass's decision to act
proc memory_lead_misses {memories} {
  set count 0
  dict for {name talkers} $memories {
    set lead [memory_lead $name $talkers]
    puts [format "Memory lead: %s %.1f ps ahead of %d registers" $name $lead [llength $talkers]]
    if {abs($lead - $::env(ECO_MEMORY_LEAD)) > $::env(ECO_MEMORY_LEAD_SPAN)} {
      incr count
    }
  }
  return $count
}

# Delay cells between the buffer at each early memory's clock pin and the
# pin. Only the memory's own short clock net changes, so the tree's nets keep
# their extracted parasitics and the leads stay measured. Returns the number
# of cells put in.
proc memory_lead_repair {memories} {
  set block [ord::get_db_block]
  set target $::env(ECO_MEMORY_LEAD)
  set span $::env(ECO_MEMORY_LEAD_SPAN)
  set inserted 0
  dict for {name talkers} $memories {
    set lead [memory_lead $name $talkers]
    if {$lead < $target - $span} {
      puts [format "Memory lead: %s %.1f ps ahead starts late, left alone" $name $lead]
      continue
    }
    set memory [$block findInst $name]
    for {set count 0} {$count < 3 && $lead > $target + $span} {incr count} {
      lassign [[$memory findITerm clk] getAvgXY] - x y
      # insert_buffer adds the instance's hierarchy and a number to the name
      set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(ECO_MEMORY_DELAY_CELL) \
        -load_pins [list $name/clk] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name memory_lead_delay_$inserted -net_name memory_lead_net_$inserted]]
      set cell_name [$cell getName]
      set delayed [memory_lead $name $talkers]
      if {abs($delayed - $target) >= abs($lead - $target)} {
        # Take the cell back out: the pin returns to the cell's input net
        set input_net [[$cell findITerm A] getNet]
        set output_net [[$cell findITerm Y] getNet]
        set pin [$memory findITerm clk]
        $pin disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output_net
        $pin connect $input_net
        puts [format "Memory lead: %s %.1f ps ahead, %.1f with one more delay cell, kept without" $name $lead $delayed]
        break
      }
      puts [format "Memory lead: %s delay cell %s, %.1f to %.1f ps ahead" $name $cell_name $lead $delayed]
      set lead $delayed
      incr inserted
    }
  }
  return $inserted
}
