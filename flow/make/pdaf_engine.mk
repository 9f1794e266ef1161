# PDAF engine top level flow, included by the root Makefile after block.mk

# Correlator partition databases that the abstracts are taken from: the
# top's placement reads the placed partition, and the top's tree, routing
# and sign-off read the finished partition
PDAF_CORR_DIR := build/pdaf_corr/results/asap7/pdaf_corr/base
PDAF_CORR_FINAL := $(PDAF_CORR_DIR)/6_final.odb
PDAF_CORR_PLACED := $(PDAF_CORR_DIR)/3_place.odb

# The top's own units. The partitions are hardened, so their RTL stays out
# of the top's synthesis, which would otherwise elaborate their memories.
pdaf_engine_UNITS := pdaf_reset_sync pdaf_ring_node pdaf_aligner pdaf_window_stats pdaf_fusion
pdaf_engine_OWN := rtl/pdaf_engine.sv $(foreach unit,$(pdaf_engine_UNITS),$(shell flow/make/sources.py $(unit)))
pdaf_engine_SOURCES := $(filter $(pdaf_engine_OWN),$(shell flow/make/sources.py pdaf_engine))
pdaf_engine_RESULTS := build/pdaf_engine/results/asap7/pdaf_engine/base

ORFS_pdaf_engine = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pdaf_engine/config.mk WORK_HOME=$(CURDIR)/build/pdaf_engine \
  PROJECT_ROOT=$(CURDIR) NUM_CORES=$(NUM_CORES) \
  BLOCK_SOURCES="$(addprefix $(CURDIR)/,$(pdaf_engine_SOURCES))" DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Partition abstract and timing models, read in the partition's own setup.
# Each corner is written in a session of its own, because with several
# corners loaded every model gets the slow clock-to-output.
# $(1) partition database, $(2) abstract folder
abstract_pdaf_engine = env PARTITION_ODB=$(CURDIR)/$(1) \
  PARTITION_SDC=$(CURDIR)/constraints/pdaf_corr.sdc ABSTRACT_DIR=$(CURDIR)/$(2) \
  $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pdaf_corr/config.mk WORK_HOME=$(CURDIR)/$(2)/work \
  PROJECT_ROOT=$(CURDIR) NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(CURDIR)/flow/pdaf_engine/abstract.tcl

build/pdaf_engine/keys/abstract_place.key: FORCE build/pdaf_corr/stamps/place
	@flow/make/stamp.sh $@ '$(PDAF_CORR_PLACED) $(STAMP_SETTINGS)' $(PDAF_CORR_PLACED) constraints/pdaf_corr.sdc \
	  flow/pdaf_corr/config.mk flow/pdaf_engine/abstract.tcl flow/lib/early_outputs.tcl

build/pdaf_engine/stamps/abstract_place: build/pdaf_engine/keys/abstract_place.key
	@for corner in WC BC TC; do flow/make/run_stage.sh build/pdaf_engine abstract_place_$$corner \
	  $(call abstract_pdaf_engine,$(PDAF_CORR_PLACED),build/pdaf_engine/abstract_place) CORNER=$$corner \
	  RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; done
	@mkdir -p $(@D)
	@cp $< $@

build/pdaf_engine/keys/abstract.key: FORCE build/pdaf_corr/stamps/gds
	@flow/make/stamp.sh $@ '$(PDAF_CORR_FINAL) $(STAMP_SETTINGS)' $(PDAF_CORR_FINAL) constraints/pdaf_corr.sdc \
	  flow/pdaf_corr/config.mk flow/pdaf_engine/abstract.tcl flow/lib/early_outputs.tcl

build/pdaf_engine/stamps/abstract: build/pdaf_engine/keys/abstract.key
	@flow/make/run_stage.sh build/pdaf_engine abstract_slow \
	  $(call abstract_pdaf_engine,$(PDAF_CORR_FINAL),build/pdaf_engine/abstract) CORNER=WC RUN_LOG_NAME_STEM=abstract_WC
	@flow/make/run_stage.sh build/pdaf_engine abstract_fast \
	  $(call abstract_pdaf_engine,$(PDAF_CORR_FINAL),build/pdaf_engine/abstract) CORNER=BC RUN_LOG_NAME_STEM=abstract_BC
	@mkdir -p $(@D)
	@cp $< $@

# Views of the signed-off partition, after its routed ECO, for the top's
# sign-off. The ECO adds delay cells on data paths and leaves the clock tree
# as it was, so the top's tree and routing stay on the views above.
PDAF_CORR_SIGNOFF := build/pdaf_corr/results/asap7/pdaf_corr/eco/6_final.odb

build/pdaf_engine/keys/abstract_signoff.key: FORCE build/pdaf_corr/stamps/eco
	@flow/make/stamp.sh $@ '$(PDAF_CORR_SIGNOFF) $(STAMP_SETTINGS)' $(PDAF_CORR_SIGNOFF) constraints/pdaf_corr.sdc \
	  flow/pdaf_corr/config.mk flow/pdaf_engine/abstract.tcl flow/lib/early_outputs.tcl

build/pdaf_engine/stamps/abstract_signoff: build/pdaf_engine/keys/abstract_signoff.key
	@for corner in WC BC TC; do flow/make/run_stage.sh build/pdaf_engine abstract_signoff_$$corner \
	  $(call abstract_pdaf_engine,$(PDAF_CORR_SIGNOFF),build/pdaf_engine/abstract_signoff) CORNER=$$corner \
	  RUN_LOG_NAME_STEM=abstract_signoff_$$corner || exit 1; done
	@mkdir -p $(@D)
	@cp $< $@

.PHONY: pdaf_engine-abstract-signoff
pdaf_engine-abstract-signoff: build/pdaf_engine/stamps/abstract_signoff

# The top's routed ECO reads the partition's views after its own ECO, like
# sign-off, since the partition's ECO moves the timing of its port paths.
# Upsizing the top's drivers of slow partition pins (ECO_PIN_SLEW_MASTERS)
# does not stand in for repeaters, since those nets are long resistive
# wires. The repeaters (flow/pdaf_engine/eco_pin_buffers.tcl, with
# PDAF_ENGINE_PIN_REPEATERS = 1) span 110 um at most, keep clear of the clock
# drivers, so that the router leaves the clock trunk wires alone, and give a
# weaker driver of such a net ECO_PIN_REPEATER_DRIVER. In the top's own view
# they only add delay, because the partition's timing view gives its inputs
# a setup time that does not grow with the edge. The step stays off, since the
# ECO's detailed route after it does not clear the M1 and M2 spacing
# violations that the new cells bring.
PDAF_ENGINE_PIN_REPEATERS ?= 0
# The upsizing does run for drivers whose partition pin is over 280 ps at
# SS, within the view's 320 ps limit. It takes inverters too, which the
# slew step, buffers only, and repair_design can leave over that limit.
# The top's own ECO steps (flow/pdaf_engine/eco_level.tcl): a buffer beside
# each partition output pin with an edge over 110 ps at SS that drives top
# cells on a path with less than 200 ps of setup slack
# (flow/pdaf_engine/eco_pin_outputs.tcl: the partitions' scan_out[3], which
# a hold delay cell drives), and the pin repeaters where switched on.
pdaf_engine_ECO_VARS := PARTITION_ABSTRACT=$(CURDIR)/build/pdaf_engine/abstract_signoff \
  ADDITIONAL_GDS=$(CURDIR)/build/pdaf_corr/results/asap7/pdaf_corr/eco/6_final.gds \
  ECO_PIN_SLEW_MASTERS=pdaf_corr ECO_PIN_SLEW=280 \
  ECO_LEVEL_TCL=$(CURDIR)/flow/pdaf_engine/eco_level.tcl ECO_PIN_OUT_SLEW=110 \
  ECO_PIN_OUT_SLACK=200 ECO_PIN_OUT_CELL=BUFx4_ASAP7_75t_SL \
  ECO_PIN_OUT_GAP=3 ECO_PIN_OUT_KEEPOUT=2 ECO_SLEW_LIMIT=300
pdaf_engine_ECO_KEYS := build/pdaf_engine/keys/abstract_signoff.key flow/pdaf_engine/eco_level.tcl \
  flow/pdaf_engine/eco_pin_outputs.tcl flow/pdaf_engine/eco_pin_buffers.tcl
ifeq ($(PDAF_ENGINE_PIN_REPEATERS),1)
pdaf_engine_ECO_VARS += ECO_PIN_BUFFER_MASTERS=pdaf_corr \
  ECO_PIN_BUFFER_SLEW=100 ECO_PIN_REPEATER_SPAN=110 ECO_PIN_REPEATER_CELL=BUFx4_ASAP7_75t_L \
  ECO_PIN_REPEATER_DRIVER=BUFx4_ASAP7_75t_L \
  ECO_PIN_REPEATER_GAP=4 ECO_PIN_REPEATER_CORNER=horizontal ECO_PIN_CLOCK_KEEPOUT=5 \
  ECO_PIN_BUFFER_SKIP="clk ring_clk"
endif
pdaf_engine_ECO_STAMPS := build/pdaf_engine/stamps/abstract_signoff
$(eval $(call block_eco,pdaf_engine))

# Typical view for sign-off only, as the flow runs at the slow and fast corners
build/pdaf_engine/stamps/abstract_typical: build/pdaf_engine/keys/abstract.key build/pdaf_engine/stamps/abstract
	@flow/make/run_stage.sh build/pdaf_engine abstract_typical \
	  $(call abstract_pdaf_engine,$(PDAF_CORR_FINAL),build/pdaf_engine/abstract) CORNER=TC RUN_LOG_NAME_STEM=abstract_TC
	@mkdir -p $(@D)
	@cp $< $@

.PHONY: pdaf_engine-abstract
pdaf_engine-abstract: build/pdaf_engine/stamps/abstract build/pdaf_engine/stamps/abstract_typical

# Stages from synthesis to the placed report, each restarted by its inputs
$(eval $(call block_stage,pdaf_engine,synth,abstract_place,$(pdaf_engine_SOURCES) constraints/pdaf_engine.sdc \
  flow/pdaf_engine/config.mk flow/pdaf_engine/synth.mk,do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call block_stage,pdaf_engine,floorplan,synth,flow/pdaf_engine/floorplan.mk flow/pdaf_engine/pins.tcl \
  flow/lib/floorplan.tcl flow/lib/scan_swap.tcl,do-2_1_floorplan))
$(eval $(call block_stage,pdaf_engine,macros,floorplan,flow/pdaf_engine/macros.tcl,do-2_2_floorplan_macro))
$(eval $(call block_stage,pdaf_engine,tapcell,macros,,do-2_3_floorplan_tapcell))
$(eval $(call block_stage,pdaf_engine,pdn,tapcell,flow/pdaf_engine/pdn.tcl flow/lib/pdn.tcl,do-2_4_floorplan_pdn \
  do-2_floorplan do-2_floorplan.sdc))
$(eval $(call block_stage,pdaf_engine,global_place,pdn,flow/pdaf_engine/place.mk flow/lib/global_connect.tcl \
  flow/lib/post_global_place.tcl flow/lib/scan_stitch.tcl,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call block_stage,pdaf_engine,place,global_place,,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call block_stage,pdaf_engine,place_report,place,flow/pdaf_engine/report_place.tcl flow/lib/report_place.tcl \
  flow/lib/timing.tcl,run RUN_SCRIPT=$(CURDIR)/flow/pdaf_engine/report_place.tcl RUN_LOG_NAME_STEM=3_report))

$(eval $(call block_stage,pdaf_engine,cts,place,flow/pdaf_engine/cts.mk flow/lib/pre_cts.tcl flow/lib/post_cts.tcl flow/lib/clock_slew.tcl \
  flow/pdaf_engine/pre_cts.tcl flow/pdaf_engine/post_cts.tcl flow/pdaf_engine/clock_trunk.tcl \
  flow/pdaf_engine/clock_balance.tcl flow/pdaf_engine/far_sinks.tcl build/pdaf_engine/keys/abstract.key,do-4_1_cts do-4_cts))

# The tree and every later stage read the finished partition's views
build/pdaf_engine/keys/cts.key: build/pdaf_engine/keys/abstract.key
build/pdaf_engine/stamps/cts: build/pdaf_engine/stamps/abstract
$(eval $(call block_stage,pdaf_engine,grt,cts,flow/pdaf_engine/route.mk flow/lib/constraints_after_cts.tcl flow/pdaf_engine/grt_parasitics.tcl \
  flow/lib/hold_fix.tcl,do-5_1_grt))
$(eval $(call block_stage,pdaf_engine,route,grt,,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call block_stage,pdaf_engine,final,route,flow/pdaf_engine/layer_rc.tcl flow/pdaf_engine/final_report.tcl flow/lib/net_names.tcl,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))
# The layout merges the signed-off partition's, after its ECO
$(eval $(call block_stage,pdaf_engine,gds,final,build/pdaf_corr/stamps/eco,\
  ADDITIONAL_GDS=$(CURDIR)/build/pdaf_corr/results/asap7/pdaf_corr/eco/6_final.gds do-gds))
# The stamp is an input of the key, so it is made first
build/pdaf_engine/keys/gds.key: build/pdaf_corr/stamps/eco

# Top to GDS
.PHONY: pdaf_engine
pdaf_engine: pdaf_engine-gds

# Flow checks before routing, on the library's script
.PHONY: pdaf_engine-ci-checks
pdaf_engine-ci-checks: build/pdaf_engine/stamps/global_place
	@flow/make/run_stage.sh build/pdaf_engine ci_checks $(ORFS_pdaf_engine) run RUN_SCRIPT=$(CURDIR)/flow/lib/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_checks CHECK_ODB=$(CURDIR)/$(pdaf_engine_RESULTS)/3_3_place_gp.odb \
	  CHECK_SDC=$(CURDIR)/constraints/pdaf_engine.sdc

.PHONY: pdaf_engine-clean
pdaf_engine-clean:
	rm -rf build/pdaf_engine

# Picture of the routed top after its ECO, the partitions drawn as their abstracts
build/pdaf_engine/pdaf_engine_routed.png: flow/lib/layout_image.py FORCE
	@klayout -zz -r flow/lib/layout_image.py -rd def_file=$(pdaf_engine_ECO_RESULTS)/6_final.def \
	  -rd lefs="$(LAYOUT_LEFS) $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeram7_256x32.lef \
	  $(ASAP7_LEF)/fakeram7_128x64.lef $(CURDIR)/build/pdaf_engine/abstract/pdaf_corr.lef" \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd size=2000x1000 -rd png=$@ \
	  > build/pdaf_engine/stage_logs/routed_image.log 2>&1

.PHONY: pdaf_engine-routed-image
pdaf_engine-routed-image: build/pdaf_engine/pdaf_engine_routed.png
