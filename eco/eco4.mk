# SOURCES OF 1.4
# Version 1.4 is the layout of 1.3 with the functional ECO 4. Its RTL, bench
# and constraints are the copies of 1.3 with the patches of ECO 4 applied.
ECO4_PATCHES := eco/eco4_rtl.patch $(wildcard eco/eco4_constraints.patch eco/eco4_bench.patch)

$(ECO4_RTL_FILES) $(ECO4_BENCH) $(ECO4_SDC_FILES) &: $(ECO3_RTL_FILES) $(ECO3_BENCH) $(ECO3_SDC_FILES) $(ECO4_PATCHES)
	rm -rf $(ECO4_DIR)/rtl $(ECO4_DIR)/tb $(ECO4_DIR)/constraints
	mkdir -p $(ECO4_DIR)
	cp -r $(ECO3_DIR)/rtl $(ECO3_DIR)/tb $(ECO3_DIR)/constraints $(ECO4_DIR)/
	for patch in $(ECO4_PATCHES); do patch -s -p1 -d $(ECO4_DIR) < $$patch; done

.PHONY: eco4-sources
eco4-sources: $(ECO4_RTL_FILES) $(ECO4_BENCH) $(ECO4_SDC_FILES)

# SYNTHESIS
# The patched RTL of 1.4, with the script and settings of every version.
ECO4_SYNTH_DIR := $(ECO4_DIR)/synth
ECO4_SYNTH_NETLIST := $(ECO4_SYNTH_DIR)/expander.v

$(ECO4_SYNTH_NETLIST): tools/synth.tcl $(ECO4_RTL_FILES) $(ECO4_SDC_FILES)
	$(call synthesize,$(ECO4_SYNTH_DIR),$(ECO4_SDC),$(ECO4_RTL_FILES))

# FUNCTIONAL PATCH
# The endpoints whose function differs between the netlist of the patched RTL
# and the routed netlist of 1.3. Those that moving pins between existing nets
# mends, as in ECO 2 and ECO 3, are mended so; the finder leaves the others
# listed as without a metal-only patch and exits with 1, which is the only
# failure taken here. The new netlist's cones for the rest are then copied
# into the rewired netlist, as in ECO 1, whose check against a synthesized
# netlist the finder has already made. The scan outputs are left out, since
# the chains exist only in the layout.
ECO4_PATCH := $(ECO4_DIR)/patch/patch.tcl
ECO4_PATCHED_NETLIST := $(ECO4_DIR)/patch/patched.v
ECO4_REWIRE := $(ECO4_DIR)/patch/rewire.tcl
ECO4_REWIRED_NETLIST := $(ECO4_DIR)/patch/rewired.v

$(ECO4_REWIRE) $(ECO4_REWIRED_NETLIST) &: scripts/eco_rewire.py scripts/eco_cones.py $(ECO3_SYNTH_NETLIST) \
  $(ECO4_SYNTH_NETLIST) $(FLOW_DIR)/eco3.v $(FLOW_DIR)/eco3.def
	mkdir -p $(@D)
	status=0; python3 scripts/eco_rewire.py --old $(ECO3_SYNTH_NETLIST) --new $(ECO4_SYNTH_NETLIST) --layout $(FLOW_DIR)/eco3.v \
	  --def $(FLOW_DIR)/eco3.def --liberty $(LIBERTY_FILES) --skip-ports 'scan_out\[\d+\]' \
	  --tcl $(ECO4_REWIRE) --report $(@D)/rewire.json --netlist $(ECO4_REWIRED_NETLIST) > $(@D)/rewire.log 2>&1 || status=$$?; \
	  tail -n 12 $(@D)/rewire.log; test $$status = 0 -o $$status = 1
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	  sys.exit(0 if sorted(r["endpoints_wrong_after_patch"]) == sorted(r["endpoints_without_metal_patch"]) else \
	  "eco4: the rewiring left endpoints wrong that it counts as mended")' $(@D)/rewire.json

$(ECO4_PATCH) $(ECO4_PATCHED_NETLIST) &: scripts/eco_cones.py $(ECO4_REWIRED_NETLIST) $(ECO4_SYNTH_NETLIST)
	mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(ECO4_REWIRED_NETLIST) --new $(ECO4_SYNTH_NETLIST) --layout $(ECO4_REWIRED_NETLIST) \
	  --liberty $(LIBERTY_FILES) --skip-ports 'scan_out\[\d+\]' --prefix eco4 \
	  --tcl $(ECO4_PATCH) --report $(@D)/report.json --netlist $(ECO4_PATCHED_NETLIST) 2>&1 | tee $(@D)/patch.log

.PHONY: eco4-patch
eco4-patch: $(ECO4_PATCH)

# The routed netlist of 1.3 with the rewiring and the cones applied is proved
# equal to the netlist of the patched RTL before the database is edited.
$(ECO4_DIR)/patch/proved: $(ECO4_PATCH) $(ECO4_PATCHED_NETLIST) $(ECO4_SYNTH_NETLIST)
	rm -f $@
	$(MAKE) --no-print-directory eq-netlists-run EQ_NETLIST=$(ECO4_PATCHED_NETLIST) EQ_GOLDEN=$(ECO4_SYNTH_NETLIST)
	touch $@

# STAGE
# The patch on the routed database of 1.3, with placement, repair and global
# routes of the patch's cells alone; the detailed routes of the touched nets
# in the session in which every other net's wires are fixed and the trunks
# keep their rule spacing; the splice, fill, checks and the outputs.
ECO4_INPUTS := eco/eco4.tcl scripts/eco_wires.py $(BACKEND_COMMON) $(ECO4_SDC_FILES) $(ECO4_REWIRE) $(ECO4_PATCH) $(FLOW_DIR)/eco3_finish.stamp
ECO4_ROUTE_INPUTS := eco/eco_route.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/eco4.stamp
ECO4_FINISH_INPUTS := eco/eco4_finish.tcl scripts/eco_splice.py $(BACKEND_COMMON) \
  $(ECO4_SDC_FILES) $(FLOW_DIR)/eco4_route.stamp

$(FLOW_DIR)/eco4.stamp: $(ECO4_INPUTS)
$(FLOW_DIR)/eco4_route.stamp: $(ECO4_ROUTE_INPUTS)
$(FLOW_DIR)/eco4_finish.stamp: $(ECO4_FINISH_INPUTS)

$(FLOW_DIR)/10_eco4_unrouted.def $(FLOW_DIR)/10_eco4.guide $(FLOW_DIR)/10_eco4_rerouted.txt \
  $(FLOW_DIR)/10_eco4_removed.txt &: $(FLOW_DIR)/eco4.stamp | $(FLOW_DIR)/eco3.odb $(FLOW_DIR)/eco3.def \
  $(ECO4_DIR)/patch/proved
	$(BACKEND_ENV) SDC=$(ECO4_SDC) ECO_REWIRE=$(ECO4_REWIRE) ECO_PATCH=$(ECO4_PATCH) $(PNR) eco/eco4.tcl 2>&1 | tee $(FLOW_DIR)/logs/10_eco4.log
	python3 scripts/eco_wires.py --layout $(FLOW_DIR)/10_eco4_unwired.def --start $(FLOW_DIR)/eco3.def \
	  --touched $(FLOW_DIR)/10_eco4_rerouted.txt --output $(FLOW_DIR)/10_eco4_unrouted.def 2>&1 | tee -a $(FLOW_DIR)/logs/10_eco4.log

$(FLOW_DIR)/10_eco4_routed.def: $(FLOW_DIR)/eco4_route.stamp | $(FLOW_DIR)/10_eco4_unrouted.def
	$(call eco_route_passes,10_eco4,ECO_TRUNK_SPACING=1)

$(FLOW_DIR)/eco4.odb $(FLOW_DIR)/eco4.def $(FLOW_DIR)/eco4.v $(FLOW_DIR)/eco4.spef &: $(FLOW_DIR)/eco4_finish.stamp \
  | $(FLOW_DIR)/10_eco4_routed.def
	python3 scripts/eco_splice.py --patched $(FLOW_DIR)/10_eco4_unrouted.def --routed $(FLOW_DIR)/10_eco4_routed.def \
	  --nets $(FLOW_DIR)/10_eco4_rerouted.txt $(FLOW_DIR)/10_eco4_released.txt --output $(FLOW_DIR)/10_eco4_spliced.def \
	  2>&1 | tee $(FLOW_DIR)/logs/10_eco4_splice.log
	$(BACKEND_ENV) SDC=$(ECO4_SDC) $(PNR) eco/eco4_finish.tcl 2>&1 | tee $(FLOW_DIR)/logs/10_eco4_finish.log

.PHONY: eco4
eco4: $(FLOW_DIR)/eco4.gds

# FROZEN TABLE
# The sign-off configuration of 1.4 names every cell of 1.3 that the ECO
# removed. The table is written from the ECO stage's list, committed by make
# eco4-frozen-table-commit, and held equal to the built one by sign-off.
ECO4_FROZEN_TABLE := $(ECO4_DIR)/expander_eco4_frozen.toml
ECO4_FROZEN_REASON := the functional patch of ECO 4 left these cells of 1.3 without loads, and they were removed

.PHONY: eco4-frozen-table eco4-frozen-table-commit
eco4-frozen-table: $(ECO4_FROZEN_TABLE)
eco4-frozen-table-commit: $(ECO4_FROZEN_TABLE)
	cp $< signoff/expander_eco4_frozen.toml

$(ECO4_FROZEN_TABLE): scripts/frozen_table.py $(FLOW_DIR)/eco4.odb $(FLOW_DIR)/10_eco4_removed.txt $(FLOW_DIR)/eco3.def
	python3 scripts/frozen_table.py --removed $(FLOW_DIR)/10_eco4_removed.txt --start $(FLOW_DIR)/eco3.def \
	  --keep ports pins pin_order outline clock_tree placement --reason "$(ECO4_FROZEN_REASON)" \
	  --target eco4-frozen-table --output $@

# START DATABASE
# ECO 4 starts from the layout of 1.3, rebuilt by make from the 1.0 database
# and ECO 1 to ECO 3. Its DEF, and the netlist that the view script writes
# from it, must equal the SHA-256 sums of the 1.3 release notes.
ECO4_START_DIR := $(ECO4_DIR)/start

.PHONY: eco4-start-check
eco4-start-check: $(FLOW_DIR)/eco3.def flow/views.tcl
	mkdir -p $(ECO4_START_DIR)/views $(ECO4_START_DIR)/work
	$(BACKEND_ENV) VIEW_DIR=$(ECO4_START_DIR)/views VIEW_WORK=$(ECO4_START_DIR)/work LAYOUT=$(FLOW_DIR)/eco3.def \
	  $(PNR) flow/views.tcl > $(ECO4_START_DIR)/views.log 2>&1 || { tail -20 $(ECO4_START_DIR)/views.log; exit 1; }
	sha256sum -c eco/start_eco4.sha256

# PICTURE OF THE CHANGE
# The cells that the ECO added and the nets that it routed again, highlighted
# over the region that holds them.
ECO4_ADDED := $(FLOW_DIR)/eco4_added.txt

$(ECO4_ADDED): $(FLOW_DIR)/eco4.def $(FLOW_DIR)/eco3.def
	comm -13 <($(call def_components,$(FLOW_DIR)/eco3.def)) <($(call def_components,$<)) > $@

.PHONY: eco4-picture
eco4-picture: doc/images/eco4.png

doc/images/eco4.png: $(FLOW_DIR)/eco4.def $(ECO4_ADDED) $(FLOW_DIR)/10_eco4_rerouted.txt scripts/eco_image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< CELLS=$(ECO4_ADDED) NETS=$(FLOW_DIR)/10_eco4_rerouted.txt \
	  IMAGE=$(FLOW_DIR)/eco4_full.png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  $(OPENROAD) -gui -exit scripts/eco_image.tcl
	convert $(FLOW_DIR)/eco4_full.png -colors 32 $@
