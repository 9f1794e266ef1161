# PDAF engine top-level constraints

if {![info exists sdc_mode]} {
  set sdc_mode func
}

# Clocks
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock pins within 60 ps of slew. The specification sets it at typical,
# and the SDC, which has no corners, at every corner. The tree builder and
# the resizer leave this limit alone, so the flow's own clock slew repair
# (flow/lib/clock_slew.tcl) holds it.
set_max_transition -clock_path 60 [all_clocks]

# Scan enable
if {[info exists scan_enable]} {
  # Hold the scan enable at the mode's value. The implementation flow leaves it
  # free so that shift paths get hold repair together with the functional ones.
  set_case_analysis $scan_enable [get_ports scan_en]
} else {
  # Limit fanout in the implementation flow only, so that repair builds a
  # proper tree for the scan enable. Left to slew alone, it would keep a
  # leaf of 158 SE pins that reaches 0.62 ns at SS once routed.
  set_max_fanout 40 [current_design]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Memories have a typical view only, so they get 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Reference edges at the port registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Chains 0 to 15 are the top's own and 16 to 43 the partitions', seven
# each. Chains 15, 22, 29, 36 and 43 thread the ring nodes on ring_clk.
set ring_chains {15 22 29 36 43}
set core_scan_inputs {}
set core_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < 44} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_inputs "scan_in\[$chain\]"
    lappend ring_scan_outputs "scan_out\[$chain\]"
  } else {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}

# Budgets of the specification: functional mode, then every clocked port at 4 ns in shift
set shift [expr {$sdc_mode eq "shift"}]
set hold_budget 0

# clk: front-end pixel tile bus
set_input_delay {*}$core_edge -max [expr {$shift ? 4000 : 500}] [get_ports {bus_in[*]}]
set_input_delay {*}$core_edge -min $hold_budget [get_ports {bus_in[*]}]
set_output_delay {*}$core_edge -max [expr {$shift ? 4000 : 500}] [get_ports {bus_out[*]}]
set_output_delay {*}$core_edge -min $hold_budget [get_ports {bus_out[*]}]

# clk: sensor stream
set_input_delay {*}$core_edge -max [expr {$shift ? 4000 : 400}] [get_ports {sensor_valid sensor_data[*]}]
set_input_delay {*}$core_edge -min $hold_budget [get_ports {sensor_valid sensor_data[*]}]

# clk: result stream
set_input_delay {*}$core_edge -max [expr {$shift ? 4000 : 450}] [get_ports result_ready]
set_input_delay {*}$core_edge -min $hold_budget [get_ports result_ready]
set_output_delay {*}$core_edge -max [expr {$shift ? 4000 : 450}] [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core_edge -min $hold_budget [get_ports {result_valid result_data[*]}]

# clk: scan enable
# Both sign-off modes hold scan_en, and it changes only around shifting, so the
# flow, which leaves it free, gives its tree the whole cycle.
set_input_delay {*}$core_edge -max [expr {$shift ? 4000 : 0}] [get_ports scan_en]
set_input_delay {*}$core_edge -min $hold_budget [get_ports scan_en]

# clk: scan chains of the core
set_input_delay {*}$core_edge -max [expr {$shift ? 4000 : 400}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_edge -min $hold_budget [get_ports $core_scan_inputs]
set_output_delay {*}$core_edge -max [expr {$shift ? 4000 : 400}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_edge -min $hold_budget [get_ports $core_scan_outputs]

# ring_clk: ring flits
set_input_delay {*}$ring_edge -max 4000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_edge -min $hold_budget [get_ports {ring_in[*]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_edge -min $hold_budget [get_ports {ring_out[*]}]

# ring_clk: scan chains of the ring nodes
set_input_delay {*}$ring_edge -max [expr {$shift ? 4000 : 400}] [get_ports $ring_scan_inputs]
set_input_delay {*}$ring_edge -min $hold_budget [get_ports $ring_scan_inputs]
set_output_delay {*}$ring_edge -max [expr {$shift ? 4000 : 400}] [get_ports $ring_scan_outputs]
set_output_delay {*}$ring_edge -min $hold_budget [get_ports $ring_scan_outputs]

# Asynchronous resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# Both resets are asynchronous at the pins and enter reset synchronizers, so
# their paths are bounded in delay and not timed against a clock edge.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A reset synchronizer takes its input at any time, so there is no hold relation.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# Staged registers, status and load requests cross by four-phase handshakes,
# so only the delay of each crossing is bounded, against neither clock's edge.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
