# Natrolite-SNE implementation

DESIGN := natrolite_sne
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD_DIR := $(CURDIR)/build/$(DESIGN)
STAMP_DIR := $(BUILD_DIR)/stamps

# Run a stage of the stock flow with the project's settings
# The kit's configuration overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, so it is kept out of synthesis.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD_DIR) \
  FLOW_VARIANT=$(1) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(2)
RESULTS = $(BUILD_DIR)/results/asap7/$(DESIGN)/$(1)

# Inputs of each stage
SYNTH_FILES = $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) flow/synth.tcl flow/abc_map.script
SYNTH_VARIABLES = VERILOG_FILES SDC_FILE VERILOG_TOP_PARAMS SYNTH_HDL_FRONTEND CORNER SYNTH_SCRIPT \
  ASAP7_USE_VT ADDER_MAP_FILE SYNTH_ARGS ABC_AREA ABC_CLOCK_PERIOD_IN_PS DONT_USE_CELLS \
  LIB_FILES ADDITIONAL_LEFS
FLOORPLAN_FILES = flow/outline.py flow/layout.tcl flow/pins.tcl flow/floorplan.tcl \
  flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_pads.tcl flow/pdn_mesh.tcl flow/parasitics.tcl
FLOORPLAN_VARIABLES = DIE_AREA CORE_AREA NOTCH_AREA CORNERS SLOW_LIB_FILES FAST_LIB_FILES \
  MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  TAPCELL_TCL REMOVE_ABC_BUFFERS
PLACE_FILES = flow/scan_stitch.tcl flow/place_repair.tcl flow/parasitics.tcl
PLACE_VARIABLES = PLACE_DENSITY PLACE_REPAIR_TIMING NATROLITE_PLACE_SETUP_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT \
  GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN CELL_PAD_IN_SITES_GLOBAL_PLACEMENT \
  CELL_PAD_IN_SITES_DETAIL_PLACEMENT CORNERS
CTS_FILES = flow/cts_repair.tcl flow/parasitics.tcl constraints/natrolite_sne_func.sdc
CTS_VARIABLES = SKIP_CTS_REPAIR_TIMING NATROLITE_SETUP_MOVES NATROLITE_CFG_CLOCK_LEAD HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT \
  CTS_BUF_LIST CTS_BUF_DISTANCE CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_ARGS
ROUTE_FILES = flow/parasitics.tcl flow/grt_repair.tcl constraints/natrolite_sne_func.sdc
ROUTE_VARIABLES = MIN_ROUTING_LAYER MAX_ROUTING_LAYER SKIP_INCREMENTAL_REPAIR \
  POST_GLOBAL_ROUTE_TCL NATROLITE_GRT_HOLD_EXTRA HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
  DETAILED_ROUTE_END_ITERATION GLOBAL_ROUTE_ARGS ROUTING_LAYER_ADJUSTMENT FILL_CELLS
ECO_FILES = flow/eco.tcl flow/parasitics.tcl constraints/natrolite_sne_func.sdc
ECO_VARIABLES = NATROLITE_ECO_SETUP_MARGIN NATROLITE_ECO_HOLD_MARGIN NATROLITE_ECO_SETUP_MOVES \
  DETAILED_ROUTE_END_ITERATION DONT_USE_CELLS FILL_CELLS
FINAL_FILES = flow/final_report.tcl
FINAL_VARIABLES = GDS_ALLOW_EMPTY USE_FILL PWR_NETS_VOLTAGES GND_NETS_VOLTAGES

.PHONY: synth floorplan place ci-place cts route eco final signoff scan-enable-report at-speed-report hold-classes clock-arrival eco-rerouted-faults views image map clean \
  eco-tree eco-synth eco-cones eco-field eco-field-check eco-final eco-views FORCE
FORCE:

synth: $(BUILD_DIR)/synth.odb
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/placed.odb
ci-place: $(BUILD_DIR)/ci/placed.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/routed.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.gds
image: $(BUILD_DIR)/placed.png
map: $(BUILD_DIR)/placed_map.png

# Record the content of a stage's inputs
# The record is rewritten only when the content differs, so a stage reruns on a
# change of content and never on a bare change of time stamp.
# $(1) stage, $(2) flow variant, $(3) extra variable settings
define record_inputs
$(STAMP_DIR)/$(1).inputs: FORCE
	@mkdir -p $(STAMP_DIR)
	@{ $(call ORFS,$(2),$(3) $(addprefix print-,$($(4)_VARIABLES))); \
	   sha256sum $($(4)_FILES); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $(1) changed"; fi
endef

$(eval $(call record_inputs,synth,base,,SYNTH))
$(eval $(call record_inputs,floorplan,base,,FLOORPLAN))
$(eval $(call record_inputs,place,base,,PLACE))
$(eval $(call record_inputs,ci-place,ci,PLACE_REPAIR_TIMING=0,PLACE))
$(eval $(call record_inputs,cts,base,,CTS))
$(eval $(call record_inputs,route,base,,ROUTE))
$(eval $(call record_inputs,eco,base,,ECO))
$(eval $(call record_inputs,final,base,,FINAL))

# Synthesize
$(BUILD_DIR)/synth.odb: $(STAMP_DIR)/synth.inputs
	@echo "Synthesis of $(DESIGN)"
	$(call ORFS,base,clean_synth)
	$(call ORFS,base,do-yosys-canonicalize)
	$(call ORFS,base,do-yosys)
	$(call ORFS,base,do-1_synth)
	cp $(call RESULTS,base)/1_synth.odb $@

# Floorplan, banks, pins, scan flops and power grid
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.odb $(STAMP_DIR)/floorplan.inputs
	@echo "Floorplan of $(DESIGN)"
	$(call ORFS,base,do-floorplan)
	cp $(call RESULTS,base)/2_floorplan.odb $@

# Global placement, scan chains, repair and detailed placement
$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/floorplan.odb $(STAMP_DIR)/place.inputs
	@echo "Placement of $(DESIGN)"
	$(call ORFS,base,do-place)
	cp $(call RESULTS,base)/3_place.odb $@

# Clock trees, then setup and hold repair with the constraints read again
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb $(STAMP_DIR)/cts.inputs
	@echo "Clock trees of $(DESIGN)"
	$(call ORFS,base,clean_cts)
	$(call ORFS,base,do-cts)
	cp $(call RESULTS,base)/4_cts.odb $@

# Global and detailed routing and filler cells
$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/cts.odb $(STAMP_DIR)/route.inputs
	@echo "Routing of $(DESIGN)"
	$(call ORFS,base,clean_route)
	$(call ORFS,base,do-route)
	cp $(call RESULTS,base)/5_route.odb $@

# ECO on the routed database
# The routed database is kept as 5_route_pre_eco.odb, and the ECO writes the
# flow's 5_route.odb, which the final stage reads. Each step of flow/eco.tcl
# runs in a session of its own; detailed routing gets up to four sessions,
# each stripping the cells that the one before found without pin access. The
# repaired database goes on only when the route step judged it better.
ECO_SESSION = bash -o pipefail -c 'cd $(FLOW_HOME) && source $(BUILD_DIR)/objects/asap7/$(DESIGN)/base/vars.sh && \
  NATROLITE_ECO_STEP=$(1) openroad -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/flow/eco.tcl 2>&1 | \
  tee -a $(BUILD_DIR)/logs/asap7/$(DESIGN)/base/5_4_eco.log'
ECO_OUTCOME = $$(cat $(call RESULTS,base)/5_eco_step.txt)
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/routed.odb $(STAMP_DIR)/eco.inputs
	@echo "ECO of $(DESIGN)"
	$(call ORFS,base,vars)
	cp $(BUILD_DIR)/routed.odb $(call RESULTS,base)/5_route_pre_eco.odb
	rm -f $(call RESULTS,base)/5_eco_step.txt $(call RESULTS,base)/5_eco_strip.txt \
	  $(call RESULTS,base)/5_eco_before.txt $(BUILD_DIR)/logs/asap7/$(DESIGN)/base/5_4_eco.log
	$(call ECO_SESSION,time)
	if [ "$(ECO_OUTCOME)" = repair ]; then \
	  $(call ECO_SESSION,repair); \
	  for attempt in 1 2 3 4; do \
	    [ "$(ECO_OUTCOME)" = route ] || [ "$(ECO_OUTCOME)" = retry ] || break; \
	    $(call ECO_SESSION,route) || break; \
	  done; \
	fi; \
	if [ "$(ECO_OUTCOME)" = better ]; then \
	  echo "ECO: the repaired database goes on" | tee -a $(BUILD_DIR)/logs/asap7/$(DESIGN)/base/5_4_eco.log; \
	else \
	  echo "ECO: the routed database goes on without a repair (outcome: $(ECO_OUTCOME))" | \
	    tee -a $(BUILD_DIR)/logs/asap7/$(DESIGN)/base/5_4_eco.log; \
	  cp $(BUILD_DIR)/routed.odb $(call RESULTS,base)/5_route.odb; \
	fi
	cp $(call RESULTS,base)/5_route.odb $@

# Release 1.2 field ECO on release 1.1's final database
# The patched RTL's synthesis is eco/1_2_yosys.v. flow/eco_plan.py finds the
# registers whose next state changed and writes their cones, and each step of
# flow/eco_field.tcl runs in a session of its own and writes its database to
# the eco variant, so that the base results stay as they are. The steps end
# at the global routes: the detailed route follows on eco_grt.odb.
ECO_FIELD_START ?= $(call RESULTS,base)
ECO_FIELD_DIR := $(call RESULTS,eco)
ECO_FIELD_LOGS := $(BUILD_DIR)/logs/asap7/$(DESIGN)/eco
ECO_FIELD_SESSION = bash -o pipefail -c 'cd $(FLOW_HOME) && source $(BUILD_DIR)/objects/asap7/$(DESIGN)/eco/vars.sh && \
  NATROLITE_ECO_FIELD_STEP=$(1) NATROLITE_ECO_PLAN=$(ECO_FIELD_DIR)/eco_plan.tcl \
  openroad -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/flow/eco_field.tcl 2>&1 | \
  tee $(ECO_FIELD_LOGS)/eco_field_$(1).log'

eco-field: $(ECO_FIELD_DIR)/eco_grt.odb

$(ECO_FIELD_DIR)/eco_plan.tcl: $(ECO_FIELD_START)/1_2_yosys.v $(ECO_FIELD_DIR)/1_2_yosys.v $(ECO_FIELD_START)/6_final.v \
    flow/eco_plan.py
	mkdir -p $(ECO_FIELD_LOGS)
	rm -f $@
	bash -o pipefail -c 'python3 flow/eco_plan.py $(ECO_FIELD_START)/1_2_yosys.v $(ECO_FIELD_DIR)/1_2_yosys.v \
	  --layout $(ECO_FIELD_START)/6_final.v --plan $@ --liberty "$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*" | \
	  tee $(ECO_FIELD_LOGS)/eco_plan.log'

$(ECO_FIELD_DIR)/eco_patch.odb: $(ECO_FIELD_DIR)/eco_plan.tcl $(ECO_FIELD_START)/6_final.odb flow/eco_field.tcl
	$(call ORFS,eco,vars)
	mkdir -p $(ECO_FIELD_LOGS) $(BUILD_DIR)/reports/asap7/$(DESIGN)/eco
	rm -f $@ $(ECO_FIELD_DIR)/eco_place.odb $(ECO_FIELD_DIR)/eco_grt.odb
	cp $(ECO_FIELD_START)/6_final.odb $(ECO_FIELD_DIR)/eco_start.odb
	cp $(ECO_FIELD_START)/6_final.sdc $(ECO_FIELD_DIR)/eco_start.sdc
	$(call ECO_FIELD_SESSION,patch)

$(ECO_FIELD_DIR)/eco_place.odb: $(ECO_FIELD_DIR)/eco_patch.odb
	rm -f $@
	$(call ECO_FIELD_SESSION,place)

$(ECO_FIELD_DIR)/eco_grt.odb: $(ECO_FIELD_DIR)/eco_place.odb
	rm -f $@
	$(call ECO_FIELD_SESSION,route)

# Inputs that other stages build
$(call RESULTS,base)/1_2_yosys.v: $(BUILD_DIR)/synth.odb ;
$(call RESULTS,base)/6_final.odb: $(BUILD_DIR)/final.gds ;
$(call RESULTS,base)/6_final.v: $(BUILD_DIR)/final.gds ;
$(call RESULTS,eco)/1_2_yosys.v: $(BUILD_DIR)/eco/synth.odb ;

# Route the ECO in detail, fill, report and write its GDS
# flow/eco_route.tcl has three routes, each a session that writes its own
# database. The held route keeps every clock and port net's wire; the repair
# route on its database mends what the router sees as a violation with those
# nets regular again. That route is taken when the router's report has no
# violation and flow/eco_rerouted.py finds no clock trunk or clock port net
# rerouted and no pin changed without a reason in the ledger. Otherwise the
# free route from the global routes is judged the same way, and taken if it
# passes. The judgement of each route is in its own log.
ECO_ROUTE_SESSION = rm -f $(ECO_ROUTE_REPORTS)/5_eco_route_$(1)_drc.rpt && bash -o pipefail -c 'cd $(FLOW_HOME) && source $(BUILD_DIR)/objects/asap7/$(DESIGN)/eco/vars.sh && \
  NATROLITE_ECO_ROUTE_STEP=$(1) NATROLITE_ECO_ROUTE_LOG=$(ECO_FIELD_LOGS)/eco_route_$(1).log \
  openroad -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/flow/eco_route.tcl 2>&1 | \
  tee $(ECO_FIELD_LOGS)/eco_route_$(1).log'
ECO_ROUTE_REPORTS = $(BUILD_DIR)/reports/asap7/$(DESIGN)/eco
# A route passes with an empty violation report and eco_rerouted's PASS
ECO_ROUTE_JUDGE = bash -o pipefail -c 'test -f $(ECO_ROUTE_REPORTS)/5_eco_route_$(1)_drc.rpt && \
  violations=$$(grep -c "violation type" $(ECO_ROUTE_REPORTS)/5_eco_route_$(1)_drc.rpt); \
  echo "eco_route: the $(1) route leaves $$violations violations in the router report" | tee $(ECO_FIELD_LOGS)/eco_rerouted_$(1).log; \
  openroad -python -no_splash -exit flow/eco_rerouted.py $(ECO_FIELD_START)/6_final.odb $(ECO_FIELD_DIR)/5_route_$(1).odb \
    --ledger $(ECO_FIELD_DIR)/eco_field_ledger.txt 2>&1 | tee -a $(ECO_FIELD_LOGS)/eco_rerouted_$(1).log && \
  test "$$violations" -eq 0'
eco-final: $(ECO_FIELD_DIR)/6_final.gds

$(ECO_FIELD_DIR)/5_route_held.odb: $(ECO_FIELD_DIR)/eco_grt.odb flow/eco_route.tcl
	rm -f $@ $(ECO_FIELD_DIR)/5_route*.odb $(ECO_FIELD_DIR)/6_*
	cp $(ECO_FIELD_START)/6_final.sdc $(ECO_FIELD_DIR)/5_route.sdc
	$(call ECO_ROUTE_SESSION,held)

# The repair and free routes run from the recipe of 5_route.odb, since a
# route that stops must lead to the next one, not end make
$(ECO_FIELD_DIR)/5_route.odb: $(ECO_FIELD_DIR)/5_route_held.odb flow/eco_rerouted.py
	rm -f $@ $(ECO_FIELD_DIR)/5_route_repair.odb $(ECO_FIELD_DIR)/5_route_free.odb $(ECO_FIELD_DIR)/6_*
	rm -f $(ECO_FIELD_LOGS)/eco_route_taken.log
	if $(call ECO_ROUTE_SESSION,repair) && $(call ECO_ROUTE_JUDGE,repair); then \
	  echo "eco_route: the repair route is taken" | tee -a $(ECO_FIELD_LOGS)/eco_route_taken.log; \
	  cp $(ECO_FIELD_DIR)/5_route_repair.odb $@; \
	else \
	  echo "eco_route: the repair route stopped or failed its judgement; the free route follows" | \
	    tee -a $(ECO_FIELD_LOGS)/eco_route_taken.log; \
	  $(call ECO_ROUTE_SESSION,free) && $(call ECO_ROUTE_JUDGE,free) || { \
	    echo "eco_route: the free route stopped or failed its judgement too" | \
	    tee -a $(ECO_FIELD_LOGS)/eco_route_taken.log; exit 1; }; \
	  echo "eco_route: the free route is taken" | tee -a $(ECO_FIELD_LOGS)/eco_route_taken.log; \
	  cp $(ECO_FIELD_DIR)/5_route_free.odb $@; \
	fi

$(ECO_FIELD_DIR)/6_final.gds: $(ECO_FIELD_DIR)/5_route.odb
	$(call ORFS,eco,do-finish)
	$(call ORFS,eco,do-gds)

# Check the new flops and chain 7 in a netlist of eco_grt.odb, then check
# that the release's own netlist fails the same check
ECO_FIELD_CHECK := build/eco_field_check
ECO_FIELD_CHECK_ARGS = --patched $(ECO_FIELD_DIR)/1_2_yosys.v --released $(ECO_FIELD_START)/1_2_yosys.v \
  --released-layout $(ECO_FIELD_START)/6_final.v --chain 7 --work $(ECO_FIELD_CHECK)
eco-field-check: $(ECO_FIELD_DIR)/eco_grt.odb
	mkdir -p $(ECO_FIELD_CHECK)
	NETLIST_DB=$< NETLIST_FILE=$(ECO_FIELD_CHECK)/eco_grt.v openroad -no_splash -exit scripts/write_netlist.tcl
	python3 scripts/check_eco_field.py $(ECO_FIELD_CHECK)/eco_grt.v $(ECO_FIELD_CHECK_ARGS)
	if python3 scripts/check_eco_field.py $(ECO_FIELD_START)/6_final.v $(ECO_FIELD_CHECK_ARGS) \
	    > $(ECO_FIELD_CHECK)/release.log 2>&1; then \
	  echo "check_eco_field passed the release's netlist, which lacks the new flops"; exit 1; \
	fi
	grep -E "FAIL" $(ECO_FIELD_CHECK)/release.log
	@echo "check_eco_field fails on the release's netlist, as it should"

# Metal fill, final report and GDS
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/eco.odb $(STAMP_DIR)/final.inputs
	@echo "Final stage of $(DESIGN)"
	$(call ORFS,base,do-finish)
	$(call ORFS,base,do-gds)
	cp $(call RESULTS,base)/6_final.gds $@

# Hand-off views: GDS, abstract LEF, a Liberty view for each corner, netlist,
# SPEF and the SDC of both modes, checked at the end. Each Liberty view is
# written in a session of its own, because with both corners loaded the fast
# view takes the slow clock-to-output times. The func SDC handed over is the
# mode's constraints file, not the flow's 6_final.sdc, which leaves scan_en
# free. The models are timed from a copy of it without set_driving_cell,
# because write_timing_model would count the driving cell of the clock ports
# into every arc (25 ps), which the chip times again on its own side. The
# abstract obstructs every occupied layer over the bounding box, so its
# obstructions are clipped to the L.
VIEWS_DIR = $(BUILD_DIR)/$(if $(filter eco,$(VIEWS_VARIANT)),views_eco,views)
VIEWS_ENV = cd $(FLOW_HOME) && source $(BUILD_DIR)/objects/asap7/$(DESIGN)/$(VIEWS_VARIANT)/vars.sh
define write_views
	$(call ORFS,$(VIEWS_VARIANT),vars)
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/6_final.sdc
	cp $(addprefix $(call RESULTS,$(VIEWS_VARIANT))/,6_final.gds 6_final.v 6_final.spef) $(VIEWS_DIR)/
	cp constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc $(VIEWS_DIR)/
	awk '/^set_driving_cell/ || joined { joined = /\\$$/; next } { print }' \
	  constraints/$(DESIGN)_func.sdc > $(VIEWS_DIR)/$(DESIGN)_models.sdc
	for corner in slow fast; do \
	  bash -o pipefail -c "$(VIEWS_ENV) && CORNERS=$$corner VIEWS_SDC=$(VIEWS_DIR)/$(DESIGN)_models.sdc \
	    VIEWS_DIR=$(VIEWS_DIR) VIEWS_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	    openroad -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/flow/write_views.tcl 2>&1 | \
	    tee $(BUILD_DIR)/logs/asap7/$(DESIGN)/$(VIEWS_VARIANT)/7_views_$$corner.log" || exit 1; \
	done
	bash -c "$(VIEWS_ENV) && python3 $(CURDIR)/flow/clip_abstract.py $(VIEWS_DIR)/$(DESIGN)_box.lef \
	  $(VIEWS_DIR)/$(DESIGN).lef --steps \$$OUTLINE_STEPS"
	rm $(VIEWS_DIR)/$(DESIGN)_box.lef
	rm -f $(VIEWS_DIR)/scan_chains.txt
	python3 scripts/scan_chains.py $(VIEWS_DIR)/6_final.v --table $(VIEWS_DIR)/scan_chains.txt; chains=$$?; \
	  python3 scripts/check_views.py $(VIEWS_DIR) && exit $$chains
endef
views: VIEWS_VARIANT = base
views: $(BUILD_DIR)/final.gds
	$(write_views)
eco-views: VIEWS_VARIANT = eco
eco-views: $(call RESULTS,eco)/6_final.gds
	$(write_views)

# Judge release 1.1's layout and then the ECO's, record the figures and run
# the project's own checks on both (scripts/make_signoff.sh). make signoff
# exits 0 only when both releases give SIGNOFF PASS and both own-check runs pass.
signoff: $(BUILD_DIR)/final.gds
	MAKE="$(MAKE)" NUM_CORES=$(NUM_CORES) bash scripts/make_signoff.sh

# Time the scan enable tree of the final database with the SS parasitics of sign-off
scan-enable-report: ; FLOW_HOME=$(FLOW_HOME) openroad -no_splash -threads $(NUM_CORES) -exit scripts/scan_enable_report.tcl

# Time the pulse pairs of the at-speed tests on the final database at SS
at-speed-report: ; FLOW_HOME=$(FLOW_HOME) openroad -no_splash -threads $(NUM_CORES) -exit scripts/at_speed_report.tcl

# Hold slack by path class at one stage: HOLD_STAGE=cts, grt or final, and
# HOLD_VARIANT=eco for the ECO of release 1.2 (grt or final). HOLD_MODE=func
# or shift times a mode's own constraints instead of the flow's.
HOLD_STAGE ?= final
HOLD_VARIANT ?= base
HOLD_MODE ?= flow
hold-classes:
	bash -o pipefail -c 'cd $(FLOW_HOME) && source $(BUILD_DIR)/objects/asap7/$(DESIGN)/$(HOLD_VARIANT)/vars.sh && \
	  HOLD_STAGE=$(HOLD_STAGE) HOLD_VARIANT=$(HOLD_VARIANT) HOLD_MODE=$(HOLD_MODE) \
	  HOLD_SPEF_DIR=$(CURDIR)/build/signoff/$(DESIGN)$(if $(filter eco,$(HOLD_VARIANT)),_eco)/parasitics \
	  openroad -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/scripts/hold_classes.tcl'

# flow/eco_rerouted.py on the routed ECO and on three bad copies of it
eco-rerouted-faults: $(ECO_FIELD_DIR)/5_route.odb
	openroad -python -no_splash -exit scripts/eco_rerouted_faults.py $(ECO_FIELD_START)/6_final.odb $< \
	  --ledger $(ECO_FIELD_DIR)/eco_field_ledger.txt --work build/eco_rerouted_faults

# Clock arrival at the sinks of the clock leaves that the ECO route moved, on
# sign-off's extraction of release 1.1 and of the ECO at SS and FF. The nets
# are the leaves that flow/eco_rerouted.py lists for the route that was taken.
CLOCK_ARRIVAL_DIR = build/clock_arrival
CLOCK_ARRIVAL_SESSION = bash -o pipefail -c 'cd $(FLOW_HOME) && source $(BUILD_DIR)/objects/asap7/$(DESIGN)/$(1)/vars.sh && \
  CLOCK_NETS="$$(cat $(CURDIR)/$(CLOCK_ARRIVAL_DIR)/nets.txt)" CLOCK_DB=6_final.odb \
  CLOCK_SPEF_DIR=$(CURDIR)/build/signoff/$(DESIGN)$(if $(filter eco,$(1)),_eco)/parasitics \
  CLOCK_ARRIVAL_OUT=$(CURDIR)/$(CLOCK_ARRIVAL_DIR)/$(1).tsv \
  openroad -no_splash -threads $(NUM_CORES) -exit $(CURDIR)/scripts/clock_arrival.tcl 2>&1 | \
  tee $(CURDIR)/$(CLOCK_ARRIVAL_DIR)/$(1).log'
clock-arrival:
	mkdir -p $(CLOCK_ARRIVAL_DIR)
	route=$$(sed -n 's/^eco_route: the \([a-z]*\) route is taken$$/\1/p' $(ECO_FIELD_LOGS)/eco_route_taken.log); \
	  test -n "$$route" || { echo "clock-arrival: no ECO route was taken"; exit 1; }; \
	  sed -n 's/^eco_rerouted: clock leaf moved: \([^,]*\),.*/\1/p' $(ECO_FIELD_LOGS)/eco_rerouted_$$route.log \
	    > $(CLOCK_ARRIVAL_DIR)/nets.txt
	test -s $(CLOCK_ARRIVAL_DIR)/nets.txt || { echo "clock-arrival: no moved clock leaf is listed"; exit 1; }
	$(call CLOCK_ARRIVAL_SESSION,base)
	$(call CLOCK_ARRIVAL_SESSION,eco)
	bash -o pipefail -c 'python3 scripts/compare_clock_arrival.py $(CLOCK_ARRIVAL_DIR)/base.tsv $(CLOCK_ARRIVAL_DIR)/eco.tsv | \
	  tee $(CLOCK_ARRIVAL_DIR)/compare.txt'

# Place for CI without timing repair, from the floorplan of the main build
$(BUILD_DIR)/ci/placed.odb: $(BUILD_DIR)/floorplan.odb $(STAMP_DIR)/ci-place.inputs
	@echo "CI placement of $(DESIGN)"
	mkdir -p $(call RESULTS,ci) $(@D)
	cp -p $(call RESULTS,base)/1_synth.* $(call RESULTS,base)/2_floorplan.* $(call RESULTS,ci)/
	$(call ORFS,ci,PLACE_REPAIR_TIMING=0 do-place)
	cp $(call RESULTS,ci)/3_3_place_gp.odb $(@D)/global_placed.odb
	cp $(call RESULTS,ci)/3_place.odb $@

# Draw the placed block
$(BUILD_DIR)/placed.png: $(BUILD_DIR)/placed.odb flow/placement_image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/placement_image.tcl

clean:
	rm -rf $(BUILD_DIR)

# Draw the placement density map by unit
$(BUILD_DIR)/placed_map.png: $(BUILD_DIR)/placed.odb flow/placement_map.py
	openroad -python -exit flow/placement_map.py $< $@

# Release 1.2 tree
# The tree is a copy of the release's sources with the patches of eco/ applied
# in name order. A hunk must apply exactly, because the release's files never
# change under the patches.
ECO_DIR := $(CURDIR)/build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_SOURCES = $(shell find rtl tb model tests constraints design.json -type f \
  -not -path '*/__pycache__/*' -not -name '*.pyc' | LC_ALL=C sort)
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

eco-tree: $(ECO_DIR)/tree.done
eco-synth: $(BUILD_DIR)/eco/synth.odb

$(STAMP_DIR)/eco-tree.inputs: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of eco-tree changed"; fi

$(ECO_DIR)/tree.done: $(STAMP_DIR)/eco-tree.inputs
	@echo "Release 1.2 tree"
	rm -rf $(ECO_TREE) $@
	mkdir -p $(ECO_TREE)
	cp --parents $(ECO_SOURCES) $(ECO_TREE)/
	for patch_file in $(ECO_PATCHES); do \
	  echo "Applying $$patch_file"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_TREE) < $$patch_file || exit 1; \
	done
	touch $@

# Synthesize the release 1.2 tree
# The flow variant eco takes every setting of the release except the RTL
# files. The file list is read when a recipe runs, after the tree is built,
# because a patch may add a file.
ECO_VERILOG_FILES = $(shell ls $(ECO_TREE)/rtl/*.sv | LC_ALL=C sort)
ECO_SYNTH_FILES = $(ECO_VERILOG_FILES) $(wildcard constraints/*.sdc) flow/synth.tcl flow/abc_map.script

$(STAMP_DIR)/eco-synth.inputs: $(ECO_DIR)/tree.done FORCE
	@{ $(call ORFS,eco,VERILOG_FILES="$(ECO_VERILOG_FILES)" $(addprefix print-,$(SYNTH_VARIABLES))); \
	   sha256sum $(ECO_SYNTH_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of eco-synth changed"; fi

$(BUILD_DIR)/eco/synth.odb: $(STAMP_DIR)/eco-synth.inputs
	@echo "Synthesis of the release 1.2 tree"
	$(call ORFS,eco,VERILOG_FILES="$(ECO_VERILOG_FILES)" clean_synth)
	$(call ORFS,eco,VERILOG_FILES="$(ECO_VERILOG_FILES)" do-yosys-canonicalize)
	$(call ORFS,eco,VERILOG_FILES="$(ECO_VERILOG_FILES)" do-yosys)
	$(call ORFS,eco,VERILOG_FILES="$(ECO_VERILOG_FILES)" do-1_synth)
	mkdir -p $(@D)
	cp $(call RESULTS,eco)/1_synth.odb $@

# List the registers whose next-state logic the patches change, with their cones
eco-cones: $(BUILD_DIR)/synth.odb $(BUILD_DIR)/eco/synth.odb
	python3 scripts/eco_cones.py $(call RESULTS,base)/1_2_yosys.v $(call RESULTS,eco)/1_2_yosys.v
