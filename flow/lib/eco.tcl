# Timing and electrical ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source_env_var_if_exists ECO_SETUP_TCL

# Extracted parasitics of the routed block at both corners
proc extract_block {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_eco {label} {
  puts "ECO $label:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

extract_block eco_before
report_eco "before"

# Pins and places of every signal net, to find the nets that the edits change
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Nets named in the flow's routing violations
proc violating_nets {report} {
  set names {}
  if {![file exists $report]} {
    error "no routing report $report"
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set names $name 1
    }
  }
  close $file
  return [dict keys $names]
}

set before [net_signatures]

remove_fillers
global_route -start_incremental

# Output ports driven from logic that also feeds cells get a buffer of their own
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  if {([string match BUF* $driver_master] || [string match HB* $driver_master]) && [llength [$net getITerms]] == 1} {
    continue
  }
  set name [$bterm getName]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(ECO_PORT_BUFFER) \
    -buffer_name eco_port_buffer_[regsub -all {[][]} $name _] -net_name eco_port_[regsub -all {[][]} $name _]
  puts "ECO: buffer on output $name"
}

# Clock pin slew, then setup and hold at both corners
repair_clock_nets
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_connect

# Every net whose pins changed or moved is routed again, and so is every net
# with a routing violation
set after [net_signatures]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [violating_nets $::env(ECO_ROUTE_REPORT)] {
  dict set touched $name 1
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 30 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

extract_block eco_after
report_eco "after"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
