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
export OUT := build/$(LEVEL)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export PYTHONPATH := flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Views
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STD_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STD_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SYNTH_LIBS_SLOW := $(foreach macro,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ifeq ($(PARTITION),)
export MACRO_LEFS := $(foreach macro,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
export MACRO_LIBS_SLOW := $(SYNTH_LIBS_SLOW)
else
export MACRO_LEFS := build/$(PARTITION)/$(PARTITION).lef
export MACRO_LIBS_SLOW := build/$(PARTITION)/$(PARTITION)_slow.lib
endif
export SDC_FUNC := constraints/$(LEVEL)_func.sdc
export SDC_SHIFT := constraints/$(LEVEL)_shift.sdc

# Cells kept out of synthesis and repair; the RTL instantiates the clock
# gate and clock mux cells itself
export DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SYNTH_DONT_USE := $(DONT_USE) sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 \
    sg13g2_sdfrbpq_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export SCAN_ENABLE := scan_en
export TOP := $(DESIGN)

# Settings that each stage depends on
SYNTH_SETTINGS := DESIGN CLOCK_PERIOD_PS SYNTH_KEEP_HIERARCHY SYNTH_BLACKBOXES SYNTH_DONT_USE
FLOORPLAN_SETTINGS := CORE_UTILIZATION AREA_ALLOWANCE SIDE_STRIP MACRO_HALO CHANNEL_MINIMUM CHANNEL_MODULES REGION_DENSITY SOUTH_MINIMUM \
    PARTITION_SPACING STRIP_MINIMUM CORE_MARGIN PIN_LAYER SIDE_PIN_LAYER PIN_PITCH SIDE_PIN_PITCH MIN_LAYER MAX_LAYER \
    DONT_USE SCAN_ENABLE THREADS
PDN_SETTINGS := GRID PARTITION THREADS
PLACE_SETTINGS := PLACE_DENSITY MACRO_HALO FREED_PINS SCAN_DOMAINS SCAN_CHAINS MIN_LAYER MAX_LAYER DONT_USE THREADS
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

.PHONY: synth floorplan pdn place abstract FORCE
synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.odb
abstract: $(OUT)/$(DESIGN).lef $(OUT)/$(DESIGN)_slow.lib $(OUT)/$(DESIGN)_typ.lib $(OUT)/$(DESIGN)_fast.lib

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
PLACE_INPUTS := $(OUT)/3_pdn.odb flow/place.py flow/scan.py flow/session.py flow/load.tcl flow/report.tcl \
    flow/modes.tcl flow/image.py $(SDC_FUNC) $(SDC_SHIFT)

$(OUT)/4_place.sha: $(PLACE_INPUTS) FORCE
	@$(STAMP) $@ $(PLACE_INPUTS) -- $(call values,$(PLACE_SETTINGS))

$(OUT)/4_place.odb: $(OUT)/4_place.sha
	$(call run,4_place,$(OPENROAD_PYTHON) flow/place.py)
	$(call run,4_place_func,MODE=func $(OPENROAD) flow/modes.tcl)
	$(call run,4_place_shift,MODE=shift $(OPENROAD) flow/modes.tcl)
	$(call run,4_place_image,klayout -zz -r flow/image.py -rd layout=$(OUT)/4_place.def -rd image=$(OUT)/reports/4_place/layout.png)

# Abstract of the placed partition for the top: LEF and a model per corner
ABSTRACT_INPUTS := $(OUT)/4_place.odb flow/abstract.tcl flow/load.tcl $(SDC_FUNC)
CORNER_STD_slow := slow_1p08V_125C
CORNER_STD_typ := typ_1p20V_25C
CORNER_STD_fast := fast_1p32V_m40C
CORNER_SRAM_slow := slow_1p08V_125C
CORNER_SRAM_typ := typ_1p20V_25C
CORNER_SRAM_fast := fast_1p32V_m55C
corner_views = CORNER=$(1) CORNER_STD_LIB=$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER_STD_$(1)).lib \
    CORNER_MACRO_LIBS="$(foreach macro,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(macro)_$(CORNER_SRAM_$(1)).lib)"

$(OUT)/abstract.sha: $(ABSTRACT_INPUTS) FORCE
	@$(STAMP) $@ $(ABSTRACT_INPUTS)

$(OUT)/$(DESIGN).lef $(OUT)/$(DESIGN)_slow.lib $(OUT)/$(DESIGN)_typ.lib $(OUT)/$(DESIGN)_fast.lib &: $(OUT)/abstract.sha
	$(call run,abstract_slow,$(call corner_views,slow) $(OPENROAD) flow/abstract.tcl)
	$(call run,abstract_typ,$(call corner_views,typ) $(OPENROAD) flow/abstract.tcl)
	$(call run,abstract_fast,$(call corner_views,fast) $(OPENROAD) flow/abstract.tcl)
