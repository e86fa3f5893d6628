SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr

# the router's own steps, which the flow's scripts call by these procedures
export ROUTER_TCL = $(CURDIR)/tools/router.tcl
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

# synthesis at the slow corner, registers kept, clock gates as instantiated
define synth_run
	mkdir -p $(RUN)/synth
	@echo "synthesis of $(DESIGN) at the slow corner"
	@SYNTH_OUT=$(RUN)/synth \
	SYNTH_THREADS=$(JOBS) \
	SYNTH_TOP=$(DESIGN) \
	SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_PARAMETERS="$(PARAMETERS)" \
	SYNTH_LIBS="$(TECH_LIBS_SLOW) $(TECH_MACRO_LIBS)" \
	SYNTH_DONT_USE="$(TECH_DONT_USE)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_CELL_LEFS="$(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)" \
	SYNTH_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_SDC_DIRS="$(SIGNOFF_HOME) flow/generated constraints" \
	SYNTH_VT_TAG=$(TECH_VT_TAG_BASE) \
	$(SYNTH_EXE) --run-record $(RUN)/synth/run.json tools/synth.tcl > $(RUN)/synth/synth.log 2>&1 \
	  || { tail -20 $(RUN)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(RUN)/synth/synth.log
endef

# place and route steps of the project's own, in the router
define pnr_run
	$(PNR_EXE) -exit -no_init $(1) > $(2) 2>&1 || { grep -E 'ERROR|FAIL|Error' $(2) | head -20; exit 1; }
endef

# equivalence of the placed netlist with the RTL, in a real folder with its inputs one level below
define equiv_run
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence of $(1) with the RTL"
	@$(SYNTH_EXE) ref --top $(DESIGN) $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -G ,$(PARAMETERS)) \
	  --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(addprefix --lib ,$(TECH_MACRO_LIBS)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@$(PYTHON) tools/equiv_job.py --netlist $(1) --out $(EQUIV_DIR) --top $(DESIGN) \
	  --libs "$(TECH_LIBS_SLOW) $(TECH_MACRO_LIBS)" --stages $(RUN)/synth/stages \
	  --findings $(EQUIV_DIR)/in/findings.txt --resets "$(RESETS)" --wall $(EQUIV_WALL) --threads $(JOBS)
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; status=$$?; grep -E 'Verdict' equiv.log; \
	  echo "exit $$status" > result.txt; exit $$status
endef

# the router's own bound on clock skew, which its tree builder otherwise spends on timing
export CTS_TOOL_ARGS = -max_skew 30

# the logic of a revision's ECO as a netlist of its own, at the slow corner with the flow's barred cells or the
# cells given as the fifth argument
define eco_logic_synth
	mkdir -p $(2)
	@$(SYNTH_EXE) --top $(3) $(addprefix --lib ,$(TECH_LIBS_SLOW)) $(addprefix --dont-use ,$(or $(5),$(TECH_DONT_USE))) \
	  --sdc $(4) --same-polarity --threads $(JOBS) -o $(2)/$(3).v $(1) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(2)/synth.log
endef
