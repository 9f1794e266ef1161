# Far sinks of the top's clock tree
#
# The tree builder's sink clustering can leave a register on a leaf buffer
# far from it, and the long wire then slows the edge at every clock pin of
# that leaf. Each register clock pin more than FAR_SINK_UM from the
# buffer that drives it moves to the nearest leaf buffer of the same tree at
# the same depth below the tree's root, within that distance, so that its
# arrival stays that of its old leaf's level. A pin with no such leaf gets a
# leaf buffer of its own at that level, beside it.

set far_limit $::env(FAR_SINK_UM)
set far_block [ord::get_db_block]

proc far_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc far_is_buffer {inst} {
  return [expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}]
}

# Root net of a clock net, up through buffers, and the depth below it
proc far_root {net} {
  set depth 0
  while {1} {
    set driver [far_driver $net]
    if {![far_is_buffer $driver]} {
      return [list $net $depth]
    }
    set net [[$driver findITerm A] getNet]
    incr depth
  }
}

proc far_microns {a b} {
  return [ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

proc far_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf buffers of each tree, by root net and depth
set far_leaves {}
foreach net [$far_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [far_driver $net]
  if {![far_is_buffer $driver]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  lassign [far_root $net] root depth
  dict lappend far_leaves "[$root getName] $depth" [list $net [far_center $driver]]
}

set far_moved 0
set far_new 0
dict for {key leaves} $far_leaves {
  foreach leaf $leaves {
    lassign $leaf net driver_xy
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set sink_xy [far_center [$iterm getInst]]
      set distance [far_microns $sink_xy $driver_xy]
      if {$distance <= $far_limit} {
        continue
      }
      set best ""
      foreach other $leaves {
        set reach [far_microns $sink_xy [lindex $other 1]]
        if {[lindex $other 0] ne $net && $reach <= $far_limit && ($best eq "" || $reach < [lindex $best 1])} {
          set best [list [lindex $other 0] $reach]
        }
      }
      set name "[[$iterm getInst] getName]/CLK"
      if {$best eq ""} {
        # A leaf of its own: a copy of the old leaf buffer beside the pin,
        # driven from the old leaf's parent net, so at the same level
        set leaf_buffer [far_driver $net]
        set parent [[$leaf_buffer findITerm A] getNet]
        set buffer_name "far_sink_leaf_$far_new"
        set copy [odb::dbInst_create $far_block [$leaf_buffer getMaster] $buffer_name]
        set new_net [odb::dbNet_create $far_block "far_sink_net_$far_new"]
        $new_net setSigType CLOCK
        [$copy findITerm A] connect $parent
        [$copy findITerm Y] connect $new_net
        $copy setLocation {*}$sink_xy
        $copy setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $new_net
        lappend leaves [list $new_net $sink_xy]
        dict set far_leaves $key $leaves
        puts [format "Far sinks: %s is %.1f um from its leaf %s, with no leaf of its level within %s um: new leaf %s" \
          $name $distance [$net getName] $far_limit $buffer_name]
        incr far_new
        continue
      }
      $iterm disconnect
      $iterm connect [lindex $best 0]
      puts [format "Far sinks: %s moved from %s (%.1f um) to %s (%.1f um)" $name [$net getName] $distance \
        [[lindex $best 0] getName] [lindex $best 1]]
      incr far_moved
    }
  }
}

# Remove buffers left driving nothing, up the tree. The extraction leaves
# out the net of such a buffer, which flat timing then finds unannotated.
set far_removed 0
foreach net [$far_block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    set driver [far_driver $net]
    if {[llength $loads] > 0 || ![far_is_buffer $driver]} {
      break
    }
    set parent [[$driver findITerm A] getNet]
    puts "Far sinks: [$driver getName] drives nothing and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr far_removed
    set net $parent
  }
}

puts "Far sinks: $far_moved register clock pins moved to a nearer leaf of their level, $far_new given a leaf buffer of their own, $far_removed buffers removed"
