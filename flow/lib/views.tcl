# Hand-off views of a finished block

set block $::env(VIEWS_BLOCK)
set corner $::env(VIEWS_CORNER)
set output_dir $::env(VIEWS_OUT)
file mkdir $output_dir
set_thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 2}]
set start [clock seconds]

proc step {text} {
  puts [format "views: %s %s: %s (%d s)" $::block $::corner $text [expr {[clock seconds] - $::start}]]
}

# Read the standard cells of the corner, then the memories and partitions
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {L R SL} {
  foreach {cell_set version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${cell_set}_${flavour}VT_${corner}_nldm_$version.lib*]
    if {[llength $found] != 1} {
      error "expected one Liberty file for $cell_set ${flavour}VT $corner, found [llength $found]"
    }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries {*}$::env(VIEWS_LIBS)
foreach file $libraries {
  if {![file readable $file]} {
    error "missing Liberty file $file"
  }
  read_liberty $file
}

# Read the final database
step "reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1

# Read the constraints without set_driving_cell and set_load.
# write_timing_model counts the driving cell of the clock port into every
# arc (25 ps), which the driver at the next level would then count again.
# It also sets the output loads aside and takes each clock-to-output arc as
# the arrival at the port plus the driver's delay into the next level's
# load, less its delay into the block's own wire; but the timer keeps each
# net's reduced model from the first arrival asked for (the timing below),
# so with set_load the arrival held its 5 fF and the arc counted that load
# twice (6.8 ps on the correlator partition's cost_data[13] at FF).
foreach command {set_driving_cell set_load} {
  rename $command kept_$command
  proc $command {args} {}
}
read_sdc $::env(VIEWS_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename kept_$command $command
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Read the flow's parasitics after the constraints
read_spef $::env(VIEWS_SPEF)
step "[llength [get_cells *]] cells, [llength [get_ports *]] ports"

# Mean register arrival of each clock, memories and clock gates left out
proc mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      error "no arrival of $clock at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2}]
  }
  if {$arrivals eq {}} {
    error "no register found on $clock"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Time the block before the model is written. write_timing_model alone
# left the clock-to-output arcs about 40 ps short of the path reports at
# SS, as if the parasitics had not been read.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set clocks [expr {[info exists ::env(VIEWS_MEAN_CLOCKS)] ? $::env(VIEWS_MEAN_CLOCKS) : ""}]
set means {}
foreach clock $clocks {
  dict set means $clock [mean_arrival $clock]
}

# Write the timing model of this corner
set liberty $output_dir/${block}_$corner.lib
write_timing_model -library_name ${block}_$corner -cell_name $block $liberty
step "wrote $liberty"

# The fast corner is the next level's hold corner: its clock-to-output arcs
# take the early arrival (see early_outputs.tcl)
if {$corner eq "FF"} {
  source [file dirname [info script]]/early_outputs.tcl
  early_output_arcs $liberty
}

# Give each clock pin's tree path the mean register latency, as the top's
# own views of the partition have it. The model takes the earliest and the
# latest sink, memory taps included, and a tree builder at the next level
# would start the pin by the latest of them.
if {$clocks ne ""} {
  dict for {clock mean} $means {
    puts [format "views: %s %s: %s tree path set to the mean register arrival, %.1f ps" $block $corner $clock $mean]
  }
  set stream [open $liberty]
  set lines [split [read $stream] \n]
  close $stream
  set pin ""
  set tree_path 0
  set edited 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
      set tree_path 0
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path} $line]} {
      set tree_path [dict exists $means $pin]
    } elseif {$tree_path && [regexp {^(\s*values\(")[-0-9.]+("\);.*)$} $line -> head tail]} {
      set line [format "%s%.5f%s" $head [dict get $means $pin] $tail]
      incr edited
    }
    lappend out $line
  }
  set expected [expr {4 * [llength $clocks]}]
  if {$edited != $expected} {
    error "expected $expected clock tree path values in $liberty, edited $edited"
  }
  set stream [open $liberty w]
  puts -nonewline $stream [join $out \n]
  close $stream
}

# Check the model against the design's ports
set stream [open $liberty]
set text [read $stream]
close $stream
set modelled [regexp -all -line {^\s*pin\(} $text]
set ports [llength [get_ports *]]
if {![regexp "cell \\(\"?$block\"?\\)" $text] || $modelled != $ports} {
  error "$liberty has no cell $block with a pin for each of its $ports ports ($modelled pins)"
}
puts "views: $block $corner: model has a pin for each of the $ports ports"

# Write the abstract once, every used layer blocked over the whole outline
if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF)} {
  set lef $output_dir/$block.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set stream [open $lef]
  set text [read $stream]
  close $stream
  foreach use {POWER GROUND} {
    if {![regexp "USE $use ;" $text]} {
      error "$lef has no $use pin"
    }
  }
  if {![regexp {\n\s*OBS\n} $text]} {
    error "$lef has no obstructions"
  }
  step "wrote $lef"
}
