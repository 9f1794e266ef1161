# Clock arrival of the partition's port registers against its mean register
# arrival, with one corner loaded. Runs as an ORFS script on a partition
# database, for example at FF on the tree step's result:
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/pdaf_corr/config.mk \
#     WORK_HOME=/tmp/port_band PROJECT_ROOT=$PWD BLOCK_SOURCES=x CORNERS=fast \
#     run RUN_SCRIPT=$PWD/scripts/port_band.tcl \
#     PORT_BAND_ODB=build/pdaf_corr/results/asap7/pdaf_corr/base/4_cts.odb PORT_BAND_TAG=cts_fast
#
# With PORT_BAND_SPEF set it reads those parasitics; without, it estimates
# them from placement, the clock on M5, as the tree step does. The offset
# of a register is the midpoint of its early and late arrival less the mean
# of all clk registers' midpoints (the mean that the port budgets count
# from). It prints the port registers' range, the five earliest and latest,
# those of load and core_reset_n, the clk flops' spread and the clock
# buffer count, by which the partition's tree settings can be judged.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach name {PORT_BAND_ODB PORT_BAND_TAG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port_band: $name is not set"
  }
}
read_db $::env(PORT_BAND_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PORT_BAND_SPEF)] && $::env(PORT_BAND_SPEF) ne ""} {
  read_spef $::env(PORT_BAND_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
set tag $::env(PORT_BAND_TAG)
set mean [mean_clock_arrival clk]

# Registers at the end of a path from an input port, or at the start of a
# path to an output port
set regs {}
foreach path [find_timing_paths -from [get_ports {bus_in[*] chain_in[*] cost_ready cfg_load rst_n}] \
    -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set regs [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [get_ports {bus_out[*] chain_out[*] cost_valid cost_data[*]}] \
    -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {![$pin is_top_level_port]} {
    dict set regs [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if {![dict size $regs]} {
  error "port_band: no port register found"
}

proc midpoint {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "port_band: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set rows {}
foreach reg [dict keys $regs] {
  set pin [get_pins -quiet $reg/CLK]
  if {$pin eq ""} {
    continue
  }
  lappend rows [list [expr {[midpoint $pin] - $mean}] $reg]
}
set rows [lsort -real -index 0 $rows]
set count [llength $rows]
puts [format "port_band %s: %d port registers, mean %.1f ps, offset min %+.1f median %+.1f max %+.1f ps" $tag $count \
  $mean [lindex $rows 0 0] [lindex $rows [expr {$count / 2}] 0] [lindex $rows end 0]]
foreach row [concat [lrange $rows 0 4] [lrange $rows end-4 end]] {
  puts [format "port_band %s:   %+6.1f %s" $tag {*}$row]
}
foreach row $rows {
  if {[string match {load$*} [lindex $row 1]] || [string match {core_reset_n$*} [lindex $row 1]]} {
    puts [format "port_band %s:   %+6.1f %s" $tag {*}$row]
  }
}

# Spread of all clk flops, and the clock buffers
set mids {}
foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master]} {
    continue
  }
  lappend mids [midpoint $pin]
}
set mids [lsort -real $mids]
puts [format "port_band %s: %d clk flops, midpoint %.1f to %.1f ps, spread %.1f ps" $tag [llength $mids] \
  [lindex $mids 0] [lindex $mids end] [expr {[lindex $mids end] - [lindex $mids 0]}]]
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
    incr buffers
  }
}
puts "port_band $tag: $buffers clock buffers"
