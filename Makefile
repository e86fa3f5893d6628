FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
PYTHON ?= python3
DESIGN = hauyne_vpu
BUILD ?= build
RUN = $(BUILD)/$(DESIGN)
TECH = $(BUILD)/tech
JOBS ?= 8
EQUIV_WALL ?= 1200
EQUIV_DIR = $(RUN)/equiv
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc

include tools/tools.mk
-include $(TECH)/tech.mk
export FLOW_HOME TECH_VT TECH_VT_TAG_BASE TECH_MACRO_LEFS TECH_MACRO_LIBS TECH_MIN_ROUTING_LAYER TECH_MAX_ROUTING_LAYER

# design sources
design_json = $(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); print(" ".join(design.get(sys.argv[1]) or []))'
RTL_FILES = $(shell $(design_json) files)
RTL_INCLUDES = $(shell $(design_json) inc)
PARAMETERS ?=
RESETS = $(shell $(PYTHON) -c 'import json; design = json.load(open("design.json")); print(" ".join(item["port"] for item in [design["reset"]] + (design.get("more_resets") or [])))')

# the flow, with the router in place of its own tool
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD)/flow \
  RESULTS_DIR=$(RUN) LOG_DIR=$(RUN)/logs REPORTS_DIR=$(RUN)/reports OBJECTS_DIR=$(RUN)/objects \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(JOBS) \
  DONT_USE_CELLS="$(TECH_DONT_USE)"

FLOORPLAN_SCRIPTS = flow/config.mk flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/config.mk flow/scan_stitch.tcl

.PHONY: all tech tech-update synth floorplan place place-check pin-access equiv early check-floorplan check-floorplan-test ci-flow clean
all: ci-flow

# technology set-up
tech: $(TECH)/tech.mk
$(TECH)/tech.mk: flow/tech_setup.py signoff/$(DESIGN).limits.toml $(wildcard flow/generated/*)
	$(PYTHON) flow/tech_setup.py --out $(TECH)

tech-update:
	$(PYTHON) flow/tech_setup.py --out $(TECH) --update

# synthesis
synth: $(RUN)/synth/$(DESIGN).v
$(RUN)/synth/$(DESIGN).v: $(TECH)/tech.mk design.json $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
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
pin-access: $(RUN)/reports/pin_access.txt
$(RUN)/reports/pin_access.txt: $(RUN)/3_place.odb flow/pin_access.tcl
	@RUN=$(RUN) MIN_ROUTING_LAYER=$(TECH_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TECH_MAX_ROUTING_LAYER) PIN_TRIAL_MAX_PINS=64 \
	  $(call pnr_run,flow/pin_access.tcl,$(RUN)/logs/3_7_pin_access.log)
	@cat $@

# equivalence of the placed netlist with the RTL
equiv: $(RUN)/equiv/result.txt
$(RUN)/equiv/result.txt: $(RUN)/3_place.def
	@$(call equiv_run,$(RUN)/3_place.v)

early: $(RUN)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $(RUN)/3_place.def

check-floorplan: $(RUN)/3_place.def
	@$(PYTHON) scripts/check_floorplan.py --def $(RUN)/3_place.def --config flow/config.mk --tech $(TECH)/tech.mk \
	  --outline $(RUN)/reports/outline.txt --chains $(RUN)/scan_chains.tsv --limits signoff/$(DESIGN).limits.toml \
	  --report $(RUN)/reports/floorplan_check.txt

# the floorplan check must fail on a bad placement
check-floorplan-test:
	@! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def --config flow/config.mk \
	  --tech flow/generated/tech.mk --outline tests/cases/floorplan_bad/outline.txt \
	  --chains tests/cases/floorplan_bad/chains.tsv --limits signoff/$(DESIGN).limits.toml > $(BUILD)/floorplan_bad.txt
	@for item in utilization macro_orientation macro_pin_edge macro_flush keep_out 'pins:dma_' 'pins:disp_' \
	    pins:clk_middle supply_layers scan_swapped scan_chains scan_sync; do \
	  grep -q "^FAIL  $$item" $(BUILD)/floorplan_bad.txt || { echo "bad floorplan passed $$item"; exit 1; }; done
	@echo "bad floorplan case fails as it must: $$(grep -E 'passed, [0-9]+ failed' $(BUILD)/floorplan_bad.txt)"

ci-flow: place-check equiv early check-floorplan check-floorplan-test

clean:
	rm -rf $(RUN) $(TECH) $(BUILD)/flow
