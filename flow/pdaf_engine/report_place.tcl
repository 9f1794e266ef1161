# Top placed report

source $::env(PROJECT_ROOT)/flow/lib/report_place.tcl
source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

# Count the top's own cells apart from the partitions and memories
set block [ord::get_db_block]
set own_cells 0
set own_area 0.0
set macro_area 0.0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "pdaf_corr"} {
      incr partitions
    }
  } elseif {![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    incr own_cells
    set own_area [expr {$own_area + $area}]
  }
}
lassign [area_um core] x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set lines [list \
  [format "top cells %d (%.1f um2), without taps and fill" $own_cells $own_area] \
  [format "macros %.1f um2, of which %d partitions" $macro_area $partitions] \
  [format "utilization %.1f %% of the core, cells and macros" [expr {100.0 * ($own_area + $macro_area) / $core_area}]] \
  [format "cell density %.1f %% of the core outside the macros" [expr {100.0 * $own_area / ($core_area - $macro_area)}]]]
set out [open $::env(REPORTS_DIR)/3_place_top.rpt w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out

# Report the worst setup path of each unit, whether it meets or not
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [[$path_end vertex] pin]
  set unit [unit_of [get_full_name $pin]]
  if {[catch {get_cells -quiet -of_objects $pin} cell]} {
    set cell ""
  }
  if {$cell ne "" && ![catch {get_property -object_type cell $cell ref_name} ref] && $ref eq "pdaf_corr"} {
    set unit [get_full_name $cell]
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $pin]
  }
}
set units_report $::env(REPORTS_DIR)/3_place_units.rpt
set out [open $units_report w]
puts $out [format "Worst setup slack by unit at $::env(CORNER), ideal clocks, worst %.1f ps\n" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "%-20s %12s  %s" "Unit" "Slack (ps)" "Endpoint"]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack pin
  puts $out [format "%-20s %12.1f  %s" $unit $slack [get_full_name $pin]]
  puts [format "worst slack %-20s %8.1f ps" $unit $slack]
}
close $out
foreach unit [lsort [dict keys $worst]] {
  report_checks -path_delay max -to [lindex [dict get $worst $unit] 1] \
    -fields {fanout cap slew} -digits 1 >> $units_report
}
puts "Wrote $units_report"

# Save a picture of the placed top
set picture $::env(REPORTS_DIR)/3_place.png
set display {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
}
gui::show "$display; save_image -area {[area_um die]} -resolution 0.25 $picture; gui::hide" false
puts "Wrote $picture"
