# SOURCES OF 1.1
# The frozen sources build 1.0. The RTL, bench and constraint changes of the
# ECO are patches, applied here to copies.
ECO_PATCHES := eco/eco1_rtl.patch eco/eco1_constraints.patch $(wildcard eco/eco1_bench.patch)

$(ECO_RTL_FILES) $(ECO_BENCH) $(ECO_SDC_FILES) &: $(RTL_FILES) tb/expander_tb.sv $(SDC_FILES) $(ECO_PATCHES)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/constraints
	mkdir -p $(ECO_DIR)
	cp -r rtl tb constraints $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR) < $$patch; done

.PHONY: eco-sources
eco-sources: $(ECO_RTL_FILES) $(ECO_BENCH) $(ECO_SDC_FILES)

# FUNCTIONAL PATCH
# The endpoints whose function differs between the patched RTL's netlist and
# the routed netlist of 1.0, and the new netlist's cones for them, as edits of
# the routed database. The scan outputs are left out, since the chains exist
# only in the layout. The patched netlist is written beside the patch.
ECO_PATCHED_NETLIST := $(ECO_DIR)/patch/patched.v

$(ECO_PATCH) $(ECO_PATCHED_NETLIST) &: scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(FLOW_DIR)/final.v
	mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --layout $(FLOW_DIR)/final.v \
	  --liberty $(LIBERTY_FILES) --skip-ports 'scan_out\[\d+\]' \
	  --tcl $(ECO_PATCH) --report $(@D)/report.json --netlist $(ECO_PATCHED_NETLIST) 2>&1 | tee $(@D)/patch.log

.PHONY: eco-patch
eco-patch: $(ECO_PATCH)

# The routed netlist of 1.0 with the patch applied is proved equal to the
# netlist of the patched RTL before the database is edited.
$(ECO_DIR)/patch/proved: $(ECO_PATCH) $(ECO_PATCHED_NETLIST) $(ECO_SYNTH_NETLIST)
	rm -f $@
	$(MAKE) --no-print-directory eq-netlists-run EQ_NETLIST=$(ECO_PATCHED_NETLIST) EQ_GOLDEN=$(ECO_SYNTH_NETLIST)
	touch $@

# FROZEN TABLE
# The sign-off configuration of 1.1 names every cell of 1.0 that the ECO
# removed. The table is written from the ECO stage's list, committed by make
# frozen-table, and held equal to the built one by sign-off.
ECO_FROZEN_TABLE := $(ECO_DIR)/expander_eco1_frozen.toml
ECO_FROZEN_REASON := the functional patch of ECO 1 left these cells of 1.0 without loads, and they were removed

.PHONY: eco-frozen-table frozen-table
eco-frozen-table: $(ECO_FROZEN_TABLE)
frozen-table: $(ECO_FROZEN_TABLE)
	cp $< signoff/expander_eco1_frozen.toml

$(ECO_FROZEN_TABLE): scripts/frozen_table.py $(FLOW_DIR)/eco.odb $(FLOW_DIR)/7_eco_removed.txt $(FLOW_DIR)/final.def
	python3 scripts/frozen_table.py --removed $(FLOW_DIR)/7_eco_removed.txt --start $(FLOW_DIR)/final.def \
	  --keep ports pins pin_order outline clock_tree placement --reason "$(ECO_FROZEN_REASON)" --output $@

signoff: $(ECO_FROZEN_TABLE)

# PICTURE OF THE CHANGE
# The cells that the ECO added, highlighted over the region that holds them.
# Highlighting needs the viewer's GUI mode, run off screen.
ECO_ADDED := $(FLOW_DIR)/eco_added.txt
def_components = sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $(1) | awk '$$1 == "-" && $$3 !~ /^FILLER/ {print $$2}' | sort

$(ECO_ADDED): $(FLOW_DIR)/eco.def
	comm -13 <($(call def_components,$(FLOW_DIR)/final.def)) <($(call def_components,$<)) > $@

.PHONY: eco-picture
eco-picture: doc/images/eco1.png

doc/images/eco1.png: $(FLOW_DIR)/eco.def $(ECO_ADDED) scripts/eco_image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< CELLS=$(ECO_ADDED) IMAGE=$(FLOW_DIR)/eco1_full.png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  $(OPENROAD) -gui -exit scripts/eco_image.tcl
	convert $(FLOW_DIR)/eco1_full.png -colors 32 $@

# START DATABASE
# The ECO starts from the routed database of 1.0, rebuilt by the frozen
# scripts. Its DEF, and the netlist that the view script writes from it, must
# equal the SHA-256 sums of the 1.0 release notes.
ECO_START_DIR := $(ECO_DIR)/start

.PHONY: eco-start-check
eco-start-check: $(FLOW_DIR)/final.def flow/views.tcl
	mkdir -p $(ECO_START_DIR)/views $(ECO_START_DIR)/work
	$(BACKEND_ENV) VIEW_DIR=$(ECO_START_DIR)/views VIEW_WORK=$(ECO_START_DIR)/work LAYOUT=$(FLOW_DIR)/final.def \
	  $(PNR) flow/views.tcl > $(ECO_START_DIR)/views.log 2>&1 || { tail -20 $(ECO_START_DIR)/views.log; exit 1; }
	sha256sum -c eco/start.sha256

signoff: eco-start-check
