SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# DESIGN
DESIGN_JSON := design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/expander_pkg.sv $(filter-out rtl/expander_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
MODES := func shift capture mbist extest
SDC_FILES := $(wildcard constraints/*.sdc)

# VERSION 1.1
# Version 1.1 is the routed database of 1.0 with ECO 1. Its RTL, bench and
# constraints are patched copies under build/eco1, and sign-off, the views,
# the test hand-off and the project's checks read its layout.
ECO_DIR := build/eco1
ECO_RTL_FILES := $(RTL_FILES:%=$(ECO_DIR)/%)
ECO_BENCH := $(ECO_DIR)/tb/expander_tb.sv
ECO_SDC_FILES := $(SDC_FILES:%=$(ECO_DIR)/%) $(ECO_DIR)/constraints/resets_outputs.sdc
ECO_SDC := $(ECO_DIR)/constraints/func.sdc
ECO_PATCH := $(ECO_DIR)/patch/patch.tcl

# VERSION 1.2
# Version 1.2 is the routed database of 1.1 with the metal-only ECO 2, whose
# patches apply to the copies of 1.1 under build/eco2.
ECO2_DIR := build/eco2
ECO2_RTL_FILES := $(RTL_FILES:%=$(ECO2_DIR)/%)
ECO2_BENCH := $(ECO2_DIR)/tb/expander_tb.sv
ECO2_SDC_FILES := $(ECO_SDC_FILES:$(ECO_DIR)/%=$(ECO2_DIR)/%)
ECO2_SDC := $(ECO2_DIR)/constraints/func.sdc

# VERSION 1.3
# Version 1.3 is the routed database of 1.2 with the metal-only ECO 3, whose
# patches apply to the copies of 1.2 under build/eco3.
ECO3_DIR := build/eco3
ECO3_RTL_FILES := $(RTL_FILES:%=$(ECO3_DIR)/%)
ECO3_BENCH := $(ECO3_DIR)/tb/expander_tb.sv
ECO3_SDC_FILES := $(ECO_SDC_FILES:$(ECO_DIR)/%=$(ECO3_DIR)/%)
ECO3_SDC := $(ECO3_DIR)/constraints/func.sdc

# VERSION 1.4
# Version 1.4 is the routed database of 1.3 with the functional ECO 4, whose
# patches apply to the copies of 1.3 under build/eco4.
ECO4_DIR := build/eco4
ECO4_RTL_FILES := $(RTL_FILES:%=$(ECO4_DIR)/%)
ECO4_BENCH := $(ECO4_DIR)/tb/expander_tb.sv
ECO4_SDC_FILES := $(ECO_SDC_FILES:$(ECO_DIR)/%=$(ECO4_DIR)/%)
ECO4_SDC := $(ECO4_DIR)/constraints/func.sdc

# RELEASE
# Sign-off, the views, the test hand-off and the project's checks read the
# layout of 1.4 with its RTL and constraints.
RELEASE_LAYOUT := eco4
RELEASE_DIR := $(ECO4_DIR)
RELEASE_RTL_FILES := $(ECO4_RTL_FILES)
RELEASE_SDC := $(ECO4_SDC)
RELEASE_SDC_FILES := $(ECO4_SDC_FILES)
SIGNOFF_CONFIG := signoff/expander_eco4.toml

include tools/tools.mk
-include flow/flow.mk
-include flow/backend.mk
-include tests/checks.mk
-include tests/readback.mk
-include tests/handoff.mk
-include tests/faults.mk
-include tests/trunk_spacing.mk
-include tests/svf.mk
-include tests/proofs.mk
-include eco/eco1.mk
-include eco/eco2.mk
-include eco/eco3.mk
-include eco/eco4.mk

# SYNTHESIS AND EQUIVALENCE
.PHONY: synth eq eq-placed eq-final
synth: $(SYNTH_NETLIST)

eq: eq-run

# The placed netlist is proved in two steps: the synthesized netlist against
# the RTL, then the placed one against the synthesized one. A direct proof
# against the RTL found no answer within half an hour, because placement's
# repairs leave the synthesis stages no longer matching.
PLACED_NETLIST := build/flow/3_place.v
PLACED_DEF := build/flow/3_place.def
eq-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(MAKE) eq-run
	$(MAKE) eq-netlists-run EQ_NETLIST=$(PLACED_NETLIST)

FINAL_NETLIST := build/flow/final.v
eq-final: $(FINAL_NETLIST) $(SYNTH_NETLIST)
	$(MAKE) eq-run
	$(MAKE) eq-netlists-run EQ_NETLIST=$(FINAL_NETLIST)

# MACRO VIEWS
# Liberty of the two SRAMs with the kit's timing and no power, for sign-off's
# power and IR checks, which add the specified macro power themselves.
MACROS := fakeram_256x128 fakeregfile_64x64
MACRO_LIBS := $(MACROS:%=build/views/%.lib)

build/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/liberty_no_power.py
	python3 scripts/liberty_no_power.py $< $@

.PHONY: macro-libs
macro-libs: $(MACRO_LIBS)

# SIGN-OFF
.PHONY: signoff-validate signoff-design signoff-early signoff
signoff-validate:
	signoff validate $(SIGNOFF_CONFIG)

signoff-design: eco4-sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out build/signoff-design -j 4

EARLY_INPUT ?= $(SYNTH_NETLIST)
signoff-early: $(EARLY_INPUT) $(MACRO_LIBS) eco4-sources
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out build/signoff-early -j 4

# The whole sign-off from a clean checkout: every result is rebuilt up to the
# GDS and the hand-off views, then the sign-off command and the project's own
# checks run. Both run even when the first fails, and the target fails if
# either did. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(MACRO_LIBS) eco4-sources $(ECO4_SYNTH_NETLIST) $(ECO4_FROZEN_TABLE) eco2-start-check eco3-start-check \
  eco4-start-check
	status=0; signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; exit $$status

# CI
# Every landing: the model's tests, the sign-off command's source checks of
# 1.4 (the lock, and the patched RTL and bench with mutants and coverage),
# the frozen flow through placement with its floorplan rules (and their
# failing case), equivalence of the placed netlist, and the constraints of
# every mode of 1.4 on its synthesized netlist. Each step runs even when an
# earlier one fails, and the last line counts them.
CI_STEPS := ci-model ci-signoff proofs proofs-bad place check-floorplan check-floorplan-bad eq-placed ci-early
CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci ci-model ci-signoff ci-early
ci-model:
	python3 -m pytest -q model

ci-signoff: eco4-sources
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out build/signoff-ci -j 4

# The constraints of 1.4 are judged on its synthesized netlist, which holds
# the port gates that the reset-to-output paths run through; the placed
# design of 1.0 has no such path.
ci-early: $(ECO4_SYNTH_NETLIST) $(MACRO_LIBS) eco4-sources
	signoff run $(SIGNOFF_CONFIG) --early $(ECO4_SYNTH_NETLIST) --out build/signoff-early -j 4

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; tail -n 40 build/ci/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
