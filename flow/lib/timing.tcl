# Timing session procs shared by the blocks

# Read a stage database and the block's own SDC at the flow's corner
proc load_for_timing {odb sdc} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Return the unit of a pin: the first level of hierarchy of its instance
proc unit_of {pin_name} {
  set parts [split $pin_name /]
  return [expr {[llength $parts] > 2 ? [regsub -all {\[\d+\]} [lindex $parts 0] {[*]}] : "(top)"}]
}
