# Cost memory placement

source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

# Find the cost memories, in name order
set memories [instances_of fakeram7_64x256]
if {[llength $memories] != 4} {
  error "expected 4 fakeram7_64x256 instances, found [llength $memories]"
}

# Two columns against the north edge. The west column is mirrored so that the
# pins of both columns, on the macro's left edge, face the central channel.
set master [[[ord::get_db_block] findInst [lindex $memories 0]] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
lassign [area_um core] x0 y0 x1 y1
set west_x $x0
set east_x [expr {$x0 + [snap_down [expr {$x1 - $x0 - $width}] 0.054]}]
set upper_y [expr {$y0 + [snap_down [expr {$y1 - $y0 - $height}] 0.27]}]

# Leave four rows between the stacked memories. The first read data pin sits
# 48 nm above a memory's lower edge, and abutted memories left an M4 spacing
# marker there that detailed routing could not clear.
set stack_gap 1.08
set lower_y [expr {$y0 + [snap_down [expr {$upper_y - $y0 - $height - $stack_gap}] 0.27]}]

# Place memories 0 and 1 in the west column, 2 and 3 in the east
place_macro -macro_name [lindex $memories 0] -location [list $west_x $upper_y] -orientation MY
place_macro -macro_name [lindex $memories 1] -location [list $west_x $lower_y] -orientation MY
place_macro -macro_name [lindex $memories 2] -location [list $east_x $upper_y] -orientation R0
place_macro -macro_name [lindex $memories 3] -location [list $east_x $lower_y] -orientation R0

puts "Channel between the memory columns: [format %.2f [expr {$east_x - $west_x - $width}]] um"
