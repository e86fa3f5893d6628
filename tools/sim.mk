# netlist simulation in four states, with the cells' timing left out
define sim_run
	cd $(1) && $(SIM_EXE) sim -f $(2) --top $(3) -nospecify $(4) > $(5) 2>&1; status=$$?; \
	  grep -E '^(chain|scan shift|reset)' $(5); exit $$status
endef

# the main bench on a netlist, run from the project root, which holds its cases. Registers start at zero and
# the cells' flops at a drawn state, because an unknown start reaches scan_out through the flops without reset
# at the chain ends, and the bench fails on that.
SIM_THREADS ?= 4
define sim_bench
	$(SIM_EXE) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --x-initial 0 -initreg random:1 $(3) > $(4) 2>&1
endef
