# Floorplan, pin, macro and power grid settings

# Outline 122 x 183 um, core inset by 20 sites and 4 rows
export DIE_AREA = 0 0 122 183
export CORE_AREA = 1.08 1.08 120.92 181.92

# Stage scripts
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pdaf_corr/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/lib/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pdaf_corr/macros.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdaf_corr/pdn.tcl

# Rows stop 2 um short of every macro, which keeps cells out of the halo
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Signal layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
