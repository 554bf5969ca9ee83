# TESTER SVF ON THE NETLIST
# Every SVF of the test hand-off is turned into TCK-cycle vectors and played
# on the check netlist with TDO compared. The four files of the hand-off must
# be there, and any other SVF in the folder is played too.
SVF_DIR ?= build/handoff/test
SVF_REQUIRED := bist wrapper_intest wrapper_extest wrapper_functional
SVF_CHECK_DIR = $(CHECK_DIR)/svf
SVF_BAD_DIR = $(CHECK_DIR)/bad/svf

.PHONY: check-svf check-svf-bad

# $(call svf_play,name,SVF file,folder) leaves folder/name.log, whose verdict
# line starts with SVF PASS or SVF FAIL. A file that cannot be converted fails
# without a simulation.
svf_play = if python3 scripts/svf_vectors.py $(2) --output $(3)/$(1).vectors > $(3)/$(1).log 2>&1; then \
    $(call gate_sim,svf_tb,$(3)/files.f,$(CHECK_SDF),+name=$(1) +vectors=$(3)/$(1).vectors) >> $(3)/$(1).log 2>&1 || true; \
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
	  if test -f $(SVF_DIR)/$$name.svf; then $(call svf_play,$$name,$(SVF_DIR)/$$name.svf,$(SVF_CHECK_DIR)); \
	  else echo "SVF FAIL $$name: $(SVF_DIR)/$$name.svf not found" > $$log; fi; \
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
