SLICE_BUILD := $(BUILD)/amo_slice
SLICE_SYNTH := $(BUILD)/synth/amo_slice
SLICE_NETLIST := $(CURDIR)/$(SLICE_SYNTH)/amo_slice.v
SLICE_RESULTS := $(CURDIR)/$(SLICE_BUILD)/results/asap7/amo_slice/base
SLICE_REPORTS := $(CURDIR)/$(SLICE_BUILD)/reports/asap7/amo_slice/base
SLICE_SOURCES ?= $(SLICE_SYNTH)/sources.f
# DFFHQx4 has no scan twin. The list goes on the flow's command line because the platform overwrites the design's own.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PICTURE_CMD = openroad -no_init -no_splash -exit
SLICE_CELL_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLICE_HOLD_LIMIT = 4
# fillers only, because decap placed after routing can break spacing to the wires
SLICE_FILL := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# the flow runs in a clean environment because other levels' settings are exported from the root Makefile
SLICE_FLOW = env -i PATH="$(PATH)" HOME="$(HOME)" FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$(PDK_ROOT)" TMPDIR=/tmp \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/amo_slice/config.mk \
	WORK_HOME=$(CURDIR)/$(SLICE_BUILD) \
	SLICE_ROOT=$(CURDIR) SLICE_NETLIST=$(SLICE_NETLIST) \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" FILL_CELLS="$(SLICE_FILL)" \
	-o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice final-slice gds-slice views-slice routed-picture-slice

# synthesis
# the list and a digest of the listed sources are rewritten only when their
# content changes, so that a new date or an edit of the hub leaves the
# slice's netlist and layout alone
$(SLICE_SYNTH)/sources.f $(SLICE_SYNTH)/sources.sha256 &: FORCE
	mkdir -p $(@D)
	cp rtl/slice.f $(SLICE_SYNTH)/sources.f.new
	sha256sum $$(grep -v '^\s*#' rtl/slice.f) > $(SLICE_SYNTH)/sources.sha256.new
	for file in sources.f sources.sha256; do \
		cmp -s $(SLICE_SYNTH)/$$file.new $(SLICE_SYNTH)/$$file && rm $(SLICE_SYNTH)/$$file.new \
		|| mv $(SLICE_SYNTH)/$$file.new $(SLICE_SYNTH)/$$file; \
	done

$(SLICE_NETLIST): $(SLICE_SOURCES) $(SLICE_SYNTH)/sources.sha256 constraints/amo_slice_func.sdc $(SYNTH_SCRIPT)
	$(SYNTH_CMD) amo_slice $(SLICE_SYNTH) $(SLICE_SOURCES) constraints/amo_slice_func.sdc $(THREADS) \
		> $(SLICE_SYNTH)/synth.log 2>&1 || (tail -20 $(SLICE_SYNTH)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(SLICE_SYNTH)/synth.log

synth-slice: $(SLICE_NETLIST)

# floorplan, from the netlist
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) constraints/amo_slice_flow.sdc constraints/amo_slice_func.sdc
	mkdir -p $(@D)
	cp $(SLICE_NETLIST) $@
	cp constraints/amo_slice_flow.sdc $(SLICE_RESULTS)/1_2_yosys.sdc

SLICE_FLOORPLAN_SCRIPTS := $(addprefix flow/amo_slice/,config.mk die.tcl scan_swap.tcl macros.tcl pdn.tcl)
SLICE_PLACE_SCRIPTS := $(addprefix flow/amo_slice/,pins.tcl scan_stitch.tcl)

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_FLOORPLAN_SCRIPTS)
	$(SLICE_FLOW) clean_synth clean_floorplan
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp constraints/amo_slice_flow.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) floorplan
	LAYOUT_DB=$(SLICE_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(SLICE_RESULTS)/2_floorplan.def \
		$(LAYOUT_CMD) flow/amo_slice/write_def.tcl

floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb

# placement
$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_PLACE_SCRIPTS)
	$(SLICE_FLOW) clean_place
	$(SLICE_FLOW) place
	LAYOUT_DB=$@ LAYOUT_DEF=$(SLICE_RESULTS)/3_place.def LAYOUT_NETLIST=$(SLICE_RESULTS)/3_place.v \
		$(LAYOUT_CMD) flow/amo_slice/write_def.tcl
	LAYOUT_DB=$@ LAYOUT_SDC=$(SLICE_RESULTS)/3_place.sdc \
		$(LAYOUT_CMD) flow/amo_slice/report_place.tcl > $(SLICE_REPORTS)/place_timing.rpt
	grep -E '^corner|^Design area' $(SLICE_REPORTS)/place_timing.rpt
	python3 scripts/vt_share.py $(SLICE_RESULTS)/3_place.def
	python3 scripts/hold_share.py $(SLICE_RESULTS)/3_place.def $(SLICE_CELL_LEFS) --limit $(SLICE_HOLD_LIMIT)

place-slice: $(SLICE_RESULTS)/3_place.odb

# placement checks for ci
.PHONY: check-slice equiv-slice early-slice picture-slice ci-slice congestion-slice
check-slice: $(SLICE_RESULTS)/3_place.odb
	LAYOUT_DB=$< LAYOUT_CONSTRAINTS=constraints/amo_slice_flow.sdc \
		$(LAYOUT_CMD) flow/amo_slice/check_place.tcl > $(SLICE_REPORTS)/place_check.rpt 2>&1 \
		|| (grep -E 'FAULT|Error' $(SLICE_REPORTS)/place_check.rpt; exit 1)
	grep 'placement check' $(SLICE_REPORTS)/place_check.rpt

equiv-slice: $(SLICE_RESULTS)/3_place.odb
	$(EQUIV_CMD) amo_slice $(SLICE_SOURCES) $(SLICE_RESULTS)/3_place.v $(SLICE_BUILD)/equiv $(SLICE_SYNTH)/stages

early-slice: $(SLICE_RESULTS)/3_place.odb
	signoff run signoff/amo_slice.toml --early $(SLICE_RESULTS)/3_place.def --out $(BUILD)/signoff_early/amo_slice

ci-slice: check-slice equiv-slice early-slice

picture-slice: $(SLICE_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(SLICE_RESULTS)/3_place.def LAYOUT_IMAGE=doc/images/amo_slice_placed.png \
		$(PICTURE_CMD) flow/amo_slice/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1

# global route preview of the placed slice
congestion-slice: $(SLICE_RESULTS)/3_place.odb
	LAYOUT_DB=$< CONGESTION_REPORT=$(SLICE_REPORTS)/congestion.rpt \
		$(LAYOUT_CMD) flow/amo_slice/congestion.tcl > $(SLICE_BUILD)/congestion.log 2>&1
	grep -E 'GRT-9010|overflow' $(SLICE_BUILD)/congestion.log || true

# stage report on the saved database, one session a mode
SLICE_STAGE_REPORT = for mode in func shift; do \
	LAYOUT_DB=$(1) LAYOUT_STAGE=$(2) LAYOUT_SPEF=$(3) LAYOUT_MODE=$$mode LAYOUT_SDC=constraints/amo_slice_$$mode.sdc \
	$(LAYOUT_CMD) flow/amo_slice/report_stage.tcl > $(SLICE_REPORTS)/$(2)_$$mode.rpt 2>&1 \
	|| { tail -20 $(SLICE_REPORTS)/$(2)_$$mode.rpt; exit 1; }; \
	grep -E '^(corner|clock|placement)' $(SLICE_REPORTS)/$(2)_$$mode.rpt; done
SLICE_SHARES = python3 scripts/vt_share.py $(1) && \
	python3 scripts/hold_share.py $(1) $(SLICE_CELL_LEFS) --limit $(SLICE_HOLD_LIMIT)

# clock tree
SLICE_CTS_SCRIPTS := $(addprefix flow/amo_slice/,rc.tcl cts_pre.tcl cts_post.tcl scan_reorder.tcl)
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_CTS_SCRIPTS)
	$(SLICE_FLOW) clean_cts
	$(SLICE_FLOW) do-cts
	LAYOUT_DB=$@ LAYOUT_DEF=$(SLICE_RESULTS)/4_cts.def $(LAYOUT_CMD) flow/amo_slice/write_def.tcl
	$(call SLICE_STAGE_REPORT,$@,cts,)
	$(call SLICE_SHARES,$(SLICE_RESULTS)/4_cts.def)

cts-slice: $(SLICE_RESULTS)/4_cts.odb

# global route, which stops on overflow
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb flow/amo_slice/fastroute.tcl
	$(SLICE_FLOW) clean_route
	$(SLICE_FLOW) do-5_1_grt
	LAYOUT_DB=$@ LAYOUT_DEF=$(SLICE_RESULTS)/5_1_grt.def $(LAYOUT_CMD) flow/amo_slice/write_def.tcl
	$(call SLICE_STAGE_REPORT,$@,grt,)

grt-slice: $(SLICE_RESULTS)/5_1_grt.odb

# detailed route and fill
$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb flow/amo_slice/route_pre.tcl
	$(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	LAYOUT_DB=$@ LAYOUT_DEF=$(SLICE_RESULTS)/5_route.def $(LAYOUT_CMD) flow/amo_slice/write_def.tcl

route-slice: $(SLICE_RESULTS)/5_route.odb

# final database, its DEF, netlist and reports on extracted parasitics
$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_FLOW) do-finish

# the final stage reports, one a mode, and the limits that they count:
# slew, capacitance and fanout, the SDC's clock-path transition limit among them
SLICE_FINAL_REPORTS := $(addprefix $(SLICE_REPORTS)/final_,func.rpt shift.rpt)
$(SLICE_REPORTS)/final_func.rpt: $(SLICE_RESULTS)/6_final.odb flow/amo_slice/report_stage.tcl \
		constraints/amo_slice_func.sdc constraints/amo_slice_shift.sdc
	$(call SLICE_STAGE_REPORT,$<,final,$(SLICE_RESULTS)/6_final.spef)

final-slice: $(SLICE_REPORTS)/final_func.rpt
	python3 scripts/stage_limits.py $(SLICE_FINAL_REPORTS)
	$(call SLICE_SHARES,$(SLICE_RESULTS)/6_final.def)
	python3 scripts/scan_shift.py $(SLICE_RESULTS)/6_final.v --work $(SLICE_BUILD)/scan_shift --simulator "$(SIM_RUN)"

# stream with the platform's layer map, macros left as empty cells
$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(SLICE_FLOW) do-gds

gds-slice: $(SLICE_RESULTS)/6_final.gds

# views for the top from the final database, one corner a session, without
# the port drivers that would count into every arc
SLICE_VIEWS := $(SLICE_BUILD)/views
views-slice: $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(SLICE_VIEWS)
	grep -v set_driving_cell constraints/amo_slice_func.sdc > $(SLICE_VIEWS)/amo_slice_views.sdc
	for corner in slow typical fast; do \
		VIEW_CORNER=$$corner LAYOUT_DB=$< LAYOUT_SPEF=$(SLICE_RESULTS)/6_final.spef \
		VIEW_SDC=$(SLICE_VIEWS)/amo_slice_views.sdc VIEW_LIB=$(SLICE_VIEWS)/amo_slice_$$corner.lib \
		$(LAYOUT_CMD) flow/amo_slice/views.tcl > $(SLICE_VIEWS)/$$corner.log 2>&1 \
		|| { tail -20 $(SLICE_VIEWS)/$$corner.log; exit 1; }; \
	done
	LAYOUT_DB=$< VIEW_LEF=$(SLICE_VIEWS)/amo_slice.lef $(LAYOUT_CMD) flow/amo_slice/abstract.tcl \
		> $(SLICE_VIEWS)/lef.log 2>&1 || (tail -20 $(SLICE_VIEWS)/lef.log; exit 1)
	ls $(addprefix $(SLICE_VIEWS)/amo_slice,.lef _slow.lib _typical.lib _fast.lib)

# worst clock-network transitions of each stepping, mode and corner, on the
# parasitics of its last sign-off run
.PHONY: clock-slew-slice
clock-slew-slice:
	for variant in "base amo_slice amo_slice" "eco amo_slice_eco amo_slice_eco"; do \
		set -- $$variant; results=$$1; signoff=$$2; sdc=$$3; \
		for mode in func shift; do for corner in SS TT FF; do \
			log=$(SLICE_BUILD)/clock_slew_$${results}_$${mode}_$$corner.log; \
			CLOCK_CORNER=$$corner LAYOUT_DB=$(CURDIR)/$(SLICE_BUILD)/results/asap7/amo_slice/$$results/6_final.odb \
			LAYOUT_SPEF=$(BUILD)/signoff/$$signoff/parasitics/$$corner.spef LAYOUT_SDC=constraints/$${sdc}_$$mode.sdc \
			$(LAYOUT_CMD) scripts/clock_slew.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
			echo "$$results $$mode: $$(grep -A2 '^clock network' $$log)"; \
		done; done; \
	done

routed-picture-slice: $(SLICE_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(SLICE_RESULTS)/6_final.def LAYOUT_IMAGE=doc/images/amo_slice_routed.png \
		$(PICTURE_CMD) flow/amo_slice/picture.tcl > $(SLICE_BUILD)/picture_routed.log 2>&1
