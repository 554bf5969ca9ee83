# INPUTS
# The hand-off is written from the layout that sign-off reads, with the RTL
# package and constraints of the release. It never starts the flow.
HANDOFF_LAYOUT = $(FLOW_DIR)/$(SIGNOFF_SOURCE)
HANDOFF_DIR := build/handoff/test
HANDOFF_COMMITTED := handoff/test
HANDOFF_THREADS := 4
# Inputs besides the layout. make test-handoff makes the patched copies among
# them where they are missing, which never starts the flow.
HANDOFF_INPUTS := doc/tap.rst flow/settings.tcl flow/backend.tcl flow/checks.tcl scripts/scan_chains.py \
  scripts/scan_handoff.py scripts/tap_sequences.py scripts/extest_reset_pattern.py scripts/test_clock_skew.tcl \
  $(CHECK_PACKAGE) $(RELEASE_SDC_FILES)

# Files kept in the repository.
HANDOFF_FILES := scan_chains.csv scan_summary.csv scan_order.csv boundary_register.csv clock_skew.csv \
  bist.svf bist_apb.csv bist_timing.csv wrapper_intest.svf wrapper_extest.svf wrapper_functional.svf \
  wrapper_extest_reset.svf wrapper_extest_reset_load.csv wrapper_extest_reset_outputs.csv

# apb_clk latencies of the skew sweep, besides the edges of the window.
SKEW_STEPS_PS := -100 -50 0 50 100

.PHONY: test-handoff handoff-test test-handoff-bad

test-handoff: $(CHECK_PACKAGE) $(RELEASE_SDC_FILES)
	@for file in $(HANDOFF_LAYOUT).def $(HANDOFF_LAYOUT).odb $(HANDOFF_LAYOUT).spef; do \
	  test -f $$file || { echo "test-handoff: $$file not found"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)

# SCAN AND BOUNDARY REGISTER
	python3 scripts/scan_chains.py --def $(HANDOFF_LAYOUT).def --settings flow/settings.tcl \
	  --output $(HANDOFF_DIR)/scan_chains.json
	python3 scripts/scan_handoff.py --chains $(HANDOFF_DIR)/scan_chains.json --output $(HANDOFF_DIR)

# TAP SEQUENCES
	python3 scripts/tap_sequences.py --tap-map doc/tap.rst --package $(CHECK_PACKAGE) \
	  --svf $(HANDOFF_DIR) --timing $(HANDOFF_DIR)/bist_timing.csv

# RESET PATTERN OF EXTERNAL TEST
	python3 scripts/extest_reset_pattern.py --chains $(HANDOFF_DIR)/scan_chains.json --output $(HANDOFF_DIR)

# CLOCK SKEW IN THE TEST MODES
	SDC=$(RELEASE_SDC) THREADS=$(HANDOFF_THREADS) LAYOUT_DB=$(HANDOFF_LAYOUT).odb \
	  LAYOUT_SPEF=$(HANDOFF_LAYOUT).spef SKEW_STEPS_PS="$(SKEW_STEPS_PS)" OUTPUT=$(HANDOFF_DIR)/clock_skew.csv \
	  $(PNR) scripts/test_clock_skew.tcl > $(HANDOFF_DIR)/clock_skew.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/clock_skew.log; exit 1; }
	grep '^skew_window' $(HANDOFF_DIR)/clock_skew.csv

# COMMITTED COPIES
# make handoff-test copies the small files into the repository. Sign-off
# holds the committed copies equal to the built ones.
handoff-test: test-handoff
	@for file in $(HANDOFF_FILES); do \
	  if cmp -s $(HANDOFF_DIR)/$$file $(HANDOFF_COMMITTED)/$$file; then echo "unchanged $$file"; \
	  else mkdir -p $(HANDOFF_COMMITTED); cp $(HANDOFF_DIR)/$$file $(HANDOFF_COMMITTED)/$$file; echo "written $(HANDOFF_COMMITTED)/$$file"; fi; \
	done

# A copy of the TAP notes that gives BIST_STATUS another code must stop the
# hand-off.
test-handoff-bad: $(CHECK_PACKAGE)
	rm -rf build/handoff/bad
	mkdir -p build/handoff/bad
	sed 's/``0101``/``0110``/' doc/tap.rst > build/handoff/bad/tap.rst
	python3 scripts/tap_sequences.py --tap-map build/handoff/bad/tap.rst --package $(CHECK_PACKAGE) \
	  --svf build/handoff/bad > build/handoff/bad/tap_map.log 2>&1 || true
	@if grep -q 'TAP MAP FAIL' build/handoff/bad/tap_map.log; then \
	  echo "$@: failed as expected: $$(grep -m1 'BIST_STATUS' build/handoff/bad/tap_map.log)"; \
	else echo "$@: the changed map was accepted"; cat build/handoff/bad/tap_map.log; exit 1; fi

# SIGN-OFF
# The whole sign-off compares the committed files with these, so it writes
# them after the layout that they are read from, and again when that layout
# or another input changes. The stamp lies in the folder that make
# test-handoff empties first, so a hand-off that stopped halfway is written
# again.
HANDOFF_STAMP := $(HANDOFF_DIR)/handoff.stamp

$(HANDOFF_STAMP): $(HANDOFF_LAYOUT).def $(HANDOFF_LAYOUT).odb $(HANDOFF_LAYOUT).spef $(HANDOFF_INPUTS)
	$(MAKE) --no-print-directory test-handoff
	touch $@

signoff: $(HANDOFF_STAMP)
