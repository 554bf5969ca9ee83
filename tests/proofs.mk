# MUTANT PROOFS
# Mutants 7 and 8 of sign-off's draw on 1.4 survive every bench run, and are
# proved equivalent here. Each case elaborates the index generator of the
# patched RTL beside a copy with one checked text change, and the copy runs
# on the original's registers (tests/cases/proofs/lockstep.py). PDR then
# proves, unbounded and from any power-up state through reset, that every
# output port and the next value of every register agree. Mutant 8 keeps its
# own carry register and relies on the intake, which marks a descriptor with
# a zero grid size as sending no packets.
# The flow's equivalence checker, given mutant 7 synthesized at 2 lanes
# against the original RTL, ended without an answer after ten minutes,
# because it looks for a pairing of the two designs' registers and the
# mutant's head and count follow other logic in states that reset never
# reaches.
PROOF_DIR := build/proofs
PROOF_CASE_DIR := tests/cases/proofs
PROOF_INPUTS := $(addprefix $(PROOF_CASE_DIR)/,generator.sby generator_miter.sv lockstep.py mutate_rtl.py)

# A case is VARIANT_lanesN, with a task of the same name in generator.sby.
# Mutant 7 is proved at every accepted lane count. Mutant 8 is equivalent
# only at LANES = 2, the release setting, where a grid with fewer rows than
# lanes has exactly one. It is taken both as sign-off's netlist has it (entry
# 0 holds 1) and as loaded with 1 in the load branch of both entries.
PROOF_CASES := mutant7_lanes2 mutant7_lanes3 mutant7_lanes4 mutant8_lanes2 mutant8_loaded_lanes2

# Each of these must fail with a counterexample: mutant 7's change made to
# leave_next, which lane 0 uses as it moves to another record; mutant 8 with
# a carry of 0; and mutant 8 at 4 lanes, where rows of 2 and 3 take the
# small-row step too.
PROOF_BAD_CASES := mutant7_leave_lanes2 mutant7_leave_lanes4 mutant8_zero_lanes2 mutant8_lanes4

proof_variant = $(firstword $(subst _lanes, , $(1)))
proof_lanes = $(lastword $(subst _lanes, , $(1)))

# ABC can hang where TMPDIR is long and TERM is unset or dumb, so the proofs
# run with TMPDIR=/tmp.
define proof_run
	rm -rf $(PROOF_DIR)/$(1)
	python3 $(PROOF_CASE_DIR)/mutate_rtl.py --rtl $(ECO4_DIR)/rtl --variant $(call proof_variant,$(1)) \
	  --lanes $(call proof_lanes,$(1)) --output $(PROOF_DIR)/$(1)/src
	status=0; PROOF_SOURCES=$(PROOF_DIR)/$(1)/src TMPDIR=/tmp sby -d $(PROOF_DIR)/$(1)/run $(PROOF_CASE_DIR)/generator.sby \
	  $(1) > $(PROOF_DIR)/$(1)/sby.log 2>&1 || status=$$?; echo $$status > $(PROOF_DIR)/$(1)/exit
	grep -E 'summary: +(engine_[0-9]+ .* returned|failed assertion|Elapsed clock)|DONE' $(PROOF_DIR)/$(1)/sby.log \
	  | sed 's/^SBY [0-9:]* \[[^]]*\] //' || true
endef

# The cases run one at a time, since each races two engines, which keeps a
# run within four threads.
.PHONY: proofs proofs-bad $(PROOF_CASES:%=proof-%) $(PROOF_BAD_CASES:%=proof-bad-%)
.NOTPARALLEL: proofs proofs-bad

proofs: $(PROOF_CASES:%=proof-%)
	@echo "proofs: $(words $(PROOF_CASES)) cases proved"

proofs-bad: $(PROOF_BAD_CASES:%=proof-bad-%)
	@echo "proofs-bad: $(words $(PROOF_BAD_CASES)) cases failed with a counterexample, as they must"

$(PROOF_CASES:%=proof-%): proof-%: $(ECO4_RTL_FILES) $(PROOF_INPUTS)
	$(call proof_run,$*)
	@if [ "$$(cat $(PROOF_DIR)/$*/exit)" = 0 ] && grep -q '^PASS ' $(PROOF_DIR)/$*/run/status; then \
	  echo "$*: proved"; \
	else tail -n 20 $(PROOF_DIR)/$*/sby.log; echo "$*: not proved (sby exit $$(cat $(PROOF_DIR)/$*/exit))"; exit 1; fi

# A bad case passes only on a failed assertion with its trace, never on a
# time-out, an error or an undecided result.
$(PROOF_BAD_CASES:%=proof-bad-%): proof-bad-%: $(ECO4_RTL_FILES) $(PROOF_INPUTS)
	$(call proof_run,$*)
	@if [ "$$(cat $(PROOF_DIR)/$*/exit)" = 2 ] && grep -q '^FAIL ' $(PROOF_DIR)/$*/run/status \
	  && ls $(PROOF_DIR)/$*/run/engine_*/trace.vcd > /dev/null 2>&1; then \
	  echo "$*: failed as expected, trace $$(ls $(PROOF_DIR)/$*/run/engine_*/trace.vcd | head -n 1)"; \
	else tail -n 20 $(PROOF_DIR)/$*/sby.log; echo "$*: sby exit $$(cat $(PROOF_DIR)/$*/exit), expected 2 with a counterexample"; \
	  exit 1; fi
