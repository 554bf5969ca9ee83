include = ["signoff/expander_eco4.limits.toml", "signoff/expander_eco4_frozen.toml"]
design = "eco/design_eco4.json"

[files]
synth = "build/eco4/synth/expander.v"
def = "build/flow/signoff.def"
gds = "build/flow/signoff.gds"

# LAYOUT OF 1.3
# A functional change in the base layers: the new cells fill free sites and
# every cell of 1.3 that stays keeps its master and place. The [frozen] table
# is in the included file, which make eco4-frozen-table writes with every
# cell that the patch left without loads and the ECO removed.

# SIZE OF THE ECO
# Set from the functional patch before the layout run. The rewiring moves 3
# pins of 1.3 onto the core reset's tree (4 nets), and the cones copy 16
# cells and an inverter from the netlist of 1.4, remove 8 cells of 1.3 and
# give 59 nets new pins. Repair may add up to 20 buffers and their nets. The
# routing session may free fixed nets beside a new cell's shut-in pins: up to
# four for each of the 17 new cells, an allowance chosen for a patch this
# small rather than taken from an earlier run. No cell of 1.3 moves or
# changes size.
[[goal]]
figure = "cells_added"
max = 37

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 151

# POWER
# Each bump feeds the M9 straps of its net under its 16 um pad, at points 4 um
# apart along each strap. VDD bumps lie on a 50 um grid from (25, 25) um, VSS bumps on the same
# grid from (50, 50) um. The points are those that the early IR analysis
# writes for this floorplan.
[power]
sources.VDD = [
  ["M9", 32.56, 19.0],
  ["M9", 32.56, 23.0],
  ["M9", 32.56, 27.0],
  ["M9", 32.56, 31.0],
  ["M9", 26.16, 19.0],
  ["M9", 26.16, 23.0],
  ["M9", 26.16, 27.0],
  ["M9", 26.16, 31.0],
  ["M9", 19.76, 19.0],
  ["M9", 19.76, 23.0],
  ["M9", 19.76, 27.0],
  ["M9", 19.76, 31.0],
  ["M9", 32.56, 69.0],
  ["M9", 32.56, 73.0],
  ["M9", 32.56, 77.0],
  ["M9", 32.56, 81.0],
  ["M9", 26.16, 69.0],
  ["M9", 26.16, 73.0],
  ["M9", 26.16, 77.0],
  ["M9", 26.16, 81.0],
  ["M9", 19.76, 69.0],
  ["M9", 19.76, 73.0],
  ["M9", 19.76, 77.0],
  ["M9", 19.76, 81.0],
  ["M9", 32.56, 119.0],
  ["M9", 32.56, 123.0],
  ["M9", 32.56, 127.0],
  ["M9", 26.16, 119.0],
  ["M9", 26.16, 123.0],
  ["M9", 26.16, 127.0],
  ["M9", 19.76, 119.0],
  ["M9", 19.76, 123.0],
  ["M9", 19.76, 127.0],
  ["M9", 77.36, 19.0],
  ["M9", 77.36, 23.0],
  ["M9", 77.36, 27.0],
  ["M9", 77.36, 31.0],
  ["M9", 70.96, 19.0],
  ["M9", 70.96, 23.0],
  ["M9", 70.96, 27.0],
  ["M9", 70.96, 31.0],
  ["M9", 77.36, 69.0],
  ["M9", 77.36, 73.0],
  ["M9", 77.36, 77.0],
  ["M9", 77.36, 81.0],
  ["M9", 70.96, 69.0],
  ["M9", 70.96, 73.0],
  ["M9", 70.96, 77.0],
  ["M9", 70.96, 81.0],
  ["M9", 77.36, 119.0],
  ["M9", 77.36, 123.0],
  ["M9", 77.36, 127.0],
  ["M9", 70.96, 119.0],
  ["M9", 70.96, 123.0],
  ["M9", 70.96, 127.0],
  ["M9", 128.56, 19.0],
  ["M9", 128.56, 23.0],
  ["M9", 128.56, 27.0],
  ["M9", 128.56, 31.0],
  ["M9", 122.16, 19.0],
  ["M9", 122.16, 23.0],
  ["M9", 122.16, 27.0],
  ["M9", 122.16, 31.0],
  ["M9", 128.56, 69.0],
  ["M9", 128.56, 73.0],
  ["M9", 128.56, 77.0],
  ["M9", 128.56, 81.0],
  ["M9", 122.16, 69.0],
  ["M9", 122.16, 73.0],
  ["M9", 122.16, 77.0],
  ["M9", 122.16, 81.0],
  ["M9", 128.56, 119.0],
  ["M9", 128.56, 123.0],
  ["M9", 128.56, 127.0],
  ["M9", 122.16, 119.0],
  ["M9", 122.16, 123.0],
  ["M9", 122.16, 127.0],
  ["M9", 179.76, 19.0],
  ["M9", 179.76, 23.0],
  ["M9", 179.76, 27.0],
  ["M9", 179.76, 31.0],
  ["M9", 173.36, 19.0],
  ["M9", 173.36, 23.0],
  ["M9", 173.36, 27.0],
  ["M9", 173.36, 31.0],
  ["M9", 179.76, 69.0],
  ["M9", 179.76, 73.0],
  ["M9", 179.76, 77.0],
  ["M9", 179.76, 81.0],
  ["M9", 173.36, 69.0],
  ["M9", 173.36, 73.0],
  ["M9", 173.36, 77.0],
  ["M9", 173.36, 81.0],
  ["M9", 179.76, 119.0],
  ["M9", 179.76, 123.0],
  ["M9", 179.76, 127.0],
  ["M9", 173.36, 119.0],
  ["M9", 173.36, 123.0],
  ["M9", 173.36, 127.0],
]
sources.VSS = [
  ["M9", 54.96, 44.0],
  ["M9", 54.96, 48.0],
  ["M9", 54.96, 52.0],
  ["M9", 54.96, 56.0],
  ["M9", 48.56, 44.0],
  ["M9", 48.56, 48.0],
  ["M9", 48.56, 52.0],
  ["M9", 48.56, 56.0],
  ["M9", 42.16, 44.0],
  ["M9", 42.16, 48.0],
  ["M9", 42.16, 52.0],
  ["M9", 42.16, 56.0],
  ["M9", 54.96, 94.0],
  ["M9", 54.96, 98.0],
  ["M9", 54.96, 102.0],
  ["M9", 54.96, 106.0],
  ["M9", 48.56, 94.0],
  ["M9", 48.56, 98.0],
  ["M9", 48.56, 102.0],
  ["M9", 48.56, 106.0],
  ["M9", 42.16, 94.0],
  ["M9", 42.16, 98.0],
  ["M9", 42.16, 102.0],
  ["M9", 42.16, 106.0],
  ["M9", 106.16, 44.0],
  ["M9", 106.16, 48.0],
  ["M9", 106.16, 52.0],
  ["M9", 106.16, 56.0],
  ["M9", 99.76, 44.0],
  ["M9", 99.76, 48.0],
  ["M9", 99.76, 52.0],
  ["M9", 99.76, 56.0],
  ["M9", 93.36, 44.0],
  ["M9", 93.36, 48.0],
  ["M9", 93.36, 52.0],
  ["M9", 93.36, 56.0],
  ["M9", 106.16, 94.0],
  ["M9", 106.16, 98.0],
  ["M9", 106.16, 102.0],
  ["M9", 106.16, 106.0],
  ["M9", 99.76, 94.0],
  ["M9", 99.76, 98.0],
  ["M9", 99.76, 102.0],
  ["M9", 99.76, 106.0],
  ["M9", 93.36, 94.0],
  ["M9", 93.36, 98.0],
  ["M9", 93.36, 102.0],
  ["M9", 93.36, 106.0],
  ["M9", 157.36, 44.0],
  ["M9", 157.36, 48.0],
  ["M9", 157.36, 52.0],
  ["M9", 157.36, 56.0],
  ["M9", 150.96, 44.0],
  ["M9", 150.96, 48.0],
  ["M9", 150.96, 52.0],
  ["M9", 150.96, 56.0],
  ["M9", 144.56, 44.0],
  ["M9", 144.56, 48.0],
  ["M9", 144.56, 52.0],
  ["M9", 144.56, 56.0],
  ["M9", 157.36, 94.0],
  ["M9", 157.36, 98.0],
  ["M9", 157.36, 102.0],
  ["M9", 157.36, 106.0],
  ["M9", 150.96, 94.0],
  ["M9", 150.96, 98.0],
  ["M9", 150.96, 102.0],
  ["M9", 150.96, 106.0],
  ["M9", 144.56, 94.0],
  ["M9", 144.56, 98.0],
  ["M9", 144.56, 102.0],
  ["M9", 144.56, 106.0],
]

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from apb_clk to clk flops; they hold the last apb_clk bit for half a cycle so that shift has no hold race between the two clocks"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco4/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco4/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco4/constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/eco4/constraints/mbist.sdc"]

[[mode]]
name = "extest"
sdc = ["build/eco4/constraints/extest.sdc"]

# MACROS
# Both SRAMs take the kit's LEF. Their Liberty is the kit's with the power
# tables removed (make macro-libs), so that power and IR count exactly the
# specified 5 mW and 3 mW for each instance.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
lib = "build/views/fakeram_256x128.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]
lib = "build/views/fakeregfile_64x64.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into 24 chains after placement; scan_en low selects the functional data"

# RESETS
# In the test modes scan_mode bypasses both synchronizers and the resets are
# timed against the tester clock, so these entries hold only in func and mbist.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first", "u_core_reset.second"]
modes = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer u_core_reset"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.first", "u_apb_reset.second"]
modes = ["func", "mbist"]
reason = "APB reset, asserted asynchronously and released through the two-flop reset synchronizer u_apb_reset"

# APB AND CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_apb.read_req"]
to = ["u_core_registers.u_cfg_req_sync.first", "u_core_registers.u_read_req_sync.first"]
reason = "configuration and read requests, each a level held until its acknowledge, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.cfg_ack", "u_core_registers.read_ack", "u_core_registers.cfg_needed", "core_in_reset", "func_in_reset"]
to = ["u_apb.u_cfg_ack_sync.first", "u_apb.u_read_ack_sync.first", "u_apb.u_cfg_needed_sync.first", "u_apb.u_in_reset_sync.first", "u_apb.u_held_sync.first"]
reason = "acknowledges and core status levels into two-flop synchronizers of the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_word"]
to = ["u_core_registers.cfg_*"]
reason = "configuration word, held in the APB domain from the request until its acknowledge, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.read_addr"]
to = ["u_core_registers.read_data"]
reason = "read address, held in the APB domain from the request until its acknowledge, used on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.read_data"]
to = ["u_apb.apb_rdata"]
reason = "read data, held in the core domain from the acknowledge until the request falls, loaded on the synchronized acknowledge"

# TAP AND CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start"]
to = ["u_bist.u_start_sync.first"]
reason = "BIST start level from an update of the TAP's BIST control register into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.running", "u_bist.done"]
to = ["u_tap.u_running_sync.first", "u_tap.u_done_sync.first"]
reason = "BIST running and done levels into two-flop synchronizers of the TAP domain"

[[crossing]]
scheme = "qualified"
from = ["u_bist.pass", "u_bist.fail"]
to = ["u_tap.dr_shift"]
reason = "BIST pass and fail bits, static once done is set, captured only while the synchronized done is high"

[[crossing]]
scheme = "static"
from = ["u_tap.wrapper_intest*", "u_tap.wrapper_extest*"]
reason = "wrapper mode, set by a TAP instruction before a test starts and held while it runs; each mode's SDC fixes it by case analysis"

# HAND-OFF FILES
# make views and make test-handoff write these from the sign-off layout, and
# make handoff-views and make handoff-test copy them into the repository.
[[rebuilt]]
committed = "handoff/views/expander.lef"
built = "build/flow/views/expander.lef"

[[rebuilt]]
committed = "handoff/views/expander_*.lib"
built = "build/flow/views/expander_*.lib"

[[rebuilt]]
committed = "handoff/views/expander_*.sdc"
built = "build/flow/views/expander_*.sdc"

[[rebuilt]]
committed = "handoff/views/expander_clocks.csv"
built = "build/flow/views/expander_clocks.csv"

[[rebuilt]]
committed = "handoff/test/*.csv"
built = "build/handoff/test/*.csv"

[[rebuilt]]
committed = "handoff/test/*.svf"
built = "build/handoff/test/*.svf"

[[rebuilt]]
committed = "signoff/expander_eco4_frozen.toml"
built = "build/eco4/expander_eco4_frozen.toml"

# FAULTS
# Each is planted in a copy of the project. The bench faults patch the RTL.
# The others damage the built netlist or layout (tests/faults.mk) and run the
# project's own check on it, which must pass on a clean copy and fail here.
[[fault]]
name = "late_done"
patch = "tests/cases/faults/late_done.patch"
build = "make eco4-sources"
fails = "bench"

[[fault]]
name = "release_order"
build = "make fault-eco4-undo-release-order"
fails = "bench"

[[fault]]
name = "reset_unknown"
patch = "tests/cases/faults/reset_unknown.patch"
build = "make eco4-sources"
command = "make check-reset-unknown"
says = "RESET UNKNOWN FAIL"
needs = ["build/flow/eco4.v", "build/flow/eco4.def"]

[[fault]]
name = "scan_chain_break"
build = "make fault-scan-chain"
command = "make check-scan-shift"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/eco4.v", "build/flow/eco4.def"]

[[fault]]
name = "wrapper_output_swap"
build = "make fault-output-ports"
command = "make check-extest"
says = "EXTEST FAIL"
needs = ["build/flow/eco4.v", "build/flow/eco4.def"]

[[fault]]
name = "slvt_share"
build = "make fault-slvt"
command = "make check-vt-mix"
says = "VT MIX FAIL"
needs = ["build/flow/eco4.v", "build/flow/eco4.def"]

[[fault]]
name = "pin_off_edge"
build = "make fault-pin-edge"
command = "make check-floorplan-routed"
says = "launch_valid: not on the top edge"
needs = ["build/flow/signoff.def"]

[[fault]]
name = "eco2_port_gate"
build = "make fault-eco2-port-gate"
command = "make check-svf"
says = "SVF FAIL wrapper_extest_reset"
needs = ["build/flow/eco4.v", "build/flow/eco4.def"]

[[fault]]
name = "regfile_stuck"
patch = "tests/cases/faults/regfile_stuck.patch"
command = "make check-bist"
says = "BIST FAIL"
needs = ["build/flow/eco4.v", "build/flow/eco4.def"]

# ECO 1 AND ECO 2 UNDONE
# Each fix is taken back in the patched RTL copy of 1.4 (tests/faults.mk),
# and its bench case must fail.
[[fault]]
name = "eco1_clear_at_read"
build = "make fault-eco4-undo-clear-at-read"
fails = "bench"

[[fault]]
name = "eco1_outputs_open"
build = "make fault-eco4-undo-outputs-open"
fails = "bench"

[[fault]]
name = "eco1_idcode"
build = "make fault-eco4-undo-idcode"
fails = "bench"

[[fault]]
name = "eco2_extest_open"
build = "make fault-eco4-extest-open"
fails = "bench"

# ECO 3
# A register of the IDCODE path stored inverted with its reader left in
# place, which the bench's pass-through words must catch, and a signal wire
# on the track beside a clock trunk, which the trunk spacing check must.
[[fault]]
name = "eco3_inverted_bit"
build = "make fault-eco4-inverted-bit"
fails = "bench"

[[fault]]
name = "trunk_neighbour"
build = "make fault-trunk-spacing"
command = "make check-trunk-spacing TRUNK_DEF=build/faults/trunk_spacing/layout.def"
says = "TRUNK SPACING FAIL"
needs = ["build/flow/eco4.def", "build/flow/final.def"]

# ECO 4 UNDONE
# Each mend of ECO 4 is taken back in the patched RTL copy of 1.4
# (tests/faults.mk), and the bench case written for it must fail.
[[fault]]
name = "eco4_write_wait"
build = "make fault-eco4-undo-write-wait"
fails = "bench"

[[fault]]
name = "eco4_stale_config"
build = "make fault-eco4-undo-stale-config"
fails = "bench"

[[fault]]
name = "eco4_hold_edge_discard"
build = "make fault-eco4-undo-hold-edge-discard"
fails = "bench"

[[fault]]
name = "eco4_hold_edge_excess"
build = "make fault-eco4-undo-hold-edge-excess"
fails = "bench"

[[fault]]
name = "eco4_apb_ready"
build = "make fault-eco4-undo-apb-ready"
fails = "bench"

# The gate of apb_ready with its apb_rst_n leg stuck at 1 in the check
# netlist, which the reset pattern of external test must catch.
[[fault]]
name = "eco4_apb_port_gate"
build = "make fault-eco4-apb-port-gate"
command = "make check-svf"
says = "SVF FAIL wrapper_extest_reset"
needs = ["build/flow/eco4.v", "build/flow/eco4.def"]
