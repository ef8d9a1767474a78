# every own check must fail on its bad input
.PHONY: check-scripts check-slice-cases tools-check check-eco-limits

# the second stepping's limits are generated from the locked limits of each
# level; a committed copy that differs from its generation fails, and so does
# an edited copy
check-eco-limits:
	for level in amo_slice hibbing_amo; do \
		python3 scripts/eco_limits.py signoff/$$level.limits.toml signoff/$${level}_eco.limits.toml --check || exit 1; done
	! python3 scripts/eco_limits.py signoff/amo_slice.limits.toml tests/cases/eco_limits/amo_slice_eco_edited.limits.toml --check

check-scripts: xcheck xcheck-bad check-floorplan-cases check-eco-limits check-views-cases
	! python3 scripts/vt_share.py tests/cases/vt_share_over.def
	python3 scripts/stage_limits.py tests/cases/stage_limits/clean.rpt
	! python3 scripts/stage_limits.py tests/cases/stage_limits/clock_path_over.rpt
	! python3 scripts/stage_limits.py tests/cases/stage_limits/no_count.rpt
	! python3 scripts/stage_limits.py tests/cases/stage_limits/rows_under_zero_count.rpt
	! python3 scripts/stage_limits.py tests/cases/stage_limits/two_counts.rpt
	! python3 scripts/stage_limits.py tests/cases/stage_limits/missing.rpt
	python3 scripts/clock_path_limits.py --sdc constraints/hibbing_amo_func.sdc tests/cases/clock_path_limits/clean.tsv
	for table in over_at_fast no_fast pin_missing unparsed no_header missing; do \
		! python3 scripts/clock_path_limits.py --sdc constraints/hibbing_amo_func.sdc tests/cases/clock_path_limits/$$table.tsv \
		|| exit 1; done
	for sdc in no_limit two_limits missing; do \
		! python3 scripts/clock_path_limits.py --sdc tests/cases/clock_path_limits/$$sdc.sdc tests/cases/clock_path_limits/clean.tsv \
		|| exit 1; done
	mkdir -p $(BUILD)/checks
	cp tests/cases/eco_except/markers.toml $(BUILD)/checks/eco_except.toml
	python3 scripts/eco_except.py tests/cases/eco_except/changes.tsv tests/cases/eco_except/base.def $(BUILD)/checks/eco_except.toml --run 0
	grep -q '"_1_",' $(BUILD)/checks/eco_except.toml
	! python3 scripts/eco_except.py tests/cases/eco_except/unread_row.tsv tests/cases/eco_except/base.def $(BUILD)/checks/eco_except.toml --run 0
	! python3 scripts/eco_except.py tests/cases/eco_except/changes.tsv tests/cases/eco_except/base.def tests/cases/eco_except/no_markers.toml --run 0
	! python3 scripts/eco_except.py tests/cases/eco_except/clock_moved.tsv tests/cases/eco_except/base.def $(BUILD)/checks/eco_except.toml --run 0
	! python3 scripts/eco_except.py tests/cases/eco_except/sink_moved.tsv tests/cases/eco_except/base.def $(BUILD)/checks/eco_except.toml --run 0
	! python3 scripts/cell_breakdown.py tests/cases/cell_breakdown/no_cells.v
	! python3 scripts/cell_breakdown.py tests/cases/cell_breakdown/cut_short.v
	! python3 scripts/hold_share.py tests/cases/hold_share_over.def \
		$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef --limit 8
	! python3 scripts/hold_classes.py tests/cases/hold_classes_open.def \
		$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
	! python3 scripts/timing_compare.py tests/cases/timing_compare/no_hold.tsv tests/cases/timing_compare/no_hold.tsv
	! python3 scripts/rc_fit.py tests/cases/rc_fit/short.spef tests/cases/rc_fit/wires.txt
	! python3 scripts/scan_shift.py tests/cases/scan_shift_stopped_clock.v --top scan_case \
		--work $(BUILD)/checks/scan_case --simulator "$(SIM_RUN)"
	@echo "check-scripts: every bad input failed as it should"

# the placement checks against their bad constraints and edits
SLICE_CHECK_PLACE = LAYOUT_DB=$(SLICE_RESULTS)/3_place.odb $(LAYOUT_CMD) flow/amo_slice/check_place.tcl
check-slice-cases: $(SLICE_RESULTS)/3_place.odb
	! LAYOUT_CONSTRAINTS=tests/cases/amo_slice_unmatched.sdc $(SLICE_CHECK_PLACE)
	! LAYOUT_CONSTRAINTS=tests/cases/amo_slice_unconstrained.sdc $(SLICE_CHECK_PLACE)
	! LAYOUT_CONSTRAINTS=constraints/amo_slice_flow.sdc LAYOUT_EDIT=tests/cases/amo_slice_macro_outside.tcl $(SLICE_CHECK_PLACE)
	! LAYOUT_CONSTRAINTS=constraints/amo_slice_flow.sdc LAYOUT_EDIT=tests/cases/amo_slice_supply_open.tcl $(SLICE_CHECK_PLACE)
	! LAYOUT_CONSTRAINTS=constraints/amo_slice_flow.sdc LAYOUT_EDIT=tests/cases/amo_slice_chain_broken.tcl $(SLICE_CHECK_PLACE)
	@echo "check-slice-cases: every bad input failed as it should"
