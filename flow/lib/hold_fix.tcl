# Hold fix after global routing

# The flow's repair stops with a few hold misses at FF (RSZ-0064), mostly on
# port paths into late boundary registers. Put a delay cell in front of each
# such endpoint, one a pass, wherever its setup slack can pay for it.
set hold_margin $::env(HOLD_FIX_MARGIN)
set setup_keep $::env(HOLD_FIX_SETUP_KEEP)
set delay_cell $::env(HOLD_FIX_CELL)
set passes $::env(HOLD_FIX_PASSES)
proc hold_misses {margin} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
    lappend found [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $found
}

estimate_parasitics -global_routing
set misses [hold_misses $hold_margin]
puts [format "Hold fix: %d endpoints under %.1f ps of hold slack" [llength $misses] $hold_margin]
# The placer places each delay cell, so it must have seen the rows
global_route -start_incremental
detailed_placement

set inserted 0
set skipped {}
for {set pass 1} {$pass <= $passes && [llength $misses] > 0} {incr pass} {
  set count 0
  foreach miss $misses {
    lassign $miss pin slack
    set name [get_full_name $pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    # Keep setup whole at SS
    set setup [get_property $pin slack_max]
    if {$setup < $setup_keep} {
      dict set skipped $name [format "hold %.1f ps, setup %.1f ps" $slack $setup]
      continue
    }
    set location [[sta::sta_to_db_inst $cell] getLocation]
    set x [expr {[ord::dbu_to_microns [lindex $location 0]]}]
    set y [expr {[ord::dbu_to_microns [lindex $location 1]]}]
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name hold_fix_$inserted -net_name hold_fix_net_$inserted
    incr inserted
    incr count
  }
  puts "Hold fix pass $pass: $count delay cells"
  if {$count == 0} {
    break
  }
  estimate_parasitics -global_routing
  set misses [hold_misses $hold_margin]
}

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Report what is left
set left [hold_misses 0]
puts "Hold fix: $inserted delay cells, [llength $left] endpoints still miss hold"
dict for {name reason} $skipped {
  puts "Hold fix: left $name ($reason)"
}
report_worst_slack -min
report_worst_slack -max
