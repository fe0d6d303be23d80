# Spare cells: the plan's reach table rebuilt from the kit, and how a
# metal-only change would hook up each spare flop of a final level

SPARE_REACH := python3 scripts/spare_reach.py
SPARE_REACH_LIB ?= /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SPARE_REACH_WORK ?= build/spare_reach
SPARE_REACH_BAD ?= build/spare_reach_bad
SPARE_HOOKUP := openroad -python -exit -no_splash -threads 2 scripts/spare_hookup.py
SPARE_DATABASE_beam_part ?= build/beam_part/6_final.odb
SPARE_DATABASE_lambro_dbf ?= build/lambro_dbf/6_final.odb
SPARE_HOOKUP_OUT ?= build/spare_hookup

.PHONY: spare-reach spare-reach-bad spare-hookup spare-hookup-bad

# Fails when a row of the plan's table is more than 5 um off, or when
# SPARE_REACH lies past the timed reach
spare-reach:
	$(SPARE_REACH) --liberty $(SPARE_REACH_LIB) --work $(SPARE_REACH_WORK) \
	    --report $(SPARE_REACH_WORK)/spare_reach.txt --compare doc/plan.rst

# A Liberty without sg13g2_o21ai_1, then a plan whose nand2_1 row is 20 um long
spare-reach-bad:
	@rm -rf $(SPARE_REACH_BAD) && mkdir -p $(SPARE_REACH_BAD)
	awk '/^  cell \(sg13g2_o21ai_1\)/ {skip = 1} skip && /^  }$$/ {skip = 0; next} !skip' \
	    $(SPARE_REACH_LIB) > $(SPARE_REACH_BAD)/no_o21ai.lib
	! $(SPARE_REACH) --liberty $(SPARE_REACH_BAD)/no_o21ai.lib --work $(SPARE_REACH_BAD)/cell \
	    > $(SPARE_REACH_BAD)/cell.log 2>&1
	@grep -q "^spare_reach: FAIL: no cell sg13g2_o21ai_1 in the Liberty file$$" $(SPARE_REACH_BAD)/cell.log \
	    || { cat $(SPARE_REACH_BAD)/cell.log; echo "spare_reach.py missed the missing cell"; exit 1; }
	sed 's/^\(``nand2_1`` (A) *\)328 um$$/\1348 um/' doc/plan.rst > $(SPARE_REACH_BAD)/plan.rst
	! $(SPARE_REACH) --liberty $(SPARE_REACH_LIB) --work $(SPARE_REACH_BAD)/plan --compare $(SPARE_REACH_BAD)/plan.rst \
	    > $(SPARE_REACH_BAD)/plan.log 2>&1
	@grep -q "^Differs from $(SPARE_REACH_BAD)/plan.rst: nand2_1: plan 348, computed 328 um$$" $(SPARE_REACH_BAD)/plan.log \
	    || { cat $(SPARE_REACH_BAD)/plan.log; echo "spare_reach.py missed the altered row"; exit 1; }
	@echo "spare_reach.py failed on the missing cell and on the altered plan, as it must"

# Each level's spare flops against its clock leaves, resets and chains
spare-hookup:
	@mkdir -p $(SPARE_HOOKUP_OUT)
	@status=0; $(foreach level,$(LEVELS),$(SPARE_HOOKUP) $(level) $(SPARE_DATABASE_$(level)) \
	    $(SPARE_HOOKUP_OUT)/$(level).txt || status=1;) exit $$status

# spare_g14 (u_covariance) has a hookup on the built partition and must lose
# it once every clock leaf within reach drives 8 loads; a floorplan has no
# spare flops at all
SPARE_BAD := build/spare_hookup_bad
SPARE_BAD_FLOP := spare_g14_sdfrbpq_1_0
spare-hookup-bad:
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	-$(SPARE_HOOKUP) beam_part $(SPARE_DATABASE_beam_part) $(SPARE_BAD)/before.txt > $(SPARE_BAD)/before.log 2>&1
	@grep -q "^$(SPARE_BAD_FLOP) .* ok$$" $(SPARE_BAD)/before.txt \
	    || { cat $(SPARE_BAD)/before.log; echo "$(SPARE_BAD_FLOP) has no hookup before the fill"; exit 1; }
	openroad -python -exit -no_splash -threads 2 tests/layout/fill_clock_leaves.py $(SPARE_DATABASE_beam_part) \
	    $(SPARE_BAD)/6_final.odb $(SPARE_BAD_FLOP)
	! $(SPARE_HOOKUP) beam_part $(SPARE_BAD)/6_final.odb $(SPARE_BAD)/after.txt > $(SPARE_BAD)/after.log 2>&1
	@grep -q "^$(SPARE_BAD_FLOP) .*no clk_half clock leaf with a free slot" $(SPARE_BAD)/after.txt \
	    || { cat $(SPARE_BAD)/after.log; echo "spare_hookup.py missed the full leaves at $(SPARE_BAD_FLOP)"; exit 1; }
	! $(SPARE_HOOKUP) beam_part $(dir $(SPARE_DATABASE_beam_part))2_floorplan.odb $(SPARE_BAD)/none.txt \
	    > $(SPARE_BAD)/none.log 2>&1
	@grep -q "^SPARE HOOKUP FAIL beam_part: no spare flops" $(SPARE_BAD)/none.log \
	    || { cat $(SPARE_BAD)/none.log; echo "spare_hookup.py missed a database without spares"; exit 1; }
	@echo "spare_hookup.py failed on the full clock leaves and on a database without spares, as it must"
