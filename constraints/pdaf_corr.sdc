# PDAF correlator partition constraints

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

# Clock latency budget of the partition at SS, from its clk pin to the mean
# register, which the top's tree allows for through the timing views. The
# partition's timing views carry the measured mean of each corner as the clk
# pin's clock tree path, and their abstract step fails when the built tree's
# mean at SS lies above the budget or more than 20 ps below it.
set clock_latency_budget 260

# Scan enable
if {[info exists scan_enable]} {
  # Hold the scan enable at the mode's value. The implementation flow leaves it
  # free so that shift paths get hold repair together with the functional ones.
  set_case_analysis $scan_enable [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Cost memories have a typical view only, so they get 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Reference edges at the port registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Hold checks at the ports add the 8 ps of uncertainty to this, so every
# boundary path keeps 40 ps of minimum delay at FF on this side
set hold_budget -32

# clk: chain and bus hops
set hop_budget [expr {$sdc_mode eq "shift" ? 6000 : 600}]
set hop_inputs [get_ports {chain_in[*] bus_in[*]}]
set hop_outputs [get_ports {chain_out[*] bus_out[*]}]
set_input_delay {*}$core_edge -max $hop_budget $hop_inputs
set_input_delay {*}$core_edge -min $hold_budget $hop_inputs
set_output_delay {*}$core_edge -max $hop_budget $hop_outputs
set_output_delay {*}$core_edge -min $hold_budget $hop_outputs

# clk: cost readout port
# cost_ready enables the clock gates of the readout registers, which the tree
# clocks about 90 ps ahead of the flops, so it keeps 100 ps more inside
set south_budget [expr {$sdc_mode eq "shift" ? 6000 : 700}]
set ready_budget [expr {$sdc_mode eq "shift" ? 6000 : 600}]
set_input_delay {*}$core_edge -max $ready_budget [get_ports cost_ready]
set_input_delay {*}$core_edge -min $hold_budget [get_ports cost_ready]
set_output_delay {*}$core_edge -max $south_budget [get_ports {cost_valid cost_data[*]}]
set_output_delay {*}$core_edge -min $hold_budget [get_ports {cost_valid cost_data[*]}]

# clk: configuration load and core reset
set_input_delay {*}$core_edge -max $south_budget [get_ports {cfg_load rst_n}]
set_input_delay {*}$core_edge -min $hold_budget [get_ports {cfg_load rst_n}]

# clk: scan enable
# Both sign-off modes hold scan_en, and it changes only around shifting, so the
# flow, which leaves it free, gives its tree to some 6,000 flops the whole cycle.
set scan_enable_budget [expr {$sdc_mode eq "shift" ? 6000 : 0}]
set_input_delay {*}$core_edge -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min $hold_budget [get_ports scan_en]

# clk: scan chains 0 to 5
set scan_budget [expr {$sdc_mode eq "shift" ? 6000 : 600}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_edge -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min $hold_budget $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min $hold_budget $core_scan_outputs

# ring_clk: ring flits, ring reset and scan chain 6
set ring_budget 6000
set ring_inputs [get_ports {ring_in[*] ring_rst_n scan_in[6]}]
set ring_outputs [get_ports {ring_out[*] scan_out[6]}]
set_input_delay {*}$ring_edge -max $ring_budget $ring_inputs
set_input_delay {*}$ring_edge -min $hold_budget $ring_inputs
set_output_delay {*}$ring_edge -max $ring_budget $ring_outputs
set_output_delay {*}$ring_edge -min $hold_budget $ring_outputs

# Crossings between clk and ring_clk
# Staged registers, status and load requests cross by four-phase handshakes,
# so only the delay of each crossing is bounded, against neither clock's edge.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
