# this file is read before slice.mk, so its paths do not lean on that file's
ECO_SLICE_BUILD := $(BUILD)/amo_slice
ECO_SLICE_BASE := $(CURDIR)/$(ECO_SLICE_BUILD)/results/asap7/amo_slice/base
ECO_SLICE_RESULTS := $(CURDIR)/$(ECO_SLICE_BUILD)/results/asap7/amo_slice/eco
ECO_SLICE_REPORTS := $(CURDIR)/$(ECO_SLICE_BUILD)/reports/asap7/amo_slice/eco
ECO_SLICE_LOGS := $(CURDIR)/$(ECO_SLICE_BUILD)/logs/asap7/amo_slice/eco
ECO_SLICE_FLOW = $(SLICE_FLOW) FLOW_VARIANT=eco
ECO_SLICE_HOLD_LIMIT = 8
ECO_SLICE_MOVED_LIMIT = 3
# the base flow's HOLD_SLACK_MARGIN, kept for the top's flat timing
ECO_SLICE_HOLD_MARGIN = 5
# Slew is repaired to 76 ps, which leaves room for the difference between
# the flow's extraction and sign-off's.
ECO_SLICE_SLEW_MARGIN = 5

.PHONY: eco-slice gds-eco-slice views-eco-slice equiv-eco-slice

# repair on the routed base database, written as the variant's routed database
ECO_SLICE_SCRIPTS := $(addprefix flow/amo_slice/,eco.tcl rc.tcl fastroute.tcl) constraints/amo_slice_eco_func.sdc
$(ECO_SLICE_RESULTS)/5_route.odb: $(ECO_SLICE_BASE)/6_final.odb $(ECO_SLICE_BASE)/6_final.spef $(ECO_SLICE_SCRIPTS)
	mkdir -p $(ECO_SLICE_RESULTS) $(ECO_SLICE_REPORTS) $(ECO_SLICE_LOGS)
	LAYOUT_DB=$(ECO_SLICE_BASE)/6_final.odb LAYOUT_SPEF=$(ECO_SLICE_BASE)/6_final.spef \
		LAYOUT_SDC=constraints/amo_slice_eco_func.sdc ECO_DONT_USE="$(SLICE_DONT_USE)" ECO_FILL="$(SLICE_FILL)" \
		ECO_HOLD_MARGIN=$(ECO_SLICE_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLICE_SLEW_MARGIN) ECO_MOVED_LIMIT=$(ECO_SLICE_MOVED_LIMIT) \
		ECO_REPORTS=$(ECO_SLICE_REPORTS) ECO_DB=$@ ECO_DB_SDC=$(ECO_SLICE_RESULTS)/5_route.sdc \
		$(LAYOUT_CMD) flow/amo_slice/eco.tcl > $(ECO_SLICE_LOGS)/5_eco.log 2>&1 \
		|| { tail -20 $(ECO_SLICE_LOGS)/5_eco.log; exit 1; }
	grep -E '^eco' $(ECO_SLICE_LOGS)/5_eco.log

# stage report of the variant, one session a mode, on its own constraints
ECO_SLICE_STAGE_REPORT = for mode in func shift; do \
	LAYOUT_DB=$(1) LAYOUT_STAGE=$(2) LAYOUT_SPEF=$(3) LAYOUT_MODE=$$mode LAYOUT_SDC=constraints/amo_slice_eco_$$mode.sdc \
	$(LAYOUT_CMD) flow/amo_slice/report_stage.tcl > $(ECO_SLICE_REPORTS)/$(2)_$$mode.rpt 2>&1 \
	|| { tail -20 $(ECO_SLICE_REPORTS)/$(2)_$$mode.rpt; exit 1; }; \
	grep -E '^(corner|clock|placement)' $(ECO_SLICE_REPORTS)/$(2)_$$mode.rpt; done

# final database, DEF, netlist and parasitics from the flow's own last step
$(ECO_SLICE_RESULTS)/6_final.odb: $(ECO_SLICE_RESULTS)/5_route.odb constraints/amo_slice_eco_shift.sdc
	$(ECO_SLICE_FLOW) do-finish

# the variant's final stage reports and the limits that they count
ECO_SLICE_FINAL_REPORTS := $(addprefix $(ECO_SLICE_REPORTS)/final_,func.rpt shift.rpt)
$(ECO_SLICE_REPORTS)/final_func.rpt: $(ECO_SLICE_RESULTS)/6_final.odb flow/amo_slice/report_stage.tcl \
		constraints/amo_slice_eco_func.sdc constraints/amo_slice_eco_shift.sdc
	$(call ECO_SLICE_STAGE_REPORT,$<,final,$(ECO_SLICE_RESULTS)/6_final.spef)

eco-slice: $(ECO_SLICE_REPORTS)/final_func.rpt
	python3 scripts/stage_limits.py $(ECO_SLICE_FINAL_REPORTS)
	python3 scripts/vt_share.py $(ECO_SLICE_RESULTS)/6_final.def
	python3 scripts/hold_share.py $(ECO_SLICE_RESULTS)/6_final.def $(SLICE_CELL_LEFS) --limit $(ECO_SLICE_HOLD_LIMIT)
	python3 scripts/scan_shift.py $(ECO_SLICE_RESULTS)/6_final.v --work $(ECO_SLICE_BUILD)/scan_shift_eco --simulator "$(SIM_RUN)"

$(ECO_SLICE_RESULTS)/6_final.gds: $(ECO_SLICE_RESULTS)/6_final.odb
	$(ECO_SLICE_FLOW) do-gds

gds-eco-slice: $(ECO_SLICE_RESULTS)/6_final.gds

equiv-eco-slice: $(ECO_SLICE_RESULTS)/6_final.odb
	$(EQUIV_CMD) amo_slice $(SLICE_SOURCES) $(ECO_SLICE_RESULTS)/6_final.v $(ECO_SLICE_BUILD)/equiv_eco $(SLICE_SYNTH)/stages

# views of the second stepping for the top, made as views-slice makes the base's
ECO_SLICE_VIEWS := $(ECO_SLICE_BUILD)/views_eco
views-eco-slice: $(ECO_SLICE_VIEWS)/amo_slice_slow.lib

$(ECO_SLICE_VIEWS)/amo_slice_slow.lib: $(ECO_SLICE_RESULTS)/6_final.odb constraints/amo_slice_eco_func.sdc
	mkdir -p $(ECO_SLICE_VIEWS)
	grep -v set_driving_cell constraints/amo_slice_eco_func.sdc > $(ECO_SLICE_VIEWS)/amo_slice_views.sdc
	for corner in slow typical fast; do \
		VIEW_CORNER=$$corner LAYOUT_DB=$< LAYOUT_SPEF=$(ECO_SLICE_RESULTS)/6_final.spef \
		VIEW_SDC=$(ECO_SLICE_VIEWS)/amo_slice_views.sdc VIEW_LIB=$(ECO_SLICE_VIEWS)/amo_slice_$$corner.lib \
		$(LAYOUT_CMD) flow/amo_slice/views.tcl > $(ECO_SLICE_VIEWS)/$$corner.log 2>&1 \
		|| { tail -20 $(ECO_SLICE_VIEWS)/$$corner.log; exit 1; }; \
	done
	LAYOUT_DB=$< VIEW_LEF=$(ECO_SLICE_VIEWS)/amo_slice.lef $(LAYOUT_CMD) flow/amo_slice/abstract.tcl \
		> $(ECO_SLICE_VIEWS)/lef.log 2>&1 || (tail -20 $(ECO_SLICE_VIEWS)/lef.log; exit 1)
	ls $(addprefix $(ECO_SLICE_VIEWS)/amo_slice,.lef _slow.lib _typical.lib _fast.lib)
