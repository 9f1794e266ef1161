# Flow checks before routing

source $::env(PROJECT_ROOT)/flow/lib/timing.tcl
set failures {}

# Return the overlap of two odb boxes, in database units squared
proc overlap {one other} {
  set width [expr {min([$one xMax], [$other xMax]) - max([$one xMin], [$other xMin])}]
  set height [expr {min([$one yMax], [$other yMax]) - max([$one yMin], [$other yMin])}]
  return [expr {max($width, 0) * max($height, 0)}]
}

# Note each pattern of an SDC object query that matches nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {[llength $args] && "-quiet" ni $args && "-of_objects" ni $args} {
      foreach pattern [lindex $args end] {
        if {[catch {checked_QUERY -quiet {*}[lrange $args 0 end-1] $pattern} matches] || ![llength $matches]} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return $found
  }]
}

puts "Checking $::env(CHECK_ODB) with $::env(CHECK_SDC)"
load_for_timing $::env(CHECK_ODB) $::env(CHECK_SDC)
set block [ord::get_db_block]

# Fail on constraints that match nothing
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}
puts "Constraints: [llength $unmatched] queries match nothing"

# Fail on unconstrained endpoints, unclocked registers and loops
if {![check_setup -verbose]} {
  lappend failures "check_setup is not clean"
}
set unconstrained [llength [lrange [lindex [sta::check_timing_cmd 0 0 0 0 1 0 0] 0] 1 end]]
puts "Timing setup: $unconstrained unconstrained endpoints"

# Check that macros are fixed, inside the core, on the grid, apart and free of rows
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set master [$inst getMaster]
  if {($orient in {MY R180} && ![$master getSymmetryY]) || ($orient in {MX R180} && ![$master getSymmetryX])} {
    lappend failures "macro $name has orientation $orient that its LEF does not allow"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]] > 0} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlap [$row getBBox] $box] > 0} {
      lappend failures "row [$row getName] runs under macro $name"
      break
    }
  }
}
puts "Macros: [llength $macros] checked"

# Check that every supply pin is on a net of its kind
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supply
      if {$open_supply <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
puts "Supply pins: $open_supply not connected"

# Before legalization the cells are off their rows, so the grid check covers
# the straps, the macros and the pins, and the cells' pins count by their net
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend failures "grid of [$net getName]: $message"
    }
  }
}

# Report the verdict
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "CI checks: [llength $failures] failures"
  exit 1
}
puts "CI checks: all passed"
