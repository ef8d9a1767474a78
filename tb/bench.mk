BENCH_DIR = $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.176
VERILATOR ?= verilator

SLICE_RTL = $(shell grep -v '^\s*\#' rtl/slice.f)
TOP_RTL = $(shell cat rtl/slice.f rtl/top.f | grep -v '^\s*\#' | awk '!seen[$$0]++')
RTL_MODELS = $(wildcard rtl/models/*.sv)

SLICE_BENCH_FILES = $(SLICE_RTL) $(filter-out $(SLICE_RTL),$(RTL_MODELS)) tb/amo_ref_pkg.sv tb/amo_mem_model.sv tb/amo_slice_tb.sv
TOP_BENCH_FILES = $(TOP_RTL) $(filter-out $(TOP_RTL),$(RTL_MODELS)) tb/amo_ref_pkg.sv tb/amo_mem_model.sv tb/hibbing_amo_tb.sv

# runs as test:seed
SLICE_RUNS = ops:1 pairs:1 workload:1 hotspot:1 credits:1 reset:1 backpressure:1 port_stall:1 seal:1 cases:1 random:2 random:3
TOP_RUNS = workload:1 stress:1 disable:1 remap:1 order:1 backpressure:1 core_reset:1 reg_reset:1 reset_min:1 registers:1 rsp_stall:1 latency:1

VERILATOR_FLAGS = --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

# the slice at its deepest accepted table, in a build of its own because the
# synthesized slice used by the gate-level runs has no parameters
DEEP_RUNS = override:1
DEEP_DEFINES = +define+SLICE_TABLE_DEPTH=48

.PHONY: bench bench-slice bench-slice-deep bench-slice-deep-sim bench-top bench-slice-build bench-slice-deep-build bench-top-build

bench: bench-slice bench-slice-deep bench-top

$(BENCH_DIR)/slice/Vamo_slice_tb: $(SLICE_BENCH_FILES)
	mkdir -p $(BENCH_DIR)/slice
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module amo_slice_tb -Mdir $(BENCH_DIR)/slice/obj -o ../Vamo_slice_tb $(SLICE_BENCH_FILES) > $(BENCH_DIR)/slice/build.log 2>&1 || (tail -30 $(BENCH_DIR)/slice/build.log; exit 1)

$(BENCH_DIR)/slice_deep/Vamo_slice_tb: $(SLICE_BENCH_FILES)
	mkdir -p $(BENCH_DIR)/slice_deep
	$(VERILATOR) $(VERILATOR_FLAGS) $(DEEP_DEFINES) --top-module amo_slice_tb -Mdir $(BENCH_DIR)/slice_deep/obj -o ../Vamo_slice_tb $(SLICE_BENCH_FILES) > $(BENCH_DIR)/slice_deep/build.log 2>&1 || (tail -30 $(BENCH_DIR)/slice_deep/build.log; exit 1)

$(BENCH_DIR)/top/Vhibbing_amo_tb: $(TOP_BENCH_FILES)
	mkdir -p $(BENCH_DIR)/top
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module hibbing_amo_tb -Mdir $(BENCH_DIR)/top/obj -o ../Vhibbing_amo_tb $(TOP_BENCH_FILES) > $(BENCH_DIR)/top/build.log 2>&1 || (tail -30 $(BENCH_DIR)/top/build.log; exit 1)

bench-slice-build: $(BENCH_DIR)/slice/Vamo_slice_tb
bench-slice-deep-build: $(BENCH_DIR)/slice_deep/Vamo_slice_tb
bench-top-build: $(BENCH_DIR)/top/Vhibbing_amo_tb

# every run in both simulators; a run passes only on a last line of BENCH PASS
define bench_runs
	@mkdir -p $(BENCH_DIR)/$(1)
	@printf '%s\n' $(3) > $(BENCH_DIR)/$(1)/files.f
	@failed=0; \
	for run in $(4); do \
	  test=$${run%%:*}; seed=$${run##*:}; name=$$test.$$seed; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/$(1)/V$(2) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$(1)/verilator.$$name.log 2>&1; \
	  status=$$?; \
	  took=$$(printf '%.2f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(BENCH_DIR)/$(1)/verilator.$$name.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $(BENCH_DIR)/$(1)/verilator.$$name.log; \
	  then echo "pass  verilator  $$name  $${took}s"; else echo "FAIL  verilator  $$name"; failed=1; fi; \
	  $(call bench_sim,$(BENCH_DIR)/$(1)/files.f,$(2),$$seed,+test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS)) > $(BENCH_DIR)/$(1)/simulator.$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(BENCH_DIR)/$(1)/simulator.$$name.log \
	     && ! grep -q -e "BENCH FAIL" -e "ERROR" $(BENCH_DIR)/$(1)/simulator.$$name.log; \
	  then echo "pass  simulator  $$name"; else echo "FAIL  simulator  $$name"; failed=1; fi; \
	  grep -h "^FIGURE" $(BENCH_DIR)/$(1)/verilator.$$name.log | sed "s/^/      $$name  /"; \
	done; \
	exit $$failed
endef

bench-slice: $(BENCH_DIR)/slice/Vamo_slice_tb
	$(call bench_runs,slice,amo_slice_tb,$(SLICE_BENCH_FILES),$(SLICE_RUNS))

bench-slice-deep: $(BENCH_DIR)/slice_deep/Vamo_slice_tb
	$(call bench_runs,slice_deep,amo_slice_tb,$(DEEP_DEFINES) $(SLICE_BENCH_FILES),$(DEEP_RUNS))

bench-top: $(BENCH_DIR)/top/Vhibbing_amo_tb
	$(call bench_runs,top,hibbing_amo_tb,$(TOP_BENCH_FILES),$(TOP_RUNS))

# the deep slice's runs in the event simulator alone, which builds in
# seconds, for CI
bench-slice-deep-sim:
	@mkdir -p $(BENCH_DIR)/slice_deep_sim
	@printf '%s\n' $(DEEP_DEFINES) $(SLICE_BENCH_FILES) > $(BENCH_DIR)/slice_deep_sim/files.f
	@failed=0; \
	for run in $(DEEP_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_DIR)/slice_deep_sim/$$test.$$seed.log; \
	  $(call bench_sim,$(BENCH_DIR)/slice_deep_sim/files.f,amo_slice_tb,$$seed,+test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q -e "BENCH FAIL" -e "ERROR" $$log; \
	  then echo "pass  simulator  $$test.$$seed"; else echo "FAIL  simulator  $$test.$$seed"; tail -5 $$log; failed=1; fi; \
	done; \
	exit $$failed
