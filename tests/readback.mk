# READ-BACK OF THE HAND-OFF VIEWS
# The views are read at a top of two engines in every mode and corner, one
# session each, and compared with flat timing of the layout that they were
# written from, under the block's own constraints of the same mode. Neither
# the views nor the layout is built from here. Another release names its
# own: make readback VIEWS=... READBACK_LAYOUT=... READBACK_SDC_DIR=...
VIEWS ?= $(VIEW_DIR)
READBACK_LAYOUT ?= $(FLOW_DIR)/$(RELEASE_LAYOUT)
READBACK_SPEF ?= $(READBACK_LAYOUT).spef
READBACK_SDC_DIR ?= $(RELEASE_DIR)/constraints
READBACK_DIR ?= build/readback
READBACK_MODES ?= func shift capture mbist extest
READBACK_CORNERS ?= slow typical fast
READBACK_THREADS ?= 4
READBACK_CASE_DIR := tests/cases/readback

# How far the top's slack may be from flat sign-off at equal reference, in ps
# optimistic and pessimistic. The models round to 0.1 ps and the TAP's
# asynchronous checks read 2.7 ps kinder; the views are written from their
# own extraction, up to 28 ps slower than the layout's SPEF on release_ready.
READBACK_TOLERANCE_PS := 3.0 30.0

READBACK_CASES := $(foreach mode,$(READBACK_MODES),$(addprefix $(mode)_,$(READBACK_CORNERS)))
READBACK_MODEL_FILES := $(READBACK_CASES:%=$(READBACK_DIR)/model_%.csv)
READBACK_FLAT_FILES := $(READBACK_CASES:%=$(READBACK_DIR)/flat_%.csv)
readback_case = MODE=$(firstword $(subst _, ,$(1))) CORNER=$(lastword $(subst _, ,$(1)))

.PHONY: readback readback-abstract readback-bad

readback: readback-abstract $(READBACK_MODEL_FILES) $(READBACK_FLAT_FILES)
	python3 scripts/check_readback.py --views $(VIEWS) --results $(READBACK_DIR) --flat $(READBACK_DIR) \
	  --modes $(READBACK_MODES) --corners $(READBACK_CORNERS) --gaps $(READBACK_CASE_DIR)/gaps.txt \
	  --tolerance-ps $(READBACK_TOLERANCE_PS) \
	  --table $(READBACK_DIR)/readback.csv 2>&1 | tee $(READBACK_DIR)/readback.log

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
  $(foreach mode,$(READBACK_MODES),$(VIEWS)/expander_$(mode).sdc)
READBACK_FLAT_INPUTS = $(READBACK_CASE_DIR)/flat.tcl $(READBACK_CASE_DIR)/groups.tcl flow/settings.tcl \
  flow/checks.tcl $(READBACK_LAYOUT).def $(READBACK_SPEF) $(sort $(wildcard $(READBACK_SDC_DIR)/*.sdc))

$(READBACK_DIR)/model.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(READBACK_MODEL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(READBACK_DIR)/flat.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(READBACK_FLAT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SESSIONS
$(READBACK_DIR)/model_%.csv: $(READBACK_DIR)/model.stamp
	$(call readback_case,$*) VIEWS=$(VIEWS) THREADS=$(READBACK_THREADS) OUTPUT=$@ \
	  $(PNR) $(READBACK_CASE_DIR)/readback.tcl > $(READBACK_DIR)/model_$*.log 2>&1 \
	  || { tail -20 $(READBACK_DIR)/model_$*.log; exit 1; }

# The flat reference is timed by sign-off's own timer, from the DEF. The
# router's timer gave the models the same slack to 0.1 ps, but it counts an
# output budget from another edge of the reference register, and flat port
# slacks came out up to 37 ps apart.
$(READBACK_DIR)/flat_%.csv: $(READBACK_DIR)/flat.stamp
	$(call readback_case,$*) LAYOUT_DEF=$(READBACK_LAYOUT).def LAYOUT_SPEF=$(READBACK_SPEF) \
	  SDC_DIR=$(READBACK_SDC_DIR) THREADS=$(READBACK_THREADS) OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init $(READBACK_CASE_DIR)/flat.tcl > $(READBACK_DIR)/flat_$*.log 2>&1 \
	  || { tail -20 $(READBACK_DIR)/flat_$*.log; exit 1; }

# BAD VIEWS
# A copy of the views whose functional SDC gives the launch inputs 20 ps
# more than the block allows must fail the read-back at SS against the same
# flat results.
READBACK_BAD_DIR ?= build/readback-bad

readback-bad: $(READBACK_DIR)/flat_func_slow.csv $(READBACK_DIR)/flat_func_fast.csv
	rm -rf $(READBACK_BAD_DIR)
	mkdir -p $(READBACK_BAD_DIR)/views
	cp $(VIEWS)/expander.lef $(VIEWS)/expander_slow.lib $(VIEWS)/expander_fast.lib $(READBACK_BAD_DIR)/views/
	awk '/^set_input_delay .* -max \[get_ports \{launch_data\[\*\] launch_valid\}\]$$/ {$$2 = sprintf("%.1f", $$2 - 20)} 1' \
	  $(VIEWS)/expander_func.sdc > $(READBACK_BAD_DIR)/views/expander_func.sdc
	! cmp -s $(VIEWS)/expander_func.sdc $(READBACK_BAD_DIR)/views/expander_func.sdc
	for corner in slow fast; do \
	  $(call readback_case,func_$$corner) VIEWS=$(READBACK_BAD_DIR)/views THREADS=$(READBACK_THREADS) \
	    OUTPUT=$(READBACK_BAD_DIR)/model_func_$$corner.csv $(PNR) $(READBACK_CASE_DIR)/readback.tcl \
	    > $(READBACK_BAD_DIR)/model_func_$$corner.log 2>&1; \
	done
	python3 scripts/check_readback.py --views $(READBACK_BAD_DIR)/views --results $(READBACK_BAD_DIR) \
	  --flat $(READBACK_DIR) --modes func --corners slow fast --gaps $(READBACK_CASE_DIR)/gaps.txt \
	  --tolerance-ps $(READBACK_TOLERANCE_PS) \
	  --table $(READBACK_BAD_DIR)/readback.csv > $(READBACK_BAD_DIR)/readback.log 2>&1 || true
	@$(call expect_failure,$(READBACK_BAD_DIR)/readback.log,FAIL sign-off: func slow launch in setup)
