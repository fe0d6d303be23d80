# Sign-off runs of both levels and our own checks of what signoff does not judge

CHECKS := build/checks
PART_RUN := build/signoff/beam_part
TOP_RUN := build/signoff/lambro_dbf
STAMP := python3 flow/stamp.py
FLAT := sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
LAYOUT_FIGURES := openroad -python -exit -no_splash -threads 4 scripts/layout_figures.py

# The partition's final netlist and parasitics, from its sign-off run. Before
# that run exists the flow's single extraction may stand in for both corners:
#   make flat-timing-beam_part FLAT_NETLIST=build/beam_part/6_final.v FLAT_SPEF=build/beam_part/6_final.spef
FLAT_NETLIST ?= $(PART_RUN)/layout/final.v
# Sign-off names its parasitics after the Liberty corner (slow_1p08V_125C.spef)
run_spef = $$(ls $(1)/parasitics/$(2)"_"*.spef 2>/dev/null || echo $(1)/parasitics/$(2).spef)
part_spef = $(or $(FLAT_SPEF),$(call run_spef,$(PART_RUN),$(1)))

SIGNOFF_STEPS := signoff-beam_part signoff-lambro_dbf flat-timing clock-skew-flat clock-skew-flat-beam_part \
    partition-utilization hold-buffer-area scan-shift fourstate input-latency reset-alone \
    crossing-skew hold-buffer-report antenna-strict clock-cells spare-hookup pin-edge

.PHONY: signoff signoff-steps $(addprefix signoff-,$(LEVELS)) \
    flat-timing flat-timing-beam_part flat-timing-bad \
    clock-skew-flat clock-skew-flat-beam_part clock-skew-flat-bad clock-skew-flat-partition-bad clock-skew-flat-top-partition-bad \
    partition-utilization partition-utilization-bad hold-buffer-area hold-buffer-area-bad

# Both levels, their sign-off runs and every own check, two at a time: the
# partition's sign-off run beside the top's build, the own checks beside the
# runs they don't read. Each step passes once for the content of its inputs
# (CHECKS/STEP.ok), so a second call on the same build folder starts where
# the first stopped. A failed step doesn't stop the others, but the target
# fails at the end.
SIGNOFF_PARALLEL ?= 2
signoff:
	@mkdir -p $(CHECKS)
	@echo "signoff: started $$(date -u +%FT%TZ) at $$(git rev-parse --short HEAD 2>/dev/null)" | tee -a $(CHECKS)/timeline.txt
	+@$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) signoff-steps; status=$$?; \
	echo "signoff: ended $$(date -u +%FT%TZ), status $$status" | tee -a $(CHECKS)/timeline.txt; exit $$status

signoff-steps: $(foreach step,$(SIGNOFF_STEPS),$(CHECKS)/$(step).ok)

# Sign-off records its figures in runs/signoff.csv, which is then committed
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS_beam_part ?= 6
SIGNOFF_JOBS_lambro_dbf ?= 8

# Each level's configuration
$(addprefix signoff-,$(LEVELS)): signoff-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) $(SIGNOFF_FLAGS) --out build/signoff/$* | tee build/signoff/$*.printed.log
	@tail -n 1 build/signoff/$*.printed.log | grep -q "^SIGNOFF PASS" || { echo "$@: no SIGNOFF PASS"; exit 1; }

# Release runs: each level again with the release bars (nothing open, the
# figures within 2% of runs/signoff.csv, which the record runs of make
# signoff wrote and which is committed first), side by side, each in a
# folder of its own. The top's check 'levels' reads the partition's record
# run under build/signoff, which must have passed.
RELEASE_RUN := build/signoff-release
.PHONY: release $(addprefix release-,$(LEVELS))
release:
	+@$(MAKE) --no-print-directory -k -j 2 $(addprefix release-,$(LEVELS))

$(addprefix release-,$(LEVELS)): release-%:
	@mkdir -p $(RELEASE_RUN)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) --release --out $(RELEASE_RUN)/$* | tee $(RELEASE_RUN)/$*.printed.log
	@tail -n 1 $(RELEASE_RUN)/$*.printed.log | grep -q "^SIGNOFF PASS" || { echo "$@: no SIGNOFF PASS"; exit 1; }

# What a step reads: the sign-off configuration and what it names, the
# stamps of the build stages, and the steps before it
JUDGED := $(wildcard rtl/* tb/* tests/cases/*.hex designs/* constraints/* signoff/*)
STEP_INPUTS_signoff-beam_part := $(JUDGED) build/beam_part/6_final.sha build/beam_part/views.sha
STEP_INPUTS_signoff-lambro_dbf := $(JUDGED) build/beam_part/6_final.sha build/beam_part/views.sha build/lambro_dbf/6_final.sha
TOP_CHECK_INPUTS := $(CHECKS)/signoff-beam_part.sha $(CHECKS)/signoff-lambro_dbf.sha
STEP_INPUTS_flat-timing := $(TOP_CHECK_INPUTS) $(wildcard scripts/flat_*.tcl)
STEP_INPUTS_clock-skew-flat := $(STEP_INPUTS_flat-timing)
STEP_INPUTS_clock-skew-flat-beam_part := $(CHECKS)/signoff-beam_part.sha $(wildcard scripts/flat_*.tcl)
STEP_INPUTS_partition-utilization := build/beam_part/6_final.sha scripts/layout_figures.py
STEP_INPUTS_hold-buffer-area := build/beam_part/6_final.sha build/lambro_dbf/6_final.sha scripts/layout_figures.py
STEP_INPUTS_scan-shift := build/beam_part/6_final.sha build/lambro_dbf/6_final.sha scripts/scan_shift.py scripts/kit_models.py \
    $(wildcard tests/scan/*)
STEP_INPUTS_fourstate := $(wildcard rtl/*) scripts/fourstate.py scripts/kit_models.py $(wildcard tests/fourstate/*)
STEP_INPUTS_input-latency := $(wildcard rtl/*) scripts/input_latency.py scripts/kit_models.py $(wildcard tests/latency/*)
STEP_INPUTS_crossing-skew := $(TOP_CHECK_INPUTS) scripts/crossing_skew.tcl scripts/flat_link.tcl scripts/flat_limits.tcl
STEP_INPUTS_hold-buffer-report := $(STEP_INPUTS_hold-buffer-area) scripts/hold_buffer_report.py
STEP_INPUTS_antenna-strict := build/lambro_dbf/6_final.sha scripts/antenna_strict.py
STEP_INPUTS_clock-cells := build/beam_part/6_final.sha build/lambro_dbf/6_final.sha scripts/clock_cells.py
STEP_INPUTS_reset-alone := $(wildcard rtl/*) scripts/reset_alone.py $(wildcard tests/reset/*) model/lambro_model.py
STEP_INPUTS_spare-hookup := build/beam_part/6_final.sha build/lambro_dbf/6_final.sha scripts/spare_hookup.py \
    scripts/check_floorplan.py flow/scan.py flow/session.py flow/flow.mk flow/beam_part.mk flow/lambro_dbf.mk
STEP_INPUTS_pin-edge := build/beam_part/views.sha build/lambro_dbf/6_final.sha tests/clocks/pin_edge.tcl flow/beam_part.mk \
    constraints/lambro_dbf_func.sdc

# Order among the steps; the flow's own targets check their stamps first
$(CHECKS)/signoff-beam_part.sha: views-beam_part
$(CHECKS)/signoff-lambro_dbf.sha: final-lambro_dbf
$(CHECKS)/partition-utilization.sha $(CHECKS)/scan-shift.sha: final-beam_part
$(CHECKS)/hold-buffer-area.sha $(CHECKS)/scan-shift.sha: final-lambro_dbf
$(CHECKS)/hold-buffer-report.sha $(CHECKS)/antenna-strict.sha $(CHECKS)/clock-cells.sha: final-lambro_dbf
$(CHECKS)/spare-hookup.sha: final-beam_part final-lambro_dbf
$(CHECKS)/pin-edge.sha: final-lambro_dbf
$(CHECKS)/clock-skew-flat-beam_part.sha: $(CHECKS)/signoff-beam_part.ok
$(CHECKS)/flat-timing.sha $(CHECKS)/clock-skew-flat.sha $(CHECKS)/crossing-skew.sha: $(CHECKS)/signoff-beam_part.ok \
    $(CHECKS)/signoff-lambro_dbf.ok

$(CHECKS)/%.sha: FORCE
	@mkdir -p $(CHECKS)
	@$(STAMP) $@ $(STEP_INPUTS_$*) -- TOOL="$$(signoff --version 2>&1)"

$(CHECKS)/%.ok: $(CHECKS)/%.sha
	@rm -f $@
	@echo "$*: started $$(date -u +%FT%TZ)" >> $(CHECKS)/timeline.txt
	@if $(MAKE) --no-print-directory $* > $(CHECKS)/$*.log 2>&1; then \
	    echo "$*: passed $$(date -u +%FT%TZ)" | tee -a $(CHECKS)/timeline.txt; touch $@; \
	else \
	    echo "$*: FAILED $$(date -u +%FT%TZ) ($(CHECKS)/$*.log)" | tee -a $(CHECKS)/timeline.txt; exit 1; \
	fi

.PHONY: FORCE
FORCE:

# A flat run takes the mode, corner, figures, the level's inputs and a report folder
flat_run = mkdir -p $(5) && MODE=$(1) CORNER=$(2) FIGURES=$(3) OUT=$(5) $(4) $(FLAT) > $(5)/$(3).log 2>&1; \
    status=$$?; tail -n 1 $(5)/$(3).log; exit $$status
flat_top = TOP=lambro_dbf NETLISTS="$(PART_RUN)/layout/final.v $(TOP_RUN)/layout/final.v" \
    SPEF=$(call run_spef,$(TOP_RUN),$(1)) PART_SPEF=$(call run_spef,$(PART_RUN),$(1))
flat_part = TOP=beam_part NETLISTS=$(FLAT_NETLIST) SPEF=$(call part_spef,$(1)) PART_SPEF=

# Setup and hold across the hierarchy, both modes and corners
flat-timing:
	@failed=0; for run in func.slow func.fast shift.slow shift.fast; do \
	    mode=$${run%.*}; corner=$${run#*.}; \
	    ( $(call flat_run,$$mode,$$corner,slack,$(call flat_top,$$corner),$(CHECKS)/flat/lambro_dbf/$$run) ) || failed=1; \
	done; exit $$failed

flat-timing-beam_part:
	@failed=0; for run in func.slow func.fast shift.slow shift.fast; do \
	    mode=$${run%.*}; corner=$${run#*.}; \
	    ( $(call flat_run,$$mode,$$corner,slack,$(call flat_part,$$corner),$(CHECKS)/flat/beam_part/$$run) ) || failed=1; \
	done; exit $$failed

# Insertion delay, skew, crossings and partition clock pins, both corners
clock-skew-flat:
	@failed=0; for corner in slow fast; do \
	    ( $(call flat_run,func,$$corner,clocks,$(call flat_top,$$corner),$(CHECKS)/flat/lambro_dbf/func.$$corner) ) || failed=1; \
	done; exit $$failed

clock-skew-flat-beam_part:
	@failed=0; for corner in slow fast; do \
	    ( $(call flat_run,func,$$corner,clocks,$(call flat_part,$$corner),$(CHECKS)/flat/beam_part/func.$$corner) ) || failed=1; \
	done; exit $$failed

# Each flat check must fail on a damaged partition, for the damage we made
BAD := $(CHECKS)/bad

flat-timing-bad:
	@mkdir -p $(BAD)/flat_timing
	python3 tests/flat/add_capacitance.py $(call part_spef,slow) $(BAD)/flat_timing/slow.spef
	! ( $(call flat_run,func,slow,slack,TOP=beam_part NETLISTS=$(FLAT_NETLIST) SPEF=$(BAD)/flat_timing/slow.spef PART_SPEF=,$(BAD)/flat_timing) )
	@grep -q "^MISS setup slack\|^MISS hold slack" $(BAD)/flat_timing/slack.log || { cat $(BAD)/flat_timing/slack.log; \
	    echo "flat_timing.tcl missed the loaded clock net"; exit 1; }
	@echo "flat_timing.tcl failed on the loaded clock net, as it must"

clock-skew-flat-bad:
	@mkdir -p $(BAD)/clock_skew_flat
	python3 tests/flat/break_clock_buffer.py $(FLAT_NETLIST) $(BAD)/clock_skew_flat/final.v
	! ( $(call flat_run,func,slow,clocks,TOP=beam_part NETLISTS=$(BAD)/clock_skew_flat/final.v SPEF=$(call part_spef,slow) PART_SPEF=,$(BAD)/clock_skew_flat) )
	@for fault in "MISS clk_main skew" "flops without a clock"; do \
	    grep -q "$$fault" $(BAD)/clock_skew_flat/clocks.log || { cat $(BAD)/clock_skew_flat/clocks.log; \
	        echo "flat_timing.tcl missed: $$fault"; exit 1; }; \
	done
	@echo "flat_timing.tcl failed on the broken clock tree, as it must"

# The partition's own skew limit of 0.65 ns: 2.2 pF more on one clk_main
# leaf net put the partition's clk_main skew at 0.697 ns on run 16's
# partition, over its 0.65 ns and within the block's 0.8 ns. 1.6 pF on the
# leaf of the lane registers that launch its worst crossing put that
# crossing at 0.686 ns and the domain at 0.543 ns (run 17).
clock-skew-flat-partition-bad:
	@mkdir -p $(BAD)/partition_skew
	python3 tests/flat/add_capacitance.py $(call part_spef,slow) $(BAD)/partition_skew/slow.spef 2.2
	! ( $(call flat_run,func,slow,clocks,TOP=beam_part NETLISTS=$(FLAT_NETLIST) SPEF=$(BAD)/partition_skew/slow.spef PART_SPEF=,$(BAD)/partition_skew) )
	@awk '$$1 == "clk_main" && $$2 == "beam_part" { found = 1; if ($$6 > 0.65 && $$6 <= 0.8) band = 1 } \
	    END { exit !(found && band) }' $(BAD)/partition_skew/clocks.txt || { cat $(BAD)/partition_skew/clocks.log; \
	    echo "the damaged partition's clk_main skew is not between 0.65 and 0.8 ns"; exit 1; }
	@grep -q "^MISS clk_main skew .* ns in beam_part, limit 0.65" $(BAD)/partition_skew/clocks.log || \
	    { cat $(BAD)/partition_skew/clocks.log; echo "flat_timing.tcl missed the partition's skew limit"; exit 1; }
	@mkdir -p $(BAD)/partition_crossing
	python3 tests/flat/add_capacitance.py $(call part_spef,slow) $(BAD)/partition_crossing/slow.spef 1.6 \
	    clknet_leaf_33_clk_main
	! ( $(call flat_run,func,slow,clocks,TOP=beam_part NETLISTS=$(FLAT_NETLIST) SPEF=$(BAD)/partition_crossing/slow.spef PART_SPEF=,$(BAD)/partition_crossing) )
	@awk '$$1 == "clk_main>clk_half" && $$2 == "beam_part" { found = 1; if ($$5 > 0.65 && $$5 <= 0.8) band = 1 } \
	    $$1 == "clk_main" && $$2 == "beam_part" && $$6 > 0.65 { domain = 1 } \
	    END { exit !(found && band && !domain) }' $(BAD)/partition_crossing/clocks.txt || \
	    { cat $(BAD)/partition_crossing/clocks.log; \
	    echo "the damaged partition's crossing is not alone between 0.65 and 0.8 ns"; exit 1; }
	@grep -q "^MISS crossing clk_main to clk_half skew .* ns in beam_part, limit 0.65" $(BAD)/partition_crossing/clocks.log || \
	    { cat $(BAD)/partition_crossing/clocks.log; echo "flat_timing.tcl missed the partition's crossing limit"; exit 1; }
	@echo "flat_timing.tcl failed on a partition skew and on a partition crossing between 0.65 and 0.8 ns, as it must"

# The same damage in every partition of the top's flat run: the top's flat
# clocks and the crossing report must hold each partition's clk_main to
# 0.65 ns
TOP_SKEW_BAD := $(BAD)/top_partition_skew
clock-skew-flat-top-partition-bad:
	@rm -rf $(TOP_SKEW_BAD) && mkdir -p $(TOP_SKEW_BAD)
	python3 tests/flat/add_capacitance.py $(call part_spef,slow) $(TOP_SKEW_BAD)/part_slow.spef 2.2
	! ( $(call flat_run,func,slow,clocks,$(call flat_top,slow) PART_SPEF=$(TOP_SKEW_BAD)/part_slow.spef,$(TOP_SKEW_BAD)) )
	@grep -q "^MISS clk_main skew .* ns in u_beam0, limit 0.65" $(TOP_SKEW_BAD)/clocks.log || \
	    { cat $(TOP_SKEW_BAD)/clocks.log; echo "flat_timing.tcl missed the partitions' skew limit in the top"; exit 1; }
	! ( $(call crossing_skew,$(SKEW_PART_NETLIST),slow,$(TOP_SKEW_BAD)/crossing,$(TOP_SKEW_BAD)/crossing_skew.txt,$(TOP_SKEW_BAD)/part_slow.spef) ) \
	    > $(TOP_SKEW_BAD)/report.log 2>&1
	@grep -q "^MISS slow: clk_main skew .* ns in u_beam0, limit 0.65" $(TOP_SKEW_BAD)/report.log || \
	    { cat $(TOP_SKEW_BAD)/report.log; echo "crossing_skew.tcl missed the partitions' skew limit"; exit 1; }
	@echo "flat_timing.tcl and crossing_skew.tcl failed on the partitions' skew in the top, as they must"

# Utilization of the routed partition and hold-buffer area of both levels
DERIVATION = build/$(1)/reports/2_floorplan/derivation.json

partition-utilization:
	@mkdir -p $(CHECKS)
	$(LAYOUT_FIGURES) utilization beam_part build/beam_part/6_final.odb $(call DERIVATION,beam_part) \
	    $(CHECKS)/partition_utilization.json

hold-buffer-area:
	@mkdir -p $(CHECKS)/hold_buffer_area
	@failed=0; for level in $(LEVELS); do \
	    $(LAYOUT_FIGURES) hold $$level build/$$level/6_final.odb $(call DERIVATION,$$level) \
	        $(CHECKS)/hold_buffer_area/$$level.json || failed=1; \
	done; exit $$failed

partition-utilization-bad:
	@mkdir -p $(BAD)/partition_utilization
	python3 tests/layout/wrong_area.py $(call DERIVATION,beam_part) $(BAD)/partition_utilization/derivation.json
	! $(LAYOUT_FIGURES) utilization beam_part build/beam_part/6_final.odb $(BAD)/partition_utilization/derivation.json \
	    $(BAD)/partition_utilization/figures.json > $(BAD)/partition_utilization/check.log 2>&1
	@grep -q "^MISS free area" $(BAD)/partition_utilization/check.log || { cat $(BAD)/partition_utilization/check.log; \
	    echo "layout_figures.py missed the wrong free area"; exit 1; }
	@echo "layout_figures.py failed on the wrong free area, as it must"

hold-buffer-area-bad:
	@mkdir -p $(BAD)/hold_buffer_area
	DATABASE=build/beam_part/6_final.odb DAMAGED=$(BAD)/hold_buffer_area/6_final.odb \
	    openroad -exit -no_splash -threads 4 tests/layout/add_hold_buffers.tcl > $(BAD)/hold_buffer_area/damage.log 2>&1
	! $(LAYOUT_FIGURES) hold beam_part $(BAD)/hold_buffer_area/6_final.odb $(call DERIVATION,beam_part) \
	    $(BAD)/hold_buffer_area/figures.json > $(BAD)/hold_buffer_area/check.log 2>&1
	@grep -q "^MISS hold buffers" $(BAD)/hold_buffer_area/check.log || { cat $(BAD)/hold_buffer_area/check.log; \
	    echo "layout_figures.py missed the added hold buffers"; exit 1; }
	@echo "layout_figures.py failed on the added hold buffers, as it must"

# Cells on every clock path of both levels; a delay cell on one fails
CLOCK_CELLS := openroad -python -exit -no_splash -threads 4 scripts/clock_cells.py
CLOCK_PORTS_beam_part := clk_main clk_half
CLOCK_PORTS_lambro_dbf := clk_main scan_clk

.PHONY: clock-cells clock-cells-bad
clock-cells:
	@mkdir -p $(REPORT_DIR)
	@failed=0; for level in $(LEVELS); do \
	    $(CLOCK_CELLS) $$level build/$$level/6_final.odb $(REPORT_DIR)/clock_cells_$$level.txt \
	        $$( [ $$level = beam_part ] && echo "$(CLOCK_PORTS_beam_part)" || echo "$(CLOCK_PORTS_lambro_dbf)" ) \
	        > $(CHECKS)/clock_cells_$$level.log 2>&1 || failed=1; \
	    tail -n 1 $(CHECKS)/clock_cells_$$level.log; \
	done; exit $$failed

clock-cells-bad:
	@mkdir -p $(BAD)/clock_cells
	DATABASE=build/beam_part/6_final.odb DAMAGED=$(BAD)/clock_cells/6_final.odb \
	    openroad -exit -no_splash -threads 4 tests/clocks/add_delay_cell.tcl > $(BAD)/clock_cells/damage.log 2>&1
	! $(CLOCK_CELLS) beam_part $(BAD)/clock_cells/6_final.odb $(BAD)/clock_cells/report.txt $(CLOCK_PORTS_beam_part) \
	    > $(BAD)/clock_cells/check.log 2>&1
	@grep -q "^FAIL: delay cell clk_main_damage" $(BAD)/clock_cells/check.log || { cat $(BAD)/clock_cells/check.log; \
	    echo "clock_cells.py missed the delay cell"; exit 1; }
	@echo "clock_cells.py failed on the delay cell, as it must"
