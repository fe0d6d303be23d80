# ECO 1 on release 1.1's top: the abandoned-dwell count in the status word.
# The released sources stay as they are; the ECO's sources are a copy with
# the patches in eco/ applied, and the ECO's build is a folder of its own.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_OUT := $(ECO_BUILD)/lambro_dbf
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(wildcard rtl/* model/* tb/* tests/cases/gen_cases.py tests/test_model.py)

.PHONY: eco-src

# Patched copy of the sources, with the bench's cases made from its model
eco-src: $(ECO_SRC)/sources.ok

$(ECO_SRC)/sources.sha: FORCE
	@mkdir -p $(ECO_SRC)
	@$(STAMP) $@ $(ECO_COPIED) $(ECO_PATCHES)

$(ECO_SRC)/sources.ok: $(ECO_SRC)/sources.sha
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests
	@mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl model tb $(ECO_SRC)/
	cp tests/test_model.py $(ECO_SRC)/tests/
	cp tests/cases/gen_cases.py $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_SRC)/tests/cases/gen_cases.py
	touch $@

# The ECO's build reads the released partition where it stands
ECO_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk THREADS=$(THREADS) LEVEL=lambro_dbf BUILD=$(ECO_BUILD) \
    DESIGN_JSON=designs/lambro_dbf_eco.json

.PHONY: eco-synth eco-patch eco-final
$(ECO_BUILD)/beam_part:
	@mkdir -p $(ECO_BUILD)
	ln -sfn ../beam_part $@

# Synthesis of the patched RTL, then the ECO on the released top's final
# database, then the flow's repair, shift and final stages on its result
eco-synth: eco-src
	+@$(ECO_FLOW) synth

eco-patch: eco-synth final-lambro_dbf | $(ECO_BUILD)/beam_part
	+@$(ECO_FLOW) -f flow/eco1.mk eco1

eco-final: eco-patch
	+@$(ECO_FLOW) -o $(ECO_OUT)/5_2_route.odb final

# Steps of make signoff for the ECO, in mk/signoff_eco.mk
ECO_CONFIGS := lambro_dbf_eco
ECO_JUDGED := designs/lambro_dbf_eco.json signoff/lambro_dbf_eco.toml
ECO_STEPS := eco-build signoff-lambro_dbf_eco flat-timing-eco clock-skew-flat-eco crossing-skew-eco scan-shift-eco \
    fourstate-eco hold-buffer-area-eco hold-buffer-report-eco antenna-strict-eco
