# Stages of one level; the top Makefile runs this with LEVEL set
LEVEL ?= beam_part
include flow/$(LEVEL).mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
PYTHON ?= python3
DESIGN_JSON ?= designs/$(LEVEL).json
RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

export LEVEL THREADS
BUILD ?= build
export OUT := $(BUILD)/$(LEVEL)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export PYTHONPATH := flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Views
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STD_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
# Standard-cell timing from the platform's copies (0.1.3), which sign-off
# reads; the kit's own 0.1.4 views time some partition paths 0.5 ns slower.
# The kit's SRAM views equal sign-off's copies, whose one edit is a unit fix.
STD_LIBS := $(PLATFORM_DIR)/lib
export STD_LIB_SLOW := $(STD_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib
export SYNTH_LIBS_SLOW := $(foreach macro,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export STD_LIB_FAST := $(STD_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib
LAYOUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
ifeq ($(PARTITION),)
export MACRO_LEFS := $(foreach macro,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
# Placement and repair read copies of the SRAM views whose output limit
# keeps MACRO_CAP_MARGIN percent below the kit's 64 fF: sign-off's extraction
# read an SRAM output 1.2% over the figure of the flow's (run 09), so a net
# that the flow found just under the limit failed there. Synthesis and the
# partition's views read the kit's own.
MACRO_CAP_MARGIN ?= 5
SRAM_VIEWS := $(foreach macro,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
export MACRO_LIBS_SLOW := $(foreach macro,$(SRAMS),$(OUT)/lib/$(macro)_slow_1p08V_125C.lib)
export MACRO_LIBS_FAST := $(foreach macro,$(SRAMS),$(OUT)/lib/$(macro)_fast_1p32V_m55C.lib)
else
export MACRO_LEFS := $(BUILD)/$(PARTITION)/$(PARTITION).lef
export MACRO_LIBS_SLOW := $(BUILD)/$(PARTITION)/$(PARTITION)_slow.lib
export MACRO_LIBS_FAST := $(BUILD)/$(PARTITION)/$(PARTITION)_fast.lib
# The partition's register count and mean latency at each corner, for the
# top's repair against the whole block's clock arrival (flow/flat_reference.tcl)
export PARTITION_LATENCY := $(BUILD)/$(PARTITION)/$(PARTITION)_slow.latency $(BUILD)/$(PARTITION)/$(PARTITION)_fast.latency
LAYOUTS += $(BUILD)/$(PARTITION)/6_final.gds
endif
TIMING_VIEWS := $(STD_LIB_SLOW) $(STD_LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST)
export SDC_FUNC := constraints/$(LEVEL)_func.sdc
export SDC_SHIFT := constraints/$(LEVEL)_shift.sdc

# Cells kept out of synthesis and repair; the RTL instantiates the clock
# gate and clock mux cells itself
export DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SYNTH_DONT_USE := $(DONT_USE) sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 \
    sg13g2_sdfrbpq_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export SCAN_ENABLE := scan_en
FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2
export FILL_CELLS
export TOP := $(DESIGN)

# Settings that each stage depends on
SYNTH_SETTINGS := DESIGN CLOCK_PERIOD_PS SYNTH_KEEP_HIERARCHY SYNTH_BLACKBOXES SYNTH_DONT_USE
FLOORPLAN_SETTINGS := DIE_SIZE CORE_UTILIZATION AREA_ALLOWANCE SIDE_STRIP MACRO_HALO CHANNEL_MINIMUM CHANNEL_MODULES MACRO_ORIENTS REGION_DENSITY SOUTH_MINIMUM \
    PARTITION_SPACING STRIP_MINIMUM CORE_MARGIN PIN_LAYER SIDE_PIN_LAYER PIN_PITCH SIDE_PIN_PITCH MIN_LAYER MAX_LAYER \
    DONT_USE SCAN_ENABLE THREADS
PDN_SETTINGS := GRID PARTITION THREADS
PLACE_SETTINGS := PLACE_DENSITY MACRO_HALO FREED_PINS SCAN_DOMAINS SCAN_CHAINS SPARE_REACH SPARE_CELLS MIN_LAYER MAX_LAYER DONT_USE \
    MAX_SLEW THREADS
CTS_SETTINGS := DETOUR TAPPED_CLOCKS CENTRE_GATES CTS_FLAGS CLOCK_ROOTS CLOCK_REACH BALANCE_CLOCKS BALANCE_PINS HOLD_MARGIN FREED_PINS MIN_LAYER MAX_LAYER DONT_USE \
    MAX_SLEW SCAN_DOMAINS SPARE_REACH THREADS
ROUTE_SETTINGS := DETOUR FILL_CELLS FREED_PINS MIN_LAYER MAX_LAYER DONT_USE MAX_SLEW THREADS
ECO_SETTINGS := ECO_ROUNDS FILL_CELLS HOLD_MARGIN ECO_HOLD_MARGIN CLOCK_PORTS SETUP_MARGIN ECO_SETUP_MARGIN SLEW_MARGIN CAP_MARGIN ROUTE_ITERATIONS FREED_PINS MIN_LAYER MAX_LAYER \
    DONT_USE MAX_SLEW THREADS
SHIFT_SETTINGS := SHIFT_ROUNDS FILL_CELLS GUARD_SLACK FREED_PINS MAX_SLEW HOLD_MARGIN ECO_HOLD_MARGIN ROUTE_ITERATIONS MIN_LAYER MAX_LAYER DONT_USE \
    THREADS
FINAL_SETTINGS := DESIGN
values = $(foreach name,$(1),$(name)=$($(name)))

STAMP := $(PYTHON) flow/stamp.py
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -exit

# Runs a stage, keeps its log and adds its run time to the level's list
define run
	@mkdir -p $(OUT)/logs $(OUT)/reports/$(1)
	@echo "[$(LEVEL)] $(1)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(OUT)/logs/$(1).log >/dev/null || { tail -30 $(OUT)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(OUT)/logs/runtime.txt
endef

ifeq ($(PARTITION),)
MACRO_VIEW_INPUTS := flow/cap_margin.py $(SRAM_VIEWS)

$(OUT)/lib/views.sha: $(MACRO_VIEW_INPUTS) FORCE
	@mkdir -p $(OUT)/lib
	@$(STAMP) $@ $(MACRO_VIEW_INPUTS) -- MACRO_CAP_MARGIN=$(MACRO_CAP_MARGIN)

$(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) &: $(OUT)/lib/views.sha
	$(PYTHON) flow/cap_margin.py $(MACRO_CAP_MARGIN) $(OUT)/lib $(SRAM_VIEWS)
endif

.PHONY: synth floorplan pdn place cts route eco final views FORCE
synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.odb
cts: $(OUT)/5_1_cts.odb
route: $(OUT)/5_2_route.odb
eco: $(OUT)/5_3_shift.odb
final: $(OUT)/6_final.odb $(OUT)/6_final.gds
VIEWS := $(OUT)/$(DESIGN).lef $(foreach corner,slow typ fast,$(OUT)/$(DESIGN)_$(corner).lib $(OUT)/$(DESIGN)_$(corner).latency)
views: $(VIEWS)

$(OUT):
	@mkdir -p $@

# 1. Synthesis
$(OUT)/1_synth.sha: FORCE | $(OUT)
	@$(STAMP) $@ $(RTL) flow/synth.tcl $(STD_LIB_SLOW) $(SYNTH_LIBS_SLOW) -- $(call values,$(SYNTH_SETTINGS))

$(OUT)/1_synth.v: $(OUT)/1_synth.sha
	$(call run,1_synth,RTL="$(RTL)" MACRO_LIBS_SLOW="$(SYNTH_LIBS_SLOW)" yosys -c flow/synth.tcl)

# 2. Floorplan, scan flops and pins
FLOORPLAN_INPUTS := $(OUT)/1_synth.v flow/floorplan.py flow/scan.py flow/session.py flow/load.tcl \
    $(MACRO_LEFS) $(MACRO_LIBS_SLOW)

$(OUT)/2_floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	@$(STAMP) $@ $(FLOORPLAN_INPUTS) -- $(call values,$(FLOORPLAN_SETTINGS))

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.sha
	$(call run,2_floorplan,$(OPENROAD_PYTHON) flow/floorplan.py)

# 3. Power grid
PDN_INPUTS := $(OUT)/2_floorplan.odb flow/pdn.tcl flow/load.tcl

$(OUT)/3_pdn.sha: $(PDN_INPUTS) FORCE
	@$(STAMP) $@ $(PDN_INPUTS) -- $(call values,$(PDN_SETTINGS))

$(OUT)/3_pdn.odb: $(OUT)/3_pdn.sha
	$(call run,3_pdn,$(OPENROAD) flow/pdn.tcl)

# 4. Placement with scan chains
PLACE_INPUTS := $(OUT)/3_pdn.odb flow/place.py flow/scan.py flow/spares.py flow/session.py flow/load.tcl flow/report.tcl \
    flow/modes.tcl flow/image.py $(SDC_FUNC) $(SDC_SHIFT) $(TIMING_VIEWS)

$(OUT)/4_place.sha: $(PLACE_INPUTS) FORCE
	@$(STAMP) $@ $(PLACE_INPUTS) -- $(call values,$(PLACE_SETTINGS))

$(OUT)/4_place.odb: $(OUT)/4_place.sha
	$(call run,4_place,$(OPENROAD_PYTHON) flow/place.py)
	$(call run,4_place_func,MODE=func $(OPENROAD) flow/modes.tcl)
	$(call run,4_place_shift,MODE=shift $(OPENROAD) flow/modes.tcl)
	$(call run,4_place_image,klayout -zz -r flow/image.py -rd layout=$(OUT)/4_place.def -rd image=$(OUT)/reports/4_place/layout.png)

# 5. Clock tree, then setup and hold repair at both corners
CTS_INPUTS := $(OUT)/4_place.odb flow/cts.py flow/detour.py flow/stray.py flow/measure.py flow/scan.py flow/corners.tcl flow/session.py flow/load.tcl flow/report.tcl \
    $(SDC_FUNC) $(TIMING_VIEWS)

$(OUT)/5_1_cts.sha: $(CTS_INPUTS) FORCE
	@$(STAMP) $@ $(CTS_INPUTS) -- $(call values,$(CTS_SETTINGS))

$(OUT)/5_1_cts.odb: $(OUT)/5_1_cts.sha
	$(call run,5_1_cts,$(OPENROAD_PYTHON) flow/cts.py)

# 6. Global route, antenna repair, fill and detailed route
ROUTE_INPUTS := $(OUT)/5_1_cts.odb flow/route.py flow/detour.py flow/stray.py flow/corners.tcl flow/session.py flow/load.tcl flow/report.tcl \
    $(SDC_FUNC) $(TIMING_VIEWS)

$(OUT)/5_2_route.sha: $(ROUTE_INPUTS) FORCE
	@$(STAMP) $@ $(ROUTE_INPUTS) -- $(call values,$(ROUTE_SETTINGS))

$(OUT)/5_2_route.odb: $(OUT)/5_2_route.sha
	$(call run,5_2_route,$(OPENROAD_PYTHON) flow/route.py)

# 7. Timing repair with extracted parasitics, and the ECO route it needs
ECO_INPUTS := $(OUT)/5_2_route.odb flow/eco.py flow/parasitics.py flow/extract.tcl flow/corners.tcl flow/session.py flow/load.tcl \
    flow/report.tcl flow/flat_reference.tcl $(SDC_FUNC) $(TIMING_VIEWS) $(PARTITION_LATENCY)

$(OUT)/5_3_eco.sha: $(ECO_INPUTS) FORCE
	@$(STAMP) $@ $(ECO_INPUTS) -- $(call values,$(ECO_SETTINGS))

$(OUT)/5_3_eco.odb: $(OUT)/5_3_eco.sha
	$(call run,5_3_eco,ECO_MODE=func $(OPENROAD_PYTHON) flow/eco.py)

# 7b. Hold repair in scan shift, with sign-off's shift constraints
SHIFT_INPUTS := $(OUT)/5_3_eco.odb flow/eco.py flow/parasitics.py flow/extract.tcl flow/corners.tcl flow/session.py flow/load.tcl \
    flow/report.tcl flow/flat_reference.tcl flow/guard.tcl $(SDC_SHIFT) $(SDC_FUNC) $(TIMING_VIEWS)

$(OUT)/5_3_shift.sha: $(SHIFT_INPUTS) FORCE
	@$(STAMP) $@ $(SHIFT_INPUTS) -- $(call values,$(SHIFT_SETTINGS))

$(OUT)/5_3_shift.odb: $(OUT)/5_3_shift.sha
	$(call run,5_3_shift,ECO_MODE=shift $(OPENROAD_PYTHON) flow/eco.py)

# 8. Final database, netlist, parasitics and GDS
FINAL_INPUTS := $(OUT)/5_3_shift.odb flow/final.py flow/parasitics.py flow/measure.py flow/corners.tcl flow/session.py flow/load.tcl \
    flow/report.tcl flow/stream.py flow/image.py $(SDC_FUNC) $(TIMING_VIEWS) $(LAYOUTS)

$(OUT)/6_final.sha: $(FINAL_INPUTS) FORCE
	@$(STAMP) $@ $(FINAL_INPUTS) -- $(call values,$(FINAL_SETTINGS))

$(OUT)/6_final.odb $(OUT)/6_final.gds &: $(OUT)/6_final.sha
	$(call run,6_final,$(OPENROAD_PYTHON) flow/final.py)
	$(call run,6_final_gds,klayout -zz -r flow/stream.py -rd design=$(OUT)/6_final.def -rd top=$(DESIGN) \
	    -rd gds=$(OUT)/6_final.gds -rd layouts="$(LAYOUTS)")
	$(call run,6_final_image,klayout -zz -r flow/image.py -rd layout=$(OUT)/6_final.def \
	    -rd image=$(OUT)/reports/6_final/layout.png)

# Views of the routed partition for the top: LEF and a model per corner
VIEWS_SOURCE ?= 6_final
export VIEWS_SOURCE
CORNER_STD_slow := slow_1p08V_125C
CORNER_STD_typ := typ_1p20V_25C
CORNER_STD_fast := fast_1p32V_m40C
CORNER_SRAM_slow := slow_1p08V_125C
CORNER_SRAM_typ := typ_1p20V_25C
CORNER_SRAM_fast := fast_1p32V_m55C
corner_views = CORNER=$(1) CORNER_STD_LIB=$(STD_LIBS)/sg13g2_stdcell_$(CORNER_STD_$(1)).lib \
    CORNER_MACRO_LIBS="$(foreach macro,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(macro)_$(CORNER_SRAM_$(1)).lib)"
VIEWS_INPUTS := $(OUT)/$(VIEWS_SOURCE).odb flow/views.tcl flow/load.tcl $(SDC_FUNC) \
    $(foreach corner,slow typ fast,$(STD_LIBS)/sg13g2_stdcell_$(CORNER_STD_$(corner)).lib \
        $(foreach macro,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(macro)_$(CORNER_SRAM_$(corner)).lib))

$(OUT)/views.sha: $(VIEWS_INPUTS) FORCE
	@$(STAMP) $@ $(VIEWS_INPUTS) -- $(call values,VIEWS_SOURCE CLOCK_PIN_EDGE CLOCK_PORTS)

$(VIEWS) &: $(OUT)/views.sha
	$(call run,views_slow,$(call corner_views,slow) $(OPENROAD) flow/views.tcl)
	$(call run,views_typ,$(call corner_views,typ) $(OPENROAD) flow/views.tcl)
	$(call run,views_fast,$(call corner_views,fast) $(OPENROAD) flow/views.tcl)
