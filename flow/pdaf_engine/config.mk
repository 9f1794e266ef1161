# PDAF engine top level

export PLATFORM = asap7
export DESIGN_NAME = pdaf_engine
export DESIGN_NICKNAME = pdaf_engine

# Sources and constraints
export VERILOG_FILES = $(BLOCK_SOURCES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pdaf_engine.sdc

# Synthesis at the slow corner, and from the floorplan on setup at SS and
# hold at FF together, with the partition's view of each corner
export CORNER = WC
export CORNERS = slow fast

# The first threshold voltage named gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Top memories, and the correlator partition as a hardened macro. Up to
# placement the partition's views come from the placed partition, and from
# the tree on from the finished partition. Both abstracts have the
# same pins and obstructions.
ifneq ($(filter do-4% do-5% do-6% do-gds% do-klayout%,$(MAKECMDGOALS)),)
PARTITION_ABSTRACT ?= $(PROJECT_ROOT)/build/pdaf_engine/abstract
else
PARTITION_ABSTRACT ?= $(PROJECT_ROOT)/build/pdaf_engine/abstract_place
endif
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
  $(PARTITION_ABSTRACT)/pdaf_corr.lef
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(PARTITION_ABSTRACT)/pdaf_corr_$(CORNER).lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION_ABSTRACT)/pdaf_corr_WC.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION_ABSTRACT)/pdaf_corr_BC.lib

include $(PROJECT_ROOT)/flow/pdaf_engine/synth.mk
include $(PROJECT_ROOT)/flow/pdaf_engine/floorplan.mk
include $(PROJECT_ROOT)/flow/pdaf_engine/place.mk
include $(PROJECT_ROOT)/flow/pdaf_engine/cts.mk
include $(PROJECT_ROOT)/flow/pdaf_engine/route.mk
