# Sign-off of the ECO and the own checks on the ECO'd pair, as steps of
# make signoff after release 1.1's own
ECO_RUN := build/signoff/lambro_dbf_eco
ECO_CHECKS := $(CHECKS)/eco
ECO_REPORT_DIR = $(REPORT_DIR)/eco

.PHONY: eco-build release-eco $(ECO_STEPS)
eco-build: eco-final

# Its sign-off and release runs are the levels' rules of mk/signoff.mk
release-eco: release-lambro_dbf_eco

# The released checks, pointed at the ECO's top
ECO_ON = TOP_RUN=$(ECO_RUN) CHECKS=$(ECO_CHECKS) REPORT_DIR=$(ECO_REPORT_DIR) REPORT_WORK=build/reports/eco

flat-timing-eco clock-skew-flat-eco crossing-skew-eco:
	+@$(MAKE) --no-print-directory $(ECO_ON) $(@:-eco=)

scan-shift-eco:
	SCAN_BUILD=$(ECO_BUILD) python3 scripts/scan_shift.py lambro_dbf $(ECO_OUT)/6_final.v build/beam_part/6_final.v

fourstate-eco: eco-src
	DESIGN_JSON=designs/lambro_dbf_eco.json python3 scripts/fourstate.py

hold-buffer-area-eco:
	@mkdir -p $(ECO_CHECKS)/hold_buffer_area
	$(LAYOUT_FIGURES) hold lambro_dbf $(ECO_OUT)/6_final.odb $(call DERIVATION,lambro_dbf) \
	    $(ECO_CHECKS)/hold_buffer_area/lambro_dbf.json

# The top's hold cells are the release's and the ECO stages' own
hold-buffer-report-eco:
	+@$(MAKE) --no-print-directory $(ECO_ON) HOLD_DATABASE_lambro_dbf=$(ECO_OUT)/6_final.odb \
	    HOLD_LISTS_lambro_dbf="$(HOLD_LISTS_lambro_dbf) $(ECO_OUT)/reports/5_3_eco/hold_cells.txt $(ECO_OUT)/reports/5_3_shift/hold_cells.txt" \
	    hold-buffer-report

antenna-strict-eco:
	+@$(MAKE) --no-print-directory $(ECO_ON) ANTENNA_GDS=$(ECO_OUT)/6_final.gds ANTENNA_WORK=$(ECO_CHECKS)/antenna_strict \
	    antenna-strict

ECO_SOURCES := $(ECO_COPIED) $(ECO_PATCHES) designs/lambro_dbf_eco.json
STEP_INPUTS_eco-build := build/lambro_dbf/6_final.sha $(ECO_SOURCES) $(wildcard flow/*.py flow/*.tcl flow/*.mk)
STEP_INPUTS_signoff-lambro_dbf_eco := $(JUDGED) $(ECO_JUDGED) $(ECO_SOURCES) build/beam_part/6_final.sha \
    build/beam_part/views.sha $(ECO_OUT)/6_final.sha
ECO_CHECK_INPUTS := $(CHECKS)/signoff-beam_part.sha $(CHECKS)/signoff-lambro_dbf_eco.sha
STEP_INPUTS_flat-timing-eco := $(ECO_CHECK_INPUTS) $(wildcard scripts/flat_*.tcl)
STEP_INPUTS_clock-skew-flat-eco := $(STEP_INPUTS_flat-timing-eco)
STEP_INPUTS_crossing-skew-eco := $(ECO_CHECK_INPUTS) scripts/crossing_skew.tcl scripts/flat_link.tcl
STEP_INPUTS_scan-shift-eco := build/beam_part/6_final.sha $(ECO_OUT)/6_final.sha scripts/scan_shift.py scripts/kit_models.py \
    $(wildcard tests/scan/*)
STEP_INPUTS_fourstate-eco := $(ECO_SOURCES) scripts/fourstate.py scripts/kit_models.py $(wildcard tests/fourstate/*)
STEP_INPUTS_hold-buffer-area-eco := $(ECO_OUT)/6_final.sha scripts/layout_figures.py
STEP_INPUTS_hold-buffer-report-eco := build/beam_part/6_final.sha build/lambro_dbf/6_final.sha $(ECO_OUT)/6_final.sha \
    scripts/layout_figures.py scripts/hold_buffer_report.py
STEP_INPUTS_antenna-strict-eco := $(ECO_OUT)/6_final.sha scripts/antenna_strict.py

$(CHECKS)/eco-build.sha: final-lambro_dbf
$(CHECKS)/signoff-lambro_dbf_eco.sha: $(CHECKS)/eco-build.ok $(CHECKS)/signoff-beam_part.ok
$(CHECKS)/scan-shift-eco.sha $(CHECKS)/fourstate-eco.sha $(CHECKS)/hold-buffer-area-eco.sha \
    $(CHECKS)/hold-buffer-report-eco.sha $(CHECKS)/antenna-strict-eco.sha: $(CHECKS)/eco-build.ok
$(CHECKS)/flat-timing-eco.sha $(CHECKS)/clock-skew-flat-eco.sha $(CHECKS)/crossing-skew-eco.sha: \
    $(CHECKS)/signoff-lambro_dbf_eco.ok $(CHECKS)/signoff-beam_part.ok
