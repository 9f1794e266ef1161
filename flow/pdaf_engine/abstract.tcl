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

# Read the constraints without set_driving_cell. write_timing_model counts
# the driving cell of the clock port into every arc (25 ps), which the top's
# own driver would then count again.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(PARTITION_SDC)
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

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

# Hold the built tree to the partition's clock latency budget at SS
set_clock_latency -source 0 [all_clocks]
if {[info exists stage] && $stage >= 4 && $corner eq "WC"} {
  set budget [expr {[info exists ::env(LATENCY_BUDGET)] ? $::env(LATENCY_BUDGET) : $clock_latency_budget}]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  set latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "Partition clock latency at SS: %.1f ps over %d registers, budget %.0f ps" $latency [llength $arrivals] $budget]
  if {$latency > $budget} {
    error "the partition's clock latency exceeds its budget"
  }
}

# Write the timing model of this corner
write_timing_model -library_name pdaf_corr_$corner -cell_name pdaf_corr $output_dir/pdaf_corr_$corner.lib
puts "Wrote $output_dir/pdaf_corr_$corner.lib"

# Write the abstract, every used layer blocked over the whole outline
write_abstract_lef -bloat_occupied_layers $output_dir/pdaf_corr.lef
puts "Wrote $output_dir/pdaf_corr.lef"
