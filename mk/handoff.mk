# Hand-off views for chip integration, built from the signed-off pair

HANDOFF ?= build/handoff
HANDOFF_LOGS ?= $(HANDOFF)-logs
HANDOFF_REFERENCE ?= $(HANDOFF_LOGS)
RELEASE_REPORTS ?= runs/reports/$(REPORT_RUN)
HANDOFF_THREADS ?= 2
HANDOFF_COMMIT ?= $(shell git rev-parse HEAD)$(shell git diff --quiet HEAD -- || echo -dirty)

HANDOFF_VIEWS := python3 scripts/handoff/views.py
HANDOFF_TOP_BUILD ?= build/lambro_dbf
HANDOFF_RELEASE ?= release 2.2
HANDOFF_PAIR = --part-build build/beam_part --top-build $(HANDOFF_TOP_BUILD) --part-run $(PART_RUN) --top-run $(TOP_RUN)
HANDOFF_OPENROAD := openroad -exit -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_SESSIONS := $(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,slow typ fast,$(level).$(mode).$(corner))))
HANDOFF_CHECKS := manifest gds readback timing pins

# One timing session takes the level, mode and corner, the constraints and
# a report folder, and any further settings
handoff_timing = LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=$(4) OUT=$(5) VIEWS=$(HANDOFF) THREADS=$(HANDOFF_THREADS) $(6) \
    $(HANDOFF_OPENROAD) scripts/handoff/timing.tcl > $(5).log 2>&1

.PHONY: handoff handoff-views handoff-check handoff-bad $(addprefix handoff-check-,$(HANDOFF_CHECKS))

handoff: handoff-views
	+@$(MAKE) --no-print-directory handoff-check

handoff-views:
	@test -n "$(HANDOFF)" && rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF)/lef $(HANDOFF)/sdc $(HANDOFF_LOGS)
	$(HANDOFF_VIEWS) collect --out $(HANDOFF) $(HANDOFF_PAIR) --reports $(RELEASE_REPORTS)
	DATABASE=$(HANDOFF_TOP_BUILD)/6_final.odb LEF=$(HANDOFF)/lef/lambro_dbf.lef \
	    $(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	@# Constraints as read at each corner, written out resolved
	@for session in $(HANDOFF_SESSIONS); do \
	    set -- $$(echo $$session | tr . ' '); \
	    echo "constraints $$1 $$2 $$3"; \
	    $(call handoff_timing,$$1,$$2,$$3,constraints/$$1_$$2.sdc,$(HANDOFF_LOGS)/$$session.source,WRITE=$(HANDOFF)/sdc/$$1_$$2_$$3.sdc) \
	        || { tail -5 $(HANDOFF_LOGS)/$$session.source.log; exit 1; }; \
	done
	$(HANDOFF_VIEWS) manifest --out $(HANDOFF) $(HANDOFF_PAIR) --commit $(HANDOFF_COMMIT) --release "$(HANDOFF_RELEASE)"

# Every check runs, and the target fails at the end if one failed
handoff-check:
	@mkdir -p $(HANDOFF_LOGS)
	+@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory handoff-check-$$check > $(HANDOFF_LOGS)/check_$$check.log 2>&1; then \
	        echo "handoff $$check: passed"; \
	    else \
	        echo "handoff $$check: FAILED ($(HANDOFF_LOGS)/check_$$check.log)"; failed="$$failed $$check"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: failed:$$failed"; exit 1; fi

handoff-check-manifest:
	$(HANDOFF_VIEWS) check --out $(HANDOFF)

handoff-check-gds:
	klayout -zz -r scripts/handoff/gds.py -rd views=$(HANDOFF)

handoff-check-readback:
	@failed=0; for level in $(LEVELS); do \
	    LEVEL=$$level VIEWS=$(HANDOFF) $(HANDOFF_OPENROAD) scripts/handoff/readback.tcl > $(HANDOFF_LOGS)/readback_$$level.log 2>&1 \
	        || failed=1; \
	    grep -v "STA-0201\|ODB-0227\|ORD-0030" $(HANDOFF_LOGS)/readback_$$level.log; \
	done; exit $$failed

# The written constraints must time each corner as the project's do
handoff-check-timing:
	@failed=0; for session in $(HANDOFF_SESSIONS); do \
	    set -- $$(echo $$session | tr . ' '); \
	    $(call handoff_timing,$$1,$$2,$$3,$(HANDOFF)/sdc/$$1_$$2_$$3.sdc,$(HANDOFF_LOGS)/$$session.written,REFERENCE=$(HANDOFF_REFERENCE)/$$session.source/slack.txt) \
	        || failed=1; \
	    grep -v "ODB-0227\|ORD-0030" $(HANDOFF_LOGS)/$$session.written.log; \
	done; exit $$failed

# The checks must fail on a damaged copy of the views: clk_half faster in
# one written SDC, sign-off's sdc.tcl sourced in another, a SPEF missing,
# the partition's GDS standing in for the top's, and the logic netlist for
# the partition's netlist with supply pins
HANDOFF_BAD := $(HANDOFF)-bad

handoff-bad:
	@test -d $(HANDOFF) || { echo "handoff-bad needs the views of make handoff in $(HANDOFF)"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp -rl $(HANDOFF) $(HANDOFF_BAD)/views
	cd $(HANDOFF_BAD)/views && \
	    sed 's/-name clk_half -period 17.3912/-name clk_half -period 17.0000/' sdc/beam_part_func_slow.sdc > changed.sdc && \
	    mv changed.sdc sdc/beam_part_func_slow.sdc && \
	    { echo "source /opt/signoff/sdc.tcl"; cat sdc/lambro_dbf_shift_slow.sdc; } > changed.sdc && \
	    mv changed.sdc sdc/lambro_dbf_shift_slow.sdc && \
	    rm spef/lambro_dbf_fast.spef && \
	    rm gds/lambro_dbf.gds && cp gds/beam_part.gds gds/lambro_dbf.gds && \
	    rm netlist/beam_part.pg.v && cp netlist/beam_part.v netlist/beam_part.pg.v
	! $(MAKE) --no-print-directory handoff-check HANDOFF=$(HANDOFF_BAD)/views HANDOFF_LOGS=$(HANDOFF_BAD)/logs \
	    HANDOFF_REFERENCE=$(HANDOFF_LOGS)
	@for fault in "MISS beam_part func slow setup clk_half" "lambro_dbf_shift_slow.sdc:1: source is not an SDC command" \
	        "missing .*/lambro_dbf_fast.spef" "has top cells \['beam_part'\], not lambro_dbf" \
	        "beam_part.pg.v has no supply port VDD"; do \
	    grep -q "$$fault" $(HANDOFF_BAD)/logs/check_*.log || { echo "handoff-check missed: $$fault"; exit 1; }; \
	done
	@echo "handoff-check failed on each damaged view, as it must"

# The top's LEF must keep release 1.2's pins, shapes and order
# (runs/reports/14/eco/lambro_dbf_pins.lef, written by views.py pins from
# release 1.2's hand-off)
REFERENCE_PINS ?= runs/reports/14/eco/lambro_dbf_pins.lef

handoff-check-pins:
	$(HANDOFF_VIEWS) compare-pins --out $(HANDOFF) --pins $(REFERENCE_PINS)

# A moved pin and a lost pin must both fail
.PHONY: handoff-pins-bad
handoff-pins-bad:
	@rm -rf $(HANDOFF_BAD)-pins && mkdir -p $(HANDOFF_BAD)-pins/views/lef
	sed '0,/RECT /s/RECT \([0-9.]*\) /RECT 1\1 /' $(HANDOFF)/lef/lambro_dbf.lef | \
	    awk '/^  PIN scan_out\[9\]$$/{skip=1} !skip{print} /^  END scan_out\[9\]$$/{skip=0}' > $(HANDOFF_BAD)-pins/views/lef/lambro_dbf.lef
	! $(HANDOFF_VIEWS) compare-pins --out $(HANDOFF_BAD)-pins/views --pins $(REFERENCE_PINS) > $(HANDOFF_BAD)-pins/compare.log 2>&1
	@for fault in "pin clk_main of lambro_dbf.lef differs" "pin scan_out\[9\] of lambro_dbf.lef differs"; do \
	    grep -q "$$fault" $(HANDOFF_BAD)-pins/compare.log || { cat $(HANDOFF_BAD)-pins/compare.log; \
	        echo "views.py compare-pins missed: $$fault"; exit 1; }; \
	done
	@echo "views.py compare-pins failed on the moved and the lost pin, as it must"
