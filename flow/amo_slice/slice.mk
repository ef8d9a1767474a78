SLICE_BUILD := $(BUILD)/amo_slice
SLICE_SYNTH := $(BUILD)/synth/amo_slice
SLICE_NETLIST := $(CURDIR)/$(SLICE_SYNTH)/amo_slice.v
SLICE_RESULTS := $(CURDIR)/$(SLICE_BUILD)/results/asap7/amo_slice/base
SLICE_REPORTS := $(CURDIR)/$(SLICE_BUILD)/reports/asap7/amo_slice/base
SLICE_SOURCES ?= $(SLICE_SYNTH)/sources.f
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# the flow runs in a clean environment because other levels' settings are exported from the root Makefile
SLICE_FLOW = env -i PATH="$(PATH)" HOME="$(HOME)" FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$(PDK_ROOT)" TMPDIR=/tmp \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/amo_slice/config.mk \
	WORK_HOME=$(CURDIR)/$(SLICE_BUILD) \
	SLICE_ROOT=$(CURDIR) SLICE_NETLIST=$(SLICE_NETLIST) \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" \
	-o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: synth-slice floorplan-slice place-slice views-slice

# synthesis
$(SLICE_SYNTH)/sources.f: $(wildcard rtl/*.sv rtl/*.f)
	mkdir -p $(@D)
	if [ -f rtl/slice.f ]; then cp rtl/slice.f $@; \
	else ls rtl/*_pkg.sv > $@; ls rtl/*.sv | grep -v '_pkg\.sv$$' >> $@; fi

$(SLICE_NETLIST): $(SLICE_SOURCES) constraints/amo_slice_func.sdc $(SYNTH_SCRIPT)
	$(SYNTH_CMD) amo_slice $(SLICE_SYNTH) $(SLICE_SOURCES) constraints/amo_slice_func.sdc $(THREADS) \
		> $(SLICE_SYNTH)/synth.log 2>&1 || (tail -20 $(SLICE_SYNTH)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(SLICE_SYNTH)/synth.log

synth-slice: $(SLICE_NETLIST)

# floorplan, from the netlist
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) constraints/amo_slice_flow.sdc constraints/amo_slice_func.sdc
	mkdir -p $(@D)
	cp $(SLICE_NETLIST) $@
	cp constraints/amo_slice_flow.sdc $(SLICE_RESULTS)/1_2_yosys.sdc

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_2_yosys.v $(wildcard flow/amo_slice/*.tcl flow/amo_slice/config.mk)
	$(SLICE_FLOW) clean_synth clean_floorplan
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp constraints/amo_slice_flow.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) floorplan
	LAYOUT_DB=$(SLICE_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(SLICE_RESULTS)/2_floorplan.def \
		$(LAYOUT_CMD) flow/amo_slice/write_def.tcl

floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb

# placement
$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_FLOW) clean_place
	$(SLICE_FLOW) place
	LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb LAYOUT_DEF=$(SLICE_RESULTS)/3_place.def \
		$(LAYOUT_CMD) flow/amo_slice/write_def.tcl

place-slice: $(SLICE_RESULTS)/3_place.odb
