TOP_BUILD := $(BUILD)/hibbing_amo
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(CURDIR)/$(TOP_SYNTH)/hibbing_amo.v
TOP_RESULTS := $(CURDIR)/$(TOP_BUILD)/results/asap7/hibbing_amo/base
TOP_REPORTS := $(CURDIR)/$(TOP_BUILD)/reports/asap7/hibbing_amo/base
TOP_SYNTH_SCRIPT ?= tools/synth_top.tcl
TOP_SLVT_LOGIC := $(foreach family,A C DFF DHL DLL FA HA HB INV MAJ N O TIE X,$(family)*_ASAP7_75t_SL)
TOP_CTS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* $(TOP_SLVT_LOGIC)
TOP_DONT_USE := $(TOP_CTS_DONT_USE) BUF*_ASAP7_75t_SL
TOP_SLICE_VIEWS ?= $(CURDIR)/$(BUILD)/amo_slice/views
TOP_SLICE_LIB ?= $(TOP_SLICE_VIEWS)/amo_slice_slow.lib

# fillers only, because decap placed after routing can break spacing to the wires
TOP_FILL := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/hibbing_amo/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD) SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" FILL_CELLS="$(TOP_FILL)" $(TOP_LAYOUT_VARS) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top gds-top image-top routed-image-top
.PHONY: check-floorplan-top check-floorplan-cases skew-top flat-timing-top check-top-script-cases rc-top

# synthesis
# rewritten only when the content of the list or a listed source changes
$(TOP_SYNTH)/sources.f $(TOP_SYNTH)/sources.sha256 &: FORCE
	mkdir -p $(@D)
	cp rtl/top.f $(TOP_SYNTH)/sources.f.new
	sha256sum $$(grep -v '^\s*#' rtl/top.f) > $(TOP_SYNTH)/sources.sha256.new
	for file in sources.f sources.sha256; do \
		cmp -s $(TOP_SYNTH)/$$file.new $(TOP_SYNTH)/$$file && rm $(TOP_SYNTH)/$$file.new \
		|| mv $(TOP_SYNTH)/$$file.new $(TOP_SYNTH)/$$file; \
	done

$(TOP_NETLIST): $(TOP_SYNTH)/sources.f $(TOP_SYNTH)/sources.sha256 constraints/hibbing_amo_func.sdc $(TOP_SYNTH_SCRIPT) $(TOP_SLICE_LIB)
	$(SYNTH_TOOL) $(TOP_SYNTH_SCRIPT) $(TOP_SYNTH) $(TOP_SYNTH)/sources.f constraints/hibbing_amo_func.sdc \
		$(TOP_SLICE_LIB) $(THREADS) > $(TOP_SYNTH)/synth.log 2>&1 || (tail -20 $(TOP_SYNTH)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(TOP_SYNTH)/synth.log

synth-top: $(TOP_NETLIST)

# equivalence of the synthesized netlist with the rtl, the slices as black boxes
.PHONY: equiv-top
equiv-top: $(TOP_NETLIST)
	EQUIV_BOXES=amo_slice EQUIV_LIBS=$(TOP_SLICE_LIB) EQUIV_CLOCKS="core_clk reg_clk" EQUIV_THREADS=$(THREADS) \
		$(EQUIV_CMD) hibbing_amo $(TOP_SYNTH)/sources.f $(TOP_NETLIST) $(TOP_BUILD)/equiv $(TOP_SYNTH)/stages

# floorplan
TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/hibbing_amo/,config.mk floorplan_pre.tcl floorplan.tcl geometry.tcl \
	slices.tcl pins.tcl scan_swap.tcl taps.tcl pdn.tcl pdn_post.tcl fastroute.tcl write_def.tcl)
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_FLOORPLAN_SCRIPTS) \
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
TOP_PLACE_SCRIPTS := $(addprefix flow/hibbing_amo/,rc.tcl sections.tcl place_post.tcl scan_stitch.tcl bus_repeaters.tcl buffer_chains.tcl) \
	tools/top_place_repair.tcl
$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_SCRIPTS)
	$(TOP_FLOW) clean_place
	$(TOP_FLOW) place do-3_6_place_repair_timing
	LAYOUT_DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb LAYOUT_DEF=$(TOP_RESULTS)/3_place.def \
		$(LAYOUT_CMD) flow/hibbing_amo/write_def.tcl

place-top: $(TOP_RESULTS)/3_6_place_repair_timing.odb

# stage reports in both modes, at SS, TT and FF
TOP_STAGE_REPORT = mkdir -p $(TOP_REPORTS) && for mode in func shift; do \
	LAYOUT_DB=$(1) LAYOUT_STAGE=$(2) LAYOUT_SPEF=$(3) LAYOUT_MODE=$$mode LAYOUT_SDC=constraints/hibbing_amo_$$mode.sdc \
	SLICE_VIEWS=$(TOP_SLICE_VIEWS) LAYOUT_ARRIVALS=$(TOP_REPORTS)/$(2)_arrivals.tsv LAYOUT_ESTIMATE=$(TOP_REPORTS)/$(2) \
	LAYOUT_CLOCK_PATH=$(TOP_REPORTS)/$(2)_$${mode}_clock_path.tsv \
	$(LAYOUT_CMD) flow/hibbing_amo/report_stage.tcl > $(TOP_REPORTS)/$(2)_$$mode.rpt 2>&1 \
	|| { tail -20 $(TOP_REPORTS)/$(2)_$$mode.rpt; exit 1; }; \
	grep -E '^(corner|clock|placement|transition)' $(TOP_REPORTS)/$(2)_$$mode.rpt; done
# every pin on a clock network under the SDC's clock-path limit, at each
# corner, in both modes of a stage's reports
TOP_CLOCK_PATH = for mode in func shift; do python3 scripts/clock_path_limits.py --sdc constraints/$(1)_$$mode.sdc \
	$(2)/$(3)_$${mode}_clock_path.tsv || status=1; done
TOP_CELL_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_HOLD_LIMIT = 4
TOP_SHARES = python3 scripts/vt_share.py $(1) && python3 scripts/hold_classes.py $(1) $(TOP_CELL_LEFS) && \
	python3 scripts/hold_share.py $(1) $(TOP_CELL_LEFS) --limit $(TOP_HOLD_LIMIT)
TOP_SLICE_ARRIVALS := $(TOP_BUILD)/slice_arrivals.tsv
TOP_SKEW = python3 scripts/skew.py --top $(TOP_REPORTS)/$(1)_arrivals.tsv --slice $(TOP_SLICE_ARRIVALS) --limit 100

# bus repeater segments: global route length against the pins' half perimeter
TOP_BUS_REPORT = LAYOUT_DB=$(1) BUS_REPORT=$(TOP_REPORTS)/$(2)_bus.tsv $(LAYOUT_CMD) flow/hibbing_amo/bus_report.tcl \
	> $(TOP_REPORTS)/$(2)_bus.log 2>&1 || { tail -20 $(TOP_REPORTS)/$(2)_bus.log; exit 1; }; \
	grep '^bus segments' $(TOP_REPORTS)/$(2)_bus.log

# clock tree, from the repaired placement
# The shares and the skew are printed here and judged at the final stage, so
# that a miss does not hold up the global route that shows the congestion.
TOP_CTS_SCRIPTS := $(addprefix flow/hibbing_amo/,rc.tcl cts_post.tcl scan_reorder.tcl report_stage.tcl)
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_CTS_SCRIPTS) constraints/hibbing_amo_flow.sdc $(TOP_SLICE_ARRIVALS)
	$(TOP_FLOW) clean_cts
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_CTS_DONT_USE)" do-cts
	LAYOUT_DB=$@ LAYOUT_DEF=$(TOP_RESULTS)/4_cts.def $(LAYOUT_CMD) flow/hibbing_amo/write_def.tcl
	$(call TOP_STAGE_REPORT,$@,cts,)
	-$(call TOP_SHARES,$(TOP_RESULTS)/4_cts.def)
	-$(call TOP_SKEW,cts)

cts-top: $(TOP_RESULTS)/4_cts.odb

# global route, which stops on overflow
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/hibbing_amo/fastroute.tcl tools/top_route_lengths.tcl
	$(TOP_FLOW) clean_route
	$(TOP_FLOW) do-5_1_grt
	LAYOUT_DB=$@ LAYOUT_DEF=$(TOP_RESULTS)/5_1_grt.def $(LAYOUT_CMD) flow/hibbing_amo/write_def.tcl
	$(call TOP_STAGE_REPORT,$@,grt,)
	$(call TOP_BUS_REPORT,$@,grt)
	-$(call TOP_SHARES,$(TOP_RESULTS)/5_1_grt.def)

grt-top: $(TOP_RESULTS)/5_1_grt.odb

# detailed route and fill
$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb flow/hibbing_amo/route_post.tcl
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell

# Transition repair on the routed database, at the first stepping's limits:
# the second stepping's ECO script (eco.tcl) with the base's constraints and
# slice views, on OpenRCX parasitics of the routed wires. It sizes the bus
# repeaters, puts corner repeaters on detoured crossings, gives crossings
# over their limit double-width wires and splits the slowest that remain;
# the clock tree stays as built.
TOP_SLEW_REPORTS := $(TOP_REPORTS)/slew
TOP_SLEW_LOGS := $(CURDIR)/$(TOP_BUILD)/logs/asap7/hibbing_amo/base
TOP_EXTRACT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(TOP_SLICE_VIEWS)/amo_slice.lef
TOP_SLEW_WIDE_MAX_SLEW = 170
TOP_SLEW_SPLIT_SLEW = 170
TOP_SLEW_SPLIT_REACH = 15
# setup slack at SS that the last step's path sizing and clock delays aim
# for (flow/hibbing_amo/eco.tcl)
TOP_FINAL_MARGIN = 10
$(TOP_RESULTS)/5_3_open.spef: $(TOP_RESULTS)/5_3_fillcell.odb flow/hibbing_amo/extract_open.tcl
	mkdir -p $(TOP_SLEW_LOGS)
	LAYOUT_DB=$< LAYOUT_DEF=$(TOP_RESULTS)/5_3_fillcell.def $(LAYOUT_CMD) flow/hibbing_amo/write_def.tcl
	EXTRACT_LEFS="$(TOP_EXTRACT_LEFS)" EXTRACT_DEF=$(TOP_RESULTS)/5_3_fillcell.def EXTRACT_SPEF=$@.tmp \
		$(ECO_TOP_EXTRACT_CMD) flow/hibbing_amo/extract_open.tcl > $(TOP_SLEW_LOGS)/5_3_open.log 2>&1 \
		|| { tail -20 $(TOP_SLEW_LOGS)/5_3_open.log; exit 1; }
	mv $@.tmp $@
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_3_open.spef \
		$(addprefix flow/hibbing_amo/,eco.tcl rc.tcl fastroute.tcl extract_open.tcl wide_probe.tcl) \
		constraints/hibbing_amo_flow.sdc constraints/hibbing_amo_func.sdc
	mkdir -p $(TOP_SLEW_REPORTS) $(TOP_SLEW_LOGS)
	LAYOUT_DB=$(TOP_RESULTS)/5_3_fillcell.odb LAYOUT_SPEF=$(TOP_RESULTS)/5_3_open.spef \
		EXTRACT_CMD="$(ECO_TOP_EXTRACT_CMD)" EXTRACT_LEFS="$(TOP_EXTRACT_LEFS)" ECO_PROBE_CMD="$(LAYOUT_CMD)" \
		LAYOUT_SDC=constraints/hibbing_amo_flow.sdc SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
		MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 ECO_DONT_USE="$(TOP_DONT_USE)" ECO_FILL="$(TOP_FILL)" \
		ECO_HOLD_MARGIN=$(ECO_TOP_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_TOP_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_TOP_SETUP_MARGIN) \
		ECO_MOVED_LIMIT=100 ECO_WIDE_MAX_SLEW=$(TOP_SLEW_WIDE_MAX_SLEW) ECO_WIDE_GROWTH=$(ECO_TOP_WIDE_GROWTH) \
		ECO_CORNER_RATIO=$(ECO_TOP_CORNER_RATIO) ECO_CORNER_MIN_SPAN=$(ECO_TOP_CORNER_MIN_SPAN) \
		ECO_SPLIT_SLEW=$(TOP_SLEW_SPLIT_SLEW) ECO_SPLIT_REACH=$(TOP_SLEW_SPLIT_REACH) ECO_FINAL_MARGIN=$(TOP_FINAL_MARGIN) ECO_CLOCK_DELAYS=1 \
		ECO_REPORTS=$(TOP_SLEW_REPORTS) ECO_DB=$@ ECO_DB_SDC=$(TOP_RESULTS)/5_route.sdc \
		$(LAYOUT_CMD) flow/hibbing_amo/eco.tcl > $(TOP_SLEW_LOGS)/5_4_slew.log 2>&1 \
		|| { tail -20 $(TOP_SLEW_LOGS)/5_4_slew.log; exit 1; }
	grep -E '^eco' $(TOP_SLEW_LOGS)/5_4_slew.log
	LAYOUT_DB=$@ LAYOUT_DEF=$(TOP_RESULTS)/5_route.def $(LAYOUT_CMD) flow/hibbing_amo/write_def.tcl

route-top: $(TOP_RESULTS)/5_route.odb

# final database, its DEF, netlist and parasitics
# A routed database that still has shorts stops the flow's extraction
# (RCX-0577) after the final database is written. The stage then says so and
# goes on, so that the GDS and sign-off show the dirty layout, and the
# reports of final-top fail for want of parasitics.
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb flow/hibbing_amo/final_pre.tcl
	$(TOP_FLOW) do-finish || { echo "final report failed, see the log of 6_report; the final database stands"; \
		test -f $(TOP_RESULTS)/6_final.def; }

final-top: $(TOP_RESULTS)/6_final.odb
	$(call TOP_STAGE_REPORT,$<,final,$(TOP_RESULTS)/6_final.spef)
	$(call TOP_SHARES,$(TOP_RESULTS)/6_final.def)
	$(call TOP_SKEW,final)
	status=0; $(call TOP_CLOCK_PATH,hibbing_amo,$(TOP_REPORTS),final); exit $$status

# stream with the platform's layer map, the slices' GDS merged as cells
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	$(TOP_FLOW) do-gds

gds-top: $(TOP_RESULTS)/6_final.gds

# skew of core_clk across the hierarchy, from the slice's own register arrivals
$(TOP_SLICE_ARRIVALS): $(BUILD)/amo_slice/results/asap7/amo_slice/base/6_final.odb flow/hibbing_amo/slice_arrivals.tcl
	LAYOUT_DB=$< LAYOUT_SPEF=$(BUILD)/amo_slice/results/asap7/amo_slice/base/6_final.spef \
		LAYOUT_SDC=$(TOP_SLICE_VIEWS)/amo_slice_views.sdc LAYOUT_ARRIVALS=$@ \
		$(LAYOUT_CMD) flow/hibbing_amo/slice_arrivals.tcl > $(TOP_BUILD)/slice_arrivals.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/slice_arrivals.log; exit 1; }

TOP_SKEW_STAGE ?= cts
skew-top: $(TOP_SLICE_ARRIVALS)
	$(call TOP_SKEW,$(TOP_SKEW_STAGE))

# global-route estimate against extraction on the final database: wire values
# per layer, and clock arrivals and slacks at SS and FF
TOP_RC := $(TOP_BUILD)/rc
TOP_RC_TABLE = LAYOUT_CORNER=$(1) LAYOUT_DB=$(TOP_RESULTS)/6_final.odb LAYOUT_PARASITICS=$(2) \
	LAYOUT_SDC=constraints/hibbing_amo_func.sdc SLICE_VIEWS=$(TOP_SLICE_VIEWS) LAYOUT_TABLE=$(TOP_RC)/$(3)_$(1).tsv \
	$(LAYOUT_CMD) flow/hibbing_amo/timing_table.tcl > $(TOP_RC)/$(3)_$(1).log 2>&1 || { tail -5 $(TOP_RC)/$(3)_$(1).log; exit 1; }
rc-top: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_RC)
	LAYOUT_WIRES=$(TOP_RC)/wires.txt $(call TOP_RC_TABLE,fast,grt,estimate)
	$(call TOP_RC_TABLE,slow,grt,estimate)
	$(call TOP_RC_TABLE,fast,$(TOP_RESULTS)/6_final.spef,extracted)
	$(call TOP_RC_TABLE,slow,$(TOP_RESULTS)/6_final.spef,extracted)
	python3 scripts/rc_fit.py $(TOP_RESULTS)/6_final.spef $(TOP_RC)/wires.txt
	for corner in slow fast; do echo "$$corner:"; \
		python3 scripts/timing_compare.py $(TOP_RC)/estimate_$$corner.tsv $(TOP_RC)/extracted_$$corner.tsv || exit 1; done

# picture and floorplan check
# The layout is drawn at 0.15 um a pixel, so that single cells show, and then
# scaled down to keep the committed picture small.
image-top: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen SLICE_LEF=$(TOP_SLICE_VIEWS)/amo_slice.lef LAYOUT_DEF=$(TOP_RESULTS)/3_place.def \
		RESOLUTION=0.15 IMAGE=$(CURDIR)/$(TOP_BUILD)/placed_full.png openroad -exit -no_init flow/hibbing_amo/image.tcl
	convert $(TOP_BUILD)/placed_full.png -resize 800x800 -colors 64 doc/images/hibbing_amo_placed.png

routed-image-top: $(TOP_RESULTS)/6_final.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen SLICE_LEF=$(TOP_SLICE_VIEWS)/amo_slice.lef LAYOUT_DEF=$(TOP_RESULTS)/6_final.def \
		RESOLUTION=0.15 IMAGE=$(CURDIR)/$(TOP_BUILD)/routed_full.png openroad -exit -no_init flow/hibbing_amo/image.tcl
	convert $(TOP_BUILD)/routed_full.png -resize 800x800 -colors 64 doc/images/hibbing_amo_routed.png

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

# flat timing with every slice's own netlist and parasitics, both modes
# Before the final stage the top's parasitics are the stage report's
# estimates, one file a corner.
TOP_FLAT_STAGE ?= final
TOP_FLAT_NETLIST = $(if $(filter final,$(TOP_FLAT_STAGE)),$(TOP_RESULTS)/6_final.v,$(TOP_REPORTS)/$(TOP_FLAT_STAGE).v)
TOP_FLAT_SPEF = $(if $(filter final,$(TOP_FLAT_STAGE)),$(TOP_RESULTS)/6_final.spef,$(TOP_REPORTS)/$(TOP_FLAT_STAGE)_CORNER.spef)
SLICE_FINAL := $(BUILD)/amo_slice/results/asap7/amo_slice/base
flat-timing-top:
	@status=0; for mode in func shift; do \
		FLAT_TOP_NETLIST=$(TOP_FLAT_NETLIST) FLAT_TOP_SPEF=$(TOP_FLAT_SPEF) \
		FLAT_SLICE_NETLIST=$(SLICE_FINAL)/6_final.v FLAT_SLICE_SPEF=$(SLICE_FINAL)/6_final.spef \
		FLAT_SDC=constraints/hibbing_amo_$$mode.sdc FLAT_MODE=$$mode \
		$(LAYOUT_CMD) scripts/flat_timing.tcl > $(TOP_BUILD)/flat_$(TOP_FLAT_STAGE)_$$mode.rpt 2>&1 || status=1; \
		grep -E '^flat' $(TOP_BUILD)/flat_$(TOP_FLAT_STAGE)_$$mode.rpt || { tail -5 $(TOP_BUILD)/flat_$(TOP_FLAT_STAGE)_$$mode.rpt; status=1; }; \
	done; exit $$status

# Each script must fail on its bad case: a table with a slice missing, and a
# top without slices.
check-top-script-cases: $(TOP_SLICE_ARRIVALS)
	! python3 scripts/skew.py --top tests/cases/skew/top_seven_slices.tsv --slice $(TOP_SLICE_ARRIVALS) --limit 100
	! python3 scripts/skew.py --top tests/cases/skew/missing.tsv --slice $(TOP_SLICE_ARRIVALS) --limit 100
	! FLAT_TOP_NETLIST=tests/cases/flat_timing/no_slices.v FLAT_TOP_SPEF=tests/cases/flat_timing/no_slices.spef \
		FLAT_SLICE_NETLIST=$(SLICE_FINAL)/6_final.v FLAT_SLICE_SPEF=$(SLICE_FINAL)/6_final.spef \
		FLAT_SDC=constraints/hibbing_amo_func.sdc FLAT_MODE=func $(LAYOUT_CMD) scripts/flat_timing.tcl
	! FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=tests/cases/flat_timing/missing.spef \
		FLAT_SLICE_NETLIST=$(SLICE_FINAL)/6_final.v FLAT_SLICE_SPEF=$(SLICE_FINAL)/6_final.spef \
		FLAT_SDC=constraints/hibbing_amo_func.sdc FLAT_MODE=func $(LAYOUT_CMD) scripts/flat_timing.tcl

# the slice's views come from its final database
$(TOP_SLICE_LIB):
	$(MAKE) --no-print-directory views-slice

# worst clock-network transitions of each stepping, mode and corner, on the
# parasitics of its last sign-off run
.PHONY: clock-slew-top
clock-slew-top:
	for variant in "base hibbing_amo hibbing_amo views" "eco hibbing_amo_eco hibbing_amo_eco views_eco"; do \
		set -- $$variant; results=$$1; signoff=$$2; sdc=$$3; views=$$4; \
		for mode in func shift; do for corner in SS TT FF; do \
			log=$(TOP_BUILD)/clock_slew_$${results}_$${mode}_$$corner.log; \
			CLOCK_CORNER=$$corner LAYOUT_DB=$(CURDIR)/$(TOP_BUILD)/results/asap7/hibbing_amo/$$results/6_final.odb \
			LAYOUT_SPEF=$(BUILD)/signoff/$$signoff/parasitics/$$corner.spef LAYOUT_SDC=constraints/$${sdc}_$$mode.sdc \
			CLOCK_SLICE_VIEWS=$(BUILD)/amo_slice/$$views \
			$(LAYOUT_CMD) scripts/clock_slew.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
			echo "$$results $$mode: $$(grep -A2 '^clock network' $$log)"; \
		done; done; \
	done
