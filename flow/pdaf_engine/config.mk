# PDAF engine top level

export PLATFORM = asap7
export DESIGN_NAME = pdaf_engine
export DESIGN_NICKNAME = pdaf_engine

# Sources and constraints
export VERILOG_FILES = $(BLOCK_SOURCES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pdaf_engine.sdc

# Slow corner for every stage until the tree is built
export CORNER = WC

# The first threshold voltage named gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Top memories, and the correlator partition as a hardened macro
PARTITION_ABSTRACT ?= $(PROJECT_ROOT)/build/pdaf_engine/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
  $(PARTITION_ABSTRACT)/pdaf_corr.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
  $(PARTITION_ABSTRACT)/pdaf_corr_$(CORNER).lib

include $(PROJECT_ROOT)/flow/pdaf_engine/synth.mk
include $(PROJECT_ROOT)/flow/pdaf_engine/floorplan.mk
include $(PROJECT_ROOT)/flow/pdaf_engine/place.mk
