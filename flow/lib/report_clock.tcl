# Clock tree report: register arrivals, memory leads and the worst paths

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc spread {label values} {
  set values [lsort -real $values]
  set count [llength $values]
  puts [format "%-34s %6d  min %6.1f  median %6.1f  max %6.1f  spread %6.1f ps" $label $count \
    [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Register arrivals, early at FF and late at SS
foreach clock {clk ring_clk} {
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  spread "$clock flops, early at FF" $early
  spread "$clock flops, late at SS" $late
}

# Memory clock pins
foreach memory [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
  set pin [get_pins [get_full_name $memory]/clk]
  puts [format "memory %-60s early %6.1f  late %6.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
