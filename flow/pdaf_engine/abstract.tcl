# Correlator partition abstract

set corner $::env(CORNER)
set output_dir $::env(ABSTRACT_DIR)
file mkdir $output_dir

# Read the partition at one corner
source $::env(PLATFORM_TCL)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(PARTITION_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Port budgets of a partition with a built tree count from its registers
regexp {^([0-9])_} [file tail $::env(PARTITION_ODB)] -> stage
if {[info exists stage] && $stage >= 4} {
  set ::clock_tree_built 1
}

# Read the constraints without set_driving_cell and set_load.
# write_timing_model counts the driving cell of the clock port into every
# arc (25 ps), which the top's own driver would then count again. It also
# sets the output loads aside and takes each clock-to-output arc as the
# arrival at the port plus the driver's delay into the top's load, less its
# delay into the block's own wire; but the timer keeps each net's reduced
# model from the first arrival asked for (the mean register arrivals
# below), so the arrival still held the 5 fF of set_load and the arc counted
# that load twice: 6.8 ps at FF on cost_data[13], where the model read
# 241.6 ps at 5.1 fF against the path's 234.6 ps.
foreach command {set_driving_cell set_load} {
  rename $command kept_$command
  proc $command {args} {}
}
read_sdc $::env(PARTITION_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename kept_$command $command
}

# Time a partition with a built tree (stage 4 on) with propagated clocks
if {[info exists stage] && $stage >= 4} {
  set_propagated_clock [all_clocks]
} else {
  # Before the tree is built each clock gate drives its flops through one
  # unbuffered net, and the model takes that branch as a real tree of about
  # 2.5 ns, with ideal clocks too. Zero the gates and their nets, so that
  # every register of the model sees the ideal clock edge.
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set input [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    set_assigned_delay -cell -from $input -to $output 0
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] > 0} {
      set_assigned_delay -net -from $output -to $loads 0
    }
  }
}
set spef [file rootname $::env(PARTITION_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
puts "Partition [file tail $::env(PARTITION_ODB)] at $corner, [llength [get_cells *]] cells"

# Mean register arrival of each clock at this corner
proc mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set_clock_latency -source 0 [all_clocks]
set built [expr {[info exists stage] && $stage >= 4}]
set means {}
if {$built} {
  foreach clock {clk ring_clk} {
    dict set means $clock [mean_arrival $clock]
    puts [format "Partition %s latency at %s: %.1f ps to the mean register" $clock $corner [dict get $means $clock]]
  }
}

# Hold the built tree to the partition's clock latency budget at SS
if {$built && $corner eq "WC"} {
  set budget [expr {[info exists ::env(LATENCY_BUDGET)] ? $::env(LATENCY_BUDGET) : $clock_latency_budget}]
  puts [format "Partition clock latency budget at SS: %.0f ps" $budget]
  if {[dict get $means clk] > $budget} {
    error "the partition's clock latency exceeds its budget"
  }
  # A budget far above the tree is stale: the top would be built against it
  if {[dict get $means clk] < $budget - 20} {
    error [format "the partition's clock latency budget (%.0f ps) lies more than 20 ps above its tree (%.1f ps)" \
      $budget [dict get $means clk]]
  }
}

# Write the timing model of this corner
write_timing_model -library_name pdaf_corr_$corner -cell_name pdaf_corr $output_dir/pdaf_corr_$corner.lib

# The fast corner is the top's hold corner: its clock-to-output arcs take
# the early arrival (see early_outputs.tcl)
if {$corner eq "BC"} {
  source $::env(PROJECT_ROOT)/flow/lib/early_outputs.tcl
  early_output_arcs $output_dir/pdaf_corr_$corner.lib
}

# Give each clock pin's tree path the mean register latency. The model takes
# the earliest and the latest sink, memory taps included, and the top's tree
# builder starts the partition pin by the latest of them, which left the
# partitions' registers about 40 ps ahead of the top's at SS.
if {$built} {
  set file [open $output_dir/pdaf_corr_$corner.lib]
  set lines [split [read $file] \n]
  close $file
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
  if {$edited != 8} {
    error "expected 8 clock tree path values in the model, edited $edited"
  }
  set file [open $output_dir/pdaf_corr_$corner.lib w]
  puts -nonewline $file [join $out \n]
  close $file
}
puts "Wrote $output_dir/pdaf_corr_$corner.lib"

# Write the abstract, every used layer blocked over the whole outline
write_abstract_lef -bloat_occupied_layers $output_dir/pdaf_corr.lef
puts "Wrote $output_dir/pdaf_corr.lef"
