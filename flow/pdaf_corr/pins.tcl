# Correlator partition pins

source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

# Hop pins: bus and chain bit i enter the west edge and leave the east edge
# at the same height, so the hop to the neighbour is a straight wire
set west_pins [concat [bus_bits bus_in 272] [bus_bits chain_in 61]]
set east_pins [concat [bus_bits bus_out 272] [bus_bits chain_out 61]]
# Three M4 tracks apart, from a track near 8 um, below the south 60 um
set hop_pitch 0.144
set hop_bottom 7.98
place_pin_column $west_pins west M4 $hop_bottom $hop_pitch
place_pin_column $east_pins east M4 $hop_bottom $hop_pitch

# South pins: ring from the west, resets, load and scan inputs, clocks in the
# middle, then the cost port, scan outputs and the ring to the east
set south_pins [concat [bus_bits ring_in 28] {ring_rst_n rst_n cfg_load scan_en} \
  [bus_bits scan_in 7] {clk ring_clk cost_ready cost_valid} [bus_bits cost_data 64] \
  [bus_bits scan_out 7] [bus_bits ring_out 28]]
# Eight M5 tracks apart, with clk on the track at the middle of the edge
set south_pitch 0.384
lassign [area_um die] x0 y0 x1 y1
set middle [expr {($x0 + $x1) / 2 + 0.012}]
set first_x [expr {$middle - [lsearch $south_pins clk] * $south_pitch}]
place_pin_row $south_pins M5 $first_x $south_pitch
