# the tools that the make files call by name
tools-check:
	@for tool in $(SYNTH_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) signoff verilator openroad yosys klayout; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@test -x "$(LAYOUT_TOOL)" || { echo "missing layout tool"; exit 1; }
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "missing the ASAP7 platform under FLOW_HOME"; exit 1; }
	@echo "tools present"
