# Placed timing report

source $::env(PROJECT_ROOT)/flow/lib/timing.tcl
load_for_timing $::env(RESULTS_DIR)/3_place.odb $::env(SDC_FILE)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
puts "Writing $report"

# Summarize at the slow corner, with the SDC's derates and uncertainty
set worst [sta::worst_slack_cmd max]
set wns [expr {min(0.0, $worst)}]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller] && ![$master isBlock]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set internal none
foreach path_end [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -sort_by_slack -group_path_count 1] {
  set slack [sta::time_sta_ui [$path_end slack]]
  if {$internal eq "none" || $slack < $internal} {
    set internal [format %.1f $slack]
  }
}
set summary [format "placed cells %d (SLVT %.1f%%)\nworst setup slack %.1f ps\nWNS %.1f ps\nTNS %.1f ps\nworst register to register slack %s ps\nworst hold slack %.1f ps (ideal clocks, before hold repair)" \
  $cells [expr {100.0 * $slvt / $cells}] [sta::time_sta_ui $worst] [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $internal [sta::time_sta_ui $hold]]
puts $summary

# Collect the worst setup slack by unit. Path ends are read out before any
# report, which would free them.
set by_unit {}
set worst_pin {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [[$path_end vertex] pin]
  set unit [unit_of [get_full_name $pin]]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $by_unit $unit]} {
    dict set by_unit $unit [list 0 $slack]
    dict set worst_pin $unit $pin
  }
  lassign [dict get $by_unit $unit] count worst
  if {$slack < $worst} {
    dict set worst_pin $unit $pin
  }
  dict set by_unit $unit [list [incr count] [expr {min($worst, $slack)}]]
}

set out [open $report w]
puts $out "Placed timing at $::env(CORNER), ideal clocks\n\n$summary\n"
puts $out [format "%-40s %10s %12s" "Unit of the endpoint" "Failing" "Worst (ps)"]
dict for {unit figures} $by_unit {
  puts $out [format "%-40s %10d %12.1f" $unit {*}$figures]
}
close $out

# Report the worst paths, and with WNS beyond -50 ps the worst path of each unit
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
if {[sta::time_sta_ui $wns] < -50} {
  puts "WNS is beyond -50 ps: worst paths by unit in $report"
  set unit_out [open $report a]
  puts $unit_out "\nWorst path of each unit\n"
  close $unit_out
  dict for {unit pin} $worst_pin {
    report_checks -path_delay max -to $pin -digits 1 >> $report
  }
}
report_design_area
sta::redirect_file_append_begin $report
report_design_area
report_cell_usage
sta::redirect_file_end
