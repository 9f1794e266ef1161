# Clock trunk to the correlator partitions

set block [ord::get_db_block]
set trunk_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Find the clock port and its net
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "clock port clk not found"
}
set clock_net [$clock_port getNet]

# Find the partitions' clock pins, west to east
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "pdaf_corr"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] ne $clock_net} {
    error "partition [$inst getName] has no clock pin on [$clock_net getName]"
  }
  lassign [$pin getAvgXY] - x y
  lappend partition_pins [list $x $y $pin [$inst getName]]
}
set partition_pins [lsort -integer -index 0 $partition_pins]
if {[llength $partition_pins] != 4} {
  error "expected four pdaf_corr partitions, found [llength $partition_pins]"
}
lassign $partition_pins west_outer west_inner east_inner east_outer

# Check that the row is symmetric about its centre, as the H needs
set west_span [expr {[lindex $west_inner 0] - [lindex $west_outer 0]}]
set east_span [expr {[lindex $east_outer 0] - [lindex $east_inner 0]}]
if {abs($west_span - $east_span) > [ord::microns_to_dbu 0.5]} {
  error "partition clock pins are not evenly spaced: [ord::dbu_to_microns $west_span] and [ord::dbu_to_microns $east_span] um"
}
set pin_y [lindex $west_outer 1]
foreach entry $partition_pins {
  if {[lindex $entry 1] != $pin_y} {
    error "partition clock pins are not in one row"
  }
}

# The trunk runs 5 um south of the pins and the leaf buffers 1.5 um, so
# that the inner leaves and the arm repeaters above them stay apart
set trunk_y [expr {$pin_y - [ord::microns_to_dbu 5.0]}]
set leaf_y [expr {$pin_y - [ord::microns_to_dbu 1.5]}]
set west_x [expr {([lindex $west_outer 0] + [lindex $west_inner 0]) / 2}]
set east_x [expr {([lindex $east_inner 0] + [lindex $east_outer 0]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]

# Place a buffer with its output pin at a point, on the nearest row, fixed
proc place_trunk_buffer {block master name x y} {
  set output_offset 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "Y"} {
      set box [$mterm getBBox]
      set output_offset [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set best ""
  set best_distance ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax] + [$master getWidth]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax] + 1))}]
    if {$best eq "" || $dx + $dy < $best_distance} {
      set best $row
      set best_distance [expr {$dx + $dy}]
    }
  }
  if {$best eq "" || $best_distance > [ord::microns_to_dbu 10.0]} {
    error "no row near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) for $name"
  }
  set box [$best getBBox]
  set site_width [[$best getSite] getWidth]
  set left [expr {min(max($x - $output_offset, [$box xMin]), [$box xMax] - [$master getWidth])}]
  set left [expr {[$box xMin] + (($left - [$box xMin]) / $site_width) * $site_width}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$best getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

proc trunk_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Split the port net: one buffer at the port feeds the root of the top's
# own tree and the root of the trunk. The tree builder leaves a net with one
# load alone, and takes every other load on a net that it builds for a sink
# of its macro tree, or a buffer of its own list for a finished tree.
set port_y [[$clock_port getBBox] yCenter]
set port_x [[$clock_port getBBox] xCenter]
set port_buffer [place_trunk_buffer $block $trunk_buffer clock_root $port_x $port_y]
set top_buffer [place_trunk_buffer $block $trunk_buffer clock_top_root [expr {$port_x + [ord::microns_to_dbu 2.0]}] $port_y]
set spine_net [trunk_net $block clock_spine]
set top_net [trunk_net $block clock_top]
set partition_iterms [lmap entry $partition_pins { lindex $entry 2 }]
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && $iterm ni $partition_iterms} {
    $iterm disconnect
    $iterm connect $top_net
  }
}
[$port_buffer findITerm A] connect $clock_net
[$port_buffer findITerm Y] connect $spine_net
[$top_buffer findITerm A] connect $spine_net
[$top_buffer findITerm Y] connect $top_net

# Build the H from the centre: a repeater halfway along each arm, a pair
# buffer between the two pins of each pair, and a leaf buffer below each
# pin. Every wire between stages is then a quarter of the pair spacing
# (about 65 um), which keeps the slew at the pins down.
set quarter [expr {($east_x - $west_x) / 4}]
set root [place_trunk_buffer $block $trunk_buffer clock_trunk_root $centre_x $trunk_y]
set root_net [trunk_net $block clock_trunk]
[$root findITerm A] connect $spine_net
[$root findITerm Y] connect $root_net
set trunk_buffers [list $root]
set trunk_nets [list $root_net]
foreach side {west east} sign {-1 1} pair_x [list $west_x $east_x] pins [list [list $west_outer $west_inner] [list $east_inner $east_outer]] {
  set arm [place_trunk_buffer $block $trunk_buffer clock_trunk_arm_$side [expr {$centre_x + $sign * $quarter}] $trunk_y]
  set arm_net [trunk_net $block clock_trunk_arm_$side]
  [$arm findITerm A] connect $root_net
  [$arm findITerm Y] connect $arm_net
  set pair [place_trunk_buffer $block $trunk_buffer clock_trunk_$side $pair_x $trunk_y]
  set pair_net [trunk_net $block clock_trunk_$side]
  [$pair findITerm A] connect $arm_net
  [$pair findITerm Y] connect $pair_net
  lappend trunk_buffers $arm $pair
  lappend trunk_nets $arm_net $pair_net

  # Move each partition pin from the clock net to its leaf
  foreach entry $pins {
    lassign $entry pin_x - pin name
    set leaf [place_trunk_buffer $block $trunk_buffer clock_trunk_$name $pin_x $leaf_y]
    set leaf_net [trunk_net $block clock_trunk_$name]
    [$leaf findITerm A] connect $pair_net
    [$leaf findITerm Y] connect $leaf_net
    $pin disconnect
    $pin connect $leaf_net
    lappend trunk_buffers $leaf
    lappend trunk_nets $leaf_net
  }
}

# The trunk's long wires keep three times the minimum spacing on M4 to M7.
# The H is symmetric, but its routed wires take their coupling from the
# signal wires beside them, and arms of the same length can then reach their
# partitions' clock pins well apart at SS. The rule leaves M1 to M3 at their
# own spacing and the 2 um leaf nets at the partition pins alone, because the
# wider spacing there sends global routing after pin access into long
# overflow iterations on this block.
create_ndr -name clock_trunk -spacing {M1:M3 *1 M4:M7 *3}
foreach net $trunk_nets {
  if {![string match clock_trunk_u_corr* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Keep the tree builder off the spine and the trunk. It still builds the
# top's own tree below clock_top.
set_cts_config -skip_nets [concat [$spine_net getName] [lmap net $trunk_nets { $net getName }]]

foreach inst [concat $port_buffer $trunk_buffers] {
  lassign [[$inst findITerm Y] getAvgXY] - x y
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  puts [format "Clock trunk: %s at (%.2f, %.2f) um drives %s" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [join $loads ", "]]
}
