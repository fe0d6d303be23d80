# Equivalence proofs of the mutants that sign-off leaves alive

MUTANT_PROOFS := $(shell python3 tests/mutants/prove.py --list)
MUTANTS_OUT ?= build/mutants
MUTANTS_BAD := $(MUTANTS_OUT)/bad

.PHONY: mutants-prove mutants-prove-bad $(addprefix mutants-prove-,$(MUTANT_PROOFS))

mutants-prove: $(addprefix mutants-prove-,$(MUTANT_PROOFS))

$(addprefix mutants-prove-,$(MUTANT_PROOFS)): mutants-prove-%:
	python3 tests/mutants/prove.py $* --out $(MUTANTS_OUT)

# With resets that can cover a single clk_half edge, the pulse_end mutant
# differs after a pulse, so a search of 300 steps must find the difference,
# and the clk_half sequencer can still run at the first edge out of reset
mutants-prove-bad:
	@mkdir -p $(MUTANTS_BAD)
	! python3 tests/mutants/prove.py pulse_end_reset --define ONE_EDGE_RESET --bmc 300 --out $(MUTANTS_BAD) \
	    > $(MUTANTS_BAD)/check.log 2>&1
	@grep -q "failed: pulse_end_reset.sv:[0-9]*: assert (orig_pulse_end == mutant_pulse_end);" $(MUTANTS_BAD)/check.log \
	    || { cat $(MUTANTS_BAD)/check.log; echo "prove.py failed, but not on the pulse_end difference"; exit 1; }
	@echo "prove.py found the pulse_end difference after a one-edge reset, as it must"
	! python3 tests/mutants/prove.py read_count --define ONE_EDGE_RESET --bmc 40 --out $(MUTANTS_BAD)/idle \
	    > $(MUTANTS_BAD)/idle.log 2>&1
	@grep -q "failed: .*reset_idle.vh:[0-9]*: assert (!orig_probe_active && !orig_probe_start_half);" $(MUTANTS_BAD)/idle.log \
	    || { cat $(MUTANTS_BAD)/idle.log; echo "prove.py failed, but not on the idle sequencer out of reset"; exit 1; }
	@echo "prove.py found the sequencer busy at the first edge out of a one-edge reset, as it must"
