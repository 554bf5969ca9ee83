# CLOCK TRUNK SPACING
# Other nets' metal inside the clock_trunk rule spacing, and the taper of
# each clock net against the 1.0 layout. Layouts are read as they are and
# never rebuilt from here.
TRUNK_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
TRUNK_DEF ?= $(FLOW_DIR)/$(RELEASE_LAYOUT).def
TRUNK_REFERENCE ?= $(FLOW_DIR)/final.def
TRUNK_ALLOW ?=
TRUNK_DIR ?= build/checks/trunk_spacing
TRUNK_NAME = $(basename $(notdir $(TRUNK_DEF)))
TRUNK_FAULT_DEF ?= build/faults/trunk_spacing/layout.def

.PHONY: check-trunk-spacing check-trunk-spacing-bad fault-trunk-spacing

check-trunk-spacing: $(filter $(TRUNK_FAULT_DEF),$(TRUNK_DEF))
	mkdir -p $(TRUNK_DIR)
	python3 scripts/check_trunk_spacing.py --def $(TRUNK_DEF) --lef $(TRUNK_LEF) --reference $(TRUNK_REFERENCE) \
	  $(if $(TRUNK_ALLOW),--allow $(TRUNK_ALLOW)) --csv $(TRUNK_DIR)/$(TRUNK_NAME).csv \
	  --reroute $(TRUNK_DIR)/$(TRUNK_NAME)_reroute.txt | tee $(TRUNK_DIR)/$(TRUNK_NAME).txt

# The bad case must fail on its violations with exactly this verdict (exit 1),
# not on unreadable input.
TRUNK_BAD_VERDICT := TRUNK SPACING FAIL: 5.162 um beside trunks (4 nets), taper 3.000 um beyond the reference (1 clock net)

check-trunk-spacing-bad:
	mkdir -p $(TRUNK_DIR)/bad
	status=0; python3 scripts/check_trunk_spacing.py --def tests/cases/trunk_spacing/bad.def --lef $(TRUNK_LEF) \
	  --reference tests/cases/trunk_spacing/reference.def > $(TRUNK_DIR)/bad/report.txt 2>&1 || status=$$?; \
	if [ $$status = 1 ] && [ "$$(tail -1 $(TRUNK_DIR)/bad/report.txt)" = '$(TRUNK_BAD_VERDICT)' ]; then \
	  echo "$@: failed as expected: $(TRUNK_BAD_VERDICT)"; \
	else echo "$@: exit $$status, expected 1 and '$(TRUNK_BAD_VERDICT)'"; tail -20 $(TRUNK_DIR)/bad/report.txt; exit 1; fi

# PLANTED FAULT
# A clean copy of the release layout is made where a check names the fault
# copy and finds none, so that the same check command passes on a clean
# project. The fault replaces that copy with one that has a signal wire on
# the track next to a trunk wire.
$(TRUNK_FAULT_DEF):
	mkdir -p $(@D)
	cp $(FLOW_DIR)/$(RELEASE_LAYOUT).def $@

fault-trunk-spacing:
	mkdir -p $(dir $(TRUNK_FAULT_DEF))
	python3 tests/cases/trunk_spacing/plant_neighbour.py --def $(FLOW_DIR)/$(RELEASE_LAYOUT).def --output $(TRUNK_FAULT_DEF)
