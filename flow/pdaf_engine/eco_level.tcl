# The top's own steps of the routed ECO, which flow/lib/eco.tcl runs in its
# slow pass ahead of repair_design: the clock path slew on the extracted
# block (below), drivers of nets near their slew limit
# upsized (below), delay stages ahead of the top's register
# tree (below), a buffer beside each slow partition output pin
# (flow/pdaf_engine/eco_pin_outputs.tcl), and repeaters on the top's nets into
# slow partition input pins (flow/pdaf_engine/eco_pin_buffers.tcl) where
# ECO_PIN_BUFFER_MASTERS is set.

# The slow passes judge setup in the functional mode as sign-off does, with
# scan_en held at 0 (constraints/pdaf_engine.func.sdc); the hold pass keeps
# it free, as the flow's constraints do, so that shift paths keep their hold
# repair. With scan_en free, the flow's constraints time it at the
# functional clock with no budget, a path that no sign-off mode times. The
# partition takes about 550 ps at SS from its scan_en pin to its scan
# enables, where an HB4 hold cell sits at the pin. Shift mode gives scan_en
# 4 ns at the 10 ns shift clock.
if {$::env(ECO_CORNER) eq "slow"} {
  set_case_analysis 0 [get_ports scan_en]
  puts "ECO: scan_en held at 0 for setup, as in the functional mode"
}

source $::env(PROJECT_ROOT)/flow/pdaf_engine/eco_pin_buffers.tcl
source $::env(PROJECT_ROOT)/flow/pdaf_engine/eco_pin_outputs.tcl

proc pin_repeaters_on {} {
  return [env_var_exists_and_non_empty ECO_PIN_BUFFER_MASTERS]
}

# Top register tree against the partitions, on the routed block at SS
#
# The tree step centres the top's mean register on the partitions' mean
# register by delay stages at the root of the top's tree, judged on
# placement parasitics. Those read the top's registers much later at SS than
# the routed block does and the partitions' only a little later, so the
# routed top runs ahead of the partitions. Here the same mean is measured on
# the extracted block (the partition's registers at its clock pin plus its
# view's latency, derated by 5% as flat timing does, and corrected as below)
# and, while the top is early by more than 20 ps, BUFx2 stages go in ahead of
# clock_top_root, each of the threshold voltage that brings the means
# nearest, at most four. A top up to 20 ps early is left so: its boundary
# registers, in the strips west and east of the partitions, arrive 20 to
# 40 ps after its mean register, and a top that meets the partitions' mean
# takes them that far past the partitions' port registers, and the top's
# latest registers past the partitions' latest. Each stage changes only the short net at the top's
# root, so the trunk and the tree keep their extracted parasitics. A top
# that runs late is reported and left alone: a stage ahead of the trunk root
# would cut the spine's extracted net.
#
# The view's latency, derated by 5%, reads the partition registers about
# 11 ps earlier at SS than flat timing does, so that much is added to it.
set ::balance_stage_limit 4
set ::balance_window 20.0
set ::balance_view_correction 11.0

proc balance_view_latency {} {
  foreach library $::env(SLOW_LIB_FILES) {
    if {![string match */pdaf_corr_*.lib $library]} {
      continue
    }
    set stream [open $library]
    set text [read $stream]
    close $stream
    set start [string first {pin("clk")} $text]
    set end [string first {pin(} $text [expr {$start + 1}]]
    set clock_pin [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $clock_pin -> latency]} {
      error "balance: no max_clock_tree_path on clk in $library"
    }
    return [expr {1.05 * $latency + $::balance_view_correction}]
  }
  error "balance: no pdaf_corr view among SLOW_LIB_FILES"
}

proc balance_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "balance: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Top mean register less the partitions' mean register at SS, in ps
proc balance_offset {} {
  set block [ord::get_db_block]
  set top {}
  foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match fakeram* [$master getName]]} {
      continue
    }
    lappend top [balance_arrival $pin]
  }
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pdaf_corr"} {
      lappend partitions [balance_arrival [get_pins [$inst getName]/clk]]
    }
  }
  if {[llength $top] == 0 || [llength $partitions] != 4} {
    error "balance: [llength $top] top registers and [llength $partitions] partitions found"
  }
  set top_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$top]] / [llength $top]}]
  set partition_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$partitions]] / 4 + $::balance_latency}]
  puts [format "ECO balance: top registers %.1f ps, partitions %.1f ps at SS (%s), offset %+.1f ps" \
    $top_mean $partition_mean [join [lmap a $partitions { format %.1f [expr {$a + $::balance_latency}] }] ", "] \
    [expr {$top_mean - $partition_mean}]]
  return [expr {$top_mean - $partition_mean}]
}

proc balance_stages {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_delay_eco_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

proc balance_pending {} {
  set ::balance_latency [balance_view_latency]
  set offset [balance_offset]
  if {$offset > $::balance_window} {
    puts [format "ECO balance: the top runs %.1f ps late of the partitions, left alone" $offset]
    return 0
  }
  return [expr {$offset < -$::balance_window && [balance_stages] < $::balance_stage_limit}]
}

# A stage ahead of the top's tree root. insert_buffer adds a number to the
# name, so the instance is taken from what it returns.
proc balance_insert {cell index location} {
  return [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [list clock_top_root/A] \
    -location $location -buffer_name clock_delay_eco_$index -net_name clock_delay_eco_net_$index]]
}

proc balance_steps {} {
  set block [ord::get_db_block]
  set ::balance_latency [balance_view_latency]
  set offset [balance_offset]
  set root [$block findInst clock_top_root]
  if {$root eq "NULL"} {
    error "balance: no clock_top_root"
  }
  lassign [[$root findITerm A] getAvgXY] - x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  while {$offset < -$::balance_window && [set index [balance_stages]] < $::balance_stage_limit} {
    set best {}
    foreach cell {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L} {
      set stage [balance_insert $cell $index $location]
      set result [balance_offset]
      puts [format "ECO balance: clock_delay_eco_%d as %s gives %+.1f ps" $index $cell $result]
      if {$best eq {} || abs($result) < abs([lindex $best 1])} {
        set best [list $cell $result]
      }
      # Take the stage out again: the root returns to the stage's input net
      set input_net [[$stage findITerm A] getNet]
      set output_net [[$stage findITerm Y] getNet]
      set pin [$root findITerm A]
      $pin disconnect
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output_net
      $pin connect $input_net
    }
    lassign $best cell result
    if {abs($result) >= abs($offset)} {
      puts "ECO balance: no stage brings the means nearer"
      break
    }
    set stage [balance_insert $cell $index $location]
    [[$stage findITerm Y] getNet] setSigType CLOCK
    puts [format "ECO balance: clock_delay_eco_%d kept as %s, offset %+.1f to %+.1f ps" $index $cell $offset $result]
    set offset $result
  }
}

# Buffers that drive a pin over ECO_SLEW_LIMIT at SS, one size up a round
# (upsize_slew_drivers in flow/lib/eco.tcl), judged against a design limit
# set for this step alone, below the library's 320 ps. The pass routes every
# net again from scratch, which moves the extracted slew of a long net and
# can take a pin just under the library limit over it. The partitions' pins
# have no limit of their own and count against the design limit here too;
# the drivers of their nets that are buffers are upsized with the rest. The
# design limit is then raised to 1000 ps, far above every library limit, so
# that each pin's own limit applies again in the checks that follow.
proc slew_margin_steps {} {
  if {![env_var_exists_and_non_empty ECO_SLEW_LIMIT]} {
    return
  }
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  set count [sta::max_slew_violation_count]
  puts "ECO: $count pins over $::env(ECO_SLEW_LIMIT) ps of slew at SS"
  upsize_slew_drivers
  puts "ECO: [sta::max_slew_violation_count] pins still over $::env(ECO_SLEW_LIMIT) ps"
  set_max_transition 1000 [current_design]
}

# Clock path slew on the routed block at SS
#
# The tree step keeps every clock pin CLOCK_SLEW_MARGIN under the SDC's clock
# path limit on placement parasitics, and a routed clock wire can still come
# out slower. Here every clock pin over the limit less
# ::eco_clock_slew_margin on the extracted block gets its driver one size up a round
# (upsize_clock_slew_drivers in flow/lib/clock_slew.tcl). The input pins of
# clock buffers whose driver is a placed buffer at its largest size go, in
# groups within CLOCK_SLEW_GROUP_UM, to a copy of that driver halfway toward
# them, fed from the driver's own input (clock_slew_halves with moves off),
# which takes their wire off the long net and adds no stage. Pins of
# registers, memories and clock gates, and buffers whose driver is no placed
# buffer, are reported and left, since a repeater there would add a stage to
# their clock. The new nets have no parasitics until the pass has routed and
# extracted them, so the next pass's figures are the measure.
#
# The constraints are then read again, since the port budgets take their
# reference register from the clock arrivals when they are read, and a
# clock edit after that read would leave them on the old arrivals.
set ::eco_clock_slew_margin 3.0

proc eco_clock_slew_target {} {
  return [expr {[clock_slew_limit] - $::eco_clock_slew_margin}]
}

proc clock_slew_pending {} {
  return [llength [clock_slew_misses [eco_clock_slew_target]]]
}

proc clock_slew_steps {} {
  set target [eco_clock_slew_target]
  set misses [clock_slew_misses $target]
  puts "ECO clock slew: [llength $misses] clock pins over $target ps at SS"
  foreach miss [lrange $misses 0 19] {
    puts [format "ECO clock slew:   %-60s %.1f ps" [get_full_name [lindex $miss 0]] [lindex $miss 1]]
  }
  if {$misses eq {}} {
    return
  }
  set stuck [upsize_clock_slew_drivers $target 0]
  set copies {}
  foreach miss $stuck {
    lassign $miss pin slew
    set driver [clock_driver $pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set inputs 0
    foreach iterm [$inst getITerms] {
      incr inputs [$iterm isInputSignal]
    }
    set source [expr {$driver eq "" ? "NULL" : [sta::sta_to_db_inst [get_cells -of_objects $driver]]}]
    if {[get_property $pin direction] eq "input" && $inputs == 1 && [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
        && $source ne "NULL" && [regexp {^(BUF|INV)x} [[$source getMaster] getName]]
        && [$source getPlacementStatus] eq "PLACED"} {
      lappend copies $miss
    } else {
      puts [format "ECO clock slew: %s left at %.1f ps, no buffer input on a placed buffer's net" [get_full_name $pin] $slew]
    }
  }
  set edits 0
  if {$copies ne {}} {
    set edits [clock_slew_halves $copies $target $::env(CLOCK_SLEW_REPEATER) eco_clock_slew 0]
  }
  uplevel #0 {
    source $::env(BLOCK_SDC)
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
  }
  puts "ECO clock slew: $edits driver copies, constraints read again"
}

proc eco_level_setup_steps {} {
  clock_slew_steps
  slew_margin_steps
  balance_steps
  pin_output_steps
  if {[pin_repeaters_on]} {
    pin_repeater_steps
  }
}

proc eco_level_pending {} {
  set pending [expr {[clock_slew_pending] + [balance_pending] + [pin_output_pending]}]
  if {[pin_repeaters_on]} {
    incr pending [pin_repeater_pending]
  }
  return $pending
}
