# Timing ECO on the routed block

# Each pass runs with one corner loaded, because the port budgets take their
# reference register from the mean clock arrival over every loaded corner, and
# with two corners the fast-corner hold of the port paths reads about 11 ps
# worse than sign-off's. The slow pass repairs setup and slew, the fast pass
# hold, and a check pass only measures.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_corner $::env(ECO_CORNER)
set check_only [expr {[env_var_exists_and_non_empty ECO_CHECK] && $::env(ECO_CHECK)}]
set input $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
puts "ECO: $eco_corner corner, [expr {$check_only ? "check" : "repair"}] pass on [file tail $input].odb"

# Read the routed block and its parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
read_spef $input.spef

# Read the constraints after the parasitics, because the port budgets take
# their reference register from the clock arrivals
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc misses {side margin} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
    lappend found [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $found
}

proc report_corner {label} {
  upvar #0 eco_corner corner
  set side [expr {$corner eq "fast" ? "min" : "max"}]
  set failing [misses $side 0]
  set worst [expr {[llength $failing] ? [format %.2f [lindex $failing 0 1]] : "met"}]
  puts "ECO $label ($corner): worst [expr {$side eq "min" ? "hold" : "setup"}] $worst, [llength $failing] endpoints below 0"
  foreach miss [lrange $failing 0 19] {
    puts [format "ECO   %8.2f ps  %s" [lindex $miss 1] [get_full_name [lindex $miss 0]]]
  }
  report_worst_slack -min
  report_worst_slack -max
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  return $failing
}

# Buffers that drive a pin over its slew limit, one size up at a time.
# repair_design judges a routed net by its own wire estimate, and can leave
# the top's long scan input nets over the limit on their extraction.
proc upsize_slew_drivers {} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
  for {set round 1} {$round <= 4 && [sta::max_slew_violation_count] > 0} {incr round} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set drivers {}
    foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
      set sta_pin [get_pins -quiet $pin]
      if {$sta_pin eq "" || [get_property $sta_pin direction] ne "output"} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        set sta_pin [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
      }
      if {$sta_pin ne ""} {
        lappend drivers [get_full_name [get_cells -of_objects $sta_pin]]
      }
    }
    foreach name [lsort -unique $drivers] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] - size vt]} {
        puts "ECO: slew driver $name is no buffer, left to repair_design"
        continue
      }
      set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
      if {$next eq "" || [lsearch $sizes $size] < 0} {
        continue
      }
      replace_cell [get_cells $name] [get_lib_cells */${next}_ASAP7_75t_$vt]
      puts "ECO: $name upsized from $size to $next for its slew"
    }
  }
}

# Top cells that drive an input pin of a hardened partition with a slower
# edge than ECO_PIN_SLEW, one size up a round. The partition's own sign-off
# assumes a BUFx4 at each input, and a slow edge at a scan input slows the
# partition's first delay cell several times over. Pins that another
# partition drives are left to that partition. Set ECO_PIN_SLEW_MASTERS to the
# partitions' master names; with none, this does nothing.
proc partition_pin_drivers {} {
  if {![env_var_exists_and_non_empty ECO_PIN_SLEW_MASTERS]} {
    return {}
  }
  set block [ord::get_db_block]
  set drivers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(ECO_PIN_SLEW_MASTERS)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $::env(ECO_PIN_SLEW)} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
          lappend drivers [[$other getInst] getName]
        }
      }
    }
  }
  return [lsort -unique $drivers]
}

proc upsize_partition_pin_drivers {} {
  if {![env_var_exists_and_non_empty ECO_PIN_SLEW_MASTERS]} {
    return 0
  }
  set sizes(BUF) {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
  set sizes(INV) {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  set block [ord::get_db_block]
  set resized {}
  for {set round 1} {$round <= 4} {incr round} {
    set count 0
    foreach name [partition_pin_drivers] {
      set master [[[$block findInst $name] getMaster] getName]
      if {![regexp {^((BUF|INV)x[0-9]+f?)_ASAP7_75t_(\w+)$} $master - size kind vt]} {
        continue
      }
      set index [lsearch $sizes($kind) $size]
      set next [lindex $sizes($kind) [expr {$index + 1}]]
      if {$index < 0 || $next eq ""} {
        continue
      }
      replace_cell [get_cells $name] [get_lib_cells */${next}_ASAP7_75t_$vt]
      dict set resized $name $next
      incr count
    }
    if {$count == 0} {
      break
    }
  }
  dict for {name size} $resized {
    puts "ECO: $name drives a partition pin, upsized to $size"
  }
  puts "ECO: [dict size $resized] drivers of partition pins upsized, [llength [partition_pin_drivers]] still over [set ::env(ECO_PIN_SLEW)] ps"
  return [dict size $resized]
}

# A level's own ECO steps, in a script of its own that defines
# eco_level_setup_steps (run in the slow pass ahead of repair_design) and
# eco_level_pending (the count of what those steps would still repair)
if {[env_var_exists_and_non_empty ECO_LEVEL_TCL]} {
  source $::env(ECO_LEVEL_TCL)
}

proc level_pending {} {
  return [expr {[info procs eco_level_pending] eq "" ? 0 : [eco_level_pending]}]
}

# Clock pins over the SDC's clock path limit, counted but not repaired here.
# The port budgets take their reference register once, when the constraints
# are read, and a clock edit in this session would move that register's
# clock, so the partition's input paths would read worse here than on a
# fresh read. The tree step repairs the clock slew (flow/lib/clock_slew.tcl).
source [file join [file dirname [info script]] clock_slew.tcl]
proc clock_misses {} {
  return [llength [clock_slew_misses [clock_slew_limit]]]
}

proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set before [report_corner before]

# Memory clock leads, measured on the routed parasitics in the fast pass
# (flow/lib/memory_lead.tcl)
set memory_misses 0
if {$eco_corner eq "fast" && [env_var_exists_and_non_empty ECO_MEMORY_LEAD]} {
  source [file join [file dirname [info script]] memory_lead.tcl]
  set memories [memory_lead_memories]
  set memory_misses [memory_lead_misses $memories]
  puts "ECO: $memory_misses of [dict size $memories] memories more than $::env(ECO_MEMORY_LEAD_SPAN) ps from a lead of $::env(ECO_MEMORY_LEAD) ps"
}
set targets [lmap miss $before { get_full_name [lindex $miss 0] }]
set left_alone {}

# Record the setup slack at SS of every endpoint that a delay cell could
# break, for the hold pass, which has only the fast corner loaded. The slow
# pass writes it here and, once it has repaired, again from its routed and
# extracted result, which the hold pass works on. Figures from before the
# setup repair would make the hold pass leave repaired endpoints alone for a
# setup miss they no longer have.
set setup_file $::env(RESULTS_DIR)/eco_setup_slack.txt
proc write_setup_slack {file_name} {
  set file [open $file_name w]
  foreach miss [misses max [expr {$::env(ECO_HOLD_SETUP_KEEP) + 4 * $::env(ECO_HOLD_CELL_COST)}]] {
    puts $file "[get_full_name [lindex $miss 0]] [lindex $miss 1]"
  }
  close $file
}
if {$eco_corner eq "slow" && !$check_only} {
  write_setup_slack $setup_file
}

# Pass the database through when there is nothing to do
# The hold pass works on every endpoint under its margin, since sign-off's
# extraction can read an endpoint a little short that the flow's reads as met
set fast_work [expr {$eco_corner eq "fast" && ([llength [misses min $::env(ECO_HOLD_MARGIN)]] > 0 || $memory_misses > 0)}]
set slow_work [expr {$eco_corner eq "slow" && ([llength $before] > 0 || [electrical_misses] > 0
  || [llength [partition_pin_drivers]] > 0 || [level_pending] > 0)}]
if {$check_only || !($fast_work || $slow_work)} {
  if {$check_only && $eco_corner eq "slow"} {
    puts "ECO check: [clock_misses] clock pins over the SDC's clock path limit of [clock_slew_limit] ps"
  }
  if {$check_only && [info procs eco_level_pending] ne ""} {
    puts "ECO check: [eco_level_pending] items left to the level's own steps"
  }
  if {$check_only && ([llength $before] > 0 || ($eco_corner eq "slow" && [electrical_misses] > 0))} {
    error "ECO check: [llength $before] timing misses and [electrical_misses] slew or load misses left at the $eco_corner corner"
  }
  if {!$check_only} {
    foreach extension {odb sdc spef} {
      file copy -force $input.$extension $output.$extension
    }
    puts "ECO: nothing to repair at the $eco_corner corner, database passed through"
  }
  exit
}

# Pins and places of every signal net, to find the nets that the edits change
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set signatures_before [net_signatures]
set instances_before {}
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Repair hold at FF with delay cells next to the failing pins, a few passes
# deep, and setup, slew and load at SS with the resizer
if {$eco_corner eq "fast"} {
  # Memories first, since a later memory clock asks more hold of the paths
  # into the memory
  if {$memory_misses > 0} {
    puts "ECO: [memory_lead_repair $memories] memory delay cells"
  }
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set delay_cell $::env(ECO_HOLD_CELL)
  set inserted 0

  # A delay cell costs an endpoint about ECO_HOLD_CELL_COST of setup at SS.
  # An endpoint takes cells only while its setup there keeps the margin, and
  # is otherwise left to its hold miss rather than traded for a setup miss.
  # Where the delay cell does not fit, ECO_HOLD_SMALL_CELL may. An SLVT BUFx2
  # gives about 11 ps at FF for 18 ps at SS (Liberty, 10 ps edge, 1.4 fF),
  # where the HB1 gives about 14 ps for 34 ps.
  if {![file exists $setup_file]} {
    error "ECO: the slow pass's setup slack file $setup_file is missing"
  }
  set setup_short {}
  set file [open $setup_file]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set setup_short [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
  set failing [misses min $hold_margin]
  for {set pass 1} {$pass <= $::env(ECO_HOLD_PASSES) && [llength $failing] > 0} {incr pass} {
    set count 0
    foreach miss $failing {
      set pin [lindex $miss 0]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
        puts "ECO: hold miss at [get_full_name $pin] is not a cell input, left alone"
        continue
      }
      set name [get_full_name $pin]
      set cell $delay_cell
      if {[dict exists $setup_short $name]} {
        set setup [dict get $setup_short $name]
        set keep $::env(ECO_HOLD_SETUP_KEEP)
        if {$setup - $::env(ECO_HOLD_CELL_COST) >= $keep} {
          set cost $::env(ECO_HOLD_CELL_COST)
        } elseif {$setup - $::env(ECO_HOLD_SMALL_COST) >= $keep} {
          # The small cell gives less hold at FF for its setup at SS
          set cell $::env(ECO_HOLD_SMALL_CELL)
          set cost $::env(ECO_HOLD_SMALL_COST)
          puts [format "ECO: hold miss at %s takes %s, setup at SS keeps %.1f ps" $name $cell $setup]
        } else {
          puts [format "ECO: hold miss at %s left alone, setup at SS keeps %.1f ps" $name $setup]
          if {$name ni $left_alone} {
            lappend left_alone $name
          }
          continue
        }
        dict set setup_short $name [expr {$setup - $cost}]
      }
      set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
      set x [ord::dbu_to_microns [lindex $location 0]]
      set y [ord::dbu_to_microns [lindex $location 1]]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
      incr inserted
      incr count
    }
    puts "ECO hold pass $pass: $count delay cells"
    if {$count == 0} {
      break
    }
    set failing [misses min $hold_margin]
  }

  # Endpoints left alone for their setup keep their miss, and their registers
  # need their clock changed in the tree. A new driver for a leaf buffer at
  # the end of a long wire still drives the same long wire, and the
  # start-of-pass parasitics, which lack the new and edited nets, overstate
  # what such a repair gives.
  puts "ECO: $inserted delay cells, [llength $failing] endpoints still under $hold_margin ps before routing"
} else {
  puts "ECO: [clock_misses] clock pins over the SDC's clock path limit of [clock_slew_limit] ps, left to the tree step"
  if {[info procs eco_level_setup_steps] ne ""} {
    eco_level_setup_steps
  }
  repair_design
  upsize_slew_drivers
  upsize_partition_pin_drivers
  # Buffers stay, since the resizer's buffer removal crashes OpenROAD on the
  # partition (signal 11 in Resizer::stitchTrees, from UnbufferMove)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal
}

# Legalise only the new and resized cells, each with ECO_PAD_SITES free
# sites on either side. Abutted to a routed neighbour, a new cell can leave
# that neighbour's pins without an access pattern, which the router finds
# only when it tears up such a net in its third pass (DRT-1231), and a
# second try from that state stops with violations.
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    dpl::set_padding_inst $inst $::env(ECO_PAD_SITES) $::env(ECO_PAD_SITES)
    lappend moving $inst
  }
}
detailed_placement
foreach inst $moving {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Count the legalised cells that still touch another cell on their row
proc abutted_cells {cells} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] eq "CORE"} {
      set obox [$other getBBox]
      dict lappend rows [$obox yMin] [list [$obox xMin] [$obox xMax] $other]
    }
  }
  set count 0
  foreach inst $cells {
    set box [$inst getBBox]
    foreach entry [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}] {
      lassign $entry x0 x1 other
      if {$other ne $inst && $x0 <= [$box xMax] && $x1 >= [$box xMin]} {
        incr count
        break
      }
    }
  }
  return $count
}
puts "ECO: [llength $moving] cells legalised with $::env(ECO_PAD_SITES) free sites each side, [abutted_cells $moving] touching a neighbour"
global_connect

# Destroy the wires of each net whose pins changed or moved
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

set touched {}
dict for {name pins} [net_signatures] {
  if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
    lappend touched $name
  }
}

# Pass the database through when the repair changed no net, as when
# repair_design leaves every slew miss as it is. A detailed route of the
# unchanged block can end with spacing violations on M1 and M2 that no
# iteration clears.
if {[llength $touched] == 0} {
  foreach extension {odb sdc spef} {
    file copy -force $input.$extension $output.$extension
  }
  puts "ECO: the repair changed no net, database passed through"
  exit
}

# Route the signal nets of the cells beside each new or resized cell again
# too. Their old wires can short with the new cell, and their pins can lose
# the access point that the wires used (DRT-1231), which the router finds only
# in its third pass over the whole block.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne [[$inst getMaster] getName]} {
    lappend changed [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
  }
}
set reach [expr {$::env(ECO_NEIGHBOUR_SITES) * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach {cx0 cy0 cx1 cy1} $changed {
    if {$x0 <= $cx1 + $reach && $x1 >= $cx0 - $reach && $y0 <= $cy1 && $y1 >= $cy0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getName] ni $touched} {
          lappend touched [$net getName]
          incr neighbours
        }
      }
      break
    }
  }
}
# Nets that an earlier session of this pass named in DRT-1231 are routed
# from scratch
set reroute_file $::env(RESULTS_DIR)/eco_${eco_corner}_reroute.txt
set reroute {}
set added 0
if {[file exists $reroute_file]} {
  set file [open $reroute_file]
  foreach name [split [string trim [read $file]] \n] {
    lappend reroute $name
    if {$name ni $touched} {
      lappend touched $name
      incr added
    }
  }
  close $file
}
# With ECO_REROUTE_ALL, which flow/make/eco_pass.sh sets, a session routes
# every signal net from scratch on its global-route guides. Routing the named
# nets alone does not converge, since DRT-1231 can stop the router on one
# more untouched net each time. The clock nets keep their wires.
set everything 0
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) == 1} {
  set listed [dict create]
  foreach name $touched {
    dict set listed $name 1
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $listed [$net getName]]} {
      lappend touched [$net getName]
      incr everything
    }
  }
  puts "ECO: every signal net routed from scratch, $everything more nets"
}
puts "ECO: [expr {[llength $touched] - $neighbours - $added - $everything}] nets changed, $neighbours beside them and [llength $reroute] named by an earlier DRT-1231, [destroy_wires $touched] wires destroyed"
global_route -end_incremental

# Route the changed nets. A pin that loses its last access point stops the
# router with DRT-1231, even on a net that the ECO did not touch. A second
# try in the same session starts from the stopped router's state and does
# not converge, so the pass writes the nets of such pins and fails, and
# flow/make/eco_pass.sh runs it again in a fresh session, which routes them
# from scratch.
set drc_report $::env(REPORTS_DIR)/6_eco_${eco_corner}_drc.rpt
set route_log $::env(LOG_DIR)/6_eco_${eco_corner}_route.log
utl::redirectFileBegin $route_log
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1} message]
utl::redirectFileEnd
set file [open $route_log]
set text [read $file]
close $file
puts $text
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$message ne "DRT-1231" || ![llength $pins]} {
    error "ECO: detailed routing failed ($message)"
  }
  set nets {}
  foreach {- pin} $pins {
    set term [expr {[string first / $pin] >= 0 ? [$block findITerm $pin] : [$block findBTerm $pin]}]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "ECO: DRT-1231 names $pin, which has no net"
    }
    set name [[$term getNet] getName]
    if {$name in $reroute} {
      error "ECO: DRT-1231 again on $name, which this session routed from scratch"
    }
    lappend nets $name
  }
  set file [open $reroute_file a]
  puts $file [join [lsort -unique $nets] \n]
  close $file
  error "ECO: DRT-1231 on [join $nets {, }], written to [file tail $reroute_file] for a fresh session"
}
set violations [drt::detailed_route_num_drvs]

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $output.odb
file copy -force $input.sdc $output.sdc

# Extract the routed ECO and judge it at this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output.spef
read_spef $output.spef
set after [report_corner after]
if {$memory_misses > 0} {
  puts "ECO: after routing, [memory_lead_misses $memories] memories more than $::env(ECO_MEMORY_LEAD_SPAN) ps from a lead of $::env(ECO_MEMORY_LEAD) ps"
}
if {$eco_corner eq "slow"} {
  write_setup_slack $setup_file
  puts "ECO: setup slack at SS of the routed result written to [file tail $setup_file]"
}
# An endpoint left alone for its setup keeps its miss, which sign-off then
# reports; every other miss fails the stage
set left [lmap miss $after { get_full_name [lindex $miss 0] }]
set targets_left [lmap name $targets { expr {$name in $left && $name ni $left_alone ? $name : [continue]} }]
set after [lmap miss $after { expr {[get_full_name [lindex $miss 0]] in $left_alone ? [continue] : $miss} }]
foreach name $left_alone {
  puts "ECO: $name keeps its hold miss, left alone for its setup at SS"
}

set problems {}
if {$violations > 0} {
  lappend problems "$violations routing violations"
}
if {![design_is_routed]} {
  lappend problems "unrouted nets"
}
if {[llength $targets_left]} {
  lappend problems "targeted misses left at [join $targets_left {, }]"
}
if {[llength $after]} {
  lappend problems "[llength $after] endpoints below 0"
}
if {$eco_corner eq "slow" && [electrical_misses] > 0} {
  lappend problems "[electrical_misses] slew or load misses"
}
if {[llength $problems]} {
  file rename -force $output.odb $output.failed.odb
  error "ECO failed at the $eco_corner corner: [join $problems {; }]"
}
puts "ECO: $eco_corner corner repaired, [llength $targets] targeted endpoints met, 0 routing violations"
