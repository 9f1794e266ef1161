# The top's own steps of the routed ECO, which flow/lib/eco.tcl runs in its
# slow pass ahead of repair_design: a buffer beside each slow partition
# output pin (flow/pdaf_engine/eco_pin_outputs.tcl), and repeaters on the
# top's nets into slow partition input pins
# (flow/pdaf_engine/eco_pin_buffers.tcl) where ECO_PIN_BUFFER_MASTERS is set.

source $::env(PROJECT_ROOT)/flow/pdaf_engine/eco_pin_buffers.tcl
source $::env(PROJECT_ROOT)/flow/pdaf_engine/eco_pin_outputs.tcl

proc pin_repeaters_on {} {
  return [env_var_exists_and_non_empty ECO_PIN_BUFFER_MASTERS]
}

proc eco_level_setup_steps {} {
  pin_output_steps
  if {[pin_repeaters_on]} {
    pin_repeater_steps
  }
}

proc eco_level_pending {} {
  set pending [pin_output_pending]
  if {[pin_repeaters_on]} {
    incr pending [pin_repeater_pending]
  }
  return $pending
}
