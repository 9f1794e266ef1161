# Hand-off views of both levels, included by the root Makefile after the flows

VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 2

# Final database of each level. Point a level at its ECO results
# (build/BLOCK/results/asap7/BLOCK/eco) or at a copy of another run.
pdaf_corr_VIEWS_SOURCE ?= build/pdaf_corr/results/asap7/pdaf_corr/eco
pdaf_engine_VIEWS_SOURCE ?= build/pdaf_engine/results/asap7/pdaf_engine/eco

VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_STAMPS := $(VIEWS_DIR)/stamps

# Memories of each level, and at the top the partition's own views
pdaf_corr_VIEWS_LIBS := $(VIEWS_NLDM)/fakeram7_64x256.lib
pdaf_engine_VIEWS_MEMORIES := $(VIEWS_NLDM)/fakeram_256x64.lib $(VIEWS_NLDM)/fakeram7_256x32.lib \
  $(VIEWS_NLDM)/fakeram7_128x64.lib
pdaf_engine_VIEWS_LIBS := $(pdaf_engine_VIEWS_MEMORIES) $(VIEWS_DIR)/pdaf_corr/pdaf_corr_@CORNER@.lib

# The clock tree path of the partition's model is set to its mean register
# arrival, as in the views that the top is built with
pdaf_corr_VIEWS_MEAN_CLOCKS := clk ring_clk
pdaf_engine_VIEWS_MEAN_CLOCKS :=

# Run the flow first only where a level's source is its own flow's result
views_flow_stamp = $(if $(filter build/$(1)/results/asap7/$(1)/base,$($(1)_VIEWS_SOURCE)),build/$(1)/stamps/gds,$(if \
  $(filter build/$(1)/results/asap7/$(1)/eco,$($(1)_VIEWS_SOURCE)),build/$(1)/stamps/eco))

# $(1) block, $(2) its partition, $(3) placements of the partition
define views_block
$(1)_VIEWS := $(VIEWS_DIR)/$(1)
$(1)_VIEWS_FINAL := $$($(1)_VIEWS_SOURCE)/6_final

# Copy the layout, then check its top cell and any merged partition
$$($(1)_VIEWS)/$(1).gds: $$($(1)_VIEWS_FINAL).gds flow/lib/views_gds.py $(call views_flow_stamp,$(1)) \
    $(if $(2),$(VIEWS_DIR)/$(2)/$(2).gds)
	@mkdir -p $$(@D)
	@cp $$< $$@.part
	@flow/make/run_stage.sh $(VIEWS_DIR) gds_$(1) $$(PYTHON_EXE) flow/lib/views_gds.py $$@.part --top $(1) \
	  $(if $(2),--partition $(2) --copies $(3) --partition-gds $(VIEWS_DIR)/$(2)/$(2).gds)
	@mv $$@.part $$@

$$($(1)_VIEWS)/$(1).v: $$($(1)_VIEWS_FINAL).v $(call views_flow_stamp,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

# ASAP7 has a single extraction rule set, so the flow extracts once, and
# that extraction stands for every corner
$$($(1)_VIEWS)/$(1)_%.spef: $$($(1)_VIEWS_FINAL).spef $(call views_flow_stamp,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

# Liberty of each corner in a session of its own, and the abstract with
# the slow one
$(VIEWS_STAMPS)/$(1)_%.lib: $$($(1)_VIEWS_FINAL).odb $$($(1)_VIEWS_FINAL).spef constraints/$(1).sdc flow/lib/views.tcl flow/lib/early_outputs.tcl \
    $(call views_flow_stamp,$(1)) $(if $(2),$(VIEWS_STAMPS)/$(2)_%.lib)
	@flow/make/run_stage.sh $(VIEWS_DIR) liberty_$(1)_$$* env VIEWS_BLOCK=$(1) VIEWS_CORNER=$$* \
	  VIEWS_OUT=$$($(1)_VIEWS) VIEWS_ODB=$$($(1)_VIEWS_FINAL).odb VIEWS_SPEF=$$($(1)_VIEWS_FINAL).spef \
	  VIEWS_SDC=constraints/$(1).sdc VIEWS_LIBS="$$(subst @CORNER@,$$*,$$($(1)_VIEWS_LIBS))" \
	  VIEWS_MEAN_CLOCKS="$$($(1)_VIEWS_MEAN_CLOCKS)" VIEWS_LEF=$$(if $$(filter SS,$$*),1,0) \
	  VIEWS_THREADS=$(VIEWS_THREADS) openroad -no_splash -exit -threads $(VIEWS_THREADS) flow/lib/views.tcl
	@mkdir -p $$(@D)
	@touch $$@

# Constraints of each mode, written out resolved on the final database
$$($(1)_VIEWS)/$(1).%.sdc: $$($(1)_VIEWS_FINAL).odb $$($(1)_VIEWS_FINAL).spef constraints/$(1).%.sdc \
    constraints/$(1).sdc flow/lib/views_sdc.tcl $(call views_flow_stamp,$(1)) \
    $(if $(2),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STAMPS)/$(2)_$(corner).lib))
	@flow/make/run_stage.sh $(VIEWS_DIR) sdc_$(1)_$$* env VIEWS_BLOCK=$(1) VIEWS_MODE=$$* VIEWS_OUT=$$@ \
	  VIEWS_ODB=$$($(1)_VIEWS_FINAL).odb VIEWS_SPEF=$$($(1)_VIEWS_FINAL).spef VIEWS_SDC=constraints/$(1).$$*.sdc \
	  VIEWS_LIBS="$($(1)_VIEWS_LIBS)" VIEWS_THREADS=$(VIEWS_THREADS) \
	  openroad -no_splash -exit -threads $(VIEWS_THREADS) flow/lib/views_sdc.tcl

$(1)_VIEW_FILES := $$($(1)_VIEWS)/$(1).gds $$($(1)_VIEWS)/$(1).v \
  $(foreach corner,$(VIEWS_CORNERS),$$($(1)_VIEWS)/$(1)_$(corner).spef $(VIEWS_STAMPS)/$(1)_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$$($(1)_VIEWS)/$(1).$(mode).sdc)
endef

$(eval $(call views_block,pdaf_corr))
$(eval $(call views_block,pdaf_engine,pdaf_corr,4))

# Clock latency budget at SS and FF, the partition from its database and the
# engine flat over both levels, since OpenROAD's hierarchical link leaves
# thousands of the partitions' drivers without parasitics
VIEWS_BUDGET_CORNERS := SS FF

$(VIEWS_DIR)/work/clock_budget_pdaf_corr_%.csv: $(pdaf_corr_VIEWS_FINAL).odb $(pdaf_corr_VIEWS_FINAL).spef \
    constraints/pdaf_corr.sdc scripts/clock_budget.tcl $(call views_flow_stamp,pdaf_corr)
	@flow/make/run_stage.sh $(VIEWS_DIR) budget_pdaf_corr_$* env BUDGET_LEVEL=partition BUDGET_CORNER=$* \
	  BUDGET_OUT=$@ BUDGET_ODB=$(pdaf_corr_VIEWS_FINAL).odb BUDGET_SPEF=$(pdaf_corr_VIEWS_FINAL).spef \
	  BUDGET_SDC=constraints/pdaf_corr.sdc BUDGET_LIBS="$(pdaf_corr_VIEWS_LIBS)" BUDGET_THREADS=$(VIEWS_THREADS) \
	  openroad -no_splash -exit -threads $(VIEWS_THREADS) scripts/clock_budget.tcl

$(VIEWS_DIR)/work/clock_budget_pdaf_engine_%.csv: $(pdaf_engine_VIEWS_FINAL).v $(pdaf_engine_VIEWS_FINAL).spef \
    $(pdaf_corr_VIEWS_FINAL).v $(pdaf_corr_VIEWS_FINAL).spef constraints/pdaf_engine.sdc scripts/clock_budget.tcl \
    $(call views_flow_stamp,pdaf_corr) $(call views_flow_stamp,pdaf_engine)
	@flow/make/run_stage.sh $(VIEWS_DIR) budget_pdaf_engine_$* env BUDGET_LEVEL=engine BUDGET_CORNER=$* \
	  BUDGET_OUT=$@ BUDGET_NETLIST=$(pdaf_engine_VIEWS_FINAL).v BUDGET_SPEF=$(pdaf_engine_VIEWS_FINAL).spef \
	  BUDGET_PARTITION_NETLIST=$(pdaf_corr_VIEWS_FINAL).v BUDGET_PARTITION_SPEF=$(pdaf_corr_VIEWS_FINAL).spef \
	  BUDGET_SDC=constraints/pdaf_engine.sdc BUDGET_LIBS="$(pdaf_engine_VIEWS_MEMORIES) $(pdaf_corr_VIEWS_LIBS)" \
	  sta -no_splash -exit -threads $(VIEWS_THREADS) scripts/clock_budget.tcl

# Table of the figures, also written into every Liberty view as a comment
VIEWS_BUDGET_PARTS := $(foreach block,pdaf_corr pdaf_engine,$(foreach corner,$(VIEWS_BUDGET_CORNERS), \
  $(VIEWS_DIR)/work/clock_budget_$(block)_$(corner).csv))

$(VIEWS_DIR)/clock_budget.csv: $(VIEWS_BUDGET_PARTS) $(pdaf_corr_VIEW_FILES) $(pdaf_engine_VIEW_FILES) \
    scripts/clock_budget_table.tcl
	@flow/make/run_stage.sh $(VIEWS_DIR) budget_table env BUDGET_PARTS="$(VIEWS_BUDGET_PARTS)" \
	  BUDGET_TABLE=$@ BUDGET_LIBERTY="$(foreach block,pdaf_corr pdaf_engine,$(foreach corner,$(VIEWS_CORNERS), \
	  $($(block)_VIEWS)/$(block)_$(corner).lib))" sta -no_splash -exit scripts/clock_budget_table.tcl

.PHONY: views
views: $(VIEWS_DIR)/clock_budget.csv
	@echo "views: written into $(VIEWS_DIR)"
	@find $(VIEWS_DIR)/pdaf_corr $(VIEWS_DIR)/pdaf_engine $(VIEWS_DIR)/clock_budget.* -type f -printf '%10s  %p\n' | sort -k2

.PHONY: views-clean
views-clean:
	rm -rf $(VIEWS_DIR)
