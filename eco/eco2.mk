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

# PATCH POINTS
# The endpoints whose function differs between the netlist of the doubly
# patched RTL and the routed netlist of 1.1, mended by moving pins between
# existing nets of the layout. The scan outputs are left out, since the
# chains exist only in the layout.
ECO2_PATCH := $(ECO2_DIR)/patch/patch.tcl

$(ECO2_PATCH): scripts/eco_rewire.py scripts/eco_cones.py $(ECO_SYNTH_NETLIST) $(ECO2_SYNTH_NETLIST) \
  $(FLOW_DIR)/eco.v $(FLOW_DIR)/eco.def
	mkdir -p $(@D)
	python3 scripts/eco_rewire.py --old $(ECO_SYNTH_NETLIST) --new $(ECO2_SYNTH_NETLIST) --layout $(FLOW_DIR)/eco.v \
	  --def $(FLOW_DIR)/eco.def --liberty $(LIBERTY_FILES) --skip-ports 'scan_out\[\d+\]' \
	  --tcl $@ --report $(@D)/report.json --netlist $(@D)/patched.v 2>&1 | tee $(@D)/patch.log

.PHONY: eco2-patch
eco2-patch: $(ECO2_PATCH)

# The routed netlist of 1.1 with the pins moved is proved equal to the
# netlist of the doubly patched RTL before the database is edited.
$(ECO2_DIR)/patch/proved: $(ECO2_PATCH) $(ECO2_SYNTH_NETLIST)
	rm -f $@
	$(MAKE) --no-print-directory eq-netlists-run EQ_NETLIST=$(ECO2_DIR)/patch/patched.v EQ_GOLDEN=$(ECO2_SYNTH_NETLIST)
	touch $@

# STAGE
# The rewiring on the routed database of 1.1 with new global routes for the
# touched nets; their detailed routes in the session in which every other
# net's wires are fixed; the splice, the checks that every cell is as in 1.1,
# and the outputs.
ECO2_INPUTS := eco/eco2.tcl $(BACKEND_COMMON) $(ECO2_SDC_FILES) $(ECO2_PATCH) $(FLOW_DIR)/eco_finish.stamp
ECO2_ROUTE_INPUTS := eco/eco_route.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/eco2.stamp
ECO2_FINISH_INPUTS := eco/eco2_finish.tcl scripts/eco_splice.py $(BACKEND_COMMON) $(ECO2_SDC_FILES) \
  $(FLOW_DIR)/eco2_route.stamp

$(FLOW_DIR)/eco2.stamp: $(ECO2_INPUTS)
$(FLOW_DIR)/eco2_route.stamp: $(ECO2_ROUTE_INPUTS)
$(FLOW_DIR)/eco2_finish.stamp: $(ECO2_FINISH_INPUTS)

$(FLOW_DIR)/8_eco2_unrouted.def $(FLOW_DIR)/8_eco2.guide $(FLOW_DIR)/8_eco2_rerouted.txt &: $(FLOW_DIR)/eco2.stamp \
  | $(FLOW_DIR)/eco.odb $(ECO2_DIR)/patch/proved
	$(BACKEND_ENV) SDC=$(ECO2_SDC) ECO_PATCH=$(ECO2_PATCH) $(PNR) eco/eco2.tcl 2>&1 | tee $(FLOW_DIR)/logs/8_eco2.log

$(FLOW_DIR)/8_eco2_routed.def: $(FLOW_DIR)/eco2_route.stamp | $(FLOW_DIR)/8_eco2_unrouted.def
	$(call eco_route_passes,8_eco2)

$(FLOW_DIR)/eco2.odb $(FLOW_DIR)/eco2.def $(FLOW_DIR)/eco2.v $(FLOW_DIR)/eco2.spef &: $(FLOW_DIR)/eco2_finish.stamp \
  | $(FLOW_DIR)/8_eco2_routed.def
	python3 scripts/eco_splice.py --patched $(FLOW_DIR)/8_eco2_unrouted.def --routed $(FLOW_DIR)/8_eco2_routed.def \
	  --nets $(FLOW_DIR)/8_eco2_rerouted.txt $(FLOW_DIR)/8_eco2_released.txt --output $(FLOW_DIR)/8_eco2_spliced.def \
	  2>&1 | tee $(FLOW_DIR)/logs/8_eco2_splice.log
	$(BACKEND_ENV) SDC=$(ECO2_SDC) $(PNR) eco/eco2_finish.tcl 2>&1 | tee $(FLOW_DIR)/logs/8_eco2_finish.log

.PHONY: eco2
eco2: $(FLOW_DIR)/eco2.gds

# START DATABASE
# ECO 2 starts from the layout of 1.1, rebuilt by make from the 1.0 database
# and ECO 1. Its DEF, and the netlist that the view script writes from it,
# must equal the SHA-256 sums of the 1.1 release notes.
ECO2_START_DIR := $(ECO2_DIR)/start

.PHONY: eco2-start-check
eco2-start-check: $(FLOW_DIR)/eco.def flow/views.tcl
	mkdir -p $(ECO2_START_DIR)/views $(ECO2_START_DIR)/work
	$(BACKEND_ENV) VIEW_DIR=$(ECO2_START_DIR)/views VIEW_WORK=$(ECO2_START_DIR)/work LAYOUT=$(FLOW_DIR)/eco.def \
	  $(PNR) flow/views.tcl > $(ECO2_START_DIR)/views.log 2>&1 || { tail -20 $(ECO2_START_DIR)/views.log; exit 1; }
	sha256sum -c eco/start_eco2.sha256

# PICTURE OF THE CHANGE
# The rewired cells and the nets routed again, highlighted over the region
# that holds them.
ECO2_CELLS := $(FLOW_DIR)/eco2_cells.txt

$(ECO2_CELLS): $(ECO2_PATCH)
	python3 -c 'import json, sys; print("\n".join(sorted({pin["cell"] for pin in json.load(open(sys.argv[1]))["pins_rewired"]})))' \
	  $(ECO2_DIR)/patch/report.json > $@

.PHONY: eco2-picture
eco2-picture: doc/images/eco2.png

doc/images/eco2.png: $(FLOW_DIR)/eco2.def $(ECO2_CELLS) $(FLOW_DIR)/8_eco2_rerouted.txt scripts/eco_image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< CELLS=$(ECO2_CELLS) NETS=$(FLOW_DIR)/8_eco2_rerouted.txt \
	  IMAGE=$(FLOW_DIR)/eco2_full.png IMAGE_WIDTH=$(IMAGE_WIDTH) $(OPENROAD) -gui -exit scripts/eco_image.tcl
	convert $(FLOW_DIR)/eco2_full.png -colors 32 $@
