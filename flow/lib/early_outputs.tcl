# Early clock-to-output arcs for a block's fast-corner timing model
#
# write_timing_model keeps one clock-to-output arc for each output, taken
# from the late path (the larger pin capacitances and slews of the max
# analysis, 8.8 ps later than the early path on the correlator partition's
# cost_data[4] at FF). A level above reads the same arc for its hold checks,
# so its hold slack on paths out of the block was that much better than flat
# timing's. The fast corner is the hold corner: its model gets each output's
# early arrival instead. Each output's shift is the difference between the
# early and the late arrival at its driver pin, timed without derates, as the
# model is written; the level above applies its own derates to the arc.
#
# Call after write_timing_model, with the block's constraints and parasitics
# loaded. Edits the cell_rise and cell_fall tables of every rising_edge arc.

proc early_output_arcs {liberty} {
  unset_timing_derate
  set shifts {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set drivers {}
    # The port's net, from the database
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [get_nets -quiet [[$bterm getNet] getName]]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        lappend drivers $pin
      }
    }
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [lindex $drivers 0]
    foreach edge {rise fall} {
      set early [get_property $driver arrival_min_$edge]
      set late [get_property $driver arrival_max_$edge]
      if {[string is double -strict $early] && [string is double -strict $late]
          && abs($early) < 1e6 && abs($late) < 1e6} {
        dict set shifts $name $edge [expr {$early - $late}]
      }
    }
  }

  set stream [open $liberty]
  set lines [split [read $stream] \n]
  close $stream
  set pin ""
  set type ""
  set table ""
  set edited 0
  set arcs 0
  set largest 0.0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
      set type ""
      set table ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set table ""
    } elseif {[regexp {timing_type : (\w+)} $line -> found]} {
      set type $found
      if {$type eq "rising_edge"} {
        incr arcs
      }
    } elseif {$type eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set table $edge
    } elseif {$type eq "rising_edge" && [regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
      if {![dict exists $shifts $pin $table]} {
        error "early_output_arcs: no early and late arrival at the driver of output $pin ($table)"
      }
      set shift [dict get $shifts $pin $table]
      if {$shift > 0.001} {
        error [format "early_output_arcs: early arrival after the late one at output %s (%s, %.3f)" $pin $table $shift]
      }
      if {-$shift > $largest} {
        set largest [expr {-$shift}]
      }
      set shifted {}
      foreach value [split $values ,] {
        set value [string trim $value]
        if {![string is double -strict $value]} {
          error "early_output_arcs: unparsed value '$value' in output $pin"
        }
        lappend shifted [format "%.5f" [expr {$value + $shift}]]
      }
      set line "$head[join $shifted ,]$tail"
      set table ""
      incr edited
    }
    lappend out $line
  }
  if {$arcs == 0 || $edited != 2 * $arcs} {
    error "early_output_arcs: edited $edited delay tables of $arcs clock-to-output arcs in $liberty"
  }
  set stream [open $liberty w]
  puts -nonewline $stream [join $out \n]
  close $stream
  puts [format "early_output_arcs: %d clock-to-output arcs of %s set to the early arrival, largest shift %.1f ps" \
    $arcs [file tail $liberty] $largest]
}
