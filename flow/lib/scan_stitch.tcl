# Scan chain stitching

# Return the signal input pins of an instance
proc scan_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Return the clock port that drives a net, through clock gates, buffers and
# inverters, or an empty string
proc scan_clock_root {net} {
  set name [$net getName]
  if {[info exists ::scan_clock_roots($name)]} {
    return $::scan_clock_roots($name)
  }
  set ::scan_clock_roots($name) ""
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set inputs [scan_inputs $inst]
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[$master isSequential] || [llength $inputs] != 1} {
      continue
    }
    set source [[lindex $inputs 0] getNet]
    if {$source ne "NULL"} {
      set root [scan_clock_root $source]
    }
  }
  set ::scan_clock_roots($name) $root
  return $root
}

# Remove a net left without loads, with the tie cells and buffers that drove it
proc scan_release_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs [scan_inputs $inst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } elseif {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
      set source [[lindex $inputs 0] getNet]
      odb::dbInst_destroy $inst
      if {$source ne "NULL"} {
        scan_release_net $source
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Return the centre of a box as {x y}
proc scan_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order the flops {x y inst} of one half of a stripe in bands of
# alternating direction, upwards or downwards
proc scan_serpentine {flops direction} {
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x0}]
  set height [expr {$y1 - $y0}]

  # Make a band twice the mean flop pitch high
  set pitch [expr {sqrt(double(max($width, 1)) * max($height, 1) / [llength $flops])}]
  set band [expr {max(int(2 * $pitch), 1)}]

  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {$direction eq "up" ? ($y - $y0) / $band : ($y1 - $y) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst $x $y]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $keyed {list [lindex $item 3] [lindex $item 4] [lindex $item 2]}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_chain [expr {[info exists ::env(SCAN_MAX_CHAIN)] ? $::env(SCAN_MAX_CHAIN) : 800}]
array unset ::scan_clock_roots

# Read the chain indices of each clock
foreach {clock variable} {clk SCAN_CLK_CHAINS ring_clk SCAN_RING_CHAINS} {
  if {![info exists ::env($variable)]} {
    error "Scan stitch: $variable is not set"
  }
  set chains($clock) $::env($variable)
}
set indices [concat $chains(clk) $chains(ring_clk)]
if {[llength [lsort -unique $indices]] != [llength $indices]} {
  error "Scan stitch: chain index given twice in '$indices'"
}

# Find the scan ports of every chain
foreach index $indices {
  foreach port {scan_in scan_out} {
    set bterm [$block findBTerm "$port\[$index\]"]
    if {$bterm eq "NULL"} {
      error "Scan stitch: no port $port\[$index\]"
    }
    set terms($port,$index) $bterm
    set pin($port,$index) [scan_centre [$bterm getBBox]]
  }
}

# Collect the synchronizer instances, from the hierarchy where it was kept
set sync_paths {}
foreach mod_inst [$block getModInsts] {
  if {[regexp {^pdaf_(reset_)?sync\M} [[$mod_inst getMaster] getName]]} {
    lappend sync_paths [$mod_inst getHierarchicalName]
  }
}

# Sort the scan flops by the clock port at the root of their clock net
set flops(clk) {}
set flops(ring_clk) {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [scan_clock_root $clock_net]}]
  if {![info exists flops($clock)]} {
    error "Scan stitch: the clock of $name traces to '$clock', not to clk or ring_clk"
  }
  lappend flops($clock) [concat [scan_centre [$inst getBBox]] [list $inst]]

  # Note the first stage of each synchronizer by its register name
  set slash [string last / $name]
  set parent [string range $name 0 $slash-1]
  if {[regexp {^meta(\\\[[0-9]+\\\])?(\$|$)} [string range $name $slash+1 end]] &&
      ($parent in $sync_paths || [string match *_sync $parent])} {
    lappend first_stages $name
  }
}
puts "Scan stitch: [llength $flops(clk)] flops on clk, [llength $flops(ring_clk)] on ring_clk,\
  [llength $first_stages] synchronizer first stages"

foreach clock {clk ring_clk} {
  set count [llength $flops($clock)]
  set chain_count [llength $chains($clock)]
  if {$chain_count == 0 && $count > 0} {
    error "Scan stitch: $count flops on $clock and no chain for them"
  }
  if {$chain_count == 0} {
    continue
  }
  set longest [expr {($count + $chain_count - 1) / $chain_count}]
  if {$longest > $max_chain} {
    error "Scan stitch: $count flops on $clock in $chain_count chains need $longest per chain, more than $max_chain"
  }
  if {$count < $chain_count} {
    error "Scan stitch: $count flops on $clock cannot fill $chain_count chains"
  }

  # Give the stripes from west to east to the chains in the order of their input pins
  set by_pin [lsort -real -index 0 [lmap index $chains($clock) {list [lindex $pin(scan_in,$index) 0] $index}]]
  set by_x [lsort -integer -index 0 $flops($clock)]
  set start 0
  set stripe_number 0
  foreach item $by_pin {
    set index [lindex $item 1]
    set size [expr {$count / $chain_count + ($stripe_number < $count % $chain_count)}]
    incr stripe_number
    set stripe [lrange $by_x $start [expr {$start + $size - 1}]]
    incr start $size

    # Go up the half on the input pin's side and come down the other
    set middle [expr {($size + 1) / 2}]
    set west [lrange $stripe 0 [expr {$middle - 1}]]
    set east [lrange $stripe $middle end]
    if {[lindex $pin(scan_in,$index) 0] <= [lindex $pin(scan_out,$index) 0]} {
      set order [scan_serpentine $west up]
      if {[llength $east]} {
        set order [concat $order [scan_serpentine $east down]]
      }
    } else {
      set order [scan_serpentine $east up]
      if {[llength $west]} {
        set order [concat $order [scan_serpentine $west down]]
      }
    }

    # Move the last flop that is no synchronizer first stage to the end
    set last [llength $order]
    while {$last > 0 && [[lindex $order $last-1 2] getName] in $first_stages} {
      incr last -1
    }
    if {$last == 0} {
      error "Scan stitch: chain $index holds only synchronizer first stages"
    }
    if {$last < [llength $order]} {
      set moved [lindex $order $last-1]
      set order [concat [lreplace $order $last-1 $last-1] [list $moved]]
      puts "Scan stitch: chain $index ends on [[lindex $moved 2] getName] instead of a synchronizer first stage"
    }
    set chain_order($index) $order
    set chain_clock($index) $clock
  }
}

# Connect scan_in, each QN to the next SI, and the last QN to scan_out
set lines {}
foreach index [lsort -integer $indices] {
  set net [$terms(scan_in,$index) getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $terms(scan_in,$index) connect $net
  }
  # A buffer of its own at the pin, as at scan_out, so that the route to the
  # pin ends on one buffer input: without it the pin drove the first flop's
  # scan input, and the hold repair put its delay cells on the port net,
  # where the driver's slow edge across the level above slowed them
  lassign $pin(scan_in,$index) last_x last_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_IN_BUFFER)] "scan_in_buffer_$index"]
  $buffer setLocation $last_x [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $net
  set length 0
  set position 0
  foreach flop $chain_order($index) {
    lassign $flop x y inst
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net

    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_${index}_$position"]
      $output connect $net
    }
    lappend lines "$index $position [$inst getName]"
    incr position
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  # Free scan_out from its tie cell, then drive it from the chain
  set tie_net [$terms(scan_out,$index) getNet]
  $terms(scan_out,$index) disconnect
  if {$tie_net ne "NULL"} {
    scan_release_net $tie_net
  }
  # A buffer of its own at the pin keeps the port off the last flop's
  # functional net
  lassign $pin(scan_out,$index) out_x out_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$index"]
  $buffer setLocation $out_x [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "scan_out_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $terms(scan_out,$index) connect $port_net

  set length [expr {$length + abs($out_x - $last_x) + abs($out_y - $last_y)}]
  set order $chain_order($index)
  puts [format "Scan stitch: chain %2d on %-8s %4d flops, %6.0f um, from %s to %s" $index $chain_clock($index) \
    [llength $order] [expr {double($length) / $dbu}] [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
}

# Write the chain list
set path $::env(RESULTS_DIR)/scan_chains.txt
set file [open $path w]
puts $file [join $lines \n]
close $file
puts "Scan stitch: [llength $indices] chains, [llength $lines] flops, list in $path"
