# Continuous integration and own checks

SIGNOFF_JOBS ?= 8

.PHONY: ci ci-model ci-function ci-early fourstate fourstate-bad

ci: ci-model ci-function fourstate fourstate-bad ci-flow ci-early check-floorplan check-floorplan-bad

ci-model:
	python3 tests/test_model.py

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
