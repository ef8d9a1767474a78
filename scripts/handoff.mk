# hand-off views of both steppings, one folder a revision and level
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_LOGS := $(HANDOFF)/logs

.PHONY: handoff views-top views-eco-top check-views-cases

# top views for chip integration, made as the slice's are
# $(1) views folder, $(2) final results, $(3) slice views, $(4) functional SDC
define TOP_VIEW_RULE
$(1)/hibbing_amo_slow.lib: $(2)/6_final.odb $(3)/amo_slice_slow.lib $(4) flow/hibbing_amo/views.tcl flow/hibbing_amo/abstract.tcl \
		scripts/derate_view.py
	mkdir -p $(1)
	grep -v set_driving_cell $(4) > $(1)/hibbing_amo_views.sdc
	for corner in $(HANDOFF_CORNERS); do \
		VIEW_CORNER=$$$$corner LAYOUT_DB=$(2)/6_final.odb LAYOUT_SPEF=$(2)/6_final.spef SLICE_VIEWS=$(3) \
		VIEW_SDC=$(1)/hibbing_amo_views.sdc VIEW_MODEL=$(1)/hibbing_amo_$$$$corner.model.lib \
		VIEW_ARRIVALS=$(1)/hibbing_amo_$$$$corner.arrivals \
		$$(LAYOUT_CMD) flow/hibbing_amo/views.tcl > $(1)/$$$$corner.log 2>&1 \
		|| { tail -20 $(1)/$$$$corner.log; exit 1; }; \
		python3 scripts/derate_view.py --model $(1)/hibbing_amo_$$$$corner.model.lib \
			--arrivals $(1)/hibbing_amo_$$$$corner.arrivals --out $(1)/hibbing_amo_$$$$corner.lib || exit 1; \
	done
	LAYOUT_DB=$(2)/6_final.odb VIEW_LEF=$(1)/hibbing_amo.lef $$(LAYOUT_CMD) flow/hibbing_amo/abstract.tcl \
		> $(1)/lef.log 2>&1 || { tail -20 $(1)/lef.log; exit 1; }
	ls $(addprefix $(1)/hibbing_amo,.lef _slow.lib _typical.lib _fast.lib)
endef

TOP_VIEWS := $(CURDIR)/$(TOP_BUILD)/views
ECO_TOP_VIEWS := $(CURDIR)/$(ECO_TOP_BUILD)/views_eco
$(eval $(call TOP_VIEW_RULE,$(TOP_VIEWS),$(TOP_RESULTS),$(TOP_SLICE_VIEWS),constraints/hibbing_amo_func.sdc))
$(eval $(call TOP_VIEW_RULE,$(ECO_TOP_VIEWS),$(ECO_TOP_RESULTS),$(ECO_TOP_SLICE_VIEWS),constraints/hibbing_amo_eco_func.sdc))

views-top: $(TOP_VIEWS)/hibbing_amo_slow.lib
views-eco-top: $(ECO_TOP_VIEWS)/hibbing_amo_slow.lib

# one folder: GDS, LEF, Liberty and SPEF a corner, netlist, SDC a mode,
# then the views checked against the final layout
# $(1) revision, $(2) level, $(3) final results, $(4) views, $(5) constraints prefix
define HANDOFF_RULE
$(HANDOFF)/$(1)/$(2)/check_views.txt: $(3)/6_final.gds $(4)/$(2)_slow.lib \
		constraints/$(5)_func.sdc constraints/$(5)_shift.sdc scripts/corner_spef.tcl scripts/check_views.py
	rm -rf $(HANDOFF)/$(1)/$(2)
	mkdir -p $(HANDOFF)/$(1)/$(2) $(HANDOFF_LOGS)
	cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	cp $(3)/6_final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	cp $(4)/$(2).lef $(HANDOFF)/$(1)/$(2)/
	for corner in $(HANDOFF_CORNERS); do cp $(4)/$(2)_$$$$corner.lib $(HANDOFF)/$(1)/$(2)/ || exit 1; done
	for mode in func shift; do cp constraints/$(5)_$$$$mode.sdc $(HANDOFF)/$(1)/$(2)/$(2)_$$$$mode.sdc || exit 1; done
	for corner in $(HANDOFF_CORNERS); do \
		LAYOUT_DB=$(3)/6_final.odb VIEW_CORNER=$$$$corner VIEW_SPEF=$(HANDOFF)/$(1)/$(2)/$(2)_$$$$corner.spef \
		$$(LAYOUT_CMD) scripts/corner_spef.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_spef_$$$$corner.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/$(1)_$(2)_spef_$$$$corner.log; exit 1; }; \
	done
	python3 scripts/check_views.py --name $(2) --def $(3)/6_final.def --gds $(HANDOFF)/$(1)/$(2)/$(2).gds \
		--lef $(HANDOFF)/$(1)/$(2)/$(2).lef --netlist $(HANDOFF)/$(1)/$(2)/$(2).v \
		--lib $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib) \
		--spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef) \
		> $(HANDOFF_LOGS)/$(1)_$(2)_check.txt || { cat $(HANDOFF_LOGS)/$(1)_$(2)_check.txt; exit 1; }
	mv $(HANDOFF_LOGS)/$(1)_$(2)_check.txt $$@
	tail -1 $$@
endef

$(eval $(call HANDOFF_RULE,base,amo_slice,$(SLICE_RESULTS),$(TOP_SLICE_VIEWS),amo_slice))
$(eval $(call HANDOFF_RULE,base,hibbing_amo,$(TOP_RESULTS),$(TOP_VIEWS),hibbing_amo))
$(eval $(call HANDOFF_RULE,eco,amo_slice,$(ECO_SLICE_RESULTS),$(ECO_TOP_SLICE_VIEWS),amo_slice_eco))
$(eval $(call HANDOFF_RULE,eco,hibbing_amo,$(ECO_TOP_RESULTS),$(ECO_TOP_VIEWS),hibbing_amo_eco))

# the slice ECO's views, named by their full path as the top's rules name them
$(ECO_TOP_SLICE_VIEWS)/amo_slice_slow.lib: $(ECO_SLICE_VIEWS)/amo_slice_slow.lib

handoff: $(foreach folder,base/amo_slice base/hibbing_amo eco/amo_slice eco/hibbing_amo,$(HANDOFF)/$(folder)/check_views.txt)
	cd $(HANDOFF) && find base eco -type f | sort

# the view check on a small block of its own: the good views pass, and a
# flipped direction, a moved pin, a missing Liberty pin, a view that differs
# from sign-off's port timing and a missing file each fail
VIEW_CASES := tests/cases/views
VIEW_CHECK = python3 scripts/check_views.py --name view_case --def $(VIEW_CASES)/view_case.def \
	--netlist $(VIEW_CASES)/view_case.v --spef $(VIEW_CASES)/view_case.spef
check-views-cases:
	$(VIEW_CHECK) --lef $(VIEW_CASES)/view_case.lef --lib $(VIEW_CASES)/view_case.lib \
		--signoff-timing $(VIEW_CASES)/signoff_good
	! $(VIEW_CHECK) --lef $(VIEW_CASES)/view_case_flipped.lef --lib $(VIEW_CASES)/view_case.lib
	! $(VIEW_CHECK) --lef $(VIEW_CASES)/view_case_moved.lef --lib $(VIEW_CASES)/view_case.lib
	! $(VIEW_CHECK) --lef $(VIEW_CASES)/view_case.lef --lib $(VIEW_CASES)/view_case_short.lib
	! $(VIEW_CHECK) --lef $(VIEW_CASES)/view_case.lef --lib $(VIEW_CASES)/view_case.lib \
		--signoff-timing $(VIEW_CASES)/signoff_slow_view
	! $(VIEW_CHECK) --lef $(VIEW_CASES)/view_case.lef --lib $(VIEW_CASES)/view_case.lib \
		--signoff-timing $(VIEW_CASES)/missing
	! $(VIEW_CHECK) --lef $(VIEW_CASES)/missing.lef --lib $(VIEW_CASES)/view_case.lib
	@echo "check-views-cases: the good views pass and every bad input failed"

# the top's slow model against the port slack of a sign-off run of the same
# stepping, for example signoff run signoff/hibbing_amo.toml --only slack --out build/so_slack
.PHONY: check-views-timing
VIEWS_REVISION ?= base
VIEWS_SIGNOFF ?= $(BUILD)/so_slack
check-views-timing: $(HANDOFF)/$(VIEWS_REVISION)/hibbing_amo/check_views.txt
	python3 scripts/check_views.py --name hibbing_amo \
		--def $(if $(filter eco,$(VIEWS_REVISION)),$(ECO_TOP_RESULTS),$(TOP_RESULTS))/6_final.def \
		--lef $(HANDOFF)/$(VIEWS_REVISION)/hibbing_amo/hibbing_amo.lef \
		--netlist $(HANDOFF)/$(VIEWS_REVISION)/hibbing_amo/hibbing_amo.v \
		--lib $(HANDOFF)/$(VIEWS_REVISION)/hibbing_amo/hibbing_amo_slow.lib \
		--signoff-timing $(VIEWS_SIGNOFF)/timing/func/SS
