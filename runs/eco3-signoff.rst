eco3-signoff: whole sign-off of 1.3 in the main tree
====================================================

``make -j2 signoff`` in the main tree on commit ``29966fe`` (the hand-off
of 1.3 committed; later commits change documents and run records only),
17:52 to 19:00. The start checks of 1.0, 1.1 and 1.2 passed, the ECO 3
layout was that of run eco3-layout, and the views and tester's files were
those committed in ``29966fe``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      39 of 39 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 80 s
   PASS  placement    4 of 4 items passed, 83 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 173 s
   PASS  frozen       7 of 7 items passed, 286 s
   PASS  grid         7 of 7 items passed, 356 s
   PASS  lvs          7 of 7 items passed, 382 s
   PASS  crossings    19 of 19 items passed, 658 s
   PASS  coverage     3 of 3 items passed, 1433 s
   PASS  macros       11 of 11 items passed, 1558 s
   PASS  power        5 of 5 items passed, 1684 s
   PASS  parasitics   3 of 3 items passed, 1705 s
   PASS  electrical   31 of 31 items passed, 1706 s
   PASS  slack        120 of 120 items passed, 1712 s
   PASS  corners      20 of 20 items passed, 1712 s
   PASS  routing      6 of 6 items passed, 1744 s
   PASS  bench        17 of 17 items passed, 1817 s
   PASS  equiv        6 of 6 items passed, 1864 s
   PASS  ir           2 of 2 items passed, 1891 s
   PASS  rtl          7 of 7 items passed, 1901 s
   PASS  drc          3 of 3 items passed, 2387 s
   PASS  gatesim      24 of 24 items passed, 2395 s
   PASS  mutants      2 of 2 items passed, 2698 s
   PASS  exceptions   3 of 3 items passed, 3087 s
   PASS  clocks       55 of 55 items passed, 3088 s
   PASS  constrained  40 of 40 items passed, 3090 s
   PASS  sdc          49 of 49 items passed, 3091 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       15 of 15 items passed, 416 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL expander_eco3 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Every check passed but the record, which needs a row of expander_eco3 in
runs/signoff.csv; a second run with ``--record`` wrote it (below). The
figures line:

.. code-block:: text

   bench_groups_per_cycle=16 bench_lanes=2 bench_cycles=2928 bench_cycles_per_launch=4
   die_area_um2=25756 cell_area_um2=9404.5 power_mw=54.225 setup_slack_ns=0.007816
   hold_slack_ns=0.007801 groups_per_lane_cycle=8

The goals passed with 0 cells added, removed, resized and moved; the 15
planted faults were caught, among them ``eco3_inverted_bit`` by the bench
and ``trunk_neighbour`` by the trunk spacing check. The project's checks
that follow passed, each bad case failing as it should:

.. code-block:: text

   VT MIX PASS: SLVT 8.3 % of logic cells, limit 28 %
   SCAN SHIFT PASS: 24 chains, 541 cycles
   RTL: RESET UNKNOWN PASS: 9 control outputs known for 400 core cycles
   netlist: RESET UNKNOWN PASS: 9 control outputs known for 400 core cycles
   EXTEST PASS: 616 output and 233 input cells
   SVF PASS bist, wrapper_extest, wrapper_extest_reset, wrapper_functional, wrapper_intest
   check_floorplan: 12860 checks passed, 0 failed; chains 413 to 414 flops
   TRUNK SPACING PASS: nothing inside the rule spacing, taper 21.8 um
   check-trunk-spacing-bad: failed as expected: TRUNK SPACING FAIL: 5.162 um beside trunks (4 nets), taper 3.000 um beyond the reference (1 clock net)

BIST on the final netlist passed, and with each of the 13 macros corrupted
in turn its status named that macro (13 of 13 runs as expected); the bad
cases of ``check-bist-bad`` failed as they should.

Power's note that nets with a non-default rule were held to the LEF's
spacing, not the rule's, means that sign-off does not check the trunks'
rule spacing; the project's trunk spacing check does.

Record run
----------

``signoff run signoff/expander_eco3.toml -j 4 --record`` on the same build,
19:02 to 20:07, wrote the 20 figures of expander_eco3 to runs/signoff.csv:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       15 of 15 items passed, 484 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS expander_eco3: 31 passed; not applicable: antenna, levels, record

Figures of that run: ``nets_rerouted 692`` (at most 699: the 636 routed
again and the 56 trunks put back on their rule), 0 cells added, removed,
resized or moved, IR drop 1.56 % (9.8 mV), power 54.23 mW, clock slew
25.4 ps, clock skew 23.1 ps, port skew 13.6 ps, lines 99.6 % and branches
95.8 % covered, mutants 93.3 % and 95.0 % in control (28 of 30, 19 of 20;
survivors 7, 8 and 93 as before).

Not run
-------

The release bars (``--release``) from a clean clone.
