# READ-BACK OF THE HAND-OFF VIEWS
# The views are read at a top of two engines in every mode and corner, one
# session each, and compared with flat timing of the layout that they were
# written from, under the block's own constraints of the same mode. Neither
# the views nor the layout is built from here. Another release names its
# own: make readback VIEWS=... READBACK_LAYOUT=... READBACK_SDC_DIR=...
VIEWS ?= $(VIEW_DIR)
READBACK_LAYOUT ?= $(FLOW_DIR)/$(RELEASE_LAYOUT)
READBACK_SPEF ?= $(VIEW_EXTRACT)/{kit_corner}.spef
READBACK_SDC_DIR ?= $(RELEASE_DIR)/constraints
READBACK_SDC_NAME ?= expander_{mode}_{corner}.sdc
READBACK_FOLDED ?= same
READBACK_DIR ?= build/readback
READBACK_FLAT_DIR ?= $(READBACK_DIR)
READBACK_MODES ?= func shift capture mbist extest
READBACK_CORNERS ?= slow typical fast
READBACK_THREADS ?= 4
READBACK_TOP_EXTRA ?=
READBACK_CASE_DIR := tests/cases/readback

# How far the top's slack may be from flat sign-off's, in ps optimistic and
# pessimistic. Both sides time the same layout at the same corner with
# sign-off's parasitics, derates and budgets, so only the models' own error is
# left. A port path at the top passes exactly one model value (an input's
# check or an output's arc, clock insertion included), which the model script
# moves by at most 0.5 ps, 0.53 ps with the 5 % derate, and each slack is
# written to 0.1 ps. Of the 1.0 ps allowed, the rest covers interpolation
# between table points at the top's own slews and loads. Pessimism is held to
# the same bound, because a model that is slower than the block points to
# other parasitics or checks, which can as well be kinder elsewhere.
READBACK_TOLERANCE_PS := 1.0 1.0

READBACK_CASES := $(foreach mode,$(READBACK_MODES),$(addprefix $(mode)_,$(READBACK_CORNERS)))
READBACK_MODEL_FILES := $(READBACK_CASES:%=$(READBACK_DIR)/model_%.csv)
READBACK_FLAT_FILES := $(READBACK_CASES:%=$(READBACK_FLAT_DIR)/flat_%.csv)
readback_case = MODE=$(firstword $(subst _, ,$(1))) CORNER=$(lastword $(subst _, ,$(1)))
readback_kit_corner = $(subst slow,SS,$(subst typical,TT,$(subst fast,FF,$(lastword $(subst _, ,$(1))))))
readback_spef = $(subst {kit_corner},$(call readback_kit_corner,$(1)),$(READBACK_SPEF))
readback_sdc = $(subst {corner},$(2),$(subst {mode},$(1),$(READBACK_SDC_NAME)))
READBACK_CHECK = python3 scripts/check_readback.py \
  --gaps $(READBACK_CASE_DIR)/gaps.txt --sdc-name '$(READBACK_SDC_NAME)' --folded $(READBACK_FOLDED) \
  --tolerance-ps $(READBACK_TOLERANCE_PS)

.PHONY: readback readback-abstract readback-bad

readback: readback-abstract $(READBACK_MODEL_FILES) $(READBACK_FLAT_FILES)
	$(READBACK_CHECK) --views $(VIEWS) --results $(READBACK_DIR) --flat $(READBACK_FLAT_DIR) \
	  --modes $(READBACK_MODES) --corners $(READBACK_CORNERS) --table $(READBACK_DIR)/readback.csv 2>&1 | tee $(READBACK_DIR)/readback.log

readback-abstract:
	mkdir -p $(READBACK_DIR)
	VIEWS=$(VIEWS) $(PNR) $(READBACK_CASE_DIR)/abstract.tcl > $(READBACK_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(READBACK_DIR)/abstract.log; exit 1; }
	grep '^abstract:' $(READBACK_DIR)/abstract.log

# STAMPS
# A side is timed again when the content or the names of its inputs change,
# so that other views or another layout are never mistaken for these. The
# views and the layout are hashed, never prerequisites, because make would
# otherwise rebuild them through the flow's rules.
READBACK_MODEL_INPUTS = $(READBACK_CASE_DIR)/readback.tcl $(READBACK_CASE_DIR)/groups.tcl \
  $(READBACK_CASE_DIR)/expander_pair.v $(foreach corner,$(READBACK_CORNERS),$(VIEWS)/expander_$(corner).lib) \
  $(sort $(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),$(VIEWS)/$(call readback_sdc,$(mode),$(corner)))))
READBACK_FLAT_INPUTS = $(READBACK_CASE_DIR)/flat.tcl $(READBACK_CASE_DIR)/groups.tcl flow/settings.tcl \
  flow/checks.tcl $(READBACK_LAYOUT).def $(sort $(foreach case,$(READBACK_CASES),$(call readback_spef,$(case)))) \
  $(sort $(wildcard $(READBACK_SDC_DIR)/*.sdc))

# The top's extra constraints are hashed with the inputs.
$(READBACK_DIR)/model.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(READBACK_MODEL_INPUTS); echo '$(READBACK_TOP_EXTRA)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(READBACK_FLAT_DIR)/flat.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(READBACK_FLAT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SESSIONS
$(READBACK_DIR)/model_%.csv: $(READBACK_DIR)/model.stamp
	$(call readback_case,$*) VIEWS=$(VIEWS) SDC_NAME='$(READBACK_SDC_NAME)' TOP_EXTRA='$(READBACK_TOP_EXTRA)' \
	  THREADS=$(READBACK_THREADS) OUTPUT=$@ \
	  $(PNR) $(READBACK_CASE_DIR)/readback.tcl > $(READBACK_DIR)/model_$*.log 2>&1 \
	  || { tail -20 $(READBACK_DIR)/model_$*.log; exit 1; }

# The flat reference is timed by sign-off's own timer, from the DEF. The
# router's timer gave the models the same slack to 0.1 ps, but it counts an
# output budget from another edge of the reference register, and flat port
# slacks came out up to 37 ps apart.
$(READBACK_FLAT_DIR)/flat_%.csv: $(READBACK_FLAT_DIR)/flat.stamp
	$(call readback_case,$*) LAYOUT_DEF=$(READBACK_LAYOUT).def LAYOUT_SPEF=$(call readback_spef,$*) \
	  SDC_DIR=$(READBACK_SDC_DIR) THREADS=$(READBACK_THREADS) OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init $(READBACK_CASE_DIR)/flat.tcl > $(READBACK_FLAT_DIR)/flat_$*.log 2>&1 \
	  || { tail -20 $(READBACK_FLAT_DIR)/flat_$*.log; exit 1; }

# BAD VIEWS
# A copy of the views whose functional SDC at SS gives the launch inputs 20 ps
# less outside delay than the block allows must fail the read-back against the
# same flat results.
READBACK_BAD_DIR ?= build/readback-bad
READBACK_BAD_SDC = $(call readback_sdc,func,slow)

readback-bad: $(READBACK_FLAT_DIR)/flat_func_slow.csv $(READBACK_FLAT_DIR)/flat_func_fast.csv
	rm -rf $(READBACK_BAD_DIR)
	mkdir -p $(READBACK_BAD_DIR)/views
	cp $(VIEWS)/expander.lef $(VIEWS)/expander_slow.lib $(VIEWS)/expander_fast.lib \
	  $(VIEWS)/$(call readback_sdc,func,fast) $(READBACK_BAD_DIR)/views/
	awk '/^set_input_delay .* -max \[get_ports \{launch_data\[\*\] launch_valid\}\]$$/ {$$2 = sprintf("%.1f", $$2 - 20)} 1' \
	  $(VIEWS)/$(READBACK_BAD_SDC) > $(READBACK_BAD_DIR)/views/$(READBACK_BAD_SDC)
	! cmp -s $(VIEWS)/$(READBACK_BAD_SDC) $(READBACK_BAD_DIR)/views/$(READBACK_BAD_SDC)
	for corner in slow fast; do \
	  $(call readback_case,func_$$corner) VIEWS=$(READBACK_BAD_DIR)/views SDC_NAME='$(READBACK_SDC_NAME)' \
	    THREADS=$(READBACK_THREADS) OUTPUT=$(READBACK_BAD_DIR)/model_func_$$corner.csv \
	    $(PNR) $(READBACK_CASE_DIR)/readback.tcl > $(READBACK_BAD_DIR)/model_func_$$corner.log 2>&1; \
	done
	$(READBACK_CHECK) --views $(READBACK_BAD_DIR)/views --results $(READBACK_BAD_DIR) --flat $(READBACK_FLAT_DIR) \
	  --modes func --corners slow fast \
	  --table $(READBACK_BAD_DIR)/readback.csv > $(READBACK_BAD_DIR)/readback.log 2>&1 || true
	@$(call expect_failure,$(READBACK_BAD_DIR)/readback.log,FAIL sign-off: func slow launch in setup)
