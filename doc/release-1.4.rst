Release 1.4
===========

Version 1.4 of the expander is version 1.3 with the functional ECO 4 on its
routed database. Make rebuilds the 1.3 layout from the 1.0 database and
ECO 1 to ECO 3 and checks its DEF and netlist against the 1.3 release notes;
ECO 4 is a script on that database (eco/eco4.tcl). The RTL, bench and
constraint changes are patches in eco/ that make applies to the copies of
1.3.

What changed
------------

.. list-table::
   :header-rows: 1

   * - finding on 1.3
     - in 1.4
     - covered by
   * - K1. Records without packets held the intake's store write behind
       back-to-back generator reads, and ``launch_ready`` stayed low for 56
       cycles.
     - A generator read that a waiting write lost to is not followed by
       another in the next cycle, so a store write waits at most one cycle
       and a launch is taken at least every 4 cycles.
     - bench case ``launch_gaps``, fault ``eco4_write_wait``
   * - K2. A configuration written during a core reset was not used after
       it; launches went on under the older word for about 50 cycles.
     - A request already high as the core leaves reset does not mark its
       word loaded, and the APB domain sends the registers again before the
       core takes a launch.
     - bench case ``reset_config``, fault ``eco4_stale_config``
   * - K3. The notices at the ``clk`` edge that sets a BIST hold, and an
       excess notice at the edge before, were counted nowhere.
     - ``func_in_reset`` rises at the edge that sets the hold, so those
       notices count in ``ERR_DISCARDED``, and the excess flags are cleared
       by the core reset alone.
     - bench case ``hold_notices``, faults ``eco4_hold_edge_discard`` and
       ``eco4_hold_edge_excess``
   * - K4. An APB access completed at the first ``apb_clk`` edge of an APB
       reset.
     - ``apb_ready`` passes a gate on ``apb_rst_n`` at its port, bounded in
       func and mbist; external test's reset pattern holds ``apb_rst_n`` low
       too and checks the gate.
     - bench case ``apb_reset_ready``, faults ``eco4_apb_ready`` and
       ``eco4_apb_port_gate``, ``make check-svf-reset-bad``
   * - K5. Nine sentences of the documents were false or left a figure
       open.
     - Corrected against the RTL of 1.4.
     - documents

The design review's post-release section (version 1.4) gives each failing
case with its severity, and run eco4-bench shows each case failing on 1.3.

The patch
---------

The netlist of the patched RTL differs from the routed netlist of 1.3 at 9
endpoints. Four, the excess flags that now clear on the core reset alone,
are mended by moving 3 pins of 1.3 onto the core reset's buffer tree
(``scripts/eco_rewire.py``, as in ECO 2 and ECO 3). The cones of the other
five (``func_in_reset``, ``cfg_loaded``, ``cfg_needed``, the generator's read
request and the ``apb_ready`` port) copy 16 cells and an inverter and remove
8 cells (``scripts/eco_cones.py``, as in ECO 1). The patched netlist was
proved equal to the netlist of the patched RTL before the database was
edited. Repair added 2 buffers; 57 nets were routed again in one pass with
every other net's wires fixed and the clock trunks' spacing kept, with no
violation.

A first form of the RTL counted the hold-edge notice inside the discard
counter's logic. Its patch copied 987 cells into a crowded part of the die,
and its routing left over 15,000 violations. Moving that change onto
``func_in_reset`` and letting pin moves carry the excess flags brought the
patch to 17 cells.

For integration
---------------

- ``apb_ready`` now falls with ``apb_rst_n`` through a gate at the port, in
  every mode. In func and mbist the path is bounded to 8 ns less the output
  budget of ``apb_ready`` (4 ns) and the clock uncertainty.
- After a core reset the block may take one more configuration handshake
  before ``launch_ready`` rises, when a request was pending across the
  reset.
- ``RESET_STATUS[1]`` rises one core cycle earlier in a BIST run, at the
  edge that sets the hold.
- The views, SDCs and clock table are those of the 1.4 layout.

For test
--------

- External test holds ``apb_rst_n`` high, as it does ``rst_n``, except in
  the reset pattern, which now holds both low and expects ``apb_ready`` at
  0 with the six handshake outputs.
- The IDCODE stays ``0x20001001``.

Building 1.0 to 1.4
-------------------

``make signoff`` in this tree rebuilds the 1.0 database with the frozen
scripts and checks it against the 1.0 checksums, applies ECO 1, ECO 2 and
ECO 3 with their start checks, checks the 1.3 layout against the 1.3
checksums (eco/start_eco4.sha256), applies ECO 4 and signs off 1.4 with
signoff/expander_eco4.toml. In this session the build folder started empty,
and every start check matched. Versions 1.0 to 1.3 themselves, with their
own hand-off and sign-off configurations, are built by ``make signoff``
from checkouts of commits ``11c2c56``, ``dea0284``, ``54c5bd8`` and
``b1986ca``.

Verdict
-------

Version 1.4 is released. The release run (run release-1.4) cloned commit
``cbe278a`` beside the main tree into an empty build folder, rebuilt 1.0 to
1.3 with every start check matching, applied ECO 4 and passed every check
but the rebuilt check of the committed hand-off files, which were those of
an earlier build of the main tree. With those files renewed from the
release build (commit ``05dc1af``), the sign-off command on the same build
gave ``SIGNOFF PASS expander_eco4: 32 passed; not applicable: antenna,
levels`` with the release bars and the lock compared. The project's own
checks passed on its netlist and layout.

Targets
-------

From run release-1.4; the figure of 1.3 is in brackets. Paths through the
SRAMs and their power rest on typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.4 (1.3)
   * - groups a lane-cycle, cycles a launch
     - at least 8, at most 4
     - 8.0, 4.0 (same)
   * - groups a cycle
     - 32 with four lanes, two lanes accepted
     - 16 at ``LANES`` = 2 (same)
   * - setup slack, five modes, SS and FF
     - at least 0 at 800 MHz
     - +7.1 ps, ``rst_n`` to ``launch_ready`` at SS (+7.8 ps)
   * - hold slack, five modes, SS and FF
     - at least 0, +5 ps kept at FF
     - +7.7 ps (+7.8 ps)
   * - clock-pin slew at TT
     - at most 60 ps
     - 25.4 ps (same)
   * - static IR drop
     - 2.4 %
     - 1.56 % (same)
   * - SLVT share
     - at most 28 %
     - 8.3 % (same)
   * - die
     - at most 25,757 µm², 56 % utilization
     - 25,756 µm², 56.5 % (56.4 %)
   * - ECO size
     - at most 37 cells added, 8 removed, none resized or moved, 151 nets
       rerouted
     - 19, 8, 0, 0 and 64 nets
   * - clock trunk spacing (own check)
     - 0 µm inside the rule spacing, taper at most 1.0's 22.0 µm
     - 0 µm, 21.8 µm (same)
   * - DRC, LVS, planted faults
     - clean, every fault caught
     - clean, 20 of 20 (15 of 15)
   * - mutants, coverage
     - 26 of 30 and 14 of 20; 90 %
     - 28 of 30 and 19 of 20; 99.6 % lines, 95.8 % branches (same)

Power at SS on the workload run is 54.23 mW (same).

Hand-off files
--------------

handoff/views and handoff/test hold the files of 1.4, rebuilt from the ECO 4
layout and held equal to the built ones by sign-off: the abstract (as at
1.3), the timing models at SS, TT and FF from sign-off's parasitics, an SDC
for each mode and corner for a top that reads the models and one for each
mode for a top that reads the netlist, the clock table, the scan chains and
boundary register, the SVF files with the reset pattern, the BIST timing
and the test-mode clock sweep.

Built by make and not committed, with their SHA-256 from run release-1.4:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - netlist, build/flow/views/expander.v (8,711,435 bytes)
     - ``3d4a82a37603811dd4163774ac21b390f4983c06942b2420176563966a1246e9``
   * - parasitics, build/flow/views/expander.spef (139,552,739 bytes,
       sign-off's extraction)
     - ``6b2215f04d9d650c1d154093a3c1437326591c771f0bb3268dbd554af77665d8``
   * - layout, build/flow/signoff.def (113,486,160 bytes)
     - ``26d82a1856fe55e4e9a836990c1630d4a0163df0361b0545df6f86032d464605``
   * - GDS, build/flow/signoff.gds (123,577,182 bytes)
     - ``c5d2e322db80ff6140742836946cea894893589735334c823fefbdfb5e09b68e``

The GDS carries the time of its writing in its header, so its checksum
changes from one build to the next while its shapes do not.

Open
----

- The views of 1.4 fail the read-back at a top with 80 differences against
  the tolerance of 1.0 ps, 10 of them kinder by up to 1.9 ps at SS (run
  views-07-readback; integration notes, Read-back).
- The IDCODE stays version 2; per-mode test models, ATPG, crosstalk delay
  and the SRAMs' own corners are open as at 1.3.
