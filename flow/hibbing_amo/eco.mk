# this file is read before top.mk, so its paths do not lean on that file's
ECO_TOP_BUILD := $(BUILD)/hibbing_amo
ECO_TOP_BASE := $(CURDIR)/$(ECO_TOP_BUILD)/results/asap7/hibbing_amo/base
ECO_TOP_RESULTS := $(CURDIR)/$(ECO_TOP_BUILD)/results/asap7/hibbing_amo/eco
ECO_TOP_REPORTS := $(CURDIR)/$(ECO_TOP_BUILD)/reports/asap7/hibbing_amo/eco
ECO_TOP_LOGS := $(CURDIR)/$(ECO_TOP_BUILD)/logs/asap7/hibbing_amo/eco
ECO_TOP_SLICE_VIEWS := $(CURDIR)/$(ECO_SLICE_VIEWS)
ECO_TOP_SLICE_GDS := $(ECO_SLICE_RESULTS)/6_final.gds
ECO_TOP_SLICE_ARRIVALS := $(ECO_TOP_BUILD)/slice_arrivals_eco.tsv
ECO_TOP_HOLD_LIMIT = 8
ECO_TOP_MOVED_LIMIT = 3
# the margins of the slice's ECO
ECO_TOP_HOLD_MARGIN = 5
ECO_TOP_SLEW_MARGIN = 5
# setup margin of the repair after the transition repair: the flow's slack on
# the router's own parasitics read 15.2 ps above the sign-off's after the ECO of run 161
ECO_TOP_SETUP_MARGIN = 20
# wide wires: pins up to 110 ps at SS, and back to the default rule after a
# detour of more than 10%
ECO_TOP_WIDE_MAX_SLEW = 110
ECO_TOP_WIDE_GROWTH = 1.1
# corner repeaters on chain segments over 60 um whose wire runs over 1.5
# times their pins' half perimeter
ECO_TOP_CORNER_RATIO = 1.5
ECO_TOP_CORNER_MIN_SPAN = 60
# split repeaters on segments still over 130 ps after the wide wires, up to
# 25 um from their pins' midpoint: the memory crossings along column c0's
# east edge whose routes leave M7 over the slice for the channel beside it
# lie 19 um from that channel
ECO_TOP_SPLIT_SLEW = 130
ECO_TOP_SPLIT_REACH = 25
# setup slack at SS that the last step's path sizing aims for; the clock
# delays of the base's repair stay off, since the clock tree is kept
ECO_TOP_FINAL_MARGIN = 10

# the second stepping of the top holds the second stepping's slices
ECO_TOP_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco SLICE_VIEWS=$(ECO_TOP_SLICE_VIEWS) ADDITIONAL_GDS=$(ECO_TOP_SLICE_GDS)

.PHONY: eco-top gds-eco-top flat-timing-eco-top

# The repair reads parasitics from OpenROAD's OpenRCX (flow/hibbing_amo/
# extract_open.tcl says why), of the base and of its own first round.
ECO_TOP_EXTRACT_CMD = openroad -no_splash -no_init -exit -threads $(THREADS)
ECO_TOP_EXTRACT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(ECO_TOP_SLICE_VIEWS)/amo_slice.lef
$(ECO_TOP_RESULTS)/base_open.spef: $(ECO_TOP_BASE)/6_final.def flow/hibbing_amo/extract_open.tcl $(ECO_SLICE_VIEWS)/amo_slice.lef
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS)
	EXTRACT_LEFS="$(ECO_TOP_EXTRACT_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$@.tmp \
		$(ECO_TOP_EXTRACT_CMD) flow/hibbing_amo/extract_open.tcl > $(ECO_TOP_LOGS)/base_open.log 2>&1 \
		|| { tail -20 $(ECO_TOP_LOGS)/base_open.log; exit 1; }
	mv $@.tmp $@

# repair on the routed base database, written as the variant's routed database
ECO_TOP_SCRIPTS := $(addprefix flow/hibbing_amo/,eco.tcl rc.tcl fastroute.tcl extract_open.tcl wide_probe.tcl) \
	constraints/hibbing_amo_eco_flow.sdc constraints/hibbing_amo_eco_func.sdc
$(ECO_TOP_RESULTS)/5_route.odb: $(ECO_TOP_BASE)/6_final.odb $(ECO_TOP_RESULTS)/base_open.spef $(ECO_TOP_SCRIPTS) \
		$(ECO_SLICE_VIEWS)/amo_slice_slow.lib
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_REPORTS) $(ECO_TOP_LOGS)
	LAYOUT_DB=$(ECO_TOP_BASE)/6_final.odb LAYOUT_SPEF=$(ECO_TOP_RESULTS)/base_open.spef \
		EXTRACT_CMD="$(ECO_TOP_EXTRACT_CMD)" EXTRACT_LEFS="$(ECO_TOP_EXTRACT_LEFS)" ECO_PROBE_CMD="$(LAYOUT_CMD)" \
		LAYOUT_SDC=constraints/hibbing_amo_eco_flow.sdc SLICE_VIEWS=$(ECO_TOP_SLICE_VIEWS) \
		MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 ECO_DONT_USE="$(TOP_DONT_USE)" ECO_FILL="$(TOP_FILL)" \
		ECO_HOLD_MARGIN=$(ECO_TOP_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_TOP_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_TOP_SETUP_MARGIN) ECO_MOVED_LIMIT=$(ECO_TOP_MOVED_LIMIT) \
		ECO_WIDE_MAX_SLEW=$(ECO_TOP_WIDE_MAX_SLEW) ECO_WIDE_GROWTH=$(ECO_TOP_WIDE_GROWTH) \
		ECO_CORNER_RATIO=$(ECO_TOP_CORNER_RATIO) ECO_CORNER_MIN_SPAN=$(ECO_TOP_CORNER_MIN_SPAN) \
		ECO_SPLIT_SLEW=$(ECO_TOP_SPLIT_SLEW) ECO_SPLIT_REACH=$(ECO_TOP_SPLIT_REACH) ECO_FINAL_MARGIN=$(ECO_TOP_FINAL_MARGIN) ECO_CLOCK_DELAYS=0 \
		ECO_REPORTS=$(ECO_TOP_REPORTS) ECO_DB=$@ ECO_DB_SDC=$(ECO_TOP_RESULTS)/5_route.sdc \
		$(LAYOUT_CMD) flow/hibbing_amo/eco.tcl > $(ECO_TOP_LOGS)/5_eco.log 2>&1 \
		|| { tail -20 $(ECO_TOP_LOGS)/5_eco.log; exit 1; }
	grep -E '^eco' $(ECO_TOP_LOGS)/5_eco.log

# stage report of the variant, one session a mode, on its own constraints
ECO_TOP_STAGE_REPORT = for mode in func shift; do \
	LAYOUT_DB=$(1) LAYOUT_STAGE=$(2) LAYOUT_SPEF=$(3) LAYOUT_MODE=$$mode LAYOUT_SDC=constraints/hibbing_amo_eco_$$mode.sdc \
	SLICE_VIEWS=$(ECO_TOP_SLICE_VIEWS) LAYOUT_ARRIVALS=$(ECO_TOP_REPORTS)/$(2)_arrivals.tsv \
	LAYOUT_CLOCK_PATH=$(ECO_TOP_REPORTS)/$(2)_$${mode}_clock_path.tsv \
	$(LAYOUT_CMD) flow/hibbing_amo/report_stage.tcl > $(ECO_TOP_REPORTS)/$(2)_$$mode.rpt 2>&1 \
	|| { tail -20 $(ECO_TOP_REPORTS)/$(2)_$$mode.rpt; exit 1; }; \
	grep -E '^(corner|clock|placement)' $(ECO_TOP_REPORTS)/$(2)_$$mode.rpt; done

# final database, DEF, netlist and parasitics from the flow's own last step
$(ECO_TOP_RESULTS)/6_final.odb: $(ECO_TOP_RESULTS)/5_route.odb flow/hibbing_amo/final_pre.tcl constraints/hibbing_amo_eco_shift.sdc
	$(ECO_TOP_FLOW) do-finish
	$(call ECO_TOP_STAGE_REPORT,$@,final,$(ECO_TOP_RESULTS)/6_final.spef)

# skew across the hierarchy, from the slice ECO's own register arrivals
$(ECO_TOP_SLICE_ARRIVALS): $(ECO_SLICE_RESULTS)/6_final.odb $(ECO_SLICE_VIEWS)/amo_slice_slow.lib flow/hibbing_amo/slice_arrivals.tcl
	LAYOUT_DB=$< LAYOUT_SPEF=$(ECO_SLICE_RESULTS)/6_final.spef \
		LAYOUT_SDC=$(ECO_SLICE_VIEWS)/amo_slice_views.sdc LAYOUT_ARRIVALS=$@ \
		$(LAYOUT_CMD) flow/hibbing_amo/slice_arrivals.tcl > $(ECO_TOP_BUILD)/slice_arrivals_eco.log 2>&1 \
		|| { tail -20 $(ECO_TOP_BUILD)/slice_arrivals_eco.log; exit 1; }

eco-top: $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_SLICE_ARRIVALS)
	python3 scripts/vt_share.py $(ECO_TOP_RESULTS)/6_final.def
	python3 scripts/hold_share.py $(ECO_TOP_RESULTS)/6_final.def $(TOP_CELL_LEFS) --limit $(ECO_TOP_HOLD_LIMIT)
	python3 scripts/skew.py --top $(ECO_TOP_REPORTS)/final_arrivals.tsv --slice $(ECO_TOP_SLICE_ARRIVALS) --limit 100
	status=0; $(call TOP_CLOCK_PATH,hibbing_amo_eco,$(ECO_TOP_REPORTS),final); exit $$status

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_SLICE_GDS)
	$(ECO_TOP_FLOW) do-gds

gds-eco-top: $(ECO_TOP_RESULTS)/6_final.gds

# flat timing of the second stepping, both modes
flat-timing-eco-top: $(ECO_TOP_RESULTS)/6_final.odb
	@status=0; for mode in func shift; do \
		FLAT_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO_TOP_RESULTS)/6_final.spef \
		FLAT_SLICE_NETLIST=$(ECO_SLICE_RESULTS)/6_final.v FLAT_SLICE_SPEF=$(ECO_SLICE_RESULTS)/6_final.spef \
		FLAT_SDC=constraints/hibbing_amo_eco_$$mode.sdc FLAT_MODE=$$mode \
		$(LAYOUT_CMD) scripts/flat_timing.tcl > $(ECO_TOP_BUILD)/flat_eco_$$mode.rpt 2>&1 || status=1; \
		grep -E '^flat' $(ECO_TOP_BUILD)/flat_eco_$$mode.rpt || { tail -5 $(ECO_TOP_BUILD)/flat_eco_$$mode.rpt; status=1; }; \
	done; exit $$status

# picture of the second stepping's routed layout, drawn as the base's
.PHONY: routed-image-eco-top
routed-image-eco-top: $(ECO_TOP_RESULTS)/6_final.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen SLICE_LEF=$(ECO_TOP_SLICE_VIEWS)/amo_slice.lef LAYOUT_DEF=$(ECO_TOP_RESULTS)/6_final.def \
		RESOLUTION=0.15 IMAGE=$(CURDIR)/$(ECO_TOP_BUILD)/routed_eco_full.png openroad -exit -no_init flow/hibbing_amo/image.tcl
	convert $(ECO_TOP_BUILD)/routed_eco_full.png -resize 800x800 -colors 64 doc/images/hibbing_amo_eco_routed.png
