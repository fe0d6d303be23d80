# Lambro-DBF physical design: RTL to GDS for both levels, and sign-off
LEVELS := beam_part lambro_dbf
STAGES := synth floorplan pdn place cts route eco final
THREADS ?= 8
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk THREADS=$(THREADS) LEVEL=$(1) $(2)
OPENROAD_PYTHON := PYTHONPATH=flow openroad -python -exit

.DEFAULT_GOAL := all
.PHONY: all ci-flow check-floorplan check-floorplan-bad check-spares-bad outline-bad views-beam_part \
    $(foreach stage,$(STAGES),$(addprefix $(stage)-,$(LEVELS))) $(addprefix check-floorplan-,$(LEVELS))

all: final-beam_part final-lambro_dbf

# Stages of each level, in order; each reruns only when its inputs change
$(foreach stage,$(STAGES),$(addprefix $(stage)-,$(LEVELS))):
	+@$(call FLOW,$(lastword $(subst -, ,$@)),$(firstword $(subst -, ,$@)))

views-beam_part: final-beam_part
	+@$(call FLOW,beam_part,views)

# The top is built around the routed partition's views and GDS
$(addsuffix -lambro_dbf,$(filter-out synth,$(STAGES))): views-beam_part

# CI: the partition through placement, with its fatal checks
ci-flow:
	+@$(MAKE) --no-print-directory place-beam_part

# Floorplan and scan targets on a placed level
check-floorplan: check-floorplan-beam_part

$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: place-%
	$(OPENROAD_PYTHON) scripts/check_floorplan.py build/$*/4_place.odb flow/$*.mk build/$*/reports/2_floorplan/derivation.json

# The check must fail on a damaged copy of the placed partition
check-floorplan-bad: place-beam_part
	@mkdir -p build/floorplan_bad
	openroad -exit -no_splash tests/cases/floorplan_bad/damage.tcl
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py build/floorplan_bad/4_place.odb \
	    tests/cases/floorplan_bad/beam_part.mk build/beam_part/reports/2_floorplan/derivation.json \
	    > build/floorplan_bad/check.log 2>&1
	@for fault in "clk_main is on the north edge" "max signal layer" "faces north"; do \
	    grep -q "$$fault" build/floorplan_bad/check.log || { cat build/floorplan_bad/check.log; \
	        echo "check_floorplan.py missed: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan.py failed on the damaged partition, as it must"

# Its spare-cell rules must fail on spares with a loose input, a clock and a
# chain, and on a group within reach of registers without its flop
check-spares-bad: place-beam_part
	@mkdir -p build/spares_bad
	DATABASE=build/beam_part/4_place.odb DAMAGED=build/spares_bad/4_place.odb \
	    openroad -exit -no_splash tests/cases/spares_bad/damage.tcl
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py build/spares_bad/4_place.odb flow/beam_part.mk \
	    build/beam_part/reports/2_floorplan/derivation.json > build/spares_bad/check.log 2>&1
	@for fault in "has a floating input A" "is on clock net" "is in scan chain" "has 0 sg13g2_sdfrbpq_1, not 1"; do \
	    grep -q "$$fault" build/spares_bad/check.log || { cat build/spares_bad/check.log; \
	        echo "check_floorplan.py missed: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan.py failed on the damaged spares, as it must"

# The floorplan must stop on an outline one row too short for the
# partition's regions, one that is not a whole number of rows, and one of
# another width
OUTLINE_BAD := build/outline_bad
outline-bad: synth-beam_part
	@for case in "short:963.36 1878.66:the floorplan needs" "rows:963.36 1870:not a whole number of rows" \
	    "wide:970 1893.78:um wide, the floorplan needs"; do \
	    name=$${case%%:*}; rest=$${case#*:}; size=$${rest%%:*}; fault=$${rest#*:}; \
	    mkdir -p $(OUTLINE_BAD)/$$name/beam_part; cp build/beam_part/1_synth.v build/beam_part/1_synth.sha $(OUTLINE_BAD)/$$name/beam_part/; \
	    ! $(MAKE) --no-print-directory -f flow/flow.mk THREADS=$(THREADS) LEVEL=beam_part BUILD=$(OUTLINE_BAD)/$$name \
	        DIE_SIZE="$$size" floorplan > $(OUTLINE_BAD)/$$name.log 2>&1 || { echo "the floorplan took outline $$size"; exit 1; }; \
	    grep -q "$$fault" $(OUTLINE_BAD)/$$name.log || { cat $(OUTLINE_BAD)/$$name.log; \
	        echo "the floorplan failed on outline $$size, but not with: $$fault"; exit 1; }; \
	done
	@echo "the floorplan stopped on every wrong outline, as it must"

include $(wildcard mk/*.mk)
