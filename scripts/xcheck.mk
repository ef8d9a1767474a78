XCHECK_DIR := $(BUILD)/xcheck
XCHECK_RTL := $(shell cat rtl/slice.f rtl/top.f 2>/dev/null) $(wildcard rtl/models/*.sv)

.PHONY: xcheck xcheck-bad

# four-state run from an unknown start: no control output may be unknown once the resets have acted
xcheck:
	mkdir -p $(XCHECK_DIR)
	$(SIM_RUN) $(XCHECK_RTL) tb/xcheck/hibbing_amo_xcheck_tb.sv --top hibbing_amo_xcheck_tb > $(XCHECK_DIR)/xcheck.log 2>&1; \
	status=$$?; tail -3 $(XCHECK_DIR)/xcheck.log; \
	[ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# the same run on a copy whose response register loses its reset must fail
xcheck-bad:
	rm -rf $(XCHECK_DIR)/bad
	mkdir -p $(XCHECK_DIR)/bad/rtl
	cp -r rtl/. $(XCHECK_DIR)/bad/rtl/
	python3 scripts/drop_reset.py $(XCHECK_DIR)/bad/rtl/amo_merge.sv
	cd $(XCHECK_DIR)/bad && $(SIM_RUN) $(XCHECK_RTL) $(CURDIR)/tb/xcheck/hibbing_amo_xcheck_tb.sv --top hibbing_amo_xcheck_tb > xcheck.log 2>&1; \
	status=$$?; tail -3 xcheck.log; \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' xcheck.log; then echo "xcheck passed a design with an unreset output"; exit 1; fi
