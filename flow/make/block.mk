# Block flow on the ORFS engine, restarted by content

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8

# DFFHQx4 has no scan twin, and the platform overwrites a setting in the
# design's configuration, so the list goes on the command line. The weak xp
# cells stay barred as the platform has them, except the HB delay cells,
# which serve hold repair with a fraction of the buffers.
DONT_USE_CELLS := *x1p*_ASAP7* A*xp*_ASAP7* HAxp5_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ECO on the routed database: delay cell and margins of the repair, and the
# router's iteration limit
ECO_SETTINGS := ECO_HOLD_CELL=HB1xp67_ASAP7_75t_R ECO_HOLD_MARGIN=5 ECO_HOLD_PASSES=4 ECO_HOLD_SETUP_KEEP=10 ECO_HOLD_CELL_COST=35 \
  ECO_HOLD_SMALL_CELL=BUFx2_ASAP7_75t_SL ECO_HOLD_SMALL_COST=20 ECO_SETUP_MARGIN=5 \
  ECO_NEIGHBOUR_SITES=4 ECO_PAD_SITES=1 ECO_ROUTE_ITERATIONS=64 ECO_TRIM_COST=12 \
  ECO_MEMORY_LEAD=40 ECO_MEMORY_LEAD_SPAN=4 ECO_MEMORY_DELAY_CELL=BUFx6f_ASAP7_75t_L

# Settings outside the design's files that every stage key holds
STAMP_SETTINGS = $(FLOW_HOME) $(NUM_CORES) $(DONT_USE_CELLS)

# Views for layout pictures
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(ASAP7_LEF)/fakeram7_64x256.lef

.PHONY: FORCE
FORCE:

# $(1) block, $(2) stage, $(3) previous stage, $(4) input files, $(5) ORFS targets
define block_stage
build/$(1)/keys/$(2).key: $(if $(3),build/$(1)/keys/$(3).key) FORCE
	@flow/make/stamp.sh $$@ '$(5) $$(STAMP_SETTINGS)' $(if $(3),build/$(1)/keys/$(3).key) $(4)

build/$(1)/stamps/$(2): build/$(1)/keys/$(2).key $(if $(3),build/$(1)/stamps/$(3))
	@flow/make/run_stage.sh build/$(1) $(2) $$(ORFS_$(1)) $(5)
	@mkdir -p $$(@D)
	@cp $$< $$@

.PHONY: $(1)-$(2)
$(1)-$(2): build/$(1)/stamps/$(2)
endef

# ECO on the routed block, as the flow variant eco: one pass at SS for setup
# and slew, one at FF for hold, a Vt trim of buffers at FF without routing,
# and a check at SS, each with that corner alone. The routed database, its SDC and its SPEF go in, and the final
# report and the GDS then write 6_final.{odb,def,v,spef,sdc,gds} there.
# $(1) block
define block_eco
$(1)_ECO_RESULTS := build/$(1)/results/asap7/$(1)/eco
ORFS_ECO_$(1) = $$(ORFS_$(1)) FLOW_VARIANT=eco run RUN_SCRIPT=$$(CURDIR)/flow/lib/eco.tcl $$(ECO_SETTINGS) $$($(1)_ECO_VARS)

build/$(1)/keys/eco.key: build/$(1)/keys/gds.key $$($(1)_ECO_KEYS) FORCE
	@flow/make/stamp.sh $$@ '$$(ECO_SETTINGS) $$($(1)_ECO_VARS) $$(STAMP_SETTINGS)' build/$(1)/keys/gds.key \
	  $$($(1)_ECO_KEYS) flow/lib/eco.tcl flow/lib/eco_trim.tcl flow/lib/memory_lead.tcl flow/lib/clock_slew.tcl flow/make/eco_pass.sh

build/$(1)/stamps/eco: build/$(1)/keys/eco.key build/$(1)/stamps/gds $$($(1)_ECO_STAMPS)
	@rm -rf $$($(1)_ECO_RESULTS)
	@mkdir -p $$($(1)_ECO_RESULTS)
	@for extension in odb sdc spef; do cp $$($(1)_RESULTS)/6_final.$$$$extension $$($(1)_ECO_RESULTS)/eco_input.$$$$extension; done
	@cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_ECO_RESULTS)/5_route.sdc
	@flow/make/eco_pass.sh $$($(1)_ECO_RESULTS)/eco_slow_reroute.txt flow/make/run_stage.sh build/$(1) eco_setup $$(ORFS_ECO_$(1)) CORNERS=slow ECO_CORNER=slow \
	  ECO_INPUT=eco_input ECO_OUTPUT=eco_setup RUN_LOG_NAME_STEM=6_eco_setup
	@flow/make/eco_pass.sh $$($(1)_ECO_RESULTS)/eco_fast_reroute.txt flow/make/run_stage.sh build/$(1) eco_hold $$(ORFS_ECO_$(1)) CORNERS=fast ECO_CORNER=fast \
	  ECO_INPUT=eco_setup ECO_OUTPUT=6_1_fill RUN_LOG_NAME_STEM=6_eco_hold
	@flow/make/run_stage.sh build/$(1) eco_trim $$(ORFS_ECO_$(1)) RUN_SCRIPT=$$(CURDIR)/flow/lib/eco_trim.tcl CORNERS=fast \
	  ECO_INPUT=6_1_fill ECO_OUTPUT=6_1_fill RUN_LOG_NAME_STEM=6_eco_trim
	@flow/make/run_stage.sh build/$(1) eco_check $$(ORFS_ECO_$(1)) CORNERS=slow ECO_CORNER=slow ECO_CHECK=1 \
	  ECO_INPUT=6_1_fill ECO_OUTPUT=6_1_fill RUN_LOG_NAME_STEM=6_eco_check
	@flow/make/run_stage.sh build/$(1) eco_final $$(ORFS_$(1)) $$($(1)_ECO_VARS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	@flow/make/run_stage.sh build/$(1) eco_gds $$(ORFS_$(1)) $$($(1)_ECO_VARS) FLOW_VARIANT=eco do-gds
	@for extension in odb gds v spef sdc def; do test -s $$($(1)_ECO_RESULTS)/6_final.$$$$extension || \
	  { echo "eco: 6_final.$$$$extension missing"; exit 1; }; done
	@mkdir -p $$(@D)
	@cp $$< $$@

.PHONY: $(1)-eco
$(1)-eco: build/$(1)/stamps/eco
endef

# $(1) block
define block_flow
$(1)_SOURCES ?= $$(shell flow/make/sources.py $(1))
$(1)_RESULTS := build/$(1)/results/asap7/$(1)/base

# The ORFS targets of one stage must run in order, so a caller's -j stops here
ORFS_$(1) = $$(MAKE) -j1 --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$(CURDIR)/build/$(1) \
  PROJECT_ROOT=$$(CURDIR) NUM_CORES=$$(NUM_CORES) \
  BLOCK_SOURCES="$$(addprefix $$(CURDIR)/,$$($(1)_SOURCES))" DONT_USE_CELLS="$$(DONT_USE_CELLS)"

$$(eval $$(call block_stage,$(1),synth,,$$($(1)_SOURCES) constraints/$(1).sdc flow/$(1)/config.mk flow/$(1)/synth.mk,do-yosys-canonicalize do-yosys do-1_synth))
$$(eval $$(call block_stage,$(1),floorplan,synth,flow/$(1)/floorplan.mk flow/$(1)/pins.tcl flow/lib/floorplan.tcl flow/lib/scan_swap.tcl,do-2_1_floorplan))
$$(eval $$(call block_stage,$(1),macros,floorplan,flow/$(1)/macros.tcl flow/lib/floorplan.tcl,do-2_2_floorplan_macro))
$$(eval $$(call block_stage,$(1),tapcell,macros,,do-2_3_floorplan_tapcell))
$$(eval $$(call block_stage,$(1),pdn,tapcell,flow/$(1)/pdn.tcl flow/lib/pdn.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$$(eval $$(call block_stage,$(1),global_place,pdn,flow/$(1)/place.mk flow/lib/global_connect.tcl flow/lib/post_global_place.tcl flow/lib/scan_stitch.tcl,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$$(eval $$(call block_stage,$(1),place,global_place,,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))
$$(eval $$(call block_stage,$(1),place_report,place,flow/lib/report_place.tcl flow/lib/timing.tcl,run RUN_SCRIPT=flow/lib/report_place.tcl RUN_LOG_NAME_STEM=3_report))
$$(eval $$(call block_stage,$(1),cts,place,flow/$(1)/cts.mk flow/lib/pre_cts.tcl flow/lib/post_cts.tcl flow/lib/clock_slew.tcl,do-4_1_cts do-4_cts))
$$(eval $$(call block_stage,$(1),grt,cts,flow/$(1)/route.mk flow/lib/constraints_after_cts.tcl flow/lib/grt_parasitics.tcl flow/lib/hold_fix.tcl,do-5_1_grt))
$$(eval $$(call block_stage,$(1),route,grt,,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
# The final report also renames nets that share an instance's name
$$(eval $$(call block_stage,$(1),final,route,flow/$(1)/final_report.tcl flow/lib/net_names.tcl \
  flow/lib/constraints_after_cts.tcl,PRE_FINAL_REPORT_TCL=$$(CURDIR)/flow/$(1)/final_report.tcl do-6_1_fill do-6_1_fill.sdc \
  do-6_final.sdc do-6_report))
$$(eval $$(call block_stage,$(1),gds,final,,do-gds))

$$(eval $$(call block_eco,$(1)))

# Checks of the placed block
.PHONY: $(1)-ci-checks
$(1)-ci-checks: build/$(1)/stamps/global_place
	@flow/make/run_stage.sh build/$(1) ci_checks $$(ORFS_$(1)) run RUN_SCRIPT=flow/lib/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_checks CHECK_ODB=$$(CURDIR)/$$(or $$(CHECK_ODB),$$($(1)_RESULTS)/3_3_place_gp.odb) \
	  CHECK_SDC=$$(CURDIR)/$$(or $$(CHECK_SDC),constraints/$(1).sdc)

.PHONY: $(1)-check-floorplan
$(1)-check-floorplan: build/$(1)/stamps/global_place
	@flow/make/run_stage.sh build/$(1) check_floorplan openroad -exit -no_splash -python scripts/check_floorplan.py \
	  --block $(1) --odb $$(or $$(CHECK_ODB),$$($(1)_RESULTS)/3_3_place_gp.odb)

# Early sign-off of the constraints and taps on the global placement
.PHONY: $(1)-early
$(1)-early: build/$(1)/stamps/global_place
	@flow/make/run_stage.sh build/$(1) early signoff run signoff/$(1).toml --early $$($(1)_RESULTS)/3_3_place_gp.odb

# Picture of the placed block
build/$(1)/$(1)_placed.png: build/$(1)/stamps/place flow/lib/layout_image.py
	@DEF_ODB=$$($(1)_RESULTS)/3_place.odb DEF_FILE=build/$(1)/$(1)_placed.def \
	  openroad -exit -no_splash flow/lib/write_def.tcl > build/$(1)/stage_logs/image.log 2>&1
	@klayout -zz -r flow/lib/layout_image.py -rd def_file=build/$(1)/$(1)_placed.def \
	  -rd lefs="$$(LAYOUT_LEFS)" -rd lyp=$$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$$@ >> build/$(1)/stage_logs/image.log 2>&1
	@echo "Picture in $$@"

.PHONY: $(1)-image
$(1)-image: build/$(1)/$(1)_placed.png

# Picture of the routed block, after the ECO when there is one
build/$(1)/$(1)_routed.png: flow/lib/layout_image.py FORCE
	@klayout -zz -r flow/lib/layout_image.py -rd def_file=$$(or $$(IMAGE_DEF),$$($(1)_RESULTS)/6_final.def) \
	  -rd lefs="$$(LAYOUT_LEFS) $$(IMAGE_LEFS)" -rd lyp=$$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd size=$$(or $$(IMAGE_SIZE),1200x1800) -rd png=$$@ > build/$(1)/stage_logs/routed_image.log 2>&1

.PHONY: $(1)-routed-image
$(1)-routed-image: build/$(1)/$(1)_routed.png

.PHONY: $(1)-clean
$(1)-clean:
	rm -rf build/$(1)
endef

