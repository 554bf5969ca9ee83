# PLANTED FAULTS
# Sign-off's faults check runs each target in a copy of the project and its
# build, then the own check that must fail on it. Each file is replaced, not
# written through, because the finished and sign-off layouts are links to one
# file.
.PHONY: fault-scan-chain fault-output-ports fault-slvt fault-pin-edge

# Chain 5 loses the flop at position 200.
fault-scan-chain: check-views
	python3 tests/gate/mutate.py break-chain --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --chain 5 --position 200 --output $(CHECK_NETLIST)

# Two dispatch data bits leave on each other's pins, which scan cannot see.
fault-output-ports:
	python3 tests/gate/mutate.py swap-ports --netlist $(CHECK_NETLIST) \
	  --ports 'dispatch0_data[3]' 'dispatch0_data[4]' --output $(CHECK_NETLIST)

# Logic cells go to SLVT until 30 % of them are, past the 28 % bar.
fault-slvt:
	python3 tests/gate/mutate.py swap-slvt --def $(CHECK_DEF) --share-pct 30 --output $(CHECK_DEF)

# launch_valid leaves the top edge for the middle of the die.
fault-pin-edge:
	python3 tests/gate/mutate.py move-pin --def $(FLOW_DIR)/signoff.def --pin launch_valid \
	  --output $(FLOW_DIR)/signoff.def

# ECO 1 UNDONE
# Each fix of ECO 1 is taken back in the patched RTL copy that the bench of
# 1.1 reads, and its bench case must fail.
# The release-order fault of 1.0 is written for the patched copy, since the
# ECO changes the lines around it.
.PHONY: fault-eco1-clear-at-read fault-eco1-outputs-open fault-eco1-idcode fault-eco1-release-order
fault-eco1-clear-at-read fault-eco1-outputs-open fault-eco1-idcode fault-eco1-release-order: fault-eco1-%: $(ECO_RTL_FILES)
	patch -p1 -d $(ECO_DIR) < tests/cases/faults/eco1_$(subst -,_,$*).patch

# ECO 2 UNDONE
# External test opens the port gates again in the patched RTL copy of 1.2,
# and the bench case extest_reset must fail.
.PHONY: fault-eco2-extest-open
fault-eco2-extest-open: $(ECO2_RTL_FILES)
	patch -p1 -d $(ECO2_DIR) < tests/cases/faults/eco2_extest_open.patch

# The port gates of the check netlist see rst_n stuck at 1, as the OR of 1.1
# left them in external test, and the reset pattern of the SVF check must
# fail.
.PHONY: fault-eco2-port-gate
fault-eco2-port-gate:
	python3 tests/gate/mutate.py tie-port-gate --netlist $(CHECK_NETLIST) --kit $(CELL_MODEL_DIR) \
	  --reset rst_n --ports $(SVF_HANDSHAKE_OUTPUTS) --output $(CHECK_NETLIST)

# ECO 1 UNDONE ON 1.2
# The faults of ECO 1 in the copy of 1.2 that its bench reads. The outputs
# fault takes both gates out, as on 1.1; its lines differ there by ECO 2.
.PHONY: fault-eco2-undo-clear-at-read fault-eco2-undo-idcode fault-eco2-undo-release-order fault-eco2-undo-outputs-open
fault-eco2-undo-clear-at-read fault-eco2-undo-idcode fault-eco2-undo-release-order: fault-eco2-undo-%: $(ECO2_RTL_FILES)
	patch -p1 -d $(ECO2_DIR) < tests/cases/faults/eco1_$(subst -,_,$*).patch

fault-eco2-undo-outputs-open: $(ECO2_RTL_FILES)
	patch -p1 -d $(ECO2_DIR) < tests/cases/faults/eco2_outputs_open.patch

# ECO 1 AND 2 UNDONE ON 1.3
# The bench faults of 1.2 in the copy of 1.3 that its bench reads, with the
# patches of 1.2, which apply there unchanged.
.PHONY: fault-eco3-undo-clear-at-read fault-eco3-undo-release-order fault-eco3-undo-idcode \
  fault-eco3-undo-outputs-open fault-eco3-extest-open fault-eco3-inverted-bit
fault-eco3-undo-clear-at-read fault-eco3-undo-release-order fault-eco3-undo-idcode: fault-eco3-undo-%: $(ECO3_RTL_FILES)
	patch -p1 -d $(ECO3_DIR) < tests/cases/faults/eco1_$(subst -,_,$*).patch

fault-eco3-undo-outputs-open: $(ECO3_RTL_FILES)
	patch -p1 -d $(ECO3_DIR) < tests/cases/faults/eco2_outputs_open.patch

fault-eco3-extest-open: $(ECO3_RTL_FILES)
	patch -p1 -d $(ECO3_DIR) < tests/cases/faults/eco2_extest_open.patch

# A register of the IDCODE path stored inverted without its reader moved:
# bit 28 takes bit 29 inverted while shifting, and the bench's pass-through
# words must fail.
fault-eco3-inverted-bit: $(ECO3_RTL_FILES)
	patch -p1 -d $(ECO3_DIR) < tests/cases/faults/eco3_inverted_bit.patch

# EARLIER FIXES UNDONE ON 1.4
# The bench faults of 1.3 in the copy of 1.4 that its bench reads, with the
# same patches, which apply there unchanged.
.PHONY: fault-eco4-undo-clear-at-read fault-eco4-undo-release-order fault-eco4-undo-idcode \
  fault-eco4-undo-outputs-open fault-eco4-extest-open fault-eco4-inverted-bit
fault-eco4-undo-clear-at-read fault-eco4-undo-release-order fault-eco4-undo-idcode: fault-eco4-undo-%: $(ECO4_RTL_FILES)
	patch -p1 -d $(ECO4_DIR) < tests/cases/faults/eco1_$(subst -,_,$*).patch

fault-eco4-undo-outputs-open: $(ECO4_RTL_FILES)
	patch -p1 -d $(ECO4_DIR) < tests/cases/faults/eco2_outputs_open.patch

fault-eco4-extest-open: $(ECO4_RTL_FILES)
	patch -p1 -d $(ECO4_DIR) < tests/cases/faults/eco2_extest_open.patch

fault-eco4-inverted-bit: $(ECO4_RTL_FILES)
	patch -p1 -d $(ECO4_DIR) < tests/cases/faults/eco3_inverted_bit.patch

# ECO 4 UNDONE
# Each mend of ECO 4 is taken back in the patched RTL copy of 1.4, and its
# bench case must fail. The hold edge has two mends, the discard count and
# the excess flags, and each is taken back alone.
.PHONY: fault-eco4-undo-write-wait fault-eco4-undo-stale-config fault-eco4-undo-hold-edge-discard \
  fault-eco4-undo-hold-edge-excess fault-eco4-undo-apb-ready
fault-eco4-undo-write-wait fault-eco4-undo-stale-config fault-eco4-undo-hold-edge-discard \
  fault-eco4-undo-hold-edge-excess fault-eco4-undo-apb-ready: fault-eco4-undo-%: $(ECO4_RTL_FILES)
	patch -p1 -d $(ECO4_DIR) < tests/cases/faults/eco4_undo_$(subst -,_,$*).patch

# The gate of apb_ready in the check netlist sees apb_rst_n stuck at 1, and
# the reset pattern of the SVF check must fail.
.PHONY: fault-eco4-apb-port-gate
fault-eco4-apb-port-gate:
	python3 tests/gate/mutate.py tie-port-gate --netlist $(CHECK_NETLIST) --kit $(CELL_MODEL_DIR) \
	  --reset apb_rst_n --ports apb_ready --output $(CHECK_NETLIST)
