# surviving mutants proved equal to the RTL, each with its own folder
SURVIVOR_PROOFS = top_109
SURVIVOR_SECONDS ?= 1800

.PHONY: survivor-proofs survivor-proofs-bad

survivor-proofs:
	for name in $(SURVIVOR_PROOFS); do \
		python3 scripts/survivor_proof.py scripts/survivors.toml $$name --work $(BUILD)/survivors/$$name \
			--seconds $(SURVIVOR_SECONDS) || exit 1; done

# a mutant that changes a port must end in a counterexample, not in a time-out
survivor-proofs-bad:
	mkdir -p $(BUILD)/survivors
	python3 scripts/survivor_proof.py tests/cases/survivors/changes_port.toml front_gate_reset \
		--work $(BUILD)/survivors/bad --seconds $(SURVIVOR_SECONDS) > $(BUILD)/survivors/bad.log 2>&1; \
		status=$$?; cat $(BUILD)/survivors/bad.log; \
		test $$status -ne 0 && grep -q "the mutant changes a port" $(BUILD)/survivors/bad.log
