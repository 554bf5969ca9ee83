# INPUTS
# The checks read the layout that sign-off reads (the latest ECO's, else the
# finished one) once it exists, else the placed one. Layout files are read as
# they are and never rebuilt from here.
FLOW_DIR ?= build/flow
CHECK_DIR := build/checks
CHECK_LAYOUT := $(if $(wildcard $(FLOW_DIR)/$(RELEASE_LAYOUT).def),$(RELEASE_LAYOUT),$(if $(wildcard $(FLOW_DIR)/eco.def),eco,$(if $(wildcard $(FLOW_DIR)/final.def),final,3_place)))
# The RTL of the release: the patched copies.
CHECK_RTL_FILES ?= $(RELEASE_RTL_FILES)
CHECK_PACKAGE ?= $(RELEASE_DIR)/rtl/expander_pkg.sv
CHECK_DEF ?= $(FLOW_DIR)/$(CHECK_LAYOUT).def
CHECK_NETLIST ?= $(if $(wildcard $(FLOW_DIR)/$(CHECK_LAYOUT).v),$(FLOW_DIR)/$(CHECK_LAYOUT).v,$(CHECK_DIR)/netlist/$(CHECK_LAYOUT).v)
CHECK_CHAINS ?= $(CHECK_DIR)/scan_chains.json
CHECK_SETTINGS := flow/settings.tcl
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := sim/fakeram_256x128.v sim/fakeregfile_64x64.v
CHECK_FLAVOURS := $(CHECK_DIR)/cells/flavours.v
CHECK_SDF := $(CHECK_DIR)/cells/registers.sdf
GATE_FILES = $(CELL_MODELS) $(CHECK_FLAVOURS) $(MACRO_MODELS) $(CHECK_NETLIST) $(CHECK_PACKAGE)

# Requirements, Targets: SLVT at most 28 % of cells.
SLVT_LIMIT_PCT := 28

.PHONY: checks checks-bad check-views check-vt-mix check-vt-mix-bad check-scan-shift check-scan-shift-bad \
  check-reset-unknown check-reset-unknown-bad check-bist check-bist-bad check-extest check-extest-bad
.NOTPARALLEL: checks checks-bad

checks: check-vt-mix check-scan-shift check-reset-unknown check-bist check-extest check-svf \
  check-floorplan-routed check-trunk-spacing checks-bad
checks-bad: check-vt-mix-bad check-scan-shift-bad check-reset-unknown-bad check-bist-bad check-extest-bad \
  check-svf-bad check-svf-reset-bad check-floorplan-bad test-handoff-bad check-trunk-spacing-bad

# A bad-input run passes when its check fails with the check's own verdict,
# not when the run cannot start. $(call expect_failure,log,verdict)
expect_failure = if grep -q '$(2)' $(1); then echo "$@: failed as expected: $$(grep -m1 '$(2)' $(1))"; \
  else echo "$@: no '$(2)' in $(1)"; tail -20 $(1); exit 1; fi

# VIEWS
# The netlist is written from the layout where the flow left none, the chain
# description is traced from the same layout, and the cell views follow the
# netlist's cells.
FORCE:

$(CHECK_DIR)/netlist/%.v: FORCE
	mkdir -p $(@D)
	test -f $(FLOW_DIR)/$*.odb || { echo "$(FLOW_DIR)/$*.odb not found"; exit 1; }
	DB=$(FLOW_DIR)/$*.odb NETLIST=$@ $(PNR) tests/gate/write_netlist.tcl > $(@D)/$*.log 2>&1

# A chain description with problems is still written, and the scan check
# reports them.
check-views: $(filter $(CHECK_DIR)/%,$(CHECK_NETLIST)) $(CHECK_PACKAGE)
	mkdir -p $(CHECK_DIR)
	test -f $(CHECK_DEF) || { echo "$(CHECK_DEF) not found"; exit 1; }
	test -f $(CHECK_NETLIST) || { echo "$(CHECK_NETLIST) not found"; exit 1; }
	@echo "checks: layout $(CHECK_DEF), netlist $(CHECK_NETLIST), chains $(CHECK_CHAINS)"
ifeq ($(CHECK_CHAINS),$(CHECK_DIR)/scan_chains.json)
	rm -f $(CHECK_CHAINS)
	python3 scripts/scan_chains.py --def $(CHECK_DEF) --settings $(CHECK_SETTINGS) --output $(CHECK_CHAINS) \
	  || test -f $(CHECK_CHAINS)
endif
	python3 tests/gate/cell_models.py --kit $(CELL_MODEL_DIR) --flavours $(CHECK_FLAVOURS) --sdf $(CHECK_SDF) $(CHECK_NETLIST)

# VT MIX
check-vt-mix:
	python3 scripts/check_vt_mix.py --def $(CHECK_DEF) --limit-pct $(SLVT_LIMIT_PCT)

check-vt-mix-bad:
	mkdir -p $(CHECK_DIR)/bad
	python3 scripts/check_vt_mix.py --def tests/cases/vt_mix_bad.def --limit-pct $(SLVT_LIMIT_PCT) \
	  > $(CHECK_DIR)/bad/vt_mix.log 2>&1 || true
	@$(call expect_failure,$(CHECK_DIR)/bad/vt_mix.log,VT MIX FAIL)

# SCAN SHIFT
SCAN_DIR := $(CHECK_DIR)/scan_shift

check-scan-shift: check-views
	mkdir -p $(SCAN_DIR)
	python3 scripts/check_scan_shift.py --chains $(CHECK_CHAINS) --output $(SCAN_DIR)/chains.mem
	printf '%s\n' $(GATE_FILES) tests/gate/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(call gate_sim,scan_shift_tb,$(SCAN_DIR)/files.f,$(CHECK_SDF),+chains=$(SCAN_DIR)/chains.mem) \
	  > $(SCAN_DIR)/sim.log 2>&1 || { tail -30 $(SCAN_DIR)/sim.log; exit 1; }
	grep '^CHAIN\|^SCAN SHIFT' $(SCAN_DIR)/sim.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log

# Chain 5 loses a flop: the flop at position 200 takes its scan input from
# the net that feeds position 199.
check-scan-shift-bad: check-views
	mkdir -p $(CHECK_DIR)/bad
	python3 scripts/check_scan_shift.py --chains $(CHECK_CHAINS) --output $(CHECK_DIR)/bad/chains.mem
	python3 tests/gate/mutate.py break-chain --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --chain 5 --position 200 --output $(CHECK_DIR)/bad/scan_shift.v
	printf '%s\n' $(filter-out $(CHECK_NETLIST),$(GATE_FILES)) $(CHECK_DIR)/bad/scan_shift.v \
	  tests/gate/scan_shift_tb.sv > $(CHECK_DIR)/bad/scan_shift.f
	$(call gate_sim,scan_shift_tb,$(CHECK_DIR)/bad/scan_shift.f,$(CHECK_SDF),+chains=$(CHECK_DIR)/bad/chains.mem) \
	  > $(CHECK_DIR)/bad/scan_shift.log 2>&1 || true
	@$(call expect_failure,$(CHECK_DIR)/bad/scan_shift.log,SCAN SHIFT FAIL)

# RESET TO KNOWN OUTPUTS
RESET_DIR := $(CHECK_DIR)/reset_unknown

check-reset-unknown: check-views $(CHECK_RTL_FILES)
	mkdir -p $(RESET_DIR)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_RTL_FILES) tests/gate/reset_tb.sv > $(RESET_DIR)/rtl.f
	$(call rtl_sim,reset_tb,$(RESET_DIR)/rtl.f) > $(RESET_DIR)/rtl.log 2>&1 || { tail -30 $(RESET_DIR)/rtl.log; exit 1; }
	grep -q '^RESET UNKNOWN PASS' $(RESET_DIR)/rtl.log
	@echo "RTL: $$(grep '^RESET UNKNOWN' $(RESET_DIR)/rtl.log)"
	printf '%s\n' $(GATE_FILES) tests/gate/reset_tb.sv > $(RESET_DIR)/netlist.f
	$(call gate_sim,reset_tb,$(RESET_DIR)/netlist.f,$(CHECK_SDF)) \
	  > $(RESET_DIR)/netlist.log 2>&1 || { tail -30 $(RESET_DIR)/netlist.log; exit 1; }
	grep -q '^RESET UNKNOWN PASS' $(RESET_DIR)/netlist.log
	@echo "netlist: $$(grep '^RESET UNKNOWN' $(RESET_DIR)/netlist.log)"

# An RTL copy whose dispatch output stage has lost its reset.
check-reset-unknown-bad: $(CHECK_RTL_FILES)
	rm -rf $(CHECK_DIR)/bad/reset_rtl
	mkdir -p $(CHECK_DIR)/bad/reset_rtl/rtl
	cp $(CHECK_RTL_FILES) $(CHECK_DIR)/bad/reset_rtl/rtl/
	patch -p1 -d $(CHECK_DIR)/bad/reset_rtl < tests/cases/faults/reset_unknown.patch
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(addprefix $(CHECK_DIR)/bad/reset_rtl/rtl/,$(notdir $(CHECK_RTL_FILES))) \
	  tests/gate/reset_tb.sv > $(CHECK_DIR)/bad/reset_rtl.f
	$(call rtl_sim,reset_tb,$(CHECK_DIR)/bad/reset_rtl.f) > $(CHECK_DIR)/bad/reset_unknown.log 2>&1 || true
	@$(call expect_failure,$(CHECK_DIR)/bad/reset_unknown.log,RESET UNKNOWN FAIL)

# MEMORY BIST
# The bench applies TAP vectors written from the BIST sequence that the
# hand-off's SVF comes from, one folder for each expected result: one run on
# good models, then one for each macro with a column of its model stuck at 0.
# The macros are listed in fail-bit order.
BIST_DIR := $(CHECK_DIR)/bist
BIST_MACROS := u_store.u_macro \
  g_buffer_ram[0].g_half[0].u_ram.u_macro g_buffer_ram[0].g_half[1].u_ram.u_macro \
  g_buffer_ram[1].g_half[0].u_ram.u_macro g_buffer_ram[1].g_half[1].u_ram.u_macro \
  g_buffer_ram[2].g_half[0].u_ram.u_macro g_buffer_ram[2].g_half[1].u_ram.u_macro \
  g_buffer_ram[3].g_half[0].u_ram.u_macro g_buffer_ram[3].g_half[1].u_ram.u_macro \
  g_bank_ram[0].u_ram.u_macro g_bank_ram[1].u_ram.u_macro g_bank_ram[2].u_ram.u_macro g_bank_ram[3].u_ram.u_macro
BIST_FILES = $(CELL_MODELS) $(CHECK_FLAVOURS) $(BIST_DIR)/models/fakeram_256x128.sv \
  $(BIST_DIR)/models/fakeregfile_64x64.sv $(CHECK_NETLIST) $(CHECK_PACKAGE) tests/gate/bist_tb.sv
TAP_SEQUENCES = python3 scripts/tap_sequences.py --tap-map doc/tap.rst --package $(CHECK_PACKAGE)

$(BIST_DIR)/files.f: check-views
	rm -rf $(BIST_DIR)
	mkdir -p $(BIST_DIR)
	python3 tests/gate/stuck_models.py --output $(BIST_DIR)/models $(MACRO_MODELS)
	$(TAP_SEQUENCES) --svf $(BIST_DIR)/svf --vectors $(BIST_DIR)/vectors --target check-bist
	printf '%s\n' $(BIST_FILES) > $@

check-bist: $(BIST_DIR)/files.f
	$(call gate_sim,bist_tb,$<,$(CHECK_SDF),+vectors=$(BIST_DIR)/vectors/pass) > $(BIST_DIR)/good.log 2>&1 || true
	grep -q '^BIST PASS' $(BIST_DIR)/good.log || { tail -20 $(BIST_DIR)/good.log; exit 1; }
	@echo "good models: $$(grep '^TAP BIST_STATUS' $(BIST_DIR)/good.log), $$(grep '^APB BIST_STATUS' $(BIST_DIR)/good.log)"
	@grep '^BIST RUN' $(BIST_DIR)/good.log
	@failed=0; bit=0; for macro in $(BIST_MACROS); do \
	  log=$(BIST_DIR)/stuck_$$bit.log; \
	  $(call gate_sim,bist_tb,$<,$(CHECK_SDF),"+stuck_macro=$$macro" +vectors=$(BIST_DIR)/vectors/fail_$$bit) \
	    > $$log 2>&1 || true; \
	  if grep -q '^BIST PASS' $$log; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "stuck $$macro: $$(grep '^TAP BIST_STATUS' $$log), $$(grep '^APB BIST_STATUS' $$log), $$verdict"; \
	  bit=$$((bit + 1)); \
	done; test $$failed -eq 0

# Two runs that must fail: a column of refcount bank 2 stuck against the
# vectors of a passing run, and good models read after half the wait.
check-bist-bad: $(BIST_DIR)/files.f
	mkdir -p $(CHECK_DIR)/bad
	$(call gate_sim,bist_tb,$<,$(CHECK_SDF),"+stuck_macro=g_bank_ram[2].u_ram.u_macro" +vectors=$(BIST_DIR)/vectors/pass) \
	  > $(CHECK_DIR)/bad/bist.log 2>&1 || true
	@$(call expect_failure,$(CHECK_DIR)/bad/bist.log,BIST FAIL)
	$(TAP_SEQUENCES) --vectors $(CHECK_DIR)/bad/bist_short --wait-tck 100 --target check-bist-bad
	$(call gate_sim,bist_tb,$<,$(CHECK_SDF),+vectors=$(CHECK_DIR)/bad/bist_short/pass) \
	  > $(CHECK_DIR)/bad/bist_short.log 2>&1 || true
	@$(call expect_failure,$(CHECK_DIR)/bad/bist_short.log,BIST FAIL)

# WRAPPER EXTEST
EXTEST_DIR := $(CHECK_DIR)/extest

check-extest: CHECK_INCLUDE = tests/gate $(EXTEST_DIR)
check-extest: check-views
	mkdir -p $(EXTEST_DIR)
	python3 scripts/check_extest.py --chains $(CHECK_CHAINS) --output $(EXTEST_DIR)
	printf '%s\n' $(GATE_FILES) tests/gate/extest_tb.sv > $(EXTEST_DIR)/files.f
	$(call gate_sim,extest_tb,$(EXTEST_DIR)/files.f,$(CHECK_SDF),+patterns=$(EXTEST_DIR)) \
	  > $(EXTEST_DIR)/sim.log 2>&1 || { tail -30 $(EXTEST_DIR)/sim.log; exit 1; }
	grep '^output ports\|^input cells\|^EXTEST' $(EXTEST_DIR)/sim.log
	grep -q '^EXTEST PASS' $(EXTEST_DIR)/sim.log

# The chain description lists the flops of chain 0 in reverse order, so the
# patterns load the wrong cells.
check-extest-bad: CHECK_INCLUDE = tests/gate $(CHECK_DIR)/bad/extest
check-extest-bad: check-views
	mkdir -p $(CHECK_DIR)/bad/extest
	python3 tests/gate/mutate.py reverse-chain --chains $(CHECK_CHAINS) --chain 0 --output $(CHECK_DIR)/bad/extest_chains.json
	python3 scripts/check_extest.py --chains $(CHECK_DIR)/bad/extest_chains.json --output $(CHECK_DIR)/bad/extest
	printf '%s\n' $(GATE_FILES) tests/gate/extest_tb.sv > $(CHECK_DIR)/bad/extest.f
	$(call gate_sim,extest_tb,$(CHECK_DIR)/bad/extest.f,$(CHECK_SDF),+patterns=$(CHECK_DIR)/bad/extest) \
	  > $(CHECK_DIR)/bad/extest.log 2>&1 || true
	@$(call expect_failure,$(CHECK_DIR)/bad/extest.log,EXTEST FAIL)

