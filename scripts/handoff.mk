# hand-off views of each level, copied into one folder for chip integration
HANDOFF := $(BUILD)/handoff

.PHONY: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top

handoff-slice: $(SLICE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views-slice
	mkdir -p $(HANDOFF)/amo_slice
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/amo_slice/amo_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/amo_slice/amo_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/amo_slice/amo_slice.spef
	cp $(BUILD)/amo_slice/views/amo_slice.lef $(BUILD)/amo_slice/views/amo_slice_*.lib $(HANDOFF)/amo_slice/
	cp constraints/amo_slice_func.sdc constraints/amo_slice_shift.sdc $(HANDOFF)/amo_slice/
	ls -l $(HANDOFF)/amo_slice

handoff-top: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)/hibbing_amo
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/hibbing_amo/hibbing_amo.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/hibbing_amo/hibbing_amo.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/hibbing_amo/hibbing_amo.spef
	cp constraints/hibbing_amo_func.sdc constraints/hibbing_amo_shift.sdc $(HANDOFF)/hibbing_amo/
	ls -l $(HANDOFF)/hibbing_amo
