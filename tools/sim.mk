# netlist simulation in four states, with the cells' timing left out
define sim_run
	cd $(1) && $(SIM_EXE) sim -f $(2) --top $(3) -nospecify $(4) > $(5) 2>&1; status=$$?; \
	  grep -E '^(chain|scan shift|reset)' $(5); exit $$status
endef
