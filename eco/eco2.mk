# SOURCES OF 1.2
# Version 1.2 is the layout of 1.1 with the metal-only ECO 2. Its RTL, bench
# and constraints are the copies of 1.1 with the patches of ECO 2 applied
# (variables in the Makefile).
ECO2_PATCHES := eco/eco2_rtl.patch $(wildcard eco/eco2_constraints.patch eco/eco2_bench.patch)

$(ECO2_RTL_FILES) $(ECO2_BENCH) $(ECO2_SDC_FILES) &: $(ECO_RTL_FILES) $(ECO_BENCH) $(ECO_SDC_FILES) $(ECO2_PATCHES)
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/constraints
	mkdir -p $(ECO2_DIR)
	cp -r $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/constraints $(ECO2_DIR)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_DIR) < $$patch; done

.PHONY: eco2-sources
eco2-sources: $(ECO2_RTL_FILES) $(ECO2_BENCH) $(ECO2_SDC_FILES)
