# LAYOUT THROUGH PLACEMENT
FLOW_DIR := build/flow
FLOW_THREADS := 8
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC := constraints/func.sdc
FLOW_SETTINGS := flow/settings.tcl
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) THREADS=$(FLOW_THREADS) NETLIST=$(FLOW_NETLIST) SDC=$(FLOW_SDC)
OPENROAD ?= openroad
# Cells under a pixel are not drawn, so the picture is at least 800 px wide.
IMAGE_WIDTH := 800

FLOORPLAN_INPUTS := flow/floorplan.tcl flow/checks.tcl flow/scan_swap.tcl $(FLOW_SETTINGS) $(FLOW_NETLIST) $(SDC_FILES)
PDN_INPUTS := flow/pdn.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/floorplan.stamp
PLACE_INPUTS := flow/place.tcl flow/checks.tcl flow/scan_stitch.tcl $(FLOW_SETTINGS) $(SDC_FILES) $(FLOW_DIR)/pdn.stamp
IR_INPUTS := flow/ir_early.tcl flow/checks.tcl $(FLOW_SETTINGS) signoff/expander.limits.toml $(SDC_FILES) \
  $(FLOW_DIR)/pdn.stamp

.PHONY: floorplan pdn place ir-early scan-chains check-floorplan check-floorplan-routed check-floorplan-bad picture \
  flow-clean FORCE
floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb
ir-early: $(FLOW_DIR)/ir/ir_early.txt
scan-chains: $(FLOW_DIR)/scan_chains.json
picture: doc/images/placed.png

# STAMPS
# A stage is redone when the content of its inputs changes, not their dates.
# Its stamp holds the hashes of its scripts, its other inputs and the stamp of
# the stage before, and is rewritten only when that content differs.
$(FLOW_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/floorplan.stamp: $(FLOORPLAN_INPUTS)
$(FLOW_DIR)/pdn.stamp: $(PDN_INPUTS)
$(FLOW_DIR)/place.stamp: $(PLACE_INPUTS)
$(FLOW_DIR)/ir.stamp: $(IR_INPUTS)

# STAGES
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(FLOW_ENV) $(PNR) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/1_floorplan.log

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/pdn.stamp | $(FLOW_DIR)/1_floorplan.odb
	$(FLOW_ENV) $(PNR) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_pdn.log

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v &: $(FLOW_DIR)/place.stamp | $(FLOW_DIR)/2_pdn.odb
	$(FLOW_ENV) $(PNR) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_place.log

$(FLOW_DIR)/ir/ir_early.txt: $(FLOW_DIR)/ir.stamp scripts/ir_map.py | $(FLOW_DIR)/2_pdn.odb
	mkdir -p $(@D)
	$(FLOW_ENV) $(PNR) flow/ir_early.tcl 2>&1 | tee $(FLOW_DIR)/logs/ir_early.log
	for net in VDD VSS; do \
	  python3 scripts/ir_map.py $(@D)/$$net.voltage.csv $(@D)/$$net.png --net $$net --summary $@; \
	done

# HAND-OFF AND CHECKS
# The chain description is traced from the placed DEF, so it also covers the
# buffers that repair put into the chains.
$(FLOW_DIR)/scan_chains.json: $(FLOW_DIR)/3_place.def scripts/scan_chains.py $(FLOW_SETTINGS)
	python3 scripts/scan_chains.py --def $< --settings $(FLOW_SETTINGS) --output $@

check-floorplan: $(FLOW_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $< --settings $(FLOW_SETTINGS)

# The same rules on the layout that sign-off reads, read as it is.
check-floorplan-routed:
	test -f $(FLOW_DIR)/signoff.def || { echo "$(FLOW_DIR)/signoff.def not found"; exit 1; }
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/signoff.def --settings $(FLOW_SETTINGS)

# The bad case must fail on its violations (exit 1), not on unreadable input.
check-floorplan-bad:
	status=0; python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings $(FLOW_SETTINGS) || status=$$?; \
	  test $$status -eq 1 || { echo "check-floorplan-bad: exit $$status, expected 1"; exit 1; }

doc/images/placed.png: $(FLOW_DIR)/3_place.def scripts/layout_image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH) $(OPENROAD) -exit scripts/layout_image.tcl

flow-clean:
	rm -rf $(FLOW_DIR)
