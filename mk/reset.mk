# Each partition reset alone, in mid-traffic, on the RTL

RESET_BAD := build/reset_alone/bad

.PHONY: reset-alone reset-alone-bad

reset-alone:
	@mkdir -p build/reset_alone
	python3 scripts/reset_alone.py

# Damaged copies of the RTL: record buffer and covariance not reset by
# rst_half_n alone, weight writes taken while rst_half_n is low, weight port
# not reset by rst_main_n alone, weight reads not resumed after rst_main_n
# alone, or not resumed when rst_half_n is low only at the middle edge after
# it. Each must fail a run that passes on the RTL, on the check that its
# fault breaks.
reset_bad_run = python3 tests/reset/damage.py $(1) rtl $(RESET_BAD)/$(1)/rtl && \
    ! python3 scripts/reset_alone.py --rtl $(RESET_BAD)/$(1)/rtl --out $(RESET_BAD)/$(1) --runs $(2) \
        > $(RESET_BAD)/$(1)/check.log 2>&1 && \
    { grep -q "$(3)" $(RESET_BAD)/$(1)/check.log \
        || { cat $(RESET_BAD)/$(1)/check.log; echo "reset_alone.py missed the fault '$(1)'"; exit 1; }; }

reset-alone-bad:
	@mkdir -p $(RESET_BAD)/record $(RESET_BAD)/weight_write $(RESET_BAD)/weight_port $(RESET_BAD)/resume \
	    $(RESET_BAD)/resume_middle
	$(call reset_bad_run,record,half_start_edge,rec_valid high after a clk_half edge that sampled rst_half_n low)
	$(call reset_bad_run,weight_write,half_start_edge,dwell C gate 0 word 0: rec_data)
	$(call reset_bad_run,weight_port,main_start_edge,dwell C gate 0 word 0: rec_data)
	$(call reset_bad_run,resume,main_weight_edge,dwell A gate 2 word 0: rec_data)
	$(call reset_bad_run,resume_middle,main_weight_edge_blip,dwell A gate 2 word 0: rec_data)
	@echo "reset_alone.py failed on every damaged copy, as it must"
