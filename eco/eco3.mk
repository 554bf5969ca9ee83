# SOURCES OF 1.3
# Version 1.3 is the layout of 1.2 with the metal-only ECO 3. Its RTL, bench
# and constraints are the copies of 1.2 with the patches of ECO 3 applied.
ECO3_PATCHES := $(wildcard eco/eco3_rtl.patch eco/eco3_constraints.patch eco/eco3_bench.patch)

$(ECO3_RTL_FILES) $(ECO3_BENCH) $(ECO3_SDC_FILES) &: $(ECO2_RTL_FILES) $(ECO2_BENCH) $(ECO2_SDC_FILES) $(ECO3_PATCHES)
	rm -rf $(ECO3_DIR)/rtl $(ECO3_DIR)/tb $(ECO3_DIR)/constraints
	mkdir -p $(ECO3_DIR)
	cp -r $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/constraints $(ECO3_DIR)/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_DIR) < $$patch; done

.PHONY: eco3-sources
eco3-sources: $(ECO3_RTL_FILES) $(ECO3_BENCH) $(ECO3_SDC_FILES)

# PATCH POINTS
# The endpoints whose function differs between the netlist of the triply
# patched RTL and the routed netlist of 1.2, mended by moving pins between
# existing nets of the layout.
ECO3_PATCH := $(ECO3_DIR)/patch/patch.tcl

$(ECO3_PATCH): scripts/eco_rewire.py scripts/eco_cones.py $(ECO2_SYNTH_NETLIST) $(ECO3_SYNTH_NETLIST) \
  $(FLOW_DIR)/eco2.v $(FLOW_DIR)/eco2.def
	mkdir -p $(@D)
	python3 scripts/eco_rewire.py --old $(ECO2_SYNTH_NETLIST) --new $(ECO3_SYNTH_NETLIST) --layout $(FLOW_DIR)/eco2.v \
	  --def $(FLOW_DIR)/eco2.def --liberty $(LIBERTY_FILES) --skip-ports 'scan_out\[\d+\]' \
	  --tcl $@ --report $(@D)/report.json --netlist $(@D)/patched.v 2>&1 | tee $(@D)/patch.log

.PHONY: eco3-patch
eco3-patch: $(ECO3_PATCH)

# The routed netlist of 1.2 with the pins moved is proved equal to the
# netlist of the triply patched RTL before the database is edited.
$(ECO3_DIR)/patch/proved: $(ECO3_PATCH) $(ECO3_SYNTH_NETLIST)
	rm -f $@
	$(MAKE) --no-print-directory eq-netlists-run EQ_NETLIST=$(ECO3_DIR)/patch/patched.v EQ_GOLDEN=$(ECO3_SYNTH_NETLIST)
	touch $@

# NETS BESIDE THE TRUNKS
# ECO 1's routing session kept only the default spacing to the clock trunks,
# and its finish stage wrote the trunk wires beside the new neighbours as
# taper. The clock nets tapered beyond 1.0 keep their wires, and every
# segment that was not tapered at 1.0 goes back on the rule. The signal nets
# then inside the rule's spacing are routed again with the trunks kept
# clear. Both lists are found on 1.2 and must equal eco/eco3_nets.txt, which
# was committed with the goals of signoff/expander_eco3.toml.
ECO3_SPACING_DIR := $(ECO3_DIR)/spacing
ECO3_ROUTE_NETS := $(ECO3_SPACING_DIR)/route.txt
ECO3_TAPER_NETS := $(ECO3_SPACING_DIR)/taper.txt
spacing_nets = python3 -c 'import csv, sys; print("".join(row["net"] + " " + sys.argv[2] + "\n" for row in csv.DictReader(open(sys.argv[1])) if row["reroute"].split()[-1:] == sys.argv[2:3]), end="")'

$(ECO3_ROUTE_NETS) $(ECO3_TAPER_NETS) &: scripts/check_trunk_spacing.py scripts/trunk_taper_restore.py \
  $(FLOW_DIR)/eco2.def $(FLOW_DIR)/final.def eco/eco3_nets.txt
	mkdir -p $(ECO3_SPACING_DIR)
	status=0; python3 scripts/check_trunk_spacing.py --def $(FLOW_DIR)/eco2.def --reference $(FLOW_DIR)/final.def \
	  --csv $(ECO3_SPACING_DIR)/start.csv > $(ECO3_SPACING_DIR)/start.txt || status=$$?; test $$status = 1
	$(spacing_nets) $(ECO3_SPACING_DIR)/start.csv taper > $(ECO3_SPACING_DIR)/taper.new
	python3 scripts/trunk_taper_restore.py --def $(FLOW_DIR)/eco2.def --reference $(FLOW_DIR)/final.def \
	  --nets $(ECO3_SPACING_DIR)/taper.new --output $(ECO3_SPACING_DIR)/restored.def
	status=0; python3 scripts/check_trunk_spacing.py --def $(ECO3_SPACING_DIR)/restored.def --reference $(FLOW_DIR)/final.def \
	  --csv $(ECO3_SPACING_DIR)/restored.csv > $(ECO3_SPACING_DIR)/restored.txt || status=$$?; test $$status = 1
	$(spacing_nets) $(ECO3_SPACING_DIR)/restored.csv beside > $(ECO3_SPACING_DIR)/route.new
	rm $(ECO3_SPACING_DIR)/restored.def
	LC_ALL=C sort $(ECO3_SPACING_DIR)/route.new $(ECO3_SPACING_DIR)/taper.new | diff <(grep -v "^#" eco/eco3_nets.txt) -
	cut -d' ' -f1 $(ECO3_SPACING_DIR)/route.new > $(ECO3_ROUTE_NETS)
	cut -d' ' -f1 $(ECO3_SPACING_DIR)/taper.new > $(ECO3_TAPER_NETS)

# STAGE
# The rewiring on the routed database of 1.2 with new global routes for the
# touched nets; their detailed routes in the session in which every other
# net's wires are fixed and the untouched trunks keep their rule spacing; the
# splice, the tapered trunks back on their rule, the checks that every cell
# is as in 1.2, and the outputs.
ECO3_INPUTS := eco/eco3.tcl $(BACKEND_COMMON) $(ECO3_SDC_FILES) $(ECO3_PATCH) $(ECO3_ROUTE_NETS) \
  $(FLOW_DIR)/eco2_finish.stamp
ECO3_ROUTE_INPUTS := eco/eco_route.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/eco3.stamp
ECO3_FINISH_INPUTS := eco/eco3_finish.tcl scripts/eco_splice.py scripts/trunk_taper_restore.py $(ECO3_TAPER_NETS) \
  $(BACKEND_COMMON) $(ECO3_SDC_FILES) $(FLOW_DIR)/eco3_route.stamp

$(FLOW_DIR)/eco3.stamp: $(ECO3_INPUTS)
$(FLOW_DIR)/eco3_route.stamp: $(ECO3_ROUTE_INPUTS)
$(FLOW_DIR)/eco3_finish.stamp: $(ECO3_FINISH_INPUTS)

$(FLOW_DIR)/9_eco3_unrouted.def $(FLOW_DIR)/9_eco3.guide $(FLOW_DIR)/9_eco3_rerouted.txt &: $(FLOW_DIR)/eco3.stamp \
  | $(FLOW_DIR)/eco2.odb $(ECO3_DIR)/patch/proved
	$(BACKEND_ENV) SDC=$(ECO3_SDC) ECO_PATCH=$(ECO3_PATCH) SPACING_NETS=$(ECO3_ROUTE_NETS) \
	  $(PNR) eco/eco3.tcl 2>&1 | tee $(FLOW_DIR)/logs/9_eco3.log

$(FLOW_DIR)/9_eco3_routed.def: $(FLOW_DIR)/eco3_route.stamp | $(FLOW_DIR)/9_eco3_unrouted.def
	$(call eco_route_passes,9_eco3,ECO_TRUNK_SPACING=1)

$(FLOW_DIR)/eco3.odb $(FLOW_DIR)/eco3.def $(FLOW_DIR)/eco3.v $(FLOW_DIR)/eco3.spef &: $(FLOW_DIR)/eco3_finish.stamp \
  | $(FLOW_DIR)/9_eco3_routed.def
	python3 scripts/eco_splice.py --patched $(FLOW_DIR)/9_eco3_unrouted.def --routed $(FLOW_DIR)/9_eco3_routed.def \
	  --nets $(FLOW_DIR)/9_eco3_rerouted.txt $(FLOW_DIR)/9_eco3_released.txt --output $(FLOW_DIR)/9_eco3_joined.def \
	  2>&1 | tee $(FLOW_DIR)/logs/9_eco3_splice.log
	python3 scripts/trunk_taper_restore.py --def $(FLOW_DIR)/9_eco3_joined.def --reference $(FLOW_DIR)/final.def \
	  --nets $(ECO3_TAPER_NETS) --output $(FLOW_DIR)/9_eco3_spliced.def 2>&1 | tee -a $(FLOW_DIR)/logs/9_eco3_splice.log
	$(BACKEND_ENV) SDC=$(ECO3_SDC) $(PNR) eco/eco3_finish.tcl 2>&1 | tee $(FLOW_DIR)/logs/9_eco3_finish.log

.PHONY: eco3
eco3: $(FLOW_DIR)/eco3.gds

# START DATABASE
# ECO 3 starts from the layout of 1.2, rebuilt by make from the 1.0 database,
# ECO 1 and ECO 2. Its DEF, and the netlist that the view script writes from
# it, must equal the SHA-256 sums of the 1.2 release notes.
ECO3_START_DIR := $(ECO3_DIR)/start

.PHONY: eco3-start-check
eco3-start-check: $(FLOW_DIR)/eco2.def flow/views.tcl
	mkdir -p $(ECO3_START_DIR)/views $(ECO3_START_DIR)/work
	$(BACKEND_ENV) VIEW_DIR=$(ECO3_START_DIR)/views VIEW_WORK=$(ECO3_START_DIR)/work LAYOUT=$(FLOW_DIR)/eco2.def \
	  $(PNR) flow/views.tcl > $(ECO3_START_DIR)/views.log 2>&1 || { tail -20 $(ECO3_START_DIR)/views.log; exit 1; }
	sha256sum -c eco/start_eco3.sha256

# PICTURE OF THE CHANGE
ECO3_CELLS := $(FLOW_DIR)/eco3_cells.txt

$(ECO3_CELLS): $(ECO3_PATCH)
	python3 -c 'import json, sys; print("\n".join(sorted({pin["cell"] for pin in json.load(open(sys.argv[1]))["pins_rewired"]})))' \
	  $(ECO3_DIR)/patch/report.json > $@

.PHONY: eco3-picture
eco3-picture: doc/images/eco3.png

doc/images/eco3.png: $(FLOW_DIR)/eco3.def $(ECO3_CELLS) $(FLOW_DIR)/9_eco3_rerouted.txt scripts/eco_image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< CELLS=$(ECO3_CELLS) NETS=$(FLOW_DIR)/9_eco3_rerouted.txt \
	  IMAGE=$(FLOW_DIR)/eco3_full.png IMAGE_WIDTH=$(IMAGE_WIDTH) $(OPENROAD) -gui -exit scripts/eco_image.tcl
	convert $(FLOW_DIR)/eco3_full.png -colors 32 $@
