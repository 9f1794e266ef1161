# Top pins

source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

set block [ord::get_db_block]
lassign [area_um core] x0 y0 x1 y1
lassign [area_um die] die_x0 die_y0 die_x1 die_y1

# Partition row along the north edge, u_corr0 in the west. The bus pins of
# the top line up with the partitions' own, so the partitions are placed
# here, ahead of the pins.
set partitions [instances_of pdaf_corr]
if {[llength $partitions] != 4} {
  error "expected 4 pdaf_corr instances, found [llength $partitions]"
}
set master [[$block findInst [lindex $partitions 0]] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# Place on steps of 0.432 um in x (sites and M5 tracks) and 2.16 um in y
# (rows and M4 tracks), so that every partition pin lies on a top track.
# The channel is the planned 8 um rounded up to such a step.
set channel 8.208
set row_width [expr {4 * $width + 3 * $channel}]
set row_x [snap_down [expr {($x0 + $x1 - $row_width) / 2}] 0.432]
set row_y [snap_down [expr {$y1 - $height}] 2.16]
set x $row_x
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0
  set x [expr {$x + $width + $channel}]
}
puts [format "Partition row at x %.3f to %.3f, y %.3f to %.3f, channels %.3f um" \
  $row_x [expr {$row_x + $row_width}] $row_y [expr {$row_y + $height}] $channel]

# Return the centre height of a pin of a master
proc pin_centre_y {master name} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    error "[$master getName] has no pin $name"
  }
  set box [[lindex [$mterm getMPins] 0] getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bus pins level with the partitions' bus pins, so that the hops from the
# west pins to u_corr0 and from u_corr3 to the east pins are straight wires
foreach pin [bus_bits bus_in 272] {
  place_pin -pin_name $pin -layer M4 -location [list $die_x0 [expr {$row_y + [pin_centre_y $master $pin]}]] \
    -pin_size {0.192 0.024} -force_to_die_boundary
}
foreach pin [bus_bits bus_out 272] {
  place_pin -pin_name $pin -layer M4 -location [list $die_x1 [expr {$row_y + [pin_centre_y $master $pin]}]] \
    -pin_size {0.192 0.024} -force_to_die_boundary
}

# South pins: ring input, resets and scan inputs, then the sensor stream in
# the west half next to the row buffers, the clocks in the middle, then the
# result stream, scan outputs and ring output in the east half
set south_pins [concat [bus_bits ring_in 28] {ring_rst_n rst_n scan_en} [bus_bits scan_in 44] \
  sensor_valid [bus_bits sensor_data 24] {clk ring_clk result_ready result_valid} \
  [bus_bits result_data 64] [bus_bits scan_out 44] [bus_bits ring_out 28]]
set south_pitch 0.384
set middle [expr {[snap_down [expr {($die_x0 + $die_x1) / 2}] 0.048] + 0.012}]
set first_x [expr {$middle - [lsearch $south_pins clk] * $south_pitch}]
place_pin_row $south_pins M5 $first_x $south_pitch
