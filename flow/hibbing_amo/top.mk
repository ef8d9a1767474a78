TOP_BUILD := $(BUILD)/hibbing_amo
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(CURDIR)/$(TOP_SYNTH)/hibbing_amo.v
TOP_RESULTS := $(CURDIR)/$(TOP_BUILD)/results/asap7/hibbing_amo/base
TOP_REPORTS := $(CURDIR)/$(TOP_BUILD)/reports/asap7/hibbing_amo/base
TOP_SYNTH_SCRIPT ?= tools/synth_top.tcl
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_SLICE_VIEWS ?= $(CURDIR)/$(BUILD)/amo_slice/views
TOP_SLICE_LIB ?= $(TOP_SLICE_VIEWS)/amo_slice_ss.lib

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/hibbing_amo/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD) SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_LAYOUT_VARS) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: synth-top floorplan-top place-top image-top check-floorplan-top check-floorplan-cases

# synthesis
$(TOP_SYNTH)/sources.f: rtl/top.f
	mkdir -p $(@D)
	cp rtl/top.f $@

$(TOP_NETLIST): $(TOP_SYNTH)/sources.f $(shell cat rtl/top.f 2>/dev/null) constraints/hibbing_amo_func.sdc $(TOP_SYNTH_SCRIPT) $(TOP_SLICE_LIB)
	$(SYNTH_TOOL) $(TOP_SYNTH_SCRIPT) $(TOP_SYNTH) $(TOP_SYNTH)/sources.f constraints/hibbing_amo_func.sdc \
		$(TOP_SLICE_LIB) $(THREADS) > $(TOP_SYNTH)/synth.log 2>&1 || (tail -20 $(TOP_SYNTH)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(TOP_SYNTH)/synth.log

synth-top: $(TOP_NETLIST)

# floorplan
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(wildcard flow/hibbing_amo/*.tcl flow/hibbing_amo/config.mk) \
		constraints/hibbing_amo_flow.sdc constraints/hibbing_amo_func.sdc $(TOP_SLICE_VIEWS)/amo_slice.lef
	mkdir -p $(TOP_RESULTS)
	$(TOP_FLOW) clean_synth clean_floorplan
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/hibbing_amo_flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) floorplan
	LAYOUT_DB=$(TOP_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(TOP_RESULTS)/2_floorplan.def \
		$(LAYOUT_CMD) flow/hibbing_amo/write_def.tcl

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

# placement, with a first setup repair
$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) clean_place
	$(TOP_FLOW) place do-3_6_place_repair_timing
	LAYOUT_DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb LAYOUT_DEF=$(TOP_RESULTS)/3_place.def \
		$(LAYOUT_CMD) flow/hibbing_amo/write_def.tcl

place-top: $(TOP_RESULTS)/3_6_place_repair_timing.odb

# picture and floorplan check
# The layout is drawn at 0.15 um a pixel, so that single cells show, and then
# scaled down to keep the committed picture small.
image-top: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen SLICE_LEF=$(TOP_SLICE_VIEWS)/amo_slice.lef LAYOUT_DEF=$(TOP_RESULTS)/3_place.def \
		RESOLUTION=0.15 IMAGE=$(CURDIR)/$(TOP_BUILD)/placed_full.png openroad -exit -no_init flow/hibbing_amo/image.tcl
	convert $(TOP_BUILD)/placed_full.png -resize 800x800 -colors 64 doc/images/hibbing_amo_placed.png

check-floorplan-top: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	python3 scripts/check_floorplan.py --def $(TOP_RESULTS)/3_place.def \
		--top-config flow/hibbing_amo/config.mk --slice-config flow/amo_slice/config.mk \
		--slice-lef $(TOP_SLICE_VIEWS)/amo_slice.lef

# The good case must pass, every other case must fail on its own rule group,
# and a missing input must fail.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan/*/hibbing_amo.def))
check-floorplan-cases:
	@mkdir -p $(TOP_BUILD)/floorplan_cases
	@for def in $(FLOORPLAN_CASES); do \
		case_dir=$$(dirname $$def); group=$$(basename $$case_dir | tr _ ' '); \
		log=$(TOP_BUILD)/floorplan_cases/$$(basename $$case_dir).log; \
		python3 scripts/check_floorplan.py --def $$def --top-config $$case_dir/top_config.mk \
			--slice-config $$case_dir/slice_config.mk --slice-lef $$case_dir/amo_slice.lef > $$log 2>&1; \
		status=$$?; \
		if [ "$$group" = good ]; then test $$status -eq 0 || { cat $$log; exit 1; }; \
		else test $$status -eq 1 && grep -q "^$$group:" $$log || { echo "$$group was not caught"; cat $$log; exit 1; }; fi; \
		echo "floorplan case $$group: as expected"; \
	done
	@! python3 scripts/check_floorplan.py --def tests/cases/floorplan/missing.def --top-config flow/hibbing_amo/config.mk \
		--slice-config flow/amo_slice/config.mk --slice-lef tests/cases/floorplan/good/amo_slice.lef
