# the whole build and sign-off from a clean checkout, with its time and memory
.PHONY: signoff

signoff:
	mkdir -p $(BUILD)/signoff_run
	/usr/bin/time -v -o $(BUILD)/signoff_run/time.txt bash scripts/signoff.sh; \
	status=$$?; grep -E 'Elapsed|Maximum resident' $(BUILD)/signoff_run/time.txt; exit $$status
