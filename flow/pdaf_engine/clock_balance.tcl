# Trunk and top register tree balance

set block [ord::get_db_block]

# Read the partition's mean register latency from its timing view
proc view_latency {libraries arc} {
  foreach library $libraries {
    if {![string match */pdaf_corr_*.lib $library]} {
      continue
    }
    set stream [open $library]
    set text [read $stream]
    close $stream
    set start [string first {pin("clk")} $text]
    set end [string first {pin(} $text [expr {$start + 1}]]
    set clock_pin [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set pattern [string map [list ARC $arc] {ARC_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
    if {$start < 0 || ![regexp $pattern $clock_pin -> latency]} {
      error "no ${arc}_clock_tree_path on clk in $library"
    }
    return $latency
  }
  error "no pdaf_corr view among $libraries"
}

# The view holds the mean of the early and late arrival, which flat timing
# derates by the SDC's 5% like any other path
set latency [dict create slow [expr {1.05 * [view_latency $::env(SLOW_LIB_FILES) max]}] \
  fast [expr {0.95 * [view_latency $::env(FAST_LIB_FILES) min]}]]

# Late arrival at the slow corner, early at the fast one
proc clock_arrival {pin corner} {
  set arrival [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Collect the top's own registers on clk, by instance
set top_registers {}
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match fakeram* $master]} {
    continue
  }
  dict set top_registers [$inst getName] $pin
}

# Registers within a few cells of a partition's data pins, walking the
# netlist backwards from its inputs and forwards from its outputs. The
# timer's fanin search is not used, as it crashed on this netlist.
proc partition_talkers {partition} {
  set found {}
  set seen {}
  set pending {}
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} ||
        [regexp {^(clk|ring_|scan_)} [[$iterm getMTerm] getName]]} {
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

# Pair each partition with the top registers that talk to it
set partitions {}
set boundary {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pdaf_corr"} {
    continue
  }
  set name [$inst getName]
  dict set partitions $name [get_pins $name/clk]
  foreach register [partition_talkers $inst] {
    if {[dict exists $top_registers $register]} {
      lappend boundary [list $register $name]
    }
  }
}
if {$boundary eq {}} {
  error "no top register talks to a partition"
}
puts "Clock balance: [dict size $top_registers] top registers, [llength $boundary] pairs with the partitions,\
  view latency [dict get $latency slow] ps slow, [dict get $latency fast] ps fast"

# Arrivals at one corner: partition registers at their pin plus the view's
# latency, the top's registers, and the boundary pairs' differences
proc measure {corner partitions top_registers boundary latency} {
  set estimate {}
  dict for {name pin} $partitions {
    dict set estimate $name [expr {[clock_arrival $pin $corner] + $latency}]
  }
  set top {}
  dict for {name pin} $top_registers {
    lappend top [clock_arrival $pin $corner]
  }
  set differences {}
  foreach pair $boundary {
    lassign $pair register partition
    lappend differences [expr {[clock_arrival [dict get $top_registers $register] $corner] - [dict get $estimate $partition]}]
  }
  set partition_values [dict values $estimate]
  set partition_mean [expr {[tcl::mathop::+ {*}$partition_values] / double([llength $partition_values])}]
  set top_mean [expr {[tcl::mathop::+ {*}$top] / double([llength $top])}]
  set mean [expr {[tcl::mathop::+ {*}$differences] / double([llength $differences])}]
  set early [tcl::mathfunc::min {*}$differences]
  set late [tcl::mathfunc::max {*}$differences]
  set outside 0
  foreach difference $differences {
    incr outside [expr {abs($difference) > 20.0}]
  }
  return [dict create estimate $estimate partition_mean $partition_mean top_mean $top_mean \
    top_min [tcl::mathfunc::min {*}$top] top_max [tcl::mathfunc::max {*}$top] \
    early $early late $late mean $mean outside $outside]
}

proc report_balance {label corner figures} {
  set pins [join [lmap {name value} [dict get $figures estimate] { format "%s %.1f" $name $value }] ", "]
  puts [format "Clock balance %s, %s: partition registers %s (mean %.1f) ps" $label $corner $pins \
    [dict get $figures partition_mean]]
  puts [format "Clock balance %s, %s: top registers %.1f to %.1f, mean %.1f ps; boundary %.1f to %.1f ps from\
    the partitions, %d pairs past 20 ps" $label $corner [dict get $figures top_min] [dict get $figures top_max] \
    [dict get $figures top_mean] [dict get $figures early] [dict get $figures late] [dict get $figures outside]]
}

# Offset of the top's mean register from the partitions' mean register at
# each corner, and the sum of its size over both corners. The port budgets
# of both levels count from each level's mean register arrival (the
# constraints' at_mean_arrival), so a path from a partition register to a
# top port, or from a top port to a partition register, loses or gains
# exactly this offset against its budget.
proc mean_offset {partitions top_registers boundary latency} {
  set offsets {}
  set error 0.0
  foreach corner {slow fast} {
    set figures [measure $corner $partitions $top_registers $boundary [dict get $latency $corner]]
    set offset [expr {[dict get $figures top_mean] - [dict get $figures partition_mean]}]
    lappend offsets $offset
    set error [expr {$error + abs($offset)}]
  }
  return [list $error {*}$offsets]
}

# Boundary pairs more than 20 ps apart over both corners
proc balance_count {partitions top_registers boundary latency} {
  set outside 0
  foreach corner {slow fast} {
    set figures [measure $corner $partitions $top_registers $boundary [dict get $latency $corner]]
    incr outside [dict get $figures outside]
  }
  return $outside
}

# Put a buffer ahead of some loads of a net
proc insert_stage {block master name net loads} {
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getAvgXY] - load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $inst
}

proc remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

estimate_parasitics -placement
foreach corner {slow fast} {
  report_balance "after the tree" $corner [measure $corner $partitions $top_registers $boundary [dict get $latency $corner]]
}

# The slew repair keeps the branches that it makes early where the tree
# builder left them, behind delay cells (clock_balance_delay_*). Where the
# tree builder left a branch late, as it leaves the registers in the strips
# west and east of the partitions, such a cell keeps it late. Below the
# latest top register, the delay cell nearest to it goes while that brings
# the latest register nearer the top's mean at both corners, leaves the
# earliest no further from it, and keeps the clock pins of the net that then
# drives the branch within the repair's slew target.
proc top_spread {top_registers} {
  set late 0.0
  set early 0.0
  foreach corner {slow fast} {
    set values [lmap {name pin} $top_registers { clock_arrival $pin $corner }]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set late [expr {max($late, [tcl::mathfunc::max {*}$values] - $mean)}]
    set early [expr {max($early, $mean - [tcl::mathfunc::min {*}$values])}]
  }
  return [list $late $early]
}

proc latest_top_register {top_registers} {
  set latest ""
  set arrival ""
  dict for {name pin} $top_registers {
    set value [clock_arrival $pin slow]
    if {$latest eq "" || $value > $arrival} {
      set latest $pin
      set arrival $value
    }
  }
  return $latest
}

# Repair delay cells on the clock path of a register pin, nearest first
proc repair_delays_above {pin} {
  set found {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set inst [$output getInst]
    if {[string match clock_balance_delay_* [$inst getName]]} {
      lappend found [$inst getName]
    }
    set input [clock_cell_input $inst]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $found
}

proc net_clock_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

set slew_target [expr {[clock_slew_limit] - $::env(CLOCK_SLEW_MARGIN)}]
lassign [top_spread $top_registers] late early
puts [format "Clock balance: top registers up to %.1f ps after their mean and %.1f ps before it" $late $early]
set tried {}
set removed 0
for {set attempt 0} {$attempt < 24} {incr attempt} {
  set candidates {}
  foreach name [repair_delays_above [latest_top_register $top_registers]] {
    if {![dict exists $tried $name]} {
      lappend candidates $name
    }
  }
  if {$candidates eq {}} {
    break
  }
  set name [lindex $candidates 0]
  dict set tried $name 1
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set input [[$inst findITerm A] getNet]
  set input_net [get_nets -of_objects [get_pins $name/A]]
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  remove_stage $inst
  estimate_parasitics -placement
  lassign [top_spread $top_registers] new_late new_early
  set slew [net_clock_slew $input_net]
  if {$new_late < $late - 1.0 && $new_early <= $early + 0.5 && $slew <= $slew_target} {
    puts [format "Clock balance: %s removed, latest top register %.1f to %.1f ps after the mean, earliest\
      %.1f to %.1f ps before it, %.1f ps on its driver's net" $name $late $new_late $early $new_early $slew]
    set late $new_late
    set early $new_early
    incr removed
  } else {
    set restored [odb::dbInst_create $block $master $name]
    $restored setLocation $x $y
    $restored setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$restored findITerm A] connect $input
    [$restored findITerm Y] connect $output
    puts [format "Clock balance: %s kept, without it %.1f ps after the mean, %.1f ps before it, %.1f ps on its\
      driver's net" $name $new_late $new_early $slew]
  }
}
estimate_parasitics -placement
puts [format "Clock balance: %d repair delay cells removed above late top registers, top registers up to %.1f ps\
  after their mean and %.1f ps before it" $removed $late $early]

# Delay whichever side is early by one small buffer at its root at a time,
# so that the top's mean register meets the partitions' mean register, and
# keep a stage only while it brings the two means nearer over both corners.
# The count of boundary pairs within 20 ps is no guide here. The top's tree
# spreads its registers over about 100 ps at SS, so a stage that centres the
# means can move as many pairs past +20 ps as it brings in from below.
# Early boundary registers are delayed one by one below. Each stage tries a
# BUFx2 of each threshold voltage, the SLVT one the fastest, and keeps the
# one that brings the means nearest. Both sides start on the spine from the port buffer, the
# top's at its tree root, the partitions' at the trunk root.
set clock_net [$block findNet clock_spine]

# Find the spine's load that leads to the trunk, through any delay buffers
# that the tree builder put ahead of the trunk root
set trunk_head [[$block findInst clock_trunk_root] findITerm A]
while {[$trunk_head getNet] ne $clock_net} {
  set driver [[$trunk_head getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "the trunk root is not driven from [$clock_net getName]"
  }
  set trunk_head [[$driver getInst] findITerm A]
}

set stage_buffers {}
foreach name {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name for the balance stages"
  }
  lappend stage_buffers $master
}
lassign [mean_offset $partitions $top_registers $boundary $latency] error slow_offset fast_offset
puts [format "Clock balance: top mean register %+.1f ps from the partitions' at SS, %+.1f ps at FF" \
  $slow_offset $fast_offset]
set top_stages 0
set trunk_stages 0
while {$top_stages + $trunk_stages < 16} {
  set top_side [expr {$slow_offset + $fast_offset < 0}]
  if {$top_side} {
    set loads {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && $iterm ne $trunk_head} {
        lappend loads $iterm
      }
    }
    set name clock_delay_top_$top_stages
  } else {
    set loads [list $trunk_head]
    set name clock_delay_trunk_$trunk_stages
  }
  set best {}
  foreach master $stage_buffers {
    set stage [insert_stage $block $master $name $clock_net $loads]
    estimate_parasitics -placement
    set result [mean_offset $partitions $top_registers $boundary $latency]
    puts [format "Clock balance: %s as %s gives %+.1f ps at SS, %+.1f ps at FF" $name [$master getName] \
      [lindex $result 1] [lindex $result 2]]
    if {$best eq {} || [lindex $result 0] < [lindex $best 1 0]} {
      set best [list $master $result]
    }
    remove_stage $stage
    if {!$top_side} {
      set loads [list $trunk_head]
    }
  }
  lassign $best master result
  if {[lindex $result 0] >= $error} {
    estimate_parasitics -placement
    break
  }
  set stage [insert_stage $block $master $name $clock_net $loads]
  puts "Clock balance: $name kept as [$master getName]"
  if {$top_side} {
    incr top_stages
  } else {
    incr trunk_stages
    set trunk_head [$stage findITerm A]
  }
  lassign $result error slow_offset fast_offset
}
estimate_parasitics -placement
lassign [balance_count $partitions $top_registers $boundary $latency] outside
puts [format "Clock balance: %d delay stages ahead of the top's tree, %d ahead of the trunk, top mean register\
  %+.1f ps from the partitions' at SS, %+.1f ps at FF, %d boundary pairs past 20 ps" \
  $top_stages $trunk_stages $slow_offset $fast_offset $outside]

# Offset of each boundary register from its partition's registers, slow
# and fast
proc register_offsets {partitions top_registers boundary latency} {
  set offsets {}
  foreach corner {slow fast} {
    set estimate {}
    dict for {name pin} $partitions {
      dict set estimate $name [expr {[clock_arrival $pin $corner] + [dict get $latency $corner]}]
    }
    foreach pair $boundary {
      lassign $pair register partition
      set offset [expr {[clock_arrival [dict get $top_registers $register] $corner] - [dict get $estimate $partition]}]
      dict lappend offsets $register $offset
    }
  }
  set result {}
  dict for {register values} $offsets {
    set count [expr {[llength $values] / 2}]
    set slow [expr {[tcl::mathop::+ {*}[lrange $values 0 $count-1]] / $count}]
    set fast [expr {[tcl::mathop::+ {*}[lrange $values $count end]] / $count}]
    dict set result $register [list $slow $fast]
  }
  return $result
}

proc worst_offset {offsets registers} {
  set worst 0.0
  foreach register $registers {
    foreach value [dict get $offsets $register] {
      set worst [expr {max($worst, abs($value))}]
    }
  }
  return $worst
}

# Delay boundary registers that are more than 8 ps early at both corners
# and more than 20 ps at one, a leaf net at a time, behind a small buffer of
# their own. The buffer adds about twice as much at SS as at FF. A delay is
# kept only if it brings the worst register of its group nearer, measured
# after all of them.
set offsets [register_offsets $partitions $top_registers $boundary $latency]
set groups {}
set group_registers {}
dict for {register values} $offsets {
  lassign $values slow fast
  if {max($slow, $fast) >= -8.0 || min($slow, $fast) >= -20.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin [dict get $top_registers $register]]
  set net_name [[$iterm getNet] getName]
  dict lappend groups $net_name $iterm
  dict lappend group_registers $net_name $register
}
# The buffer goes to the group's centre, and a group of more than four
# registers gets a BUFx4, so that a wide group's clock pins keep their edge.
set delays {}
set index 0
dict for {net_name loads} $groups {
  set before [worst_offset $offsets [dict get $group_registers $net_name]]
  set skew_buffer [[ord::get_db] findMaster [expr {[llength $loads] > 4 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]]
  set stage [insert_stage $block $skew_buffer clock_skew_$index [$block findNet $net_name] $loads]
  lappend delays [list $net_name $before $stage]
  incr index
}
estimate_parasitics -placement
set offsets [register_offsets $partitions $top_registers $boundary $latency]
set kept 0
foreach delay $delays {
  lassign $delay net_name before stage
  if {[worst_offset $offsets [dict get $group_registers $net_name]] < $before} {
    incr kept
  } else {
    remove_stage $stage
  }
}
estimate_parasitics -placement
puts "Clock balance: $kept of [llength $delays] leaf delays kept for early boundary registers"

# Advance boundary registers that are more than 8 ps late at both corners
# and more than 20 ps at one, a leaf net at a time, latest first, by the
# SLVT twin of their leaf buffer, which has the same input load, so the rest
# of the tree keeps its arrivals. A swap is kept only if it brings the worst
# register of its leaf nearer.
set offsets [register_offsets $partitions $top_registers $boundary $latency]
set group_registers {}
set group_worst {}
dict for {register values} $offsets {
  lassign $values slow fast
  if {min($slow, $fast) <= 8.0 || max($slow, $fast) <= 20.0} {
    continue
  }
  set net_name [[[sta::sta_to_db_pin [dict get $top_registers $register]] getNet] getName]
  dict lappend group_registers $net_name $register
  if {![dict exists $group_worst $net_name] || max($slow, $fast) > [dict get $group_worst $net_name]} {
    dict set group_worst $net_name [expr {max($slow, $fast)}]
  }
}
set kept 0
set tried 0
foreach {net_name worst} [lsort -real -decreasing -stride 2 -index 1 $group_worst] {
  set leaf [[$block findNet $net_name] getFirstOutput]
  if {$leaf eq "NULL"} {
    continue
  }
  set inst [$leaf getInst]
  set master [[$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_SL]]
  if {![string match BUF* $master] || $twin eq "NULL" || [$twin getName] eq $master} {
    continue
  }
  incr tried
  $inst swapMaster $twin
  estimate_parasitics -placement
  set offsets [register_offsets $partitions $top_registers $boundary $latency]
  set after [worst_offset $offsets [dict get $group_registers $net_name]]
  if {$after < $worst} {
    puts [format "Clock balance: %s as %s, %d late boundary registers, worst %.1f to %.1f ps" [$inst getName] \
      [$twin getName] [llength [dict get $group_registers $net_name]] $worst $after]
    incr kept
  } else {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}
estimate_parasitics -placement
puts "Clock balance: $kept of $tried leaf buffers swapped to SLVT for late boundary registers"
foreach corner {slow fast} {
  report_balance "balanced" $corner [measure $corner $partitions $top_registers $boundary [dict get $latency $corner]]
}
