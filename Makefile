FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
PYTHON ?= python3
DESIGN = hauyne_vpu

# products: the strip of release 1.7 and the compact derivative, each with its design description, flow
# configuration, sign-off configurations and build folder; PRODUCT=compact selects the derivative, which builds in
# build/compact (make signoff builds and signs off both)
PRODUCTS = strip compact
PRODUCT ?= strip
PRODUCT_DESIGN_strip = design.json
PRODUCT_DESIGN_compact = design_compact.json
PRODUCT_CONFIG_strip = flow/config.mk
PRODUCT_CONFIG_compact = flow/config_compact.mk
PRODUCT_NAME_strip = $(DESIGN)
PRODUCT_NAME_compact = $(DESIGN)_compact
PRODUCT_BUILD_strip = build
PRODUCT_BUILD_compact = build/compact
PRODUCT_LAYER_RC_strip = flow/generated/layer_rc.tcl
PRODUCT_LAYER_RC_compact = flow/generated/layer_rc_compact.tcl
PRODUCT_TECH_ARGS_strip =
PRODUCT_TECH_ARGS_compact = --product compact
PRODUCT_CONSTRAINTS_strip = constraints
PRODUCT_CONSTRAINTS_compact = constraints/compact
CONSTRAINTS = $(PRODUCT_CONSTRAINTS_$(PRODUCT))
# the other sign-off configurations of a product, whose lock and design checks run in CI
PRODUCT_OTHER_CONFIGS_strip = $(DESIGN)_1ghz $(DESIGN)_eco $(DESIGN)_eco_1ghz
PRODUCT_OTHER_CONFIGS_compact = $(DESIGN)_compact_1ghz $(DESIGN)_compact_eco $(DESIGN)_compact_eco_1ghz
# the metal-only rehearsal of each product: its patch eco/NAME.patch, its round in the product's build folder
# eco_NAME, its sign-off configurations signoff/PRODUCT_NAME_eco*.toml
PRODUCT_ECO_REHEARSAL_strip = rehearsal
PRODUCT_ECO_REHEARSAL_compact = compact_rehearsal
# run records of a product in runs/: the strip's under their own names, the derivative's with a prefix
PRODUCT_RECORD_PREFIX_strip =
PRODUCT_RECORD_PREFIX_compact = compact_
# the macro that the floorplan check's bad case turns by 90 degrees
PRODUCT_TURNED_MACRO_strip = u_imem1.u_ram_high fakeram_256x64
PRODUCT_TURNED_MACRO_compact = u_imem1.u_ram fakeram_256x128
# build folder of each product, seen from the strip's make
product_build = $(if $(filter compact,$(1)),$(BUILD)/compact,$(BUILD))
DESIGN_FILE = $(PRODUCT_DESIGN_$(PRODUCT))
FLOW_CONFIG = $(PRODUCT_CONFIG_$(PRODUCT))
NAME = $(PRODUCT_NAME_$(PRODUCT))
LAYER_RC_FIT_FILE = $(PRODUCT_LAYER_RC_$(PRODUCT))
BUILD ?= $(PRODUCT_BUILD_$(PRODUCT))
RUN = $(BUILD)/$(DESIGN)
TECH = $(BUILD)/tech
JOBS ?= 8
EQUIV_WALL ?= 1200
EQUIV_DIR = $(RUN)/equiv
SHIFT_SDC = $(CONSTRAINTS)/shift.sdc

# speed grades: one layout, closed at the fast grade's clock and signed off under each grade's limits. A grade
# has its functional constraints (they differ only in the period of clk), its sign-off configuration and limits,
# the period of clk in ps, and the folder of its sign-off run.
GRADES = 900 1ghz
FLOW_GRADE = 1ghz
GRADE_SDC_900 = $(CONSTRAINTS)/func.sdc
GRADE_SDC_1ghz = $(CONSTRAINTS)/func_1ghz.sdc
GRADE_NAME_900 = $(NAME)
GRADE_NAME_1ghz = $(NAME)_1ghz
GRADE_PERIOD_900 = 1111
GRADE_PERIOD_1ghz = 1000
GRADE_SUFFIX_900 =
GRADE_SUFFIX_1ghz = _1ghz
# workload power outside the macros, at most, in mW
GRADE_OUTSIDE_MW_900 = 18.5
GRADE_OUTSIDE_MW_1ghz = 20.6
grade_signoff = $(BUILD)/signoff/$(GRADE_NAME_$(1))
# the functional constraints that the flow closes the layout with
FUNC_SDC = $(GRADE_SDC_$(FLOW_GRADE))
# the grade of the checks that depend on the clock, one at a time
GRADE ?= $(FLOW_GRADE)
# cores for each of the sign-off runs of the two grades, which run side by side
SIGNOFF_JOBS ?= 7
# the stage reports of a grade (flow/stage_timing.tcl)
stage_timing_files = $(foreach stage,$(2),$(RUN)/reports/grade_$(1)/margin_$(stage).txt)

include tools/tools.mk
-include $(TECH)/tech.mk
export FLOW_HOME TECH_VT TECH_VT_TAG_BASE TECH_MACRO_LEFS TECH_MACRO_LIBS TECH_MIN_ROUTING_LAYER TECH_MAX_ROUTING_LAYER

# design sources
design_json = $(PYTHON) -c 'import json, sys; design = json.load(open("$(DESIGN_FILE)")); print(" ".join(design.get(sys.argv[1]) or []))'
RTL_FILES = $(shell $(design_json) files)
RTL_INCLUDES = $(shell $(design_json) inc)
PARAMETERS ?=
RESETS = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(DESIGN_FILE)")); print(" ".join(item["port"] for item in [design["reset"]] + (design.get("more_resets") or [])))')

# the flow, with the router in place of its own tool
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) PRODUCT_CONFIG=$(CURDIR)/$(FLOW_CONFIG) LAYER_RC_FIT=$(LAYER_RC_FIT_FILE) \
  WORK_HOME=$(BUILD)/flow \
  RESULTS_DIR=$(RUN) LOG_DIR=$(RUN)/logs REPORTS_DIR=$(RUN)/reports OBJECTS_DIR=$(RUN)/objects \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(JOBS) \
  DONT_USE_CELLS="$(TECH_DONT_USE)"

FLOORPLAN_SCRIPTS = flow/node.mk $(FLOW_CONFIG) flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/node.mk $(FLOW_CONFIG) flow/global_place_finish.tcl flow/spares.tcl flow/scan_stitch.tcl

.PHONY: all tech tech-update synth floorplan place place-check pin-access equiv early check-floorplan check-floorplan-test ci-flow clean
all: ci-flow

# technology set-up
tech: $(TECH)/tech.mk
$(TECH)/tech.mk: flow/tech_setup.py signoff/$(NAME).limits.toml $(DESIGN_FILE) flow/block_dont_use.txt $(filter-out flow/generated/layer_rc%,$(wildcard flow/generated/*))
	$(PYTHON) flow/tech_setup.py --out $(TECH) --design $(DESIGN_FILE) --limits signoff/$(NAME).limits.toml $(PRODUCT_TECH_ARGS_$(PRODUCT))

tech-update:
	$(PYTHON) flow/tech_setup.py --out $(TECH) --design $(DESIGN_FILE) --limits signoff/$(NAME).limits.toml $(PRODUCT_TECH_ARGS_$(PRODUCT)) --update

# synthesis
synth: $(RUN)/synth/$(DESIGN).v
$(RUN)/synth/$(DESIGN).v: $(TECH)/tech.mk $(DESIGN_FILE) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	$(synth_run)

$(RUN)/1_synth.odb: $(RUN)/synth/$(DESIGN).v
	cp $< $(RUN)/1_2_yosys.v
	cp $(FUNC_SDC) $(RUN)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan: outline, macros, pins, scan flops, taps, power grid
floorplan: $(RUN)/2_floorplan.odb
$(RUN)/2_floorplan.odb: $(RUN)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(ORFS) do-floorplan

# placement, with the chains stitched after global placement
place: $(RUN)/3_place.odb
$(RUN)/3_place.odb: $(RUN)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) do-place

# placed checks and timing at the slow corner
place-check: $(RUN)/3_place.def
$(RUN)/3_place.def: $(RUN)/3_place.odb flow/check_placed.tcl $(FUNC_SDC)
	@RUN=$(RUN) SDC=$(FUNC_SDC) LIBS="$(TECH_LIBS_SLOW) $(TECH_MACRO_LIBS)" \
	  $(call pnr_run,flow/check_placed.tcl,$(RUN)/logs/3_6_check.log)
	@grep -E '^setup WNS' $(RUN)/logs/3_6_check.log

# routing trial of the macro pins
PIN_TRIAL_ROUTER_ARGS ?=
pin-access: $(RUN)/reports/pin_access.txt
$(RUN)/reports/pin_access.txt: $(RUN)/3_place.odb flow/pin_access.tcl
	@RUN=$(RUN) MIN_ROUTING_LAYER=$(TECH_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TECH_MAX_ROUTING_LAYER) PIN_TRIAL_MAX_PINS=64 PIN_TRIAL_ROUTER_ARGS="$(PIN_TRIAL_ROUTER_ARGS)" \
	  $(call pnr_run,flow/pin_access.tcl,$(RUN)/logs/3_7_pin_access.log)
	@cat $@

# equivalence of the placed netlist with the RTL
equiv: $(RUN)/equiv/result.txt
$(RUN)/equiv/result.txt: $(RUN)/3_place.def
	@$(call equiv_run,$(RUN)/3_place.v)

# the early check of the placed database under each grade's configuration
early: $(RUN)/3_place.def
	$(foreach grade,$(GRADES),signoff run signoff/$(GRADE_NAME_$(grade)).toml --early $(RUN)/3_place.def \
	  --out $(BUILD)/signoff/early_$(grade) &&) true

# the chains as placement stitched them, before the tree orders them again
PLACED_CHAINS = $(if $(wildcard $(RUN)/scan_chains_3_place.tsv),$(RUN)/scan_chains_3_place.tsv,$(RUN)/scan_chains.tsv)
check-floorplan: $(RUN)/3_place.def
	@$(PYTHON) scripts/check_floorplan.py --def $(RUN)/3_place.def --config $(FLOW_CONFIG) --tech $(TECH)/tech.mk \
	  --outline $(RUN)/reports/outline.txt --chains $(PLACED_CHAINS) --limits signoff/$(NAME).limits.toml \
	  --pending signoff/pending --report $(RUN)/reports/floorplan_check.txt

# the floorplan check must fail on a bad placement
check-floorplan-test:
	@! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def --config $(FLOW_CONFIG) \
	  --tech flow/generated/tech.mk --outline tests/cases/floorplan_bad/outline.txt \
	  --chains tests/cases/floorplan_bad/chains.tsv --limits signoff/$(NAME).limits.toml > $(BUILD)/floorplan_bad.txt
	@for item in utilization core_inset macro_count macro_orientation macro_pin_edge macro_channel macro_top macro_row \
	    keep_out 'pins:dma_' 'pins:disp_' \
	    pins:clk_middle supply_layers scan_swapped scan_chains scan_sync rail_stacks:south rail_stacks:north rail_ends; do \
	  grep -q "^FAIL  $$item" $(BUILD)/floorplan_bad.txt || { echo "bad floorplan passed $$item"; exit 1; }; done
	@echo "bad floorplan case fails as it must: $$(grep -E 'passed, [0-9]+ failed' $(BUILD)/floorplan_bad.txt)"

.PHONY: check-floorplan-compact-test

# the derivative's floorplan check must fail on the strip's placed layout, whichever product is selected
STRIP_RUN ?= $(PRODUCT_BUILD_strip)/$(DESIGN)
STRIP_CHAINS = $(if $(wildcard $(STRIP_RUN)/scan_chains_3_place.tsv),$(STRIP_RUN)/scan_chains_3_place.tsv,$(STRIP_RUN)/scan_chains.tsv)
check-floorplan-compact-test: $(STRIP_RUN)/3_place.def
	@! $(PYTHON) scripts/check_floorplan.py --def $(STRIP_RUN)/3_place.def --config $(PRODUCT_CONFIG_compact) \
	  --tech $(TECH)/tech.mk --outline $(STRIP_RUN)/reports/outline.txt --chains $(STRIP_CHAINS) \
	  --limits signoff/$(PRODUCT_NAME_compact).limits.toml > $(BUILD)/floorplan_compact_on_strip.txt
	@for item in aspect macro_count macro_stack macro_channel pin_spans 'pins:dma_' 'pins:disp_' \
	    pins:register_span pins:register_clock pins:scan_span; do \
	  grep -q "^FAIL  $$item" $(BUILD)/floorplan_compact_on_strip.txt || { echo "the strip's floorplan passed the derivative's $$item"; exit 1; }; done
	@echo "the strip's floorplan fails the derivative's check as it must: $$(grep -E 'passed, [0-9]+ failed' $(BUILD)/floorplan_compact_on_strip.txt)"

# the floorplan check's bad cases: the strip's on a broken placement, the derivative's on the strip's floorplan
PRODUCT_FLOORPLAN_TEST_strip = check-floorplan-test
# (the derivative's runs after the strip's placement, at the end of make ci)
PRODUCT_FLOORPLAN_TEST_compact =
ci-flow: place-check equiv early check-floorplan $(PRODUCT_FLOORPLAN_TEST_$(PRODUCT))

clean:
	rm -rf $(RUN) $(TECH) $(BUILD)/flow

# stages after placement, with the settings of flow/closure.mk
ORFS_CLOSURE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/closure.mk
OPENROAD_EXE ?= openroad
export TECH_LIBS_SLOW TECH_LIBS_TYPICAL TECH_LIBS_FAST TECH_LEF TECH_CELL_LEFS TECH_DONT_USE
CLOSURE_SCRIPTS = flow/node.mk flow/node_closure.mk $(FLOW_CONFIG) flow/closure.mk flow/stage_slack.tcl flow/layer_rc.tcl $(LAYER_RC_FIT_FILE)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
LAYER_RC = PLATFORM_DIR=$(PLATFORM_DIR) LAYER_RC=flow/layer_rc.tcl LAYER_RC_FIT=$(LAYER_RC_FIT_FILE)
VIEWS = $(BUILD)/views

.PHONY: cts grt route eco gds image views own-checks own-checks-test signoff

# clock tree
cts: $(RUN)/4_cts.odb $(call stage_timing_files,$(FLOW_GRADE),3_place 4_cts)
	@$(PYTHON) scripts/stage_margins.py --reports $(RUN)/reports/grade_$(FLOW_GRADE) --stages 3_place 4_cts --no-fail
	@$(PYTHON) scripts/port_skew.py --arrivals $(RUN)/reports/grade_$(FLOW_GRADE)/clock_4_cts.tsv --no-fail
$(RUN)/4_cts.odb: $(RUN)/3_place.odb $(CLOSURE_SCRIPTS) flow/cts_prepare.tcl flow/cts_finish.tcl flow/scan_order.tcl $(FUNC_SDC)
	$(ORFS_CLOSURE) do-4_1_cts do-4_cts

# global route, repaired against its margin
grt: $(RUN)/5_1_grt.odb $(call stage_timing_files,$(FLOW_GRADE),3_place 4_cts 5_1_grt)
	@$(PYTHON) scripts/stage_margins.py --reports $(RUN)/reports/grade_$(FLOW_GRADE) --stages 3_place 4_cts 5_1_grt --no-fail
$(RUN)/5_1_grt.odb: $(RUN)/4_cts.odb flow/grt_report.tcl flow/grt_prepare.tcl
	$(ORFS_CLOSURE) do-5_1_grt

# the saved database of each stage timed again with each grade's functional constraints, in one set-up
# (flow/timing_setup.tcl) that the path script shares: the wires of the stage (the placement, the global routes
# that the router left, the final extraction), both corners, the grade's constraints read once the wires stand.
# The reports go to reports/grade_GRADE: margin_STAGE.txt and the clock arrivals.
TIMED_STAGES = 3_place 4_cts 5_1_grt 6_final
STAGE_MARGIN_3_place = 90
STAGE_MARGIN_4_cts = 60
STAGE_MARGIN_5_1_grt = 45
STAGE_MARGIN_6_final = 0
STAGE_INPUTS_3_place = $(RUN)/3_place.odb
STAGE_INPUTS_4_cts = $(RUN)/4_cts.odb
STAGE_INPUTS_5_1_grt = $(RUN)/5_1_grt.odb
STAGE_INPUTS_6_final = $(RUN)/6_final.gds
STAGE_TIMING_SCRIPTS = flow/timing_setup.tcl flow/stage_timing.tcl flow/stage_slack.tcl flow/layer_rc.tcl \
  $(LAYER_RC_FIT_FILE) constraints/func_common.tcl constraints/port_reference.tcl
define stage_timing_rule
$(RUN)/reports/grade_$(1)/margin_$(2).txt: $(STAGE_INPUTS_$(2)) $(GRADE_SDC_$(1)) $(STAGE_TIMING_SCRIPTS)
	@mkdir -p $$(dir $$@)
	@$(LAYER_RC) STAGE=$(2) DB=$(RUN)/$(2).odb SDC=$(GRADE_SDC_$(1)) MARGIN=$(STAGE_MARGIN_$(2)) \
	  ROUTES=$(RUN)/5_1_grt.routes SPEF=$(RUN)/6_final.spef \
	  LIBS_SLOW="$(TECH_LIBS_SLOW) $(TECH_MACRO_LIBS)" LIBS_FAST="$(TECH_LIBS_FAST) $(TECH_MACRO_LIBS)" \
	  REPORTS_DIR=$$(dir $$@) $$(call pnr_run,flow/stage_timing.tcl,$(RUN)/logs/stage_timing_$(1)_$(2).log)
endef
$(foreach grade,$(GRADES),$(foreach stage,$(TIMED_STAGES),$(eval $(call stage_timing_rule,$(grade),$(stage)))))
.PHONY: stage-timing
stage-timing: $(foreach grade,$(GRADES),$(call stage_timing_files,$(grade),$(TIMED_STAGES)))

# detailed route and filler cells
route: $(RUN)/5_3_fillcell.odb
$(RUN)/5_3_fillcell.odb: $(RUN)/5_1_grt.odb flow/route_finish.tcl
	$(ORFS_CLOSURE) do-5_2_route do-5_3_fillcell

# repairs on the extracted routed database, routed incrementally
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 0
ECO_SLEW_MARGIN ?= 10
ECO_OUT ?= $(RUN)/5_route.odb

# the ECO can read the sign-off command's extraction of the last final layout of the same netlist
# (ECO_SPEF_SLOW and ECO_SPEF_FAST); by default it reads the flow's own
ECO_SPEF_SLOW ?= $(RUN)/5_4_eco.spef
ECO_SPEF_FAST ?= $(RUN)/5_4_eco.spef
eco: $(RUN)/5_route.odb
$(RUN)/5_route.odb: $(RUN)/5_3_fillcell.odb flow/eco.tcl flow/extract.tcl flow/layer_rc.tcl flow/route_finish.tcl
	@DB=$(RUN)/5_3_fillcell.odb SPEF=$(RUN)/5_4_eco.spef RCX_RULES=$(RCX_RULES) \
	  $(call pnr_run,flow/extract.tcl,$(RUN)/logs/5_4_eco_extract.log)
	@$(LAYER_RC) RUN=$(RUN) REPORTS_DIR=$(RUN)/reports STAGE_SLACK_TCL=flow/stage_slack.tcl DB=$(RUN)/5_3_fillcell.odb \
	  OUT=$(ECO_OUT) SDC=$(RUN)/5_1_grt.sdc SPEF_SLOW=$(ECO_SPEF_SLOW) SPEF_FAST=$(ECO_SPEF_FAST) \
	  LIBS_SLOW="$(TECH_LIBS_SLOW) $(TECH_MACRO_LIBS)" LIBS_FAST="$(TECH_LIBS_FAST) $(TECH_MACRO_LIBS)" \
	  DONT_USE="$(TECH_DONT_USE)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  SLEW_MARGIN=$(ECO_SLEW_MARGIN) CAP_MARGIN=$(ECO_SLEW_MARGIN) \
	  MIN_ROUTING_LAYER=$(TECH_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TECH_MAX_ROUTING_LAYER) \
	  $(call pnr_run,flow/eco.tcl,$(RUN)/logs/5_4_eco.log)
	@grep -E 'FLW-096' $(RUN)/logs/5_4_eco.log
	cp $(RUN)/5_1_grt.sdc $(RUN)/5_route.sdc

# metal-only ECO rounds on the routed base: eco/NAME.patch applied to $(RUN)/6_final.odb, then the final
# report, DEF, netlist, SPEF and GDS of the result as a flow variant of its own in $(BUILD)/eco_NAME
ECO ?=
ECO_RUN = $(BUILD)/eco_$(ECO)/$(DESIGN)
ECO_FINAL = $(ORFS_CLOSURE) FLOW_VARIANT=eco_$(ECO) RESULTS_DIR=$(ECO_RUN) LOG_DIR=$(ECO_RUN)/logs \
  REPORTS_DIR=$(ECO_RUN)/reports OBJECTS_DIR=$(ECO_RUN)/objects
ECO_BASE_TIMING = DB=$(RUN)/6_final.odb SDC=$(RUN)/6_final.sdc SPEF_SLOW=$(RUN)/6_final.spef SPEF_FAST=$(RUN)/6_final.spef \
  LIBS_SLOW="$(TECH_LIBS_SLOW) $(TECH_MACRO_LIBS)" LIBS_FAST="$(TECH_LIBS_FAST) $(TECH_MACRO_LIBS)"

# settings of a round: the patch and the folder of its results; ECO_NEW_CELLS=1 lets the patch add cells, placed
# among the held base cells (an all-layer round)
ECO_NEW_CELLS ?= $(if $(wildcard eco/$(ECO)/logic.sv),1,0)
eco_round_env = $(LAYER_RC) $(ECO_BASE_TIMING) PATCH=$(1) OUT=$(2)/6_1_fill.odb SPEF_OUT=$(2)/eco_round.spef \
  REPORT=$(2)/reports/eco_round.txt REPORTS_DIR=$(2)/reports RCX_RULES=$(RCX_RULES) THREADS=$(JOBS) NEW_CELLS=$(ECO_NEW_CELLS) \
  MIN_ROUTING_LAYER=$(TECH_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TECH_MAX_ROUTING_LAYER)

.PHONY: eco-round eco-round-test eco-patch-rehearsal
eco-round:
	@test -n "$(ECO)" || { echo "name the patch: make eco-round ECO=NAME for eco/NAME.patch"; exit 1; }
	@test -f eco/$(ECO).patch || { echo "no patch eco/$(ECO).patch"; exit 1; }
	@test -f $(RUN)/6_final.odb || { echo "no routed base in $(RUN): make gds first"; exit 1; }
	rm -rf $(ECO_RUN) && mkdir -p $(ECO_RUN)/logs $(ECO_RUN)/reports $(ECO_RUN)/synth
	cp $(RUN)/synth/$(DESIGN).v $(ECO_RUN)/synth/
	@$(call eco_round_env,eco/$(ECO).patch,$(ECO_RUN)) $(call pnr_run,flow/eco_round.tcl,$(ECO_RUN)/logs/6_0_eco_round.log)
	cp $(RUN)/6_final.sdc $(ECO_RUN)/5_route.sdc
	$(ECO_FINAL) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_FINAL) do-gds
	$(PYTHON) flow/gds_pins.py --gds $(ECO_RUN)/6_final.gds --def $(ECO_RUN)/6_final.def
	@cat $(ECO_RUN)/reports/eco_round.txt

# the rehearsal's patch of the product, picked on its base: spares within ECO_RADIUS um, paths with ECO_SETUP_MIN and
# ECO_HOLD_MIN ps of slack in the base's constraints (the flow's grade, whose clock is the faster), clusters in the outer
# ECO_END_SHARE of the core's width at either end, widened by ECO_END_STEP up to ECO_END_SHARE_MAX while no pair fits
ECO_RADIUS ?= 16
ECO_SETUP_MIN ?= 250
ECO_HOLD_MIN ?= 40
ECO_END_SHARE ?= 0.25
ECO_END_STEP ?= 0.05
ECO_END_SHARE_MAX ?= 0.45
flow_setting = $(shell sed -n 's/^export $(1) = //p' $(FLOW_CONFIG))
eco-patch-rehearsal:
	@test -f $(RUN)/6_final.odb || { echo "no routed base in $(RUN): make gds first"; exit 1; }
	@$(LAYER_RC) $(ECO_BASE_TIMING) SYNTH_NETLIST=$(RUN)/synth/$(DESIGN).v OUT=eco/$(ECO_REHEARSAL).patch \
	  ECO_RADIUS=$(ECO_RADIUS) ECO_SETUP_MIN=$(ECO_SETUP_MIN) ECO_HOLD_MIN=$(ECO_HOLD_MIN) ECO_END_SHARE=$(ECO_END_SHARE) \
	  ECO_END_STEP=$(ECO_END_STEP) ECO_END_SHARE_MAX=$(ECO_END_SHARE_MAX) \
	  ECO_PICK_COMMAND='make $(if $(filter compact,$(PRODUCT)),PRODUCT=compact )eco-patch-rehearsal' \
	  ECO_CLOCK=$(call flow_setting,SCAN_CORE_CLOCK) ECO_SYNC_PATTERN='$(call flow_setting,SCAN_SYNC_PATTERN)' \
	  $(call pnr_run,flow/eco_patch_rehearsal.tcl,$(BUILD)/eco_patch_rehearsal.log)
	@grep -E 'FLW-197[019]' $(BUILD)/eco_patch_rehearsal.log

# the touched nets of a round (its report's touched lines) timed on the base and on the round under each grade's
# functional constraints, each database with its own extraction: $(ECO_RUN)/reports/eco_paths.txt
ECO_PATHS = $(ECO_RUN)/reports/eco_paths
.PHONY: eco-paths
eco-paths:
	@test -n "$(ECO)" || { echo "name the round: make eco-paths ECO=NAME"; exit 1; }
	@test -f $(ECO_RUN)/6_final.odb || { echo "no round in $(ECO_RUN): make eco-round ECO=$(ECO) first"; exit 1; }
	@mkdir -p $(ECO_PATHS)
	@sed -n 's/^  touched  //p' $(ECO_RUN)/reports/eco_round.txt > $(ECO_PATHS)/nets.txt
	@$(foreach grade,$(GRADES),$(foreach side,base round,\
	  $(LAYER_RC) LIBS_SLOW="$(TECH_LIBS_SLOW) $(TECH_MACRO_LIBS)" LIBS_FAST="$(TECH_LIBS_FAST) $(TECH_MACRO_LIBS)" \
	  SDC=$(GRADE_SDC_$(grade)) NETS=$(ECO_PATHS)/nets.txt OUT=$(ECO_PATHS)/$(grade)_$(side).tsv \
	  DB=$(if $(filter base,$(side)),$(RUN),$(ECO_RUN))/6_final.odb SPEF=$(if $(filter base,$(side)),$(RUN),$(ECO_RUN))/6_final.spef \
	  $(call pnr_run,flow/eco_paths.tcl,$(ECO_PATHS)/$(grade)_$(side).log);))
	@$(PYTHON) scripts/eco_paths.py $(foreach grade,$(GRADES),--grade $(grade) $(ECO_PATHS)/$(grade)_base.tsv $(ECO_PATHS)/$(grade)_round.tsv) \
	  --out $(ECO_RUN)/reports/eco_paths.txt

# the rehearsal of a metal-only round on the base: its round, its own sign-off under each grade's limits with the base
# layers held, and the round's refusal of bad patches
ECO_REHEARSAL ?= $(PRODUCT_ECO_REHEARSAL_$(PRODUCT))
.PHONY: eco-rehearsal
eco-rehearsal:
	@$(MAKE) --no-print-directory BUILD=$(BUILD) ECO=$(ECO_REHEARSAL) eco-round > $(BUILD)/eco_$(ECO_REHEARSAL).log 2>&1 \
	  || { tail -20 $(BUILD)/eco_$(ECO_REHEARSAL).log; exit 1; }
	@sed -n '/^cells:/p' $(BUILD)/eco_$(ECO_REHEARSAL).log
	@status=0; $(foreach grade,$(GRADES),signoff run signoff/$(NAME)_eco$(GRADE_SUFFIX_$(grade)).toml -D build=$(BUILD) \
	  -D eco=$(ECO_REHEARSAL) --out $(BUILD)/signoff_eco$(GRADE_SUFFIX_$(grade)) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff_eco$(GRADE_SUFFIX_$(grade)).log 2>&1 & pids="$$pids $$!";) \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  $(foreach grade,$(GRADES),cat $(BUILD)/signoff_eco$(GRADE_SUFFIX_$(grade)).log;) \
	  $(MAKE) --no-print-directory BUILD=$(BUILD) product-eco-round-test || status=1; exit $$status

# the round must refuse each bad patch, with its own message; lines of a case are separated by ';'
ECO_TEST = $(BUILD)/eco_test
ECO_BAD_CASES = syntax unknown_cell tap_cell unknown_pin connected unknown_net second_driver undriven neighbours
ECO_BAD_syntax = join spare_c000_nand2_0/Y spare_c000_tie_lo
ECO_SAYS_syntax = is none of
ECO_BAD_unknown_cell = disconnect no_such_cell/A
ECO_SAYS_unknown_cell = no cell no_such_cell in the base
ECO_BAD_tap_cell = disconnect PHY_EDGE_ROW_0_Left_0/VDD
ECO_SAYS_tap_cell = is a CORE_WELLTAP cell
ECO_BAD_unknown_pin = disconnect spare_c000_nand2_0/Z
ECO_SAYS_unknown_pin = has no pin Z
ECO_BAD_connected = connect spare_c000_nand2_0/A spare_c000_tie_lo
ECO_SAYS_connected = is connected to spare_c000_tie_lo already
ECO_BAD_unknown_net = connect spare_c000_nand2_0/Y no_such_net
ECO_SAYS_unknown_net = no net no_such_net in the base
ECO_BAD_second_driver = connect spare_c000_nand2_0/Y spare_c000_tie_lo
ECO_SAYS_second_driver = has a driver already
ECO_BAD_undriven = net loose;disconnect spare_c000_inv_0/A;connect spare_c000_inv_0/A loose
ECO_SAYS_undriven = net loose has 0 drivers and 1 loads
# spare inputs of twelve clusters tied to nets 60 um away, with the other nets' wires left movable: the router then
# moves pieces of neighbours, which a metal-only round refuses
ECO_BAD_FILE_neighbours = $(ECO_TEST)/far_loads.patch
ECO_BAD_ENV_neighbours = HOLD_OTHER_NETS=0
ECO_SAYS_neighbours = the router changed the wires of
# (the strip's make runs the bad patches on both products' bases, the derivative's on its own)
.PHONY: product-eco-round-test
ifeq ($(PRODUCT),strip)
eco-round-test:
	@$(MAKE) --no-print-directory BUILD=$(BUILD) product-eco-round-test
	@$(MAKE) --no-print-directory PRODUCT=compact BUILD=$(BUILD)/compact product-eco-round-test
else
eco-round-test: product-eco-round-test
endif
product-eco-round-test:
	@test -f $(RUN)/6_final.odb || { echo "no routed base in $(RUN): make gds first"; exit 1; }
	@rm -rf $(ECO_TEST) && mkdir -p $(ECO_TEST)
	@$(PYTHON) scripts/eco_far_loads.py --def $(RUN)/6_final.def --out $(ECO_TEST)/far_loads.patch
	@$(foreach case,$(ECO_BAD_CASES) $(ECO_BAD_CASES_$(PRODUCT)),mkdir -p $(ECO_TEST)/$(case)/reports; \
	  $(if $(ECO_BAD_FILE_$(case)),cp $(ECO_BAD_FILE_$(case)),echo '$(ECO_BAD_$(case))' | tr ';' '\n' >) $(ECO_TEST)/$(case).patch; \
	  ! $(ECO_BAD_ENV_$(case)) $(call eco_round_env,$(ECO_TEST)/$(case).patch,$(ECO_TEST)/$(case)) \
	    $(PNR_EXE) -exit -no_init flow/eco_round.tcl > $(ECO_TEST)/$(case).log 2>&1 || { echo "bad patch $(case) passed"; exit 1; }; \
	  grep -q '$(ECO_SAYS_$(case))' $(ECO_TEST)/$(case).log || { echo "bad patch $(case) failed, but not on its fault"; exit 1; };)
	@echo "the ECO round refuses every bad patch on the $(PRODUCT) product's base: $(ECO_BAD_CASES) $(ECO_BAD_CASES_$(PRODUCT))"

# final report, DEF, GDS and the layout picture
gds: $(RUN)/6_final.gds image
$(RUN)/6_final.gds: $(RUN)/5_route.odb flow/final_prepare.tcl flow/final_slack.tcl
	$(ORFS_CLOSURE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_CLOSURE) do-gds
	$(PYTHON) flow/gds_pins.py --gds $@ --def $(RUN)/6_final.def

# pictures: the floorplan with the placed cells (README), and the routed layout
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
image: $(RUN)/reports/hauyne_vpu_floorplan.png $(RUN)/reports/hauyne_vpu_layout.png
$(RUN)/reports/hauyne_vpu_floorplan.png: $(RUN)/6_final.gds flow/floorplan_image.py
	$(LAYOUT_PYTHON) flow/floorplan_image.py --def $(RUN)/6_final.def --lef $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) --out $@
# both products side by side at one scale (the README's picture, doc/products.png), from the strip's make once both
# layouts are routed: the strip on the left, the derivative on the right
.PHONY: products-image
PRODUCTS_IMAGE = $(BUILD)/reports/products.png
products-image: $(PRODUCTS_IMAGE)
$(PRODUCTS_IMAGE): $(foreach product,$(PRODUCTS),$(call product_build,$(product))/$(DESIGN)/6_final.def) flow/floorplan_image.py
	@mkdir -p $(dir $@)
	$(LAYOUT_PYTHON) flow/floorplan_image.py $(foreach product,$(PRODUCTS),--def $(call product_build,$(product))/$(DESIGN)/6_final.def) \
	  --lef $(TECH_CELL_LEFS) $(sort $(TECH_MACRO_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef) --width 900 --out $@
$(RUN)/reports/hauyne_vpu_layout.png: $(RUN)/6_final.gds flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)" DEF=$(RUN)/6_final.def IMAGE=$@ WIDTH=900 \
	  $(OPENROAD_EXE) -exit -no_init flow/layout_image.tcl > $(RUN)/logs/6_image.log 2>&1 || { tail -5 $(RUN)/logs/6_image.log; exit 1; }

# hand-off views, each timing view in a session of its own corner
VIEW_LIBS_slow = $(TECH_LIBS_SLOW) $(TECH_MACRO_LIBS)
VIEW_LIBS_typical = $(TECH_LIBS_TYPICAL) $(TECH_MACRO_LIBS)
VIEW_LIBS_fast = $(TECH_LIBS_FAST) $(TECH_MACRO_LIBS)
VIEW_CORNERS = slow typical fast
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .spef _shift.sdc) \
  $(foreach grade,$(GRADES),$(VIEWS)/$(DESIGN)_func$(GRADE_SUFFIX_$(grade)).sdc \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)$(GRADE_SUFFIX_$(grade))_$(corner).lib))
.PHONY: product-views
product-views: $(VIEW_FILES)

# the hand-off views of both products, each in its build folder's views/ (from the derivative's make, its own)
ifeq ($(PRODUCT),strip)
views:
	@$(MAKE) --no-print-directory BUILD=$(BUILD) product-views
	@$(MAKE) --no-print-directory PRODUCT=compact BUILD=$(BUILD)/compact product-views
else
views: product-views
endif

$(VIEWS)/$(DESIGN).gds: $(RUN)/6_final.gds
	mkdir -p $(VIEWS) && cp $< $@
$(VIEWS)/$(DESIGN).v: $(RUN)/6_final.gds
	mkdir -p $(VIEWS) && cp $(RUN)/6_final.v $@
# the SPEF view is the sign-off command's extraction of the final layout (one set of rules serves every corner, and
# both grades' runs extract the same), so that the chip times the block on the parasitics it was signed off with; the
# router's own extraction read the worst setup path 14 to 21 ps later
SIGNOFF_SPEF = $(call grade_signoff,$(FLOW_GRADE))/parasitics/SS.spef
VIEW_SPEF_SOURCE ?= $(SIGNOFF_SPEF)
$(VIEWS)/$(DESIGN).spef: $(VIEW_SPEF_SOURCE)
	mkdir -p $(VIEWS) && cp $< $@
$(SIGNOFF_SPEF):
	@echo "the SPEF view is the sign-off command's extraction: run the sign-off of the $(FLOW_GRADE) grade first"; exit 1
$(VIEWS)/$(DESIGN).lef: $(RUN)/6_final.gds flow/views.tcl
	@mkdir -p $(VIEWS)
	@VIEW=lef LIBS="$(VIEW_LIBS_slow)" DB=$(RUN)/6_final.odb OUT=$@ $(call pnr_run,flow/views.tcl,$(RUN)/logs/7_lef.log)
$(VIEWS)/$(DESIGN)_%.sdc: $(RUN)/6_final.gds flow/views.tcl $(CONSTRAINTS)/%.sdc constraints/func_common.tcl $(VIEWS)/$(DESIGN).spef
	@mkdir -p $(VIEWS)
	@$(LAYER_RC) VIEW=sdc LIBS="$(VIEW_LIBS_slow)" DB=$(RUN)/6_final.odb SDC=$(CONSTRAINTS)/$*.sdc SPEF=$(VIEWS)/$(DESIGN).spef OUT=$@ \
	  $(call pnr_run,flow/views.tcl,$(RUN)/logs/7_sdc_$*.log)

# the timing views of each grade come from its constraints without driving cells, which would count into every arc
define view_sdc_rule
$(VIEWS)/func$(GRADE_SUFFIX_$(1))_no_driver.sdc: $(GRADE_SDC_$(1)) constraints/func_common.tcl
	@mkdir -p $(VIEWS)
	{ grep -v '^source constraints/func_common.tcl' $$<; grep -v '^set_driving_cell' constraints/func_common.tcl; } > $$@
endef
$(foreach grade,$(GRADES),$(eval $(call view_sdc_rule,$(grade))))
define view_lib_rule
$(VIEWS)/$(DESIGN)$(GRADE_SUFFIX_$(1))_$(2).lib: $(RUN)/6_final.gds flow/views.tcl $(VIEWS)/func$(GRADE_SUFFIX_$(1))_no_driver.sdc \
  $(VIEWS)/$(DESIGN).spef
	@$(LAYER_RC) VIEW=lib LIBS="$(VIEW_LIBS_$(2))" DB=$(RUN)/6_final.odb SDC=$(VIEWS)/func$(GRADE_SUFFIX_$(1))_no_driver.sdc \
	  SPEF=$(VIEWS)/$(DESIGN).spef LIBRARY=$(DESIGN)$(GRADE_SUFFIX_$(1))_$(2) DESIGN=$(DESIGN) OUT=$$@ \
	  $$(call pnr_run,flow/views.tcl,$(RUN)/logs/7_lib_$(1)_$(2).log)
endef
$(foreach grade,$(GRADES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_lib_rule,$(grade),$(corner)))))

# the abstract against another release's (LEF_BEFORE, for example the views of a rebuild of its release commit),
# by size and pin group
LEF_BEFORE ?=
LEF_LABELS ?= before after
.PHONY: lef-compare
lef-compare: $(VIEWS)/$(DESIGN).lef
	@test -n "$(LEF_BEFORE)" || { echo "name the other abstract: make lef-compare LEF_BEFORE=FILE"; exit 1; }
	@$(PYTHON) scripts/lef_compare.py --before $(LEF_BEFORE) --after $(VIEWS)/$(DESIGN).lef --labels $(LEF_LABELS) \
	  > $(RUN)/reports/lef_compare.txt 2>&1; status=$$?; cat $(RUN)/reports/lef_compare.txt; exit $$status

# hand-off views read as the chip will read them: the abstract and GDS against the layout, the timing models
# against the interface budgets and the netlist, the constraints against the sign-off slacks
.PHONY: check-views
VIEW_CHECK ?= $(BUILD)/view_check_$(GRADE)
VIEWS_CHECK_REPORT ?= $(RUN)/reports/grade_$(GRADE)/views_check.txt
VIEW_FUNC_SDC = $(VIEWS)/$(DESIGN)_func$(GRADE_SUFFIX_$(GRADE)).sdc
VIEW_MODEL_SDC = $(VIEWS)/func$(GRADE_SUFFIX_$(GRADE))_no_driver.sdc
VIEW_SESSION = NETLIST=$(VIEWS)/$(DESIGN).v SPEF=$(VIEWS)/$(DESIGN).spef DESIGN=$(DESIGN) \
  MACROS="$(basename $(notdir $(TECH_MACRO_LIBS)))"
VIEW_CHECK_ARGS = --def $(RUN)/6_final.def --gds $(VIEWS)/$(DESIGN).gds --netlist $(VIEWS)/$(DESIGN).v \
  --liberty $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS)/$(DESIGN)$(GRADE_SUFFIX_$(GRADE))_$(corner).lib) \
  --sdc func=$(VIEW_FUNC_SDC) shift=$(VIEWS)/$(DESIGN)_shift.sdc model=$(VIEW_CHECK)/model.sdc \
  --timing $(foreach session,func_slow shift_slow model_slow model_fast,$(session)=$(VIEW_CHECK)/$(session).txt) \
  --interface doc/interface.rst --clock-report $(RUN)/reports/clock_6_final.tsv \
  --signoff-report $(SIGNOFF_REPORT) --signoff-config $(SIGNOFF_CONFIG) \
  --signoff-netlist $(dir $(SIGNOFF_REPORT))layout/final.v --tech $(TECH)/tech.mk --flow-home $(FLOW_HOME)

check-views:
	@mkdir -p $(VIEW_CHECK) $(dir $(VIEWS_CHECK_REPORT))
	@LIBS="$(VIEW_LIBS_slow)" SDC=$(VIEW_FUNC_SDC) OUT=$(VIEW_CHECK)/func_slow.txt $(VIEW_SESSION) \
	  $(call pnr_run,flow/check_views.tcl,$(VIEW_CHECK)/func_slow.log)
	@LIBS="$(VIEW_LIBS_slow)" SDC=$(VIEWS)/$(DESIGN)_shift.sdc OUT=$(VIEW_CHECK)/shift_slow.txt $(VIEW_SESSION) \
	  $(call pnr_run,flow/check_views.tcl,$(VIEW_CHECK)/shift_slow.log)
	@LIBS="$(VIEW_LIBS_slow)" SDC=$(VIEW_MODEL_SDC) SDC_OUT=$(VIEW_CHECK)/model.sdc OUT=$(VIEW_CHECK)/model_slow.txt \
	  $(VIEW_SESSION) $(call pnr_run,flow/check_views.tcl,$(VIEW_CHECK)/model_slow.log)
	@LIBS="$(VIEW_LIBS_fast)" SDC=$(VIEW_MODEL_SDC) OUT=$(VIEW_CHECK)/model_fast.txt \
	  $(VIEW_SESSION) $(call pnr_run,flow/check_views.tcl,$(VIEW_CHECK)/model_fast.log)
	@$(PYTHON) scripts/check_views.py $(VIEW_CHECK_ARGS) --lef $(VIEWS)/$(DESIGN).lef --report $(VIEWS_CHECK_REPORT) > /dev/null; \
	  status=$$?; grep -E '^FAIL|passed, [0-9]+ failed' $(VIEWS_CHECK_REPORT); exit $$status

# netlist simulations of the final layout
include tools/sim.mk
SIM = $(BUILD)/sim
SIM_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SIM_NETLIST ?= $(RUN)/6_final.v
SIM_FILES = $(abspath $(SIM)/asap7_cells.v) $(abspath $(wildcard tb/models/fakeram_*.v)) $(abspath $(SIM_NETLIST))

.PHONY: scan-shift reset-xcheck
$(SIM)/asap7_cells.v: scripts/sim_cells.py
	$(PYTHON) scripts/sim_cells.py --out $@ $(SIM_MODELS)

scan-shift: $(SIM)/asap7_cells.v $(SIM_NETLIST) tb/scan/hv_scan_shift_tb.sv
	@printf '%s\n' $(SIM_FILES) $(abspath tb/scan/hv_scan_shift_tb.sv) > $(SIM)/scan_shift.f
	@$(call sim_run,$(SIM),scan_shift.f,hv_scan_shift_tb,+chains=$(abspath $(RUN)/scan_chains.tsv),scan_shift.log)

RESET_XCHECK_TB ?= tb/scan/hv_reset_xcheck_sat_tb.sv
reset-xcheck: $(SIM)/asap7_cells.v $(SIM_NETLIST) $(RESET_XCHECK_TB)
	@mkdir -p $(SIM)
	@printf '%s\n' $(SIM_FILES) $(abspath $(RESET_XCHECK_TB)) > $(SIM)/reset_xcheck.f
	@$(call sim_run,$(SIM),reset_xcheck.f,$(basename $(notdir $(RESET_XCHECK_TB))),,reset_xcheck.log)

# the bad case of the reset check: the retire register's bit 3 loaded from the refusal status, which has no reset
RESET_BAD_FLOP = u_dispatch.disp_retire_data[3]
RESET_BAD_SOURCE = u_dispatch.refusal_word[0]

# the project's own sign-off scripts; those that depend on the clock run for one grade (GRADE) with its sign-off run
SIGNOFF_REPORT ?= $(call grade_signoff,$(GRADE))/report.json
SIGNOFF_CONFIG ?= signoff/$(GRADE_NAME_$(GRADE)).toml
LAYOUT_LEFS = $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)

own-checks: $(RUN)/2_floorplan.def
	@failed=0; \
	$(PYTHON) scripts/port_skew.py --arrivals $(RUN)/reports/clock_6_final.tsv --out $(RUN)/reports/port_skew.txt || failed=1; \
	$(PYTHON) scripts/slvt_share.py $(RUN)/6_final.v --by-unit $(RUN)/reports/slvt_by_unit.txt || failed=1; \
	$(PYTHON) scripts/utilization.py --start $(RUN)/2_floorplan.def --placed $(RUN)/3_place.def --final $(RUN)/6_final.def \
	  --config $(FLOW_CONFIG) --lef $(LAYOUT_LEFS) --pending signoff/pending || failed=1; \
	$(PYTHON) scripts/rc_correlation.py --estimate $(RUN)/5_1_grt_estimate_slow.spef --extracted $(SIGNOFF_SPEF) \
	  --def $(RUN)/6_final.def --out $(RUN)/reports/rc_correlation.txt || failed=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) scan-shift || failed=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) reset-xcheck || failed=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) sram-clocks || failed=1; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory BUILD=$(BUILD) GRADE=$$grade grade-checks || failed=1; done; \
	exit $$failed

# the own checks that depend on the clock, for one grade: the stage margins of the saved databases timed with the
# grade's constraints, global route against the grade's sign-off, the power by unit and class of the grade's
# power run, and the view check against the grade's sign-off
GRADE_REPORTS = $(RUN)/reports/grade_$(GRADE)
GRADE_CHECK_ARGS = --period $(GRADE_PERIOD_$(GRADE))
.PHONY: grade-checks power-breakdown
grade-checks: $(call stage_timing_files,$(GRADE),$(TIMED_STAGES)) product-views
	@echo "checks of the $(GRADE) grade"
	@failed=0; \
	$(PYTHON) scripts/stage_margins.py --reports $(GRADE_REPORTS) $(GRADE_CHECK_ARGS) --out $(GRADE_REPORTS)/stage_margins.txt || failed=1; \
	$(PYTHON) scripts/grt_vs_signoff.py --grt $(GRADE_REPORTS)/margin_5_1_grt.txt --signoff $(SIGNOFF_REPORT) $(GRADE_CHECK_ARGS) || failed=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) GRADE=$(GRADE) power-breakdown > /dev/null || failed=1; \
	grep -E '^(pass|FAIL)' $(GRADE_REPORTS)/power_breakdown.txt; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) GRADE=$(GRADE) check-views || failed=1; \
	exit $$failed

# each own script must fail on a bad copy of its input
BAD = $(BUILD)/bad
own-checks-test: $(RUN)/2_floorplan.def
	@rm -rf $(BAD) && mkdir -p $(BAD)/reports
	@sed 's/^worst slack max .*/worst slack max 20.00/' $(GRADE_REPORTS)/margin_4_cts.txt > $(BAD)/reports/margin_4_cts.txt
	@! $(PYTHON) scripts/stage_margins.py --reports $(BAD)/reports --stages 4_cts > $(BAD)/stage_margins.txt
	@awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 && $$6 != "-" && !done { $$4 += 100; $$5 += 100; done = 1 } { print }' \
	  $(RUN)/reports/clock_6_final.tsv > $(BAD)/clock.tsv
	@! $(PYTHON) scripts/port_skew.py --arrivals $(BAD)/clock.tsv > $(BAD)/port_skew.txt
	@sed -E 's/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' $(RUN)/6_final.v > $(BAD)/slvt.v
	@! $(PYTHON) scripts/slvt_share.py $(BAD)/slvt.v > $(BAD)/slvt_share.txt
	@awk '/^ROW / { $$8 = int($$8 / 2) } { print }' $(RUN)/2_floorplan.def > $(BAD)/half_rows.def
	@! $(PYTHON) scripts/utilization.py --start $(BAD)/half_rows.def --config $(FLOW_CONFIG) --lef $(LAYOUT_LEFS) \
	  > $(BAD)/utilization.txt
	@grep -q '^FAIL utilization: starting' $(BAD)/utilization.txt
	@awk '/^\*D_NET/ { $$3 = $$3 * 1.2 } { print }' $(RUN)/5_1_grt_estimate_slow.spef > $(BAD)/estimate.spef
	@! $(PYTHON) scripts/rc_correlation.py --estimate $(BAD)/estimate.spef --extracted $(SIGNOFF_SPEF) \
	  --def $(RUN)/6_final.def > $(BAD)/rc_correlation.txt
	@sed 's/^worst slack max .*/worst slack max 500.00/' $(GRADE_REPORTS)/margin_5_1_grt.txt > $(BAD)/margin_5_1_grt.txt
	@! $(PYTHON) scripts/grt_vs_signoff.py --grt $(BAD)/margin_5_1_grt.txt --signoff $(SIGNOFF_REPORT) > $(BAD)/grt_vs_signoff.txt
	@sed -E "0,/\.SI\([^)]*\)/s//.SI(1'b0)/" $(RUN)/6_final.v > $(BAD)/broken_chain.v
	@! $(MAKE) --no-print-directory BUILD=$(BUILD) SIM=$(BAD)/sim SIM_NETLIST=$(BAD)/broken_chain.v scan-shift > $(BAD)/scan_shift.txt
	@sed -E "s/\(rst_n\)/(1'b1)/g" $(RUN)/6_final.v > $(BAD)/no_reset.v
	@! $(MAKE) --no-print-directory BUILD=$(BUILD) SIM=$(BAD)/sim SIM_NETLIST=$(BAD)/no_reset.v reset-xcheck > $(BAD)/reset_xcheck.txt
	@$(PYTHON) scripts/unreset_bit.py --netlist $(RUN)/6_final.v --flop '$(RESET_BAD_FLOP)' --from '$(RESET_BAD_SOURCE)' \
	  --out $(BAD)/unreset_sat.v
	@! $(MAKE) --no-print-directory BUILD=$(BUILD) SIM=$(BAD)/sim_sat SIM_NETLIST=$(BAD)/unreset_sat.v reset-xcheck > $(BAD)/reset_sat.txt
	@grep -q 'disp_retire_data\[3\] x' $(BAD)/sim_sat/reset_xcheck.log || { echo "the reset check passed retire bit 3 loaded from a register without reset"; exit 1; }
	@echo "the four-state reset check fails on a netlist whose retire bit 3 is loaded from a register without reset"
	@sed -E '/^ +- $(subst .,\.,$(word 1,$(PRODUCT_TURNED_MACRO_$(PRODUCT)))) $(word 2,$(PRODUCT_TURNED_MACRO_$(PRODUCT))) /s/\) FN ;/) W ;/' \
	  $(RUN)/3_place.def > $(BAD)/turned_macro.def
	@! $(PYTHON) scripts/check_floorplan.py --def $(BAD)/turned_macro.def --config $(FLOW_CONFIG) --tech $(TECH)/tech.mk \
	  --outline $(RUN)/reports/outline.txt --chains $(PLACED_CHAINS) --limits signoff/$(NAME).limits.toml \
	  > $(BAD)/turned_macro.txt
	@grep -q '^FAIL  macro_orientation:$(word 1,$(PRODUCT_TURNED_MACRO_$(PRODUCT)))' $(BAD)/turned_macro.txt || { echo "a turned macro passed the floorplan check"; exit 1; }
	@echo "the floorplan check fails on an instruction-bank macro turned by 90 degrees"
	@awk '$$1 == "-" && $$2 == "u_lmem0.u_ram" && $$3 == "fakeram_256x64" { $$8 += 24 } { print }' $(RUN)/3_place.def > $(BAD)/off_track.def
	@! $(PYTHON) scripts/check_floorplan.py --def $(BAD)/off_track.def --config $(FLOW_CONFIG) --tech $(TECH)/tech.mk \
	  --outline $(RUN)/reports/outline.txt --chains $(PLACED_CHAINS) --limits signoff/$(NAME).limits.toml \
	  > $(BAD)/off_track.txt
	@grep -q '^FAIL  macro_track:u_lmem0.u_ram' $(BAD)/off_track.txt || { echo "a macro off the M4 tracks passed the floorplan check"; exit 1; }
	@echo "the floorplan check fails on a local-store macro 0.024 um off the M4 tracks"
	@echo "every own script fails on its bad input: stage_margins port_skew slvt_share utilization rc_correlation grt_vs_signoff scan-shift reset-xcheck"
	@awk '/^  PIN dma_req_valid$$/ { moved = 1 } moved && $$1 == "RECT" { $$2 += 1; $$4 += 1; moved = 0 } { print }' \
	  $(VIEWS)/$(DESIGN).lef > $(BAD)/moved_pin.lef
	@! $(PYTHON) scripts/check_views.py $(VIEW_CHECK_ARGS) --lef $(BAD)/moved_pin.lef --checks lef > $(BAD)/views_check.txt
	@grep -q '^FAIL  lef:pin_shapes' $(BAD)/views_check.txt || { echo "a LEF pin moved by 1 um passed the view check"; exit 1; }
	@echo "the view check fails on a LEF pin moved by 1 um"
	@awk '/^\*D_NET/ { $$3 = $$3 * 3 } { print }' $(SIGNOFF_SPEF) > $(BAD)/extracted.spef
	@! $(PYTHON) scripts/fit_layer_rc.py $(LAYER_RC_FIT) --spef $(BAD)/extracted.spef --layout bad --work $(BAD)/layer_rc \
	  --out $(BAD)/layer_rc.tcl > $(BAD)/fit_layer_rc.txt 2>&1
	@grep -q "times the platform's" $(BAD)/fit_layer_rc.txt && test ! -e $(BAD)/layer_rc.tcl
	@sed -E '/^ +(\+ ROUTED|NEW) M7 /s/ M7 / M6 /' $(RUN)/6_final.def > $(BAD)/no_m7.def
	@! $(PYTHON) scripts/rc_correlation.py --estimate $(RUN)/5_1_grt_estimate_slow.spef --extracted $(SIGNOFF_SPEF) \
	  --def $(BAD)/no_m7.def > $(BAD)/rc_no_m7.txt
	@grep -q "^FAIL rc_correlation: M7 has no net" $(BAD)/rc_no_m7.txt
	@sed 's/"setup_slack_ns"/"setup_slack_missing"/' $(SIGNOFF_REPORT) > $(BAD)/report.json
	@! $(PYTHON) scripts/run_records.py margins --run $(RUN) --name bad --commit bad --signoff $(BAD)/report.json \
	  --reports $(GRADE_REPORTS) --sdc $(FUNC_SDC) --out $(BAD)/stage_margins.rst > $(BAD)/margins_record.txt 2>&1
	@! $(PYTHON) scripts/run_records.py rc --run $(RUN) --name bad --commit bad --signoff $(BAD)/report.json --extracted $(SIGNOFF_SPEF) \
	  --reports $(GRADE_REPORTS) --layer-rc flow/layer_rc.tcl --out $(BAD)/rc_correlation.rst > $(BAD)/rc_record.txt 2>&1
	@echo "and so do fit_layer_rc (three times the extracted capacitance), rc_correlation (no net on M7) and both run records (no sign-off WNS)"
	@sed -E 's/ hold([0-9]+) \(/ held\1 (/' $(RUN)/6_final.v > $(BAD)/no_hold.v
	@! $(PYTHON) scripts/hold_buffers.py --netlist $(BAD)/no_hold.v --def $(RUN)/6_final.def --liberty $(TECH_LIBS_SLOW) \
	  --macro-liberty $(TECH_MACRO_LIBS) > $(BAD)/hold_buffers.txt 2>&1
	@grep -q '^FAIL hold_buffers: no hold buffers' $(BAD)/hold_buffers.txt || { echo "a netlist without hold buffers passed hold_buffers"; exit 1; }
	@echo "and hold_buffers fails on a netlist whose hold buffers are renamed"
	@$(MAKE) --no-print-directory BUILD=$(BUILD) sram-clocks-test
	@$(MAKE) --no-print-directory BUILD=$(BUILD) spares-test
	@$(MAKE) --no-print-directory BUILD=$(BUILD) grade-checks-test

# each check of one grade must fail when it is given the other grade's reports: here the checks of the 900 MHz grade
# are given the stage reports, the sign-off run and the power run of the 1.0 GHz grade
CHECKED_GRADE = 900
OTHER_GRADE = 1ghz
GRADE_BAD = $(BUILD)/bad_grade
.PHONY: grade-checks-test
grade-checks-test:
	@rm -rf $(GRADE_BAD) && mkdir -p $(GRADE_BAD)
	@! $(PYTHON) scripts/stage_margins.py --reports $(RUN)/reports/grade_$(OTHER_GRADE) --period $(GRADE_PERIOD_$(CHECKED_GRADE)) \
	  > $(GRADE_BAD)/stage_margins.txt
	@grep -q "the grade's period is $(GRADE_PERIOD_$(CHECKED_GRADE)) ps" $(GRADE_BAD)/stage_margins.txt \
	  || { echo "the stage margins of the $(CHECKED_GRADE) grade passed the $(OTHER_GRADE) grade's reports"; exit 1; }
	@echo "stage margins of the $(CHECKED_GRADE) grade fail on the $(OTHER_GRADE) grade's reports: $$(grep -m1 '^FAIL' $(GRADE_BAD)/stage_margins.txt)"
	@! $(PYTHON) scripts/grt_vs_signoff.py --grt $(RUN)/reports/grade_$(CHECKED_GRADE)/margin_5_1_grt.txt \
	  --signoff $(call grade_signoff,$(OTHER_GRADE))/report.json --period $(GRADE_PERIOD_$(CHECKED_GRADE)) > $(GRADE_BAD)/grt_vs_signoff.txt 2>&1
	@echo "global route against sign-off of the $(CHECKED_GRADE) grade fails on the $(OTHER_GRADE) grade's sign-off: $$(grep -m1 'FAIL' $(GRADE_BAD)/grt_vs_signoff.txt)"
	@! $(MAKE) --no-print-directory BUILD=$(BUILD) GRADE=$(CHECKED_GRADE) SIGNOFF_REPORT=$(call grade_signoff,$(OTHER_GRADE))/report.json \
	  GRADE_REPORTS=$(GRADE_BAD) power-breakdown > $(GRADE_BAD)/power_breakdown.txt 2>&1
	@echo "the power breakdown of the $(CHECKED_GRADE) grade fails on the $(OTHER_GRADE) grade's power run: $$(grep -m1 'FAIL' $(GRADE_BAD)/power_breakdown.txt)"
	@! $(MAKE) --no-print-directory BUILD=$(BUILD) GRADE=$(CHECKED_GRADE) SIGNOFF_REPORT=$(call grade_signoff,$(OTHER_GRADE))/report.json \
	  VIEWS_CHECK_REPORT=$(GRADE_BAD)/views_check.txt VIEW_CHECK=$(GRADE_BAD)/view_check check-views > $(GRADE_BAD)/views_check.log 2>&1
	@grep -q '^FAIL  sdc:func:setup' $(GRADE_BAD)/views_check.txt || { echo "the view check of the $(CHECKED_GRADE) grade passed the $(OTHER_GRADE) grade's sign-off"; exit 1; }
	@echo "the view check of the $(CHECKED_GRADE) grade fails on the $(OTHER_GRADE) grade's sign-off: $$(grep -m1 '^FAIL  sdc:func' $(GRADE_BAD)/views_check.txt)"

# spare cells of the final layout against the plan of the placement stage
SPARES_REPORT = $(RUN)/reports/spares.txt
SPARES_CHECK = $(PYTHON) scripts/check_spares.py --lef $(LAYOUT_LEFS) --plan $(RUN)/spare_plan.tsv \
  --config $(FLOW_CONFIG) --tech $(TECH)/tech.mk --chains $(RUN)/scan_chains.tsv

.PHONY: spares spares-test
spares: $(RUN)/6_final.gds
	@mkdir -p $(dir $(SPARES_REPORT)) && rm -f $(SPARES_REPORT)
	@$(SPARES_CHECK) --def $(RUN)/6_final.def --report $(SPARES_REPORT) > /dev/null; status=$$?; \
	  grep -E '^FAIL|^pass (share|reach):|^spread:|passed, [0-9]+ failed' $(SPARES_REPORT); exit $$status

# the spare check must fail on a layout without one cluster and on a spare input taken off its tie net
SPARES_BAD = $(BUILD)/bad_spares
SPARES_BAD_CLUSTER = spare_c010
SPARES_BAD_CELL = spare_c010_nand2_0
SPARES_BAD_INPUT = B
spares-test:
	@rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	@awk -v prefix='    - $(SPARES_BAD_CLUSTER)_' -v pin=' [(] $(SPARES_BAD_CLUSTER)_[a-z0-9_]+ [A-Z0-9]+ [)]' \
	  '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  NR == FNR { removed += inside && index($$0, prefix) == 1; next } \
	  /^COMPONENTS / { $$2 -= removed } inside && index($$0, prefix) == 1 { next } { gsub(pin, ""); print }' \
	  $(RUN)/6_final.def $(RUN)/6_final.def > $(SPARES_BAD)/no_cluster.def
	@! $(SPARES_CHECK) --def $(SPARES_BAD)/no_cluster.def --report $(SPARES_BAD)/no_cluster.txt > /dev/null
	@grep -q '^FAIL clusters: .*missing from the layout: $(SPARES_BAD_CLUSTER)' $(SPARES_BAD)/no_cluster.txt \
	  || { echo "a layout without $(SPARES_BAD_CLUSTER) passed the spare check"; exit 1; }
	@echo "the spare check fails on a layout without $(SPARES_BAD_CLUSTER): $$(grep '^FAIL clusters' $(SPARES_BAD)/no_cluster.txt)"
	@sed 's/ ( $(SPARES_BAD_CELL) $(SPARES_BAD_INPUT) )//' $(RUN)/6_final.def > $(SPARES_BAD)/floating_input.def
	@! $(SPARES_CHECK) --def $(SPARES_BAD)/floating_input.def --report $(SPARES_BAD)/floating_input.txt > /dev/null
	@grep -q '^FAIL floating: .*$(SPARES_BAD_CELL)/$(SPARES_BAD_INPUT)' $(SPARES_BAD)/floating_input.txt \
	  || { echo "a floating input of $(SPARES_BAD_CELL) passed the spare check"; exit 1; }
	@echo "the spare check fails on $(SPARES_BAD_CELL)/$(SPARES_BAD_INPUT) taken off its tie net: $$(grep '^FAIL floating' $(SPARES_BAD)/floating_input.txt)"

# cells by origin, from the netlist through the stage databases
STAGE_DEFS = $(addprefix $(RUN)/,2_floorplan.def 4_cts.def 5_1_grt.def)
$(STAGE_DEFS): $(RUN)/%.def: $(RUN)/%.odb flow/write_stage_def.tcl
	@DB=$< DEF=$@ $(call pnr_run,flow/write_stage_def.tcl,$(RUN)/logs/$*_def.log)

.PHONY: cell-origins
cell-origins: $(RUN)/reports/cell_origins.txt
$(RUN)/reports/cell_origins.txt: $(RUN)/synth/$(DESIGN).v $(STAGE_DEFS) $(RUN)/3_place.def $(RUN)/6_final.gds \
  scripts/cell_origins.py scripts/utilization.py
	$(PYTHON) scripts/cell_origins.py --netlist $(RUN)/synth/$(DESIGN).v --stage 2_floorplan $(RUN)/2_floorplan.def \
	  --stage 3_place $(RUN)/3_place.def --stage 4_cts $(RUN)/4_cts.def --stage 5_1_grt $(RUN)/5_1_grt.def \
	  --stage 6_final $(RUN)/6_final.def --lef $(LAYOUT_LEFS) --out $@

# congestion map of the global routes that the router saved: usage per tile and layer, and a heat map
.PHONY: congestion-map
congestion-map: $(RUN)/5_1_grt.def
	@$(PYTHON) scripts/congestion_map.py --routes $(RUN)/5_1_grt.routes --def $(RUN)/5_1_grt.def \
	  --image $(RUN)/reports/congestion_5_1_grt.png > $(RUN)/reports/congestion_5_1_grt.txt
	@head -12 $(RUN)/reports/congestion_5_1_grt.txt

# hold at every scan link against the clock tree, at a stage after the tree
SCAN_LINK_STAGE ?= 4_cts
.PHONY: scan-links
scan-links: $(RUN)/$(SCAN_LINK_STAGE).odb flow/scan_links.tcl
	@$(LAYER_RC) STAGE=$(SCAN_LINK_STAGE) DB=$< SDC=$(FUNC_SDC) LIBS="$(TECH_LIBS_FAST) $(TECH_MACRO_LIBS)" \
	  OUT=$(RUN)/reports/scan_links_$(SCAN_LINK_STAGE).tsv $(call pnr_run,flow/scan_links.tcl,$(RUN)/logs/scan_links_$(SCAN_LINK_STAGE).log)
	@cat $(RUN)/reports/scan_links_$(SCAN_LINK_STAGE).txt

# hold buffers by the class of path they serve
.PHONY: hold-buffers
hold-buffers: $(RUN)/reports/hold_buffers.txt
$(RUN)/reports/hold_buffers.txt: $(RUN)/6_final.gds scripts/hold_buffers.py scripts/cell_origins.py scripts/utilization.py
	$(PYTHON) scripts/hold_buffers.py --netlist $(RUN)/6_final.v --def $(RUN)/6_final.def --liberty $(TECH_LIBS_SLOW) \
	  --macro-liberty $(TECH_MACRO_LIBS) --out $@

# worst slack of the fetch and DMA paths of the instruction banks and their hold buffers, at each stage
.PHONY: macro-paths
MACRO_PATH_STAGES = 3_place 4_cts 5_1_grt
macro-paths: $(addprefix $(RUN)/reports/macro_paths_,$(addsuffix .txt,$(MACRO_PATH_STAGES)))
	@cat $^
$(RUN)/reports/macro_paths_%.txt: $(RUN)/%.odb flow/macro_paths.tcl $(STAGE_TIMING_SCRIPTS) $(FUNC_SDC)
	@$(LAYER_RC) STAGE=$* DB=$< SDC=$(FUNC_SDC) OUT=$@ LIBS_SLOW="$(TECH_LIBS_SLOW) $(TECH_MACRO_LIBS)" \
	  LIBS_FAST="$(TECH_LIBS_FAST) $(TECH_MACRO_LIBS)" ROUTES=$(RUN)/5_1_grt.routes \
	  $(call pnr_run,flow/macro_paths.tcl,$(RUN)/logs/macro_paths_$*.log)

# pre-route layer RC, calibrated so that the global-route estimate of a layout meets the sign-off command's
# extraction of its final routes at the flow's grade. RC_LAYOUT names the layout (commit and run).
.PHONY: layer-rc records
RC_LAYOUT ?=
# the values the layout was made with, for a refit that starts from them, and the layers it may move
LAYER_RC_START ?=
LAYER_RC_LAYERS ?=
# more of the fit's options: --vias, --cap SHARE, --also NAME DB SDC DEF SPEF for each further layout
LAYER_RC_ARGS ?=
RC_EXTRACTED ?= $(SIGNOFF_SPEF)
LAYER_RC_WORK ?= $(BUILD)/layer_rc
LAYER_RC_FIT = --router $(PNR_EXE) --threads $(JOBS) --db $(RUN)/5_1_grt.odb --sdc $(RUN)/5_1_grt.sdc \
  --libs "$(TECH_LIBS_SLOW) $(TECH_MACRO_LIBS)" --def $(RUN)/6_final.def --platform $(PLATFORM_DIR)/setRC.tcl
layer-rc:
	@test -n "$(RC_LAYOUT)" || { echo "name the layout: make layer-rc RC_LAYOUT='COMMIT RUN'"; exit 1; }
	$(PYTHON) scripts/fit_layer_rc.py $(LAYER_RC_FIT) --spef $(RC_EXTRACTED) --layout "$(RC_LAYOUT)" $(if $(LAYER_RC_START),--start $(LAYER_RC_START)) $(if $(LAYER_RC_LAYERS),--layers $(LAYER_RC_LAYERS)) \
	  $(LAYER_RC_ARGS) --work $(LAYER_RC_WORK) --report $(LAYER_RC_WORK)/fit.txt --out $(LAYER_RC_FIT_FILE)

# where the pre-route resistance error of one layer's nets sits: the global-route estimate taken apart by
# layer and via layer, against the routed DEF and the kit's extraction rules
.PHONY: rc-split
RC_SPLIT_LAYER ?= M7
RC_COMPONENTS = $(RUN)/rc_components
$(RC_COMPONENTS)/scale.txt: $(RUN)/5_1_grt.odb flow/grt_components.tcl
	@LIBS="$(TECH_LIBS_SLOW) $(TECH_MACRO_LIBS)" DB=$(RUN)/5_1_grt.odb SDC=$(RUN)/5_1_grt.sdc OUT=$(RC_COMPONENTS) \
	  COMPONENT_LAYERS="M1 M2 M3 M4 M5 M6 M7" COMPONENT_VIAS="V1 V2 V3 V4 V5 V6 V7" \
	  $(call pnr_run,flow/grt_components.tcl,$(RUN)/logs/rc_components.log)
rc-split: $(RC_COMPONENTS)/scale.txt $(RUN)/6_final.spef
	$(PYTHON) scripts/rc_split.py --components $(RC_COMPONENTS) --estimate $(RUN)/5_1_grt_estimate_slow.spef \
	  --extracted $(RUN)/6_final.spef --def $(RUN)/6_final.def --values $(PLATFORM_DIR)/setRC.tcl $(RECORD_LAYER_RC) \
	  --rules $(RCX_RULES) --layer $(RC_SPLIT_LAYER) --out $(RUN)/reports/rc_split_$(RC_SPLIT_LAYER).txt

# records of the RC correlation and the stage margins of a run
RECORDS ?= runs
RECORD_NAME ?= $(RUN)
RECORD_COMMIT ?= $(shell git rev-parse --short HEAD)
RECORD_LAYER_RC ?= $(LAYER_RC_FIT_FILE)
# (the RC record at the flow's grade, the stage margins for each grade: runs/stage_margins.rst for the flow's grade and
# runs/stage_margins_GRADE.rst for the others)
records:
	@failed=0; \
	$(PYTHON) scripts/run_records.py rc --run $(RUN) --name "$(RECORD_NAME)" --commit $(RECORD_COMMIT) \
	  --reports $(RUN)/reports/grade_$(FLOW_GRADE) --period $(GRADE_PERIOD_$(FLOW_GRADE)) \
	  --signoff $(call grade_signoff,$(FLOW_GRADE))/report.json --extracted $(SIGNOFF_SPEF) --layer-rc $(RECORD_LAYER_RC) --out $(RECORDS)/$(PRODUCT_RECORD_PREFIX_$(PRODUCT))rc_correlation.rst || failed=1; \
	$(foreach grade,$(GRADES),$(PYTHON) scripts/run_records.py margins --run $(RUN) --name "$(RECORD_NAME)" --commit $(RECORD_COMMIT) \
	  --reports $(RUN)/reports/grade_$(grade) --period $(GRADE_PERIOD_$(grade)) --grade $(grade) \
	  --signoff $(call grade_signoff,$(grade))/report.json --sdc $(GRADE_SDC_$(grade)) \
	  --out $(RECORDS)/$(PRODUCT_RECORD_PREFIX_$(PRODUCT))stage_margins$(if $(filter $(FLOW_GRADE),$(grade)),,_$(grade)).rst || failed=1;) \
	exit $$failed

# both products: their layouts side by side, then each product's sign-off in turn; SIGNOFF_ARGS=--record renews
# runs/signoff.csv
SIGNOFF_ARGS ?=
signoff:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory -j 2 $(addprefix layout-,$(PRODUCTS))
	@status=0; for product in $(PRODUCTS); do \
	  $(MAKE) --no-print-directory PRODUCT=$$product BUILD=$$(test $$product = compact && echo $(BUILD)/compact || echo $(BUILD)) \
	    signoff-product || status=1; done; exit $$status

# a product's layout to GDS with its stage timing, its log in the build folder
layout-%:
	@mkdir -p $(call product_build,$*)
	@$(MAKE) --no-print-directory PRODUCT=$* BUILD=$(call product_build,$*) layout > $(call product_build,$*)/layout.log 2>&1 \
	  || { tail -20 $(call product_build,$*)/layout.log; exit 1; }
	@echo "layout of the $* product in $(call product_build,$*)"
.PHONY: layout
layout: $(RUN)/3_place.def gds stage-timing

# every stage to GDS and the stage timing, the sign-off command once per grade (both at once, each with its log in the
# build folder), the views (whose SPEF is the sign-off's extraction), then the own scripts and reports, and the
# product's rehearsal of a metal-only ECO round
.PHONY: signoff-product
signoff-product: layout
	@mkdir -p $(BUILD)/signoff; status=0; \
	$(foreach grade,$(GRADES),signoff run signoff/$(GRADE_NAME_$(grade)).toml -D build=$(BUILD) --out $(call grade_signoff,$(grade)) \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(call grade_signoff,$(grade)).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(foreach grade,$(GRADES),cat $(call grade_signoff,$(grade)).log;) \
	$(MAKE) --no-print-directory BUILD=$(BUILD) product-views || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) own-checks || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) check-floorplan || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) cell-origins || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) hold-buffers || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) spares || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) eco-rehearsal || status=1; \
	for revision in $(ECO_REVISIONS); do $(MAKE) --no-print-directory BUILD=$(BUILD) ECO=$$revision eco-signoff || status=1; done; \
	exit $$status

# continuous integration: model tests, the bench with coverage and mutants, the flag's own mutants, and the flow
# through placement, for the strip and then the derivative
CI_JOBS ?= 6
.PHONY: ci ci-compact test-model bench-check
ci:
	@$(MAKE) --no-print-directory -j 4 test-model bench-check sram-clock-check-test flag-mutants ci-flow eco-ci ci-compact JOBS=$(CI_JOBS)
	@$(MAKE) --no-print-directory PRODUCT=compact BUILD=$(BUILD)/compact STRIP_RUN=$(RUN) check-floorplan-compact-test

# the derivative's part, beside the strip's: its bench-check and flow through placement on fewer cores
CI_COMPACT_JOBS ?= 4
ci-compact:
	@$(MAKE) --no-print-directory PRODUCT=compact BUILD=$(BUILD)/compact CI_JOBS=$(CI_COMPACT_JOBS) JOBS=$(CI_COMPACT_JOBS) \
	  -j 2 bench-check ci-flow

# each revision's model tests and its bench on its RTL
.PHONY: eco-ci
eco-ci:
	@for revision in $(ECO_REVISIONS); do \
	  for step in eco-sources eco-test-model eco-bench; do \
	    $(MAKE) --no-print-directory BUILD=$(BUILD) ECO=$$revision $$step || exit 1; done; done

test-model:
	@mkdir -p $(BUILD)
	$(PYTHON) -m pytest -q tests/test_model.py
	$(PYTHON) model/gen_cases.py --check > $(BUILD)/cases_check.txt

# the bench, coverage and mutants under the 900 MHz configuration, and the lock and the design check under every
# other configuration (outside the project's workspace the lock has nothing to compare, and a run that judges
# nothing fails)
bench-check:
	signoff run signoff/$(NAME).toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/bench
	@for config in $(PRODUCT_OTHER_CONFIGS_$(PRODUCT)); do \
	  signoff run signoff/$$config.toml --only lock,design --out $(BUILD)/signoff/lock_$$config > $(BUILD)/signoff/lock_$$config.log 2>&1; \
	  status=$$?; tail -1 $(BUILD)/signoff/lock_$$config.log; test $$status = 0 || exit 1; done

# switching activity of the workload run, then the same script on a trace that lacks a macro's ce_in
ACTIVITY = $(BUILD)/activity
ACTIVITY_JOBS ?= 2
.PHONY: activity
activity:
	$(PYTHON) scripts/workload_activity.py --out $(ACTIVITY) --jobs $(ACTIVITY_JOBS)
	@sed -e '0,/ ce_in \$$end/{/ ce_in \$$end/d}' -e '/^\$$enddefinitions/q' $(ACTIVITY)/workload.vcd > $(ACTIVITY)/no_ce_in.vcd
	@! $(PYTHON) scripts/workload_activity.py --trace $(ACTIVITY)/no_ce_in.vcd --log $(ACTIVITY)/bench.log \
	  --out $(ACTIVITY)/no_ce_in > $(ACTIVITY)/no_ce_in.txt 2>&1
	@grep -q 'missing from the trace: .*\.ce_in' $(ACTIVITY)/no_ce_in.txt || { echo "a trace without a macro's ce_in passed the activity script"; exit 1; }
	@echo "the activity script fails as it must: $$(cat $(ACTIVITY)/no_ce_in.txt)"

# power of a grade's sign-off power check by unit and class, against the grade's limits
POWER_INSTANCES ?= $(dir $(SIGNOFF_REPORT))power/instances.tsv
power-breakdown:
	@mkdir -p $(GRADE_REPORTS)
	$(PYTHON) scripts/power_breakdown.py --instances $(POWER_INSTANCES) --netlist $(RUN)/6_final.v \
	  --limits signoff/$(GRADE_NAME_$(GRADE)).limits.toml --signoff $(SIGNOFF_REPORT) $(GRADE_CHECK_ARGS) \
	  --outside-max $(GRADE_OUTSIDE_MW_$(GRADE)) --run "$(RECORD_NAME)" --out $(GRADE_REPORTS)/power_breakdown.txt

# wire, power and timing of the nets between the load/store unit and the local store
.PHONY: lsu-nets
lsu-nets:
	$(PYTHON) scripts/lsu_nets.py $(RUN) $(dir $(POWER_INSTANCES)) --build $(BUILD)/lsu_nets --name "$(RECORD_NAME)" \
	  > $(RUN)/reports/lsu_nets.txt
	@cat $(RUN)/reports/lsu_nets.txt

# the SRAM clock check on the final netlist: the main bench with the checker bound to every macro, in the
# runs that access the macros
SRAM_CLOCKS ?= $(SIM)/sram_clocks
SRAM_CLOCK_RUNS ?= test=workload test=dma test=fetch test=random,seed=1 test=core_reset
SRAM_CLOCK_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
SRAM_CLOCK_SECONDS ?= 600

.PHONY: sram-clocks sram-clocks-test
# the derivative's bench binds the checker to its 256x128 macros as well
PRODUCT_SRAM_BINDINGS_strip = tb/hv_tb_sram_clocks.sv
PRODUCT_SRAM_BINDINGS_compact = tb/hv_tb_sram_clocks.sv tb/compact/hv_tb_sram_clocks_256x128.sv
PRODUCT_MACROS_strip = fakeram_256x64
PRODUCT_MACROS_compact = fakeram_256x64 fakeram_256x128
SRAM_CLOCK_BENCH ?= $(BENCH_FILES) $(PRODUCT_SRAM_BINDINGS_$(PRODUCT))
SRAM_CLOCK_ARGS ?=
sram-clocks: $(SIM)/asap7_cells.v $(SIM_NETLIST) $(SRAM_CLOCK_BENCH)
	@mkdir -p $(SRAM_CLOCKS)
	@printf '%s\n' $(abspath $(SRAM_CLOCK_BENCH)) $(SIM_FILES) > $(SRAM_CLOCKS)/bench.f
	@macros=0; for kind in $(PRODUCT_MACROS_$(PRODUCT)); do \
	  count=$$(grep -c "^ *$$kind " $(SIM_NETLIST)); \
	  test "$$count" -gt 0 || { echo "sram clocks: no $$kind in $(SIM_NETLIST)"; exit 1; }; macros=$$((macros + count)); done; \
	passed=0; failed=0; \
	for run in $(SRAM_CLOCK_RUNS); do \
	  log=$(SRAM_CLOCKS)/$$run.log; plusargs="+$$(echo $$run | sed 's/,/ +/g') $(SRAM_CLOCK_ARGS) +period_ns=$(SRAM_CLOCK_PERIOD)"; \
	  start=$$(date +%s.%N); \
	  timeout $(SRAM_CLOCK_SECONDS) $(call sim_bench,$(SRAM_CLOCKS)/bench.f,hauyne_vpu_tb,$$plusargs,$$log); \
	  status=$$?; seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf 'sram clocks %-20s pass %6s s\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); \
	    reason=$$(grep -m1 'BENCH FAIL' $$log || { [ $$status -eq 124 ] && echo "stopped after $(SRAM_CLOCK_SECONDS) s"; } || echo "exit $$status, no verdict"); \
	    printf 'sram clocks %-20s FAIL %6s s  %s\n' $$run $$seconds "$$reason"; \
	  fi; \
	done; \
	echo "sram clocks on $$macros macros of $(SIM_NETLIST): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the same check on a copy of the netlist in which one macro takes its clock straight from the clk port
SRAM_CLOCK_UNGATED ?= u_lmem0.u_ram
sram-clocks-test: $(SIM)/asap7_cells.v $(SIM_NETLIST)
	@rm -rf $(BAD)/sram_clocks && mkdir -p $(BAD)/sram_clocks
	@sed -E '/^ *fakeram_256x64 \\$(subst .,\.,$(SRAM_CLOCK_UNGATED)) /,/\.clk\(/s/\.clk\([^)]*\)/.clk(clk)/' \
	  $(SIM_NETLIST) > $(BAD)/sram_clocks/ungated.v
	@test "$$(diff $(SIM_NETLIST) $(BAD)/sram_clocks/ungated.v | grep -c '^> *\.clk(clk))')" = 1 \
	  || { echo "sram clocks: no clock pin of $(SRAM_CLOCK_UNGATED) found to take off its gate"; exit 1; }
	@! $(MAKE) --no-print-directory BUILD=$(BUILD) SIM_NETLIST=$(BAD)/sram_clocks/ungated.v SRAM_CLOCKS=$(BAD)/sram_clocks \
	  sram-clocks > $(BAD)/sram_clocks/check.txt 2>&1
	@test "$$(grep ' FAIL .*macro clock rose' $(BAD)/sram_clocks/check.txt | grep -c -F '$(SRAM_CLOCK_UNGATED)')" = $(words $(SRAM_CLOCK_RUNS)) \
	  || { cat $(BAD)/sram_clocks/check.txt; echo "the SRAM clock check passed a macro clocked straight from clk"; exit 1; }
	@echo "the SRAM clock check fails in every run on $(SRAM_CLOCK_UNGATED) clocked straight from clk: $$(grep -m1 -o 'macro clock rose.*' $(BAD)/sram_clocks/check.txt)"

# the SRAM clock check of the extra bench must fail on wrappers that clock the macros in every cycle, the strip's
# and, on the derivative's bench with its binding, the derivative's 256x128 wrapper
COMPACT_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PRODUCT_DESIGN_compact)"))["files"]))')
SRAM_CLOCK_BAD = $(BUILD)/sram_clock_bad
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
.PHONY: sram-clock-check-test
sram-clock-check-test:
	@rm -rf $(SRAM_CLOCK_BAD) && mkdir -p $(SRAM_CLOCK_BAD)/rtl
	@cp $(RTL_FILES) $(SRAM_CLOCK_BAD)/rtl/
	@sed -i -E 's/\.clk( +)\(gclk[a-z_]*\)/.clk\1(clk)/' $(SRAM_CLOCK_BAD)/rtl/hv_sram_256x64.sv $(SRAM_CLOCK_BAD)/rtl/hv_sram_256x128.sv
	@! grep -q -E '\.clk +\(gclk' $(SRAM_CLOCK_BAD)/rtl/hv_sram_256x64.sv $(SRAM_CLOCK_BAD)/rtl/hv_sram_256x128.sv
	@verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module hauyne_vpu_tb \
	  --Mdir $(SRAM_CLOCK_BAD)/obj -o bench tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v \
	  $(addprefix $(SRAM_CLOCK_BAD)/rtl/,$(notdir $(RTL_FILES))) $(BENCH_FILES) tb/hv_tb_sram_clocks.sv \
	  > $(SRAM_CLOCK_BAD)/build.log 2>&1 || { tail -20 $(SRAM_CLOCK_BAD)/build.log; exit 1; }
	@! $(SRAM_CLOCK_BAD)/obj/bench +test=workload +period_ns=1.111 > $(SRAM_CLOCK_BAD)/run.log 2>&1
	@grep -q 'macro clock rose' $(SRAM_CLOCK_BAD)/run.log || { echo "the SRAM clock check passed ungated macro clocks"; exit 1; }
	@echo "the SRAM clock check fails on ungated macro clocks: $$(grep -m1 'macro clock rose' $(SRAM_CLOCK_BAD)/run.log)"
	@rm -rf $(SRAM_CLOCK_BAD)/compact && mkdir -p $(SRAM_CLOCK_BAD)/compact/rtl
	@cp $(COMPACT_RTL_FILES) $(SRAM_CLOCK_BAD)/compact/rtl/
	@sed -i -E 's/\.clk( +)\(gclk[a-z_]*\)/.clk\1(clk)/' $(SRAM_CLOCK_BAD)/compact/rtl/hv_sram_256x128.sv
	@! grep -q -E '\.clk +\(gclk' $(SRAM_CLOCK_BAD)/compact/rtl/hv_sram_256x128.sv
	@verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module hauyne_vpu_tb \
	  --Mdir $(SRAM_CLOCK_BAD)/compact/obj -o bench tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v \
	  $(addprefix $(SRAM_CLOCK_BAD)/compact/rtl/,$(notdir $(COMPACT_RTL_FILES))) $(BENCH_FILES) tb/hv_tb_sram_clocks.sv \
	  tb/compact/hv_tb_sram_clocks_256x128.sv > $(SRAM_CLOCK_BAD)/compact/build.log 2>&1 || { tail -20 $(SRAM_CLOCK_BAD)/compact/build.log; exit 1; }
	@! $(SRAM_CLOCK_BAD)/compact/obj/bench +test=workload +period_ns=1.111 > $(SRAM_CLOCK_BAD)/compact/run.log 2>&1
	@grep -q -E 'u_imem[0-9]+\.u_ram\.u_clock_check: macro clock rose' $(SRAM_CLOCK_BAD)/compact/run.log \
	  || { echo "the SRAM clock check passed an ungated 256x128 macro clock"; exit 1; }
	@echo "the SRAM clock check fails on an ungated 256x128 macro clock: $$(grep -m1 'macro clock rose' $(SRAM_CLOCK_BAD)/compact/run.log)"

# targeted mutants of the saturation flag, survivors checked against the listed ones
FLAG_MUTANTS = $(BUILD)/flag_mutants
FLAG_MUTANTS_JOBS ?= 3
FLAG_MUTANTS_EXPECTED ?= tests/flag_mutants_expected.txt
.PHONY: flag-mutants flag-mutants-test
flag-mutants:
	@$(PYTHON) scripts/flag_mutants.py --out $(FLAG_MUTANTS) --jobs $(FLAG_MUTANTS_JOBS) --expected $(FLAG_MUTANTS_EXPECTED)

# a comment edit must survive and fail the run with exit 1, and an edit with no match must be refused
FLAG_MUTANTS_BAD = $(BUILD)/flag_mutants_bad
flag-mutants-test:
	@rm -rf $(FLAG_MUTANTS_BAD) && mkdir -p $(FLAG_MUTANTS_BAD)
	@$(PYTHON) scripts/flag_mutants.py --self-test --jobs 1 --out $(FLAG_MUTANTS_BAD) > $(FLAG_MUTANTS_BAD)/run.log 2>&1; \
	  status=$$?; test $$status = 1 || { tail -20 $(FLAG_MUTANTS_BAD)/run.log; echo "flag mutants: exit $$status on a comment edit, expected 1"; exit 1; }
	@grep -q '^self-test: stale edit refused' $(FLAG_MUTANTS_BAD)/run.log || { echo "flag mutants: an edit with no match was not refused"; exit 1; }
	@grep -q -E '^comment_only +- +survived$$' $(FLAG_MUTANTS_BAD)/report.txt || { echo "flag mutants: the comment edit was not reported as a survivor"; exit 1; }
	@echo "flag mutants fail on a comment edit: $$(grep -m1 '^comment_only:' $(FLAG_MUTANTS_BAD)/run.log)"

# revision sources of a functional ECO: the base's RTL, bench, model and cases copied to $(BUILD)/eco_NAME/src,
# eco/NAME/rtl.diff and eco/NAME/bench.diff applied, and the case images made again by the patched model
ECO_SRC = $(BUILD)/eco_$(ECO)/src
ECO_BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(run.replace(" ", ",").replace("+", "") for run in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))')
.PHONY: eco-sources eco-bench eco-taps
eco-sources:
	@test -n "$(ECO)" || { echo "name the change: make eco-sources ECO=NAME for eco/NAME/"; exit 1; }
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model tests $(ECO_SRC)/
	@for diff in rtl bench; do test ! -f eco/$(ECO)/$$diff.diff || patch -s -d $(ECO_SRC) -p1 < eco/$(ECO)/$$diff.diff || exit 1; done
	@cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py > gen_cases.log
	@echo "revision sources of $(ECO) in $(ECO_SRC), with $(notdir $(wildcard eco/$(ECO)/*.diff))"

# the patched bench on the patched RTL (and, with ECO_RTL=rtl, on the base RTL), every run of design.json
ECO_RTL ?= $(ECO_SRC)/rtl
ECO_BENCH = $(BUILD)/eco_$(ECO)/bench_$(notdir $(ECO_RTL))
eco-bench:
	@rm -rf $(ECO_BENCH) && mkdir -p $(ECO_BENCH)
	@verilator --binary --timing -j $(JOBS) -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module hauyne_vpu_tb --Mdir $(ECO_BENCH)/obj -o bench tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v \
	  $(addprefix $(ECO_RTL)/,$(notdir $(RTL_FILES))) $(addprefix $(ECO_SRC)/,$(BENCH_FILES)) \
	  > $(ECO_BENCH)/build.log 2>&1 || { tail -20 $(ECO_BENCH)/build.log; exit 1; }
	@failed=0; for run in $(ECO_BENCH_RUNS); do \
	  $(ECO_BENCH)/obj/bench $$(echo +$$run | sed 's/,/ +/g') +cases=$(ECO_SRC)/tests/cases/ +period_ns=1.111 > $(ECO_BENCH)/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS$$' $(ECO_BENCH)/$$run.log && ! grep -q 'BENCH FAIL' $(ECO_BENCH)/$$run.log; then echo "bench $$run pass"; \
	  else failed=1; echo "bench $$run FAIL $$(grep -m1 'BENCH FAIL' $(ECO_BENCH)/$$run.log)"; fi; done; exit $$failed

# nets of the routed base that carry the signals of eco/NAME/taps.tsv: the base RTL beside the final netlist in
# every run of the main bench
# (TAPS_ON=revision: the revision's RTL beside the round's netlist in the revision's bench, for taps in base logic
# that the base bench never toggles)
TAPS_ON ?= base
ECO_TAPS = $(BUILD)/eco_$(ECO)/taps_$(TAPS_ON)
TAP_NETLIST = $(if $(filter revision,$(TAPS_ON)),$(ECO_RUN)/6_final.v,$(RUN)/6_final.v)
TAP_RTL = $(if $(filter revision,$(TAPS_ON)),$(addprefix $(ECO_SRC)/rtl/,$(notdir $(RTL_FILES))),$(RTL_FILES))
TAP_BENCH = $(if $(filter revision,$(TAPS_ON)),$(addprefix $(ECO_SRC)/,$(BENCH_FILES)),$(BENCH_FILES))
TAP_ARGS = $(if $(filter revision,$(TAPS_ON)),+cases=$(ECO_SRC)/tests/cases/)
TAP_TARGETS ?= eco/$(ECO)/taps.tsv
eco-taps: $(SIM)/asap7_cells.v
	@test -f $(TAP_TARGETS) || { echo "no $(TAP_TARGETS)"; exit 1; }
	@rm -rf $(ECO_TAPS) && mkdir -p $(ECO_TAPS)
	@$(PYTHON) scripts/eco_taps.py write --netlist $(TAP_NETLIST) --targets $(TAP_TARGETS) --rtl $(TAP_RTL) --out $(ECO_TAPS)
	@printf '%s\n' $(abspath $(TAP_BENCH)) $(abspath $(SIM)/asap7_cells.v) $(abspath $(wildcard tb/models/fakeram_*.v)) \
	  $(abspath $(TAP_NETLIST)) $(abspath $(addprefix $(ECO_TAPS)/rtl/,$(notdir $(TAP_RTL)))) $(abspath $(ECO_TAPS)/monitor.sv) > $(ECO_TAPS)/bench.f
	@for run in $(ECO_BENCH_RUNS); do \
	  $(call sim_bench,$(ECO_TAPS)/bench.f,hauyne_vpu_tb,$$(echo +$$run | sed 's/,/ +/g') $(TAP_ARGS) +period_ns=1.111,$(ECO_TAPS)/$$run.log) \
	  || { echo "eco taps: run $$run failed"; exit 1; }; done
	@$(PYTHON) scripts/eco_taps.py report --targets $(TAP_TARGETS) --logs $(ECO_TAPS)/test=*.log --out $(ECO_TAPS)/report.txt

# the revision's reference netlist: the patched RTL through the base's synthesis script, unchanged
.PHONY: eco-golden
eco-golden:
	@test -d $(ECO_SRC)/rtl || { echo "no revision sources: make eco-sources ECO=$(ECO) first"; exit 1; }
	@$(MAKE) --no-print-directory synth RUN=$(BUILD)/eco_$(ECO)/golden RTL_FILES="$(addprefix $(ECO_SRC)/rtl/,$(notdir $(RTL_FILES)))"

# the logic that a functional ECO adds around the spare flops, synthesized on its own from eco/NAME/logic.sv
ECO_LOGIC = $(BUILD)/eco_$(ECO)/logic
ECO_LOGIC_TOP = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' eco/$(ECO)/logic.sv 2>/dev/null | head -1)
.PHONY: eco-logic
eco-logic: $(TECH)/tech.mk
	@test -f eco/$(ECO)/logic.sv || { echo "no eco/$(ECO)/logic.sv"; exit 1; }
	$(call eco_logic_synth,eco/$(ECO)/logic.sv,$(ECO_LOGIC),$(ECO_LOGIC_TOP),eco/$(ECO)/logic.sdc)

# the patch of a functional ECO from its synthesized logic and port map, on the routed base
.PHONY: eco-patch
eco-patch: eco-logic
	$(PYTHON) scripts/eco_cells.py --logic $(ECO_LOGIC)/$(ECO_LOGIC_TOP).v --source eco/$(ECO)/logic.sv --ports eco/$(ECO)/ports.tsv \
	  --def $(RUN)/6_final.def --base-netlist $(RUN)/6_final.v --out eco/$(ECO).patch

# the revision's design file for its sign-off: the base's, with sources, bench, cases and model of the copy
.PHONY: eco-design
eco-design:
	@$(PYTHON) scripts/eco_design.py --sources $(ECO_SRC) --out $(BUILD)/eco_$(ECO)/design.json

# the revision's netlist checks: its bench in every run, the SRAM clock check, the scan shift through every chain
# and the four-state reset check, on the round's final netlist
ECO_NETLIST = $(ECO_RUN)/6_final.v
ECO_SIM = $(BUILD)/eco_$(ECO)/sim
.PHONY: eco-netlist-checks
eco-netlist-checks: $(SIM)/asap7_cells.v
	@mkdir -p $(ECO_SIM)/bench
	@printf '%s\n' $(abspath $(addprefix $(ECO_SRC)/,$(BENCH_FILES))) $(abspath $(SIM)/asap7_cells.v) \
	  $(abspath $(wildcard tb/models/fakeram_*.v)) $(abspath $(ECO_NETLIST)) > $(ECO_SIM)/bench/bench.f
	@failed=0; for run in $(ECO_BENCH_RUNS); do \
	  $(call sim_bench,$(ECO_SIM)/bench/bench.f,hauyne_vpu_tb,$$(echo +$$run | sed 's/,/ +/g') +cases=$(ECO_SRC)/tests/cases/ +period_ns=1.111,$(ECO_SIM)/bench/$$run.log); \
	  if grep -q '^BENCH PASS$$' $(ECO_SIM)/bench/$$run.log && ! grep -q 'BENCH FAIL' $(ECO_SIM)/bench/$$run.log; then echo "netlist bench $$run pass"; \
	  else failed=1; echo "netlist bench $$run FAIL $$(grep -m1 'BENCH FAIL' $(ECO_SIM)/bench/$$run.log)"; fi; done; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) SIM_NETLIST=$(ECO_NETLIST) SRAM_CLOCKS=$(ECO_SIM)/sram_clocks \
	  SRAM_CLOCK_BENCH="$(addprefix $(ECO_SRC)/,$(BENCH_FILES)) $(ECO_SRC)/tb/hv_tb_sram_clocks.sv" \
	  SRAM_CLOCK_ARGS=+cases=$(ECO_SRC)/tests/cases/ sram-clocks || failed=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) SIM=$(ECO_SIM) SIM_NETLIST=$(ECO_NETLIST) scan-shift || failed=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) SIM=$(ECO_SIM) SIM_NETLIST=$(ECO_NETLIST) \
	  RESET_XCHECK_TB=$(ECO_SRC)/$(RESET_XCHECK_TB) reset-xcheck || failed=1; \
	exit $$failed

# the revision's hand-off views from the round, read back by the view check against its own sign-off
ECO_SIGNOFF = $(BUILD)/signoff_$(ECO)
ECO_VIEW_SETTINGS = RUN=$(ECO_RUN) VIEWS=$(BUILD)/eco_$(ECO)/views VIEW_CHECK=$(BUILD)/eco_$(ECO)/view_check \
  VIEW_SPEF_SOURCE=$(ECO_RUN)/6_final.spef \
  SIGNOFF_REPORT=$(ECO_SIGNOFF)/report.json SIGNOFF_CONFIG=signoff/$(DESIGN)_$(ECO).toml -o $(ECO_RUN)/6_final.gds
.PHONY: eco-views eco-check-views
eco-views:
	@rm -rf $(BUILD)/eco_$(ECO)/views
	@$(MAKE) --no-print-directory BUILD=$(BUILD) $(ECO_VIEW_SETTINGS) product-views
eco-check-views:
	@$(MAKE) --no-print-directory BUILD=$(BUILD) $(ECO_VIEW_SETTINGS) check-views

# the revision's hand-off against the base's: the abstract byte for byte, and the GDS layer by layer
.PHONY: eco-compare
eco-compare:
	@cmp -s $(VIEWS)/$(DESIGN).lef $(BUILD)/eco_$(ECO)/views/$(DESIGN).lef \
	  && echo "LEF of $(ECO) equal to the base's: $(BUILD)/eco_$(ECO)/views/$(DESIGN).lef" \
	  || { echo "LEF of $(ECO) differs from the base's"; exit 1; }
	@$(LAYOUT_PYTHON) scripts/gds_layers.py --before $(VIEWS)/$(DESIGN).gds --after $(BUILD)/eco_$(ECO)/views/$(DESIGN).gds \
	  --names $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(BUILD)/eco_$(ECO)/reports_gds_layers.txt
	@$(PYTHON) scripts/port_arcs.py --others --pin 'disp_retire_data[3]' $(foreach corner,slow typical fast,\
	  --corner $(corner) $(VIEWS)/$(DESIGN)_$(corner).lib $(BUILD)/eco_$(ECO)/views/$(DESIGN)_$(corner).lib) \
	  | tee $(BUILD)/eco_$(ECO)/reports_port_arcs.txt

# a revision on the routed base, from its committed patch: sources, reference netlist, design file, round, views,
# then its sign-off and its own checks; make signoff runs it for every revision in ECO_REVISIONS
ECO_REVISIONS ?=
.PHONY: eco-revision eco-signoff eco-checks-test eco-test-model
eco-revision:
	@$(MAKE) --no-print-directory BUILD=$(BUILD) ECO=$(ECO) eco-sources
	@$(MAKE) --no-print-directory BUILD=$(BUILD) ECO=$(ECO) eco-golden
	@$(MAKE) --no-print-directory BUILD=$(BUILD) ECO=$(ECO) eco-design
	@$(MAKE) --no-print-directory BUILD=$(BUILD) ECO=$(ECO) eco-round
	@$(MAKE) --no-print-directory BUILD=$(BUILD) ECO=$(ECO) eco-views

eco-signoff: eco-revision
	@signoff run signoff/$(DESIGN)_$(ECO).toml --out $(ECO_SIGNOFF) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) ECO=$(ECO) eco-netlist-checks || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) ECO=$(ECO) eco-check-views || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) ECO=$(ECO) eco-compare || status=1; exit $$status

# the revision's model tests, and its checks seen to fail: its bench on the base RTL, its reset check on the base
# netlist, and the tap report on a target given a wrong net. A revision states in eco/NAME/checks.mk what each
# must say (ECO_BENCH_SAYS, ECO_RESET_TB, ECO_RESET_SAYS) and which tap it breaks (ECO_TAP_TARGET, ECO_TAP_WRONG).
ECO_BAD = $(BUILD)/eco_$(ECO)/bad
-include eco/$(ECO)/checks.mk
eco-test-model:
	@cd $(ECO_SRC) && $(PYTHON) -m pytest -q tests/test_model.py && $(PYTHON) model/gen_cases.py --check > gen_cases_check.txt

eco-checks-test:
	@test -f eco/$(ECO)/checks.mk || { echo "no eco/$(ECO)/checks.mk, which names what the revision's checks must say"; exit 1; }
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@! $(MAKE) --no-print-directory BUILD=$(BUILD) ECO=$(ECO) ECO_RTL=rtl eco-bench > $(ECO_BAD)/bench_base_rtl.txt 2>&1
	@grep -q '$(ECO_BENCH_SAYS)' $(ECO_BAD)/bench_base_rtl.txt || { echo "the revision's bench passed the base RTL"; exit 1; }
	@echo "the revision's bench fails on the base RTL in $$(grep -c ' FAIL ' $(ECO_BAD)/bench_base_rtl.txt) runs: $$(grep -m1 -o '$(ECO_BENCH_SAYS)' $(ECO_BAD)/bench_base_rtl.txt)"
	@! $(MAKE) --no-print-directory BUILD=$(BUILD) SIM=$(ECO_BAD)/sim SIM_NETLIST=$(RUN)/6_final.v \
	  RESET_XCHECK_TB=$(ECO_SRC)/$(ECO_RESET_TB) reset-xcheck > $(ECO_BAD)/reset_base.txt 2>&1
	@grep -q '$(ECO_RESET_SAYS)' $(ECO_BAD)/sim/reset_xcheck.log || { echo "the revision's reset check passed the base netlist"; exit 1; }
	@echo "the revision's reset check fails on the base netlist: $$(grep -m1 -o 'reset: .*' $(ECO_BAD)/sim/reset_xcheck.log)"
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "$(ECO_TAP_TARGET)" { $$5 = "$(ECO_TAP_WRONG)" } { print }' eco/$(ECO)/taps.tsv > $(ECO_BAD)/taps.tsv
	@! $(PYTHON) scripts/eco_taps.py report --targets $(ECO_BAD)/taps.tsv --logs $(BUILD)/eco_$(ECO)/taps_base/test=*.log \
	  --out $(ECO_BAD)/taps_report.txt > /dev/null
	@grep -q '^  FAIL chosen net $(ECO_TAP_WRONG)' $(ECO_BAD)/taps_report.txt || { echo "the tap report passed a wrong net"; exit 1; }
	@echo "the tap report fails on $(ECO_TAP_TARGET) given net $(ECO_TAP_WRONG)"

# the same logic mapped onto the kinds of the logic spares alone, against the clusters of the base
ECO_SPARE_FIT = $(BUILD)/eco_$(ECO)/spare_fit
.PHONY: eco-spare-fit
$(ECO_SPARE_FIT)/dont_use.txt: $(TECH)/tech.mk $(FLOW_CONFIG) scripts/spare_fit.py
	@mkdir -p $(ECO_SPARE_FIT)
	@$(PYTHON) scripts/spare_fit.py dont-use --libs $(TECH_LIBS_SLOW) --config $(FLOW_CONFIG) > $@
eco-spare-fit: $(ECO_SPARE_FIT)/dont_use.txt
	$(call eco_logic_synth,eco/$(ECO)/logic.sv,$(ECO_SPARE_FIT),$(ECO_LOGIC_TOP),eco/$(ECO)/logic.sdc,$(file <$(ECO_SPARE_FIT)/dont_use.txt))
	@$(PYTHON) scripts/spare_fit.py report --netlist $(ECO_SPARE_FIT)/$(ECO_LOGIC_TOP).v --config $(FLOW_CONFIG) \
	  --plan $(RUN)/spare_plan.tsv --flops $$(grep -c 'spare flop output' eco/$(ECO)/ports.tsv) | tee $(ECO_SPARE_FIT)/report.txt
