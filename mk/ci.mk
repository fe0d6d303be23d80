# Continuous integration and own checks

SIGNOFF_JOBS ?= 8

.PHONY: ci ci-model ci-function ci-mutants ci-early fourstate fourstate-bad cut-top cut-top-bad

ci: cut-top cut-top-bad spare-reach spare-reach-bad ci-model ci-function ci-mutants fourstate fourstate-bad input-latency input-latency-bad input-latency-disagree reset-alone reset-alone-bad antenna-strict-bad ci-flow ci-early check-floorplan check-floorplan-bad check-spares-bad outline-bad

ci-model:
	python3 tests/test_model.py

# The partition bench's copy of the top must follow rtl/lambro_dbf.sv, and
# the check must fail on a top that has changed since the copy was written
cut-top:
	python3 scripts/cut_top.py --check

cut-top-bad:
	@mkdir -p build/cut_top_bad
	sed 's/^    \/\/ Clocks and reset$$/    \/\/ Clocks and resets/' rtl/lambro_dbf.sv > build/cut_top_bad/lambro_dbf.sv
	@cmp -s rtl/lambro_dbf.sv build/cut_top_bad/lambro_dbf.sv && { echo "cut-top-bad: the damage did not apply"; exit 1; } || true
	! python3 scripts/cut_top.py --check --top build/cut_top_bad/lambro_dbf.sv > build/cut_top_bad/check.log 2>&1
	@grep -q "is not the copy" build/cut_top_bad/check.log || { cat build/cut_top_bad/check.log; exit 1; }
	@echo "cut_top.py --check failed on a changed top, as it must"

# Equivalence proofs of sign-off's surviving mutants, three at a time
ci-mutants:
	+$(MAKE) --no-print-directory -j 3 mutants-prove mutants-prove-bad

# Specification, bench and mutants at both levels
ci-function:
	signoff run signoff/lambro_dbf.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/lambro_dbf
	signoff run signoff/beam_part.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/beam_part

# Constraints of both levels: the placed partition, the top's synthesized netlist
ci-early: ci-flow synth-lambro_dbf
	signoff run signoff/beam_part.toml -j $(SIGNOFF_JOBS) --early build/beam_part/4_place.odb --out build/ci/beam_part.early
	signoff run signoff/lambro_dbf.toml -j $(SIGNOFF_JOBS) --early build/lambro_dbf/1_synth.v --out build/ci/lambro_dbf.early

fourstate:
	python3 scripts/fourstate.py

# Without a reset the phase counter stays unknown, so this run must fail
fourstate-bad:
	! python3 scripts/fourstate.py +no_reset

# Shift through every chain of the final netlists; a broken chain must fail
SCAN_NETLIST_beam_part ?= build/beam_part/6_final.v
SCAN_NETLIST_lambro_dbf ?= build/lambro_dbf/6_final.v build/beam_part/6_final.v

.PHONY: scan-shift scan-shift-bad
scan-shift:
	python3 scripts/scan_shift.py beam_part $(SCAN_NETLIST_beam_part)
	python3 scripts/scan_shift.py lambro_dbf $(SCAN_NETLIST_lambro_dbf)

scan-shift-bad:
	@mkdir -p build/scan_shift
	python3 tests/scan/break_chain.py $(firstword $(SCAN_NETLIST_beam_part)) build/scan_shift/broken.v
	! python3 scripts/scan_shift.py beam_part build/scan_shift/broken.v
