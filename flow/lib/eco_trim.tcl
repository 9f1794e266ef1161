# Hold trim of the routed ECO

# The hold pass leaves an endpoint alone when a further delay cell would
# take its setup at SS under ECO_HOLD_SETUP_KEEP, which can leave a small
# hold miss at FF behind an SLVT BUFx2 that the pass put in. Swapping such a
# cell on the failing path for its RVT twin, which has the same footprint
# and pins, adds a few picoseconds at FF without touching a wire. The check
# pass that follows judges setup at SS.
source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
puts "ECO trim: fast corner, on [file tail $input].odb"

# Read the routed block, its parasitics and constraints at FF
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
read_spef $input.spef
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

proc hold_misses {} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack] {
    lappend found $path
  }
  return $found
}

# Setup slack at SS of each endpoint, as the slow pass wrote it
set setup_short {}
set setup_file $::env(RESULTS_DIR)/eco_setup_slack.txt
if {![file exists $setup_file]} {
  error "ECO trim: the slow pass's setup slack file $setup_file is missing"
}
set file [open $setup_file]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set setup_short [lindex $line 0] [lindex $line 1]
  }
}
close $file

# Swap SLVT buffers on each failing path for RVT while setup allows
set misses [hold_misses]
puts "ECO trim before (fast): [llength $misses] endpoints below 0"
set swapped 0
foreach path $misses {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set setup [expr {[dict exists $setup_short $endpoint] ? [dict get $setup_short $endpoint] : 1e9}]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF[^_]*)_ASAP7_75t_SL$} $master -> base]} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {$twin eq "NULL"} {
      continue
    }
    if {$setup - $::env(ECO_TRIM_COST) < $::env(ECO_HOLD_SETUP_KEEP)} {
      puts [format "ECO trim: %s left alone, setup at SS keeps %.1f ps" $endpoint $setup]
      break
    }
    $inst swapMaster $twin
    set setup [expr {$setup - $::env(ECO_TRIM_COST)}]
    dict set setup_short $endpoint $setup
    incr swapped
    puts [format "ECO trim: %s at %s (hold %.2f ps) from %s to %s" [$inst getName] $endpoint $slack $master [$twin getName]]
  }
}

# Judge the result at FF and write it
set left [hold_misses]
puts "ECO trim after (fast): $swapped cells swapped, [llength $left] endpoints below 0"
foreach path $left {
  puts [format "ECO trim   %8.2f ps  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
orfs_write_db $output.odb
if {$input ne $output} {
  file copy -force $input.sdc $output.sdc
  file copy -force $input.spef $output.spef
}
if {[llength $left]} {
  error "ECO trim: [llength $left] hold misses left at FF"
}
