# PDAF correlator partition

export PLATFORM = asap7
export DESIGN_NAME = pdaf_corr
export DESIGN_NICKNAME = pdaf_corr

# Sources and constraints
export VERILOG_FILES = $(BLOCK_SOURCES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pdaf_corr.sdc

# Cost memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Synthesis at the slow corner, and from the floorplan on setup at SS and
# hold at FF together. The memories have a typical view only.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The first threshold voltage named gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

include $(PROJECT_ROOT)/flow/pdaf_corr/synth.mk
include $(PROJECT_ROOT)/flow/pdaf_corr/floorplan.mk
include $(PROJECT_ROOT)/flow/pdaf_corr/place.mk
include $(PROJECT_ROOT)/flow/pdaf_corr/cts.mk
include $(PROJECT_ROOT)/flow/pdaf_corr/route.mk
