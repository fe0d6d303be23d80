# ECO 1 stage, read with flow/flow.mk for the top (LEVEL=lambro_dbf) in the
# ECO's build folder: the released top's routed database with the patched
# RTL's new logic. The stages after it are the flow's own eco, shift and
# final, which take its database as their routed input.
export ECO_START ?= build/lambro_dbf/6_final.odb
export ECO_NETLIST := $(OUT)/1_synth.v

ECO1_INPUTS := $(ECO_START) $(ECO_NETLIST) flow/functional_eco.py flow/scan.py flow/session.py flow/load.tcl \
    flow/corners.tcl flow/report.tcl $(SDC_FUNC) $(TIMING_VIEWS)
ECO1_SETTINGS := SCAN_DOMAINS SCAN_CHAINS FILL_CELLS ROUTE_ITERATIONS MIN_LAYER MAX_LAYER DONT_USE THREADS

.PHONY: eco1
eco1: $(OUT)/5_2_eco1.odb

$(OUT)/5_2_eco1.sha: $(ECO1_INPUTS) FORCE | $(OUT)
	@$(STAMP) $@ $(ECO1_INPUTS) -- $(call values,$(ECO1_SETTINGS))

# The flow's eco stage reads the routed database under its own name
$(OUT)/5_2_eco1.odb: $(OUT)/5_2_eco1.sha
	$(call run,5_2_eco1,$(OPENROAD_PYTHON) flow/functional_eco.py)
	cp $@ $(OUT)/5_2_route.odb
