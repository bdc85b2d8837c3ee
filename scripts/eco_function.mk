# function checks of the release 1.1 change on the patched copy
ECO_FUNCTION_OUT := build/eco/function
ECO_VERDICTS := $(ECO_FUNCTION_OUT)/verdicts.txt
ECO_JOBS ?= 3
ECO_MUTANTS = python3 scripts/eco_mutants.py --source $(ECO_COPY) --out build/eco/mutants --jobs $(ECO_JOBS)

.PHONY: eco-mutants eco-function

eco-mutants: eco-source
	$(ECO_MUTANTS)

# The sign-off runs write to folders of their own, so that they leave the whole runs of the ECO
# configurations under build/signoff alone. Every step runs, and the target fails at the end
# unless both runs pass all they ran and every mutant is caught.
eco-function: eco-source
	rm -f $(ECO_VERDICTS)
	mkdir -p $(ECO_FUNCTION_OUT)
	-set -o pipefail; signoff run signoff/marten_rsi_eco.toml --only lock,design,bench,coverage,mutants -j $(ECO_JOBS) \
		--out $(ECO_FUNCTION_OUT)/marten_rsi | tee $(ECO_FUNCTION_OUT)/marten_rsi.log
	-set -o pipefail; signoff run signoff/rsi_port_eco.toml --only lock,design,bench -j $(ECO_JOBS) \
		--out $(ECO_FUNCTION_OUT)/rsi_port | tee $(ECO_FUNCTION_OUT)/rsi_port.log
	-set -o pipefail; $(ECO_MUTANTS) | tee $(ECO_FUNCTION_OUT)/mutants.log
	for level in marten_rsi rsi_port; do \
		echo "$$level: $$(tail -1 $(ECO_FUNCTION_OUT)/$$level.log)" >> $(ECO_VERDICTS); \
	done
	echo "mutants: $$(tail -1 $(ECO_FUNCTION_OUT)/mutants.log)" >> $(ECO_VERDICTS)
	cat $(ECO_VERDICTS)
	! grep -q -v -E '^[a-z_]+: SIGNOFF PARTIAL [^:]+: [0-9]+ passed; not run: |^mutants: ECO MUTANTS PASS: ' $(ECO_VERDICTS)
