# Top memory placement

source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

set block [ord::get_db_block]
lassign [area_um core] x0 y0 x1 y1

# Return the width and height of the master of an instance
proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Row buffers along the south edge of the west half, in mirrored pairs. The
# pins, on the macro's left edge, of both members of a pair face a shared
# channel, and the backs of neighbouring pairs abut. The sorted names pair
# the long and the short row slice of the same quads.
set row_buffers [instances_of fakeram_256x64]
if {[llength $row_buffers] != 10} {
  error "expected 10 fakeram_256x64 instances, found [llength $row_buffers]"
}
lassign [master_size [lindex $row_buffers 0]] width height
set channel 12.096
set x $x0
set y [expr {ceil($y0 / 0.048 - 1e-6) * 0.048}]
foreach {west east} $row_buffers {
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  set x [expr {$x + $width + $channel}]
  place_macro -macro_name $east -location [list $x $y] -orientation R0
  set x [expr {$x + $width}]
  puts "Row buffer pair $west, $east"
}

# Mask line memory against the last pair, its pins facing east to the
# aligner's mask logic and the sensor pins
set mask_line [instances_of fakeram7_256x32]
if {[llength $mask_line] != 1} {
  error "expected 1 fakeram7_256x32 instance, found [llength $mask_line]"
}
place_macro -macro_name [lindex $mask_line 0] -location [list $x $y] -orientation MY
lassign [master_size [lindex $mask_line 0]] mask_width mask_height
puts [format "Row buffers and mask line from x %.3f to %.3f um" $x0 [expr {$x + $mask_width}]]

# Window statistics memory in the east half under the cost port of u_corr2,
# its pins facing west to the fusion
set statistics [instances_of fakeram7_128x64]
if {[llength $statistics] != 1} {
  error "expected 1 fakeram7_128x64 instance, found [llength $statistics]"
}
set partition [$block findInst [lindex [instances_of pdaf_corr] 2]]
set cost_pin [[lindex [[[$partition getMaster] findMTerm cost_valid] getMPins] 0] getBBox]
set cost_x [expr {[ord::dbu_to_microns [lindex [$partition getOrigin] 0]] + [ord::dbu_to_microns [$cost_pin xMin]]}]
place_macro -macro_name [lindex $statistics 0] -location [list [snap_down $cost_x 0.054] $y] -orientation R0
puts [format "Window statistics memory at x %.3f um" [snap_down $cost_x 0.054]]
