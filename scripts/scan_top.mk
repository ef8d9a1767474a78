SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_SLICE_NETLIST ?= $(BUILD)/amo_slice/results/asap7/amo_slice/base/6_final.v
SCAN_TOP_BUILD = $(BUILD)/hibbing_amo/scan_shift
SCAN_TOP = python3 scripts/scan_shift.py $(1) --top hibbing_amo --block amo_slice=$(SCAN_SLICE_NETLIST) \
	--work $(2) --simulator "$(SIM_RUN)"

.PHONY: scan-shift-top scan-shift-top-bad

# every chain of the hub and the slices, in shift mode
scan-shift-top:
	$(call SCAN_TOP,$(SCAN_TOP_NETLIST),$(SCAN_TOP_BUILD)/top)

# a block whose scan enable is tied low, a slice with its scan_in[0] tied
# low, the top without the slice's netlist, and the top with its last chain
# left out, whose flops are then on no traced chain
scan-shift-top-bad:
	! python3 scripts/scan_shift.py tests/cases/scan_top/scan_top_case.v --top scan_top_case \
		--block scan_block_case=tests/cases/scan_top/scan_block_case.v \
		--work $(SCAN_TOP_BUILD)/block_scan_en --simulator "$(SIM_RUN)"
	mkdir -p $(SCAN_TOP_BUILD)
	python3 tests/cases/scan_top/unhook_slice.py $(SCAN_TOP_NETLIST) $(SCAN_TOP_BUILD)/unhooked.v
	! $(call SCAN_TOP,$(SCAN_TOP_BUILD)/unhooked.v,$(SCAN_TOP_BUILD)/unhooked)
	! python3 scripts/scan_shift.py $(SCAN_TOP_NETLIST) --top hibbing_amo \
		--work $(SCAN_TOP_BUILD)/no_slice --simulator "$(SIM_RUN)"
	! python3 scripts/scan_shift.py $(SCAN_TOP_NETLIST) --top hibbing_amo --block amo_slice=$(SCAN_SLICE_NETLIST) \
		--chains 16 --work $(SCAN_TOP_BUILD)/chain_left_out --simulator "$(SIM_RUN)"
	@echo "scan-shift-top-bad: every bad input failed as it should"

# chain lengths and scan_out polarity for the integration notes
.PHONY: chain-table
chain-table:
	python3 scripts/chain_table.py $(BUILD)/amo_slice/reports/asap7/amo_slice/base/scan_chains.txt \
		$(TOP_REPORTS)/scan_chains.txt --run "$(CHAIN_RUN)" > doc/scan_chains.rst
