Release 1.2
===========

Version 1.2 of the expander is version 1.1 (commit ``dea0284``) with the
metal-only ECO 2. Make rebuilds the 1.1 layout from the 1.0 database and
ECO 1 and checks its DEF and netlist against the 1.1 release notes (run
eco2-layout); ECO 2 is a script on that database (eco/eco2.tcl) that moves
one pin and routes two nets again. No cell, filler or tap changes, so the
base layers of 1.1 stand. Its RTL, bench and constraint changes are patches
in eco/ that make applies to the copies of 1.1.

What changed
------------

.. list-table::
   :header-rows: 1

   * - erratum of 1.1
     - fixed in 1.2
     - covered by
   * - F1. The rule for ``rst_n`` counted from the ``clk`` edge at the
       block's pins, which a reset register on a balanced tree cannot meet,
       and the views' bound from ``rst_n`` to the handshake outputs was
       344 ps kinder than sign-off's.
     - The rule counts from the mean clock arrival at the port registers,
       like every port budget: ``rst_n`` within 250 ps after it. The views
       shorten the bound by the arrival that they take off the output
       delays, so they give the block's own slack on these paths at the
       instance pins. The exceptions on ``rst_n`` into its synchronizer end
       at its clear pins.
     - runs eco2-reset-bounds and views-03-readback, sign-off's slack
       check
   * - F2. The clock insertion table of the integration notes was that of
       the first ECO layout.
     - ``make views`` writes ``handoff/views/expander_clocks.csv``, and the
       notes include it.
     - sign-off's rebuilt check
   * - F3. A stuck-at-1 on the ``rst_n`` leg of the port gates passed every
       production test, since external test held the gates open.
     - The gates take ``rst_n`` alone. In the layout the shared NOR2 that
       formed ``~(rst_n | wrapper_extest)`` takes the ``rst_n`` net on both
       inputs: one pin, two nets.
     - bench case ``extest_reset`` (run eco2-bench), the external-test reset
       pattern on the final netlist (run eco2-extest-pattern), faults
       ``eco2_extest_open`` and ``eco2_port_gate``

The design review's post-release section (version 1.2) gives each failing
case, and G1 to G5: ``make signoff`` now runs under ``-j``, the fall of the
test-mode clock window at 1.1 is traced to ECO 1's routing beside the clock
trunks (run eco2-g2-hold-trace), the models' derates and the read-back are
stated, ECO 2's patch is found at its patch points, and no file outside
tools/ names the tools.

IDCODE
------

The IDCODE stays ``0x20001001`` (version 2). Synthesis folds each bit's
capture value into the gate that loads it, and bit 28, the one bit that
version 3 changes, is loaded by an ``AO32`` whose next state at version 3
would need a third product term. The patch search found no rewiring of
existing cells for it (run eco2-layout), and the base of 1.0 has no spare
cells. A metal-programmable revision field (each bit from its own tie cell)
and spare cells are open items for the next base revision.

For integration
---------------

- ``rst_n`` must fall within 250 ps after the mean clock arrival at the
  block's port registers (the clock table gives it per corner), for example
  from a reset register on ``clk`` whose tree is balanced with the block's.
- The top must time the fall of ``rst_n`` from its register through the
  models' arcs to the sinks of the handshake outputs as a single-cycle
  path, and must never false-path it. The view SDCs of func and mbist hold
  the bound in the views' reference.
- The models' delay arcs carry no on-chip derate; their checks carry the
  block's. The top derates the delay arcs by 0.95 and 1.05 and leaves the
  checks as written (integration notes, On-chip variation).
- The views were read back at a top of two instances in all five modes at
  SS, TT and FF (run views-03-readback): every clocked port group agrees
  with flat timing of the 1.2 layout within +2.7 and -28.2 ps, and the
  ``rst_n`` bound to the outputs within -6.7 ps. The bounds of
  ``apb_rst_n`` and of the core reset synchronizer, ``scan_in`` in func and
  the test-mode gaps of the functional models fail as listed there and in
  the integration notes (Read-back).
- The models hold the release of ``rst_n`` by a hold check against ``clk``
  that sign-off leaves out; with a reset register not balanced to the
  block's insertion it reads -80 ps at FF. The integration notes give the
  rule (Clocks and resets).

For test
--------

- ``rst_n`` must be high in every external-test pattern but the reset
  pattern. With it low, the six handshake outputs read 0 whatever their
  cells hold.
- The reset pattern (``wrapper_extest_reset.svf`` with its load and output
  tables) loads every output cell with 1 with ``rst_n`` held low; the six
  handshake outputs must read 0 at the neighbour's capture and the other
  610 outputs 1.
- The test-mode clock window is unchanged from 1.1 (``apb_clk`` at most
  35 ps before and 80 ps after ``clk``).

Verdict
-------

Version 1.2 passes sign-off in the main tree: run eco2-signoff (commit
``05da1cc``, ``make signoff SIGNOFF_ARGS=--record``) gave ``SIGNOFF PASS
expander_eco2: 31 passed; not applicable: antenna, levels, record``, and the
project's own checks passed on its netlist and layout. The release run from
a clean clone of commit ``54c5bd8`` (run release-1.2b, ``make -j3 signoff
SIGNOFF_ARGS=--release``) rebuilt the three layouts from an empty build
folder, passed both start checks and ended in ``SIGNOFF PASS expander_eco2:
32 passed; not applicable: antenna, levels``, with the record and every
project check passing, so 1.2 is released. A first attempt (release-1.2, on
``4f4576c``) was ended by a session stop before its verdict.

Targets
-------

From run eco2-signoff (main tree, commit ``05da1cc``); the figure of 1.1
is in brackets. Paths through the SRAMs and their power rest on
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.2 (1.1)
   * - groups a lane-cycle, cycles a launch
     - at least 8, at most 4
     - 8.0, 4.0 (same)
   * - setup slack, five modes, SS and FF
     - at least 0 at 800 MHz
     - +7.9 ps, ``rst_n`` to ``launch_ready`` at SS (+10.2 ps)
   * - hold slack, five modes, SS and FF
     - at least 0, +5 ps kept at FF
     - +6.4 ps (+6.4 ps)
   * - clock-pin slew at TT
     - at most 60 ps
     - 25.4 ps (25.4 ps)
   * - port registers from the mean clock arrival
     - 62.5 ps for the core clock
     - 21.5 ps (21.5 ps)
   * - static IR drop
     - 2.4 %
     - 1.56 % (1.56 %)
   * - SLVT share
     - at most 28 %
     - 8.3 % (8.3 %)
   * - die
     - at most 25,757 µm², 56 % utilization
     - 25,756 µm², 56.4 % (same)
   * - ECO size
     - no cell changed, at most 3 nets rerouted
     - 0 cells, 2 nets; base layers of 1.1 kept
   * - DRC, LVS, planted faults
     - clean, every fault caught
     - clean, 13 of 13 (11 of 11), run release-1.2b
   * - mutants, coverage
     - 26 of 30 and 14 of 20; 90 %
     - 28 of 30 and 19 of 20; 99.6 % lines, 95.8 % branches (same)

Power at SS on the workload run is 54.25 mW (54.25 mW).

Hand-off files
--------------

handoff/views and handoff/test hold the files of 1.2, rebuilt from the ECO 2
layout and held equal to the built ones by sign-off: the abstract (as at
1.1), the timing models at SS, TT and FF, the five mode SDCs, the clock
table, the scan chains and boundary register (as at 1.1), the SVF files
with the new reset pattern and its two tables, the BIST timing and the
test-mode skew window.

Built by make and not committed, with their SHA-256 from run eco2-signoff:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - netlist, build/flow/views/expander.v (8,710,202 bytes)
     - ``e594fd222b0cdf10a9ecb82768390a5e940b0184c66a34dcec25d3c609dbb24a``
   * - parasitics, build/flow/views/expander.spef (110,297,887 bytes)
     - ``2caf8aad292d9528d992083f412c77b7fc6407fc21ee14c4a5caeccfa3efe23e``
   * - layout, build/flow/signoff.def (113,281,990 bytes)
     - ``f69f9aead9681ec81ad87542742a110eb8ced169c0229fe97a4b034836e038e1``
   * - GDS, build/flow/signoff.gds (123,269,226 bytes)
     - ``0868122a8e5f37dd944e5d9600abe22dae78108541272908af4a1ef51ce937ad``

The GDS carries the time of its writing in its header, so its checksum
changes from one build to the next while its shapes do not.

Building 1.0, 1.1 and 1.2
-------------------------

``make signoff`` in this tree rebuilds the 1.0 database with the frozen
scripts and checks it against the 1.0 checksums, applies ECO 1, checks the
result against the 1.1 checksums, applies ECO 2 and signs off 1.2 with
signoff/expander_eco2.toml. Versions 1.0 and 1.1 themselves, with their own
hand-off and sign-off configurations, are built by ``make signoff`` from
checkouts of commits ``11c2c56`` and ``dea0284``.

Run on the 1.2 tree (``signoff run signoff/expander_eco1.toml --only
lock,design,rebuilt,equiv,frozen,goals``, run eco1-tree-1.2 on commit
``4f4576c``), the configuration of 1.1 passes lock, design, rebuilt and
frozen. Its equivalence check fails on the six handshake outputs, which ECO
2 changes, and on the capture flops of the ``launch_ready`` and
``release_valid`` output wrapper cells, whose RTL ECO 2 does not change;
why the checker reports those two was not traced (the checks of 1.2,
``equiv`` against the new netlist and ``rtl`` against the RTL, pass on
them). A reading of the netlists found the fan-in cone of
``u_wrap_launch_out.g_cell[0].u_cell.capture`` in 1.2, back to registers
and ports, gate for gate that of 1.1, and the two synthesized netlists'
functions for it equal (``launch_ready`` and the BIST hold with the
functional reset, written once as OA222 and once as AO222 of the same
terms), so the report does not come from a change of that register's logic. Its goals cannot be judged without the checks that were left out.

.. code-block:: text

   fail outputs: 6 of 617 outputs differ from the synthesised netlist: dispatch0_valid, dispatch1_valid, dispatch2_valid, dispatch3_valid, launch_ready and 1 more
   fail registers: 2 of 9989 registers' next states differ from the synthesised netlist: u_wrap_release_out.g_cell[0].u_cell.capture, u_wrap_launch_out.g_cell[0].u_cell.capture
   SIGNOFF FAIL expander_eco1 (not signed off): 4 passed; failed: equiv, goals

Known limitations
-----------------

- The SRAMs have typical-only timing views. Paths through them, their hold
  margin at FF and their share of power and IR drop are estimates.
- Hold at FF has +6.4 ps in capture and external test (+8.2 ps at 1.0).
- The test-mode window fell at 1.1 because ECO 1's routing session held the
  clock trunks without their double spacing; the 1.1 layout is kept, and the
  next ECO's routing session should hold the trunks at their rule's spacing.
- Mutants 7, 8 and 93 survive the bench, each argued to change no output
  (design review, H1).
- No ATPG was run, so stuck-at coverage is not known.
- The bench's ``extest_reset`` case loads the output cells by capture, not
  through the scan chains, which the RTL does not have; the tester's reset
  pattern is played on the final netlist only.
- The IDCODE keeps version 2, so a tester cannot tell 1.2 from 1.1 by it.
