# Hand-off reports of a signed-off pair: crossing-register skew and hold-buffer area

REPORT_RUN ?= 20
REPORT_COMMIT ?= $(shell git rev-parse --short HEAD)
REPORT_DIR ?= runs/reports/$(REPORT_RUN)
REPORT_WORK ?= build/reports
REPORT_BAD ?= $(REPORT_WORK)/bad

.PHONY: crossing-skew crossing-skew-bad hold-buffer-report hold-buffer-report-bad

# Crossing skew, flat across the sign-off runs of both levels (PART_RUN and
# TOP_RUN of signoff.mk)
SKEW_PART_NETLIST ?= $(PART_RUN)/layout/final.v
SKEW_TOP_NETLIST ?= $(TOP_RUN)/layout/final.v
SKEW_CORNERS ?= slow fast
CROSSING_SKEW := sta -no_init -no_splash -threads 2 -exit scripts/crossing_skew.tcl

# Each corner is measured, then the report written. Arguments: partition
# netlist, corners, work folder, report, and a partition SPEF in place of
# the sign-off run's (one corner only).
crossing_skew = rm -f $(4) && mkdir -p $(3) $(dir $(4)) && \
    for corner in $(2); do \
        STEP=measure TOP=lambro_dbf CORNER=$$corner OUT=$(3)/$$corner NETLISTS="$(1) $(SKEW_TOP_NETLIST)" \
            SPEF=$(call run_spef,$(TOP_RUN),$$corner) PART_SPEF=$(or $(5),$(call run_spef,$(PART_RUN),$$corner)) \
            $(CROSSING_SKEW) > $(3)/$$corner.log 2>&1 || { tail -n 5 $(3)/$$corner.log; exit 1; }; \
        tail -n 1 $(3)/$$corner.log; \
    done && \
    STEP=report CORNERS="$(2)" WORK=$(3) REPORT=$(4) RUN=$(REPORT_RUN) COMMIT=$(REPORT_COMMIT) $(CROSSING_SKEW)

crossing-skew:
	@$(call crossing_skew,$(SKEW_PART_NETLIST),$(SKEW_CORNERS),$(REPORT_WORK)/crossing_skew,$(REPORT_DIR)/crossing_skew.txt)

# One crossing register's clock buffer made a delay cell, in every partition copy
crossing-skew-bad:
	@rm -rf $(REPORT_BAD)/crossing_skew && mkdir -p $(REPORT_BAD)/crossing_skew
	TOP=beam_part MODE=func CORNER=slow NETLISTS=$(SKEW_PART_NETLIST) SPEF=$(call run_spef,$(PART_RUN),slow) \
	    OUT=$(REPORT_BAD)/crossing_skew DAMAGED=$(REPORT_BAD)/crossing_skew/final.v \
	    sta -no_init -no_splash -threads 2 -exit tests/reports/slow_crossing_clock.tcl > $(REPORT_BAD)/crossing_skew/damage.log 2>&1 \
	    || { cat $(REPORT_BAD)/crossing_skew/damage.log; exit 1; }
	@tail -n 1 $(REPORT_BAD)/crossing_skew/damage.log
	@! ( $(call crossing_skew,$(REPORT_BAD)/crossing_skew/final.v,slow,$(REPORT_BAD)/crossing_skew,$(REPORT_BAD)/crossing_skew/crossing_skew.txt) ) \
	    > $(REPORT_BAD)/crossing_skew/check.log 2>&1
	@grep -q "^MISS slow: clk_[a-z]*>clk_[a-z]* skew .* limit 0.8, from .* to " $(REPORT_BAD)/crossing_skew/check.log \
	    || { cat $(REPORT_BAD)/crossing_skew/check.log; echo "crossing_skew.tcl missed the slow crossing clock"; exit 1; }
	@echo "crossing_skew.tcl failed on the slow crossing clock, as it must"

# Hold-buffer area from the lists of cells that each hold repair stage added
HOLD_STAGES := 5_1_cts 5_3_eco 5_3_shift
HOLD_DATABASE_beam_part ?= build/beam_part/6_final.odb
HOLD_DATABASE_lambro_dbf ?= build/lambro_dbf/6_final.odb
HOLD_LISTS_beam_part ?= $(foreach stage,$(HOLD_STAGES),build/beam_part/reports/$(stage)/hold_cells.txt)
HOLD_LISTS_lambro_dbf ?= $(foreach stage,$(HOLD_STAGES),build/lambro_dbf/reports/$(stage)/hold_cells.txt)
HOLD_BUFFER_REPORT := openroad -python -exit -no_splash -threads 2 scripts/hold_buffer_report.py
hold_levels = $(foreach level,$(LEVELS),--level $(level) $(HOLD_DATABASE_$(level)) $(HOLD_LISTS_$(level)))

hold-buffer-report:
	@rm -f $(REPORT_DIR)/hold_buffer_area.txt
	$(HOLD_BUFFER_REPORT) --run $(REPORT_RUN) --commit $(REPORT_COMMIT) --report $(REPORT_DIR)/hold_buffer_area.txt \
	    $(hold_levels)

# A partition list that also names ordinary cells past 10% of the area, then
# a top list that is not there
HOLD_BAD := $(REPORT_BAD)/hold_buffer
hold-buffer-report-bad:
	@rm -rf $(HOLD_BAD) && mkdir -p $(HOLD_BAD)/5_3_eco
	openroad -python -exit -no_splash -threads 2 tests/reports/inflate_hold_list.py $(HOLD_DATABASE_beam_part) \
	    $(word 2,$(HOLD_LISTS_beam_part)) $(HOLD_BAD)/5_3_eco/hold_cells.txt
	! $(HOLD_BUFFER_REPORT) --run $(REPORT_RUN) --commit $(REPORT_COMMIT) --report $(HOLD_BAD)/hold_buffer_area.txt \
	    $(subst $(word 2,$(HOLD_LISTS_beam_part)),$(HOLD_BAD)/5_3_eco/hold_cells.txt,$(hold_levels)) > $(HOLD_BAD)/area.log 2>&1
	@for fault in "^MISS beam_part hold cells" "^MISS block hold cells" "^3 listed cells not in the final database"; do \
	    grep -q "$$fault" $(HOLD_BAD)/area.log || { cat $(HOLD_BAD)/area.log; \
	        echo "hold_buffer_report.py missed: $$fault"; exit 1; }; \
	done
	! $(HOLD_BUFFER_REPORT) --run $(REPORT_RUN) --commit $(REPORT_COMMIT) --report $(HOLD_BAD)/hold_buffer_area_missing.txt \
	    $(subst $(lastword $(HOLD_LISTS_lambro_dbf)),$(HOLD_BAD)/5_3_shift/hold_cells.txt,$(hold_levels)) > $(HOLD_BAD)/missing.log 2>&1
	@grep -q "^HOLD FAIL: missing $(HOLD_BAD)/5_3_shift/hold_cells.txt" $(HOLD_BAD)/missing.log \
	    || { cat $(HOLD_BAD)/missing.log; echo "hold_buffer_report.py missed the missing list"; exit 1; }
	@echo "hold_buffer_report.py failed on the inflated and on the missing hold list, as it must"

# Mean clock arrival at the block's registers at each corner, flat across
# the sign-off runs of both levels (integration notes, section Clocks)
CLOCK_MEANS := sta -no_init -no_splash -threads 2 -exit scripts/clock_means.tcl
.PHONY: clock-means
clock-means:
	@rm -f $(REPORT_DIR)/clock_means.txt && mkdir -p $(REPORT_DIR)
	@for corner in $(SKEW_CORNERS); do \
	    mkdir -p $(REPORT_WORK)/clock_means/$$corner; \
	    TOP=lambro_dbf CORNER=$$corner OUT=$(REPORT_WORK)/clock_means/$$corner RUN=$(REPORT_RUN) COMMIT=$(REPORT_COMMIT) \
	        NETLISTS="$(SKEW_PART_NETLIST) $(SKEW_TOP_NETLIST)" \
	        SPEF=$(call run_spef,$(TOP_RUN),$$corner) PART_SPEF=$(call run_spef,$(PART_RUN),$$corner) \
	        $(CLOCK_MEANS) > $(REPORT_WORK)/clock_means/$$corner.log 2>&1 \
	        || { tail -n 5 $(REPORT_WORK)/clock_means/$$corner.log; exit 1; }; \
	    grep "^MEAN " $(REPORT_WORK)/clock_means/$$corner.log; \
	done
	@cat $(foreach corner,$(SKEW_CORNERS),$(REPORT_WORK)/clock_means/$(corner)/means.txt) > $(REPORT_DIR)/clock_means.txt

# The edge that the final top gives each partition clock pin, against the
# edge that the partition's views take at that corner (CLOCK_PIN_EDGE of
# flow/beam_part.mk); fails on a slower pin
PIN_EDGE_STD := /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell
PIN_EDGE_STD_slow := $(PIN_EDGE_STD)_slow_1p08V_125C.lib
PIN_EDGE_STD_typ := $(PIN_EDGE_STD)_typ_1p20V_25C.lib
PIN_EDGE_STD_fast := $(PIN_EDGE_STD)_fast_1p32V_m40C.lib
PIN_EDGE_TOP ?= build/lambro_dbf
PIN_EDGE_PART ?= build/beam_part
PIN_EDGE_SPEF_slow = $(PIN_EDGE_TOP)/6_final_slow.spef
PIN_EDGE_SPEF_typ = $(PIN_EDGE_TOP)/6_final.spef
PIN_EDGE_SPEF_fast = $(PIN_EDGE_TOP)/6_final_fast.spef
PIN_EDGE_VALUE := $(shell sed -n 's/^export CLOCK_PIN_EDGE = //p' flow/beam_part.mk)
pin_edge = DATABASE=$(PIN_EDGE_TOP)/6_final.odb SPEF=$(PIN_EDGE_SPEF_$(1)) SDC=constraints/lambro_dbf_func.sdc \
    LIBS="$(PIN_EDGE_STD_$(1)) $(PIN_EDGE_PART)/beam_part_$(1).lib" CORNER=$(1) EDGE="$(PIN_EDGE_VALUE)" \
    REPORT=$(2) $(3) openroad -exit -no_splash -threads 2 tests/clocks/pin_edge.tcl
.PHONY: pin-edge pin-edge-bad
pin-edge:
	@mkdir -p $(REPORT_DIR) $(REPORT_WORK)
	@status=0; $(foreach corner,slow typ fast,\
	    $(call pin_edge,$(corner),$(REPORT_WORK)/pin_edge_$(corner).txt) > $(REPORT_WORK)/pin_edge_$(corner).log 2>&1 \
	        || status=1; tail -n 1 $(REPORT_WORK)/pin_edge_$(corner).log;) \
	cat $(foreach corner,slow typ fast,$(REPORT_WORK)/pin_edge_$(corner).txt) > $(REPORT_DIR)/pin_edge.txt; exit $$status

# u_beam0's clk_half driver made an sg13g2_buf_1
pin-edge-bad:
	@mkdir -p $(REPORT_BAD)
	! $(call pin_edge,slow,$(REPORT_BAD)/pin_edge.txt,DAMAGE=u_beam0/clk_half) > $(REPORT_BAD)/pin_edge.log 2>&1
	@grep -q "^PIN EDGE FAIL slow: .* slower than the views" $(REPORT_BAD)/pin_edge.log \
	    || { cat $(REPORT_BAD)/pin_edge.log; echo "pin_edge.tcl missed the weak driver"; exit 1; }
	@echo "pin_edge.tcl failed on the weakened pin driver, as it must"
