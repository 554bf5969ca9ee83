# TESTER SVF ON THE NETLIST
# Every SVF of the test hand-off is turned into TCK-cycle vectors and played
# on the check netlist with TDO compared. The five files of the hand-off must
# be there, and any other SVF in the folder is played too.
SVF_DIR ?= build/handoff/test
SVF_REQUIRED := bist wrapper_intest wrapper_extest wrapper_functional wrapper_extest_reset
SVF_CHECK_DIR = $(CHECK_DIR)/svf
SVF_BAD_DIR = $(CHECK_DIR)/bad/svf

# A reset pattern is played with rst_n and apb_rst_n low from power-up. After its SVF the
# bench loads the chains from NAME_load.csv and compares the outputs at the
# capture with NAME_outputs.csv, both beside the SVF.
SVF_RESET_PATTERNS := wrapper_extest_reset

.PHONY: check-svf check-svf-bad check-svf-reset-bad

# $(call svf_play,name,SVF file,folder[,reset pattern files without _load.csv])
# leaves folder/name.log, whose verdict line starts with SVF PASS or SVF FAIL.
# A file that cannot be converted fails without a simulation.
svf_play = if python3 scripts/svf_vectors.py $(2) --output $(3)/$(1).vectors > $(3)/$(1).log 2>&1 \
    $(if $(4),&& python3 tests/gate/extest_reset_vectors.py --load $(4)_load.csv --outputs $(4)_outputs.csv \
      --output $(3)/$(1).pattern >> $(3)/$(1).log 2>&1); then \
    $(call gate_sim,svf_tb,$(3)/files.f,$(CHECK_SDF),+name=$(1) +vectors=$(3)/$(1).vectors \
      $(if $(4),+reset_pattern=$(3)/$(1).pattern)) >> $(3)/$(1).log 2>&1 || true; \
  else echo "SVF FAIL $(1): $$(tail -n 1 $(3)/$(1).log)" >> $(3)/$(1).log; fi

check-svf: check-views
	rm -rf $(SVF_CHECK_DIR)
	mkdir -p $(SVF_CHECK_DIR)
	printf '%s\n' $(GATE_FILES) tests/gate/svf_tb.sv > $(SVF_CHECK_DIR)/files.f
	@echo "svf: $(SVF_DIR) on $(CHECK_NETLIST)"
	@failed=0; \
	names=$$({ printf '%s\n' $(SVF_REQUIRED); \
	  for file in $(SVF_DIR)/*.svf; do if test -f $$file; then basename $$file .svf; fi; done; } | sort -u); \
	for name in $$names; do \
	  start=$$(date +%s); log=$(SVF_CHECK_DIR)/$$name.log; \
	  if ! test -f $(SVF_DIR)/$$name.svf; then echo "SVF FAIL $$name: $(SVF_DIR)/$$name.svf not found" > $$log; \
	  elif echo " $(SVF_RESET_PATTERNS) " | grep -q " $$name "; then \
	    $(call svf_play,$$name,$(SVF_DIR)/$$name.svf,$(SVF_CHECK_DIR),$(SVF_DIR)/$${name}); \
	  else $(call svf_play,$$name,$(SVF_DIR)/$$name.svf,$(SVF_CHECK_DIR)); fi; \
	  grep "^SVF $$name: " $$log || true; \
	  if grep -qx "SVF PASS $$name" $$log; then echo "SVF PASS $$name ($$(( $$(date +%s) - start )) s)"; \
	  else failed=$$((failed + 1)); grep -m1 "^SVF FAIL $$name" $$log || { echo "SVF FAIL $$name: no verdict"; tail -n 20 $$log; }; fi; \
	done; \
	echo "svf: $$(echo $$names | wc -w) files, $$failed failed"; \
	test $$failed -eq 0

# Three copies that must fail: the BIST sequence expecting pass to be low
# after a passing run, so exactly one compared bit differs; a wrapper
# sequence with every TDO expectation taken out; and one with a statement
# that the converter does not know.
check-svf-bad: check-views
	rm -rf $(SVF_BAD_DIR)
	mkdir -p $(SVF_BAD_DIR)
	printf '%s\n' $(GATE_FILES) tests/gate/svf_tb.sv > $(SVF_BAD_DIR)/files.f
	sed 's/TDO (0006)/TDO (0002)/' $(SVF_DIR)/bist.svf > $(SVF_BAD_DIR)/bist_pass_low.svf
	sed -E 's/ TDO \([0-9A-Fa-f]+\)//' $(SVF_DIR)/wrapper_intest.svf > $(SVF_BAD_DIR)/intest_no_tdo.svf
	{ cat $(SVF_DIR)/wrapper_intest.svf; echo 'PIO (HLX);'; } > $(SVF_BAD_DIR)/intest_pio.svf
	@if cmp -s $(SVF_DIR)/bist.svf $(SVF_BAD_DIR)/bist_pass_low.svf; then \
	  echo "$@: no BIST status expectation to change in $(SVF_DIR)/bist.svf"; exit 1; fi
	@if cmp -s $(SVF_DIR)/wrapper_intest.svf $(SVF_BAD_DIR)/intest_no_tdo.svf; then \
	  echo "$@: no TDO expectation to remove in $(SVF_DIR)/wrapper_intest.svf"; exit 1; fi
	$(call svf_play,bist_pass_low,$(SVF_BAD_DIR)/bist_pass_low.svf,$(SVF_BAD_DIR))
	@$(call expect_failure,$(SVF_BAD_DIR)/bist_pass_low.log,SVF FAIL bist_pass_low: 1 of)
	$(call svf_play,intest_no_tdo,$(SVF_BAD_DIR)/intest_no_tdo.svf,$(SVF_BAD_DIR))
	@$(call expect_failure,$(SVF_BAD_DIR)/intest_no_tdo.log,SVF FAIL intest_no_tdo: no TDO bit compared)
	$(call svf_play,intest_pio,$(SVF_BAD_DIR)/intest_pio.svf,$(SVF_BAD_DIR))
	@$(call expect_failure,$(SVF_BAD_DIR)/intest_pio.log,SVF FAIL intest_pio: .*statement PIO is not supported)

# RESET PATTERN ON BAD INPUTS
# Copies of the check netlist in which the port gates see a reset stuck at 1:
# each gate's pin on the net derived from rst_n, or from apb_rst_n, is tied
# to the constant that the reset high gives it. The reset pattern must then
# fail on the six handshake outputs, or on apb_ready. On the check netlist
# itself it must fail when the load leaves the cells of the seven gated
# outputs at 0, which the capture alone cannot tell from a working gate, and
# without a simulation when its port file is missing.
SVF_RESET_BAD_DIR = $(CHECK_DIR)/bad/svf_reset
SVF_RESET_TIED := $(SVF_RESET_BAD_DIR)/rst_n_tied.v
SVF_APB_RESET_TIED := $(SVF_RESET_BAD_DIR)/apb_rst_n_tied.v
SVF_HANDSHAKE_OUTPUTS := launch_ready release_valid dispatch0_valid dispatch1_valid dispatch2_valid dispatch3_valid

check-svf-reset-bad: check-views
	rm -rf $(SVF_RESET_BAD_DIR)
	mkdir -p $(SVF_RESET_BAD_DIR)/missing
	python3 tests/gate/mutate.py tie-port-gate --netlist $(CHECK_NETLIST) --kit $(CELL_MODEL_DIR) \
	  --reset rst_n --ports $(SVF_HANDSHAKE_OUTPUTS) --output $(SVF_RESET_TIED)
	printf '%s\n' $(filter-out $(CHECK_NETLIST),$(GATE_FILES)) $(SVF_RESET_TIED) tests/gate/svf_tb.sv \
	  > $(SVF_RESET_BAD_DIR)/files.f
	$(call svf_play,rst_n_tied,$(SVF_DIR)/wrapper_extest_reset.svf,$(SVF_RESET_BAD_DIR),$(SVF_DIR)/wrapper_extest_reset)
	@grep '^SVF rst_n_tied: ' $(SVF_RESET_BAD_DIR)/rst_n_tied.log || true
	@$(call expect_failure,$(SVF_RESET_BAD_DIR)/rst_n_tied.log,SVF FAIL rst_n_tied: 6 of 616 outputs differ at the capture)
	mkdir -p $(SVF_RESET_BAD_DIR)/apb
	python3 tests/gate/mutate.py tie-port-gate --netlist $(CHECK_NETLIST) --kit $(CELL_MODEL_DIR) \
	  --reset apb_rst_n --ports apb_ready --output $(SVF_APB_RESET_TIED)
	printf '%s\n' $(filter-out $(CHECK_NETLIST),$(GATE_FILES)) $(SVF_APB_RESET_TIED) tests/gate/svf_tb.sv \
	  > $(SVF_RESET_BAD_DIR)/apb/files.f
	$(call svf_play,apb_rst_n_tied,$(SVF_DIR)/wrapper_extest_reset.svf,$(SVF_RESET_BAD_DIR)/apb,$(SVF_DIR)/wrapper_extest_reset)
	@grep '^SVF apb_rst_n_tied: ' $(SVF_RESET_BAD_DIR)/apb/apb_rst_n_tied.log || true
	@$(call expect_failure,$(SVF_RESET_BAD_DIR)/apb/apb_rst_n_tied.log,SVF FAIL apb_rst_n_tied: 1 of 616 outputs differ at the capture)
	mkdir -p $(SVF_RESET_BAD_DIR)/unloaded
	printf '%s\n' $(GATE_FILES) tests/gate/svf_tb.sv > $(SVF_RESET_BAD_DIR)/unloaded/files.f
	python3 scripts/extest_reset_pattern.py --chains $(CHECK_CHAINS) --handshake-load 0 \
	  --output $(SVF_RESET_BAD_DIR)/unloaded --target $@
	cp $(SVF_DIR)/wrapper_extest_reset_outputs.csv $(SVF_RESET_BAD_DIR)/unloaded/
	$(call svf_play,handshake_unloaded,$(SVF_DIR)/wrapper_extest_reset.svf,$(SVF_RESET_BAD_DIR)/unloaded,$(SVF_RESET_BAD_DIR)/unloaded/wrapper_extest_reset)
	@grep '^SVF handshake_unloaded: ' $(SVF_RESET_BAD_DIR)/unloaded/handshake_unloaded.log || true
	@$(call expect_failure,$(SVF_RESET_BAD_DIR)/unloaded/handshake_unloaded.log,SVF FAIL handshake_unloaded: 7 of 616 outputs differ from the loaded cells)
	cp $(SVF_DIR)/wrapper_extest_reset_load.csv $(SVF_RESET_BAD_DIR)/missing/
	$(call svf_play,outputs_missing,$(SVF_DIR)/wrapper_extest_reset.svf,$(SVF_RESET_BAD_DIR),$(SVF_RESET_BAD_DIR)/missing/wrapper_extest_reset)
	@$(call expect_failure,$(SVF_RESET_BAD_DIR)/outputs_missing.log,SVF FAIL outputs_missing: .*outputs.csv not found)
