eco4-signoff: whole sign-off of 1.4 in the main tree
====================================================

``make -j2 signoff`` in the main tree on commit ``f4e3e18`` (the hand-off
of 1.4 committed; later commits change documents, run records and the
bench patch only, see below), 05:40 to 06:50. The start checks of 1.0 to
1.3 passed, the ECO 4 layout was that of run eco4-layout, and the views and
tester's files were those committed in ``f4e3e18``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      40 of 40 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  placement    4 of 4 items passed, 74 s
   PASS  design       14 of 14 items passed, 173 s
   PASS  frozen       7 of 7 items passed, 236 s
   PASS  grid         7 of 7 items passed, 269 s
   PASS  lvs          7 of 7 items passed, 326 s
   PASS  crossings    19 of 19 items passed, 511 s
   PASS  rtl          7 of 7 items passed, 795 s
   PASS  bench        17 of 17 items passed, 1234 s
   PASS  coverage     3 of 3 items passed, 1414 s
   PASS  macros       11 of 11 items passed, 1509 s
   PASS  power        5 of 5 items passed, 1520 s
   PASS  routing      6 of 6 items passed, 1716 s
   PASS  parasitics   3 of 3 items passed, 1718 s
   PASS  electrical   31 of 31 items passed, 1720 s
   PASS  slack        120 of 120 items passed, 1725 s
   PASS  corners      20 of 20 items passed, 1725 s
   PASS  ir           2 of 2 items passed, 1786 s
   PASS  equiv        6 of 6 items passed, 2012 s
   PASS  gatesim      24 of 24 items passed, 2292 s
   PASS  drc          3 of 3 items passed, 2431 s
   PASS  mutants      2 of 2 items passed, 2776 s
   PASS  exceptions   3 of 3 items passed, 3110 s
   PASS  clocks       55 of 55 items passed, 3110 s
   PASS  constrained  40 of 40 items passed, 3112 s
   PASS  sdc          49 of 49 items passed, 3114 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       21 of 21 items passed, 649 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL expander_eco4 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Every check passed but the record, which needs a row of expander_eco4 in
runs/signoff.csv. The figures line:

.. code-block:: text

   bench_groups_per_cycle=16 bench_lanes=2 bench_cycles=2928 bench_cycles_per_launch=4
   die_area_um2=25756 cell_area_um2=9406.5 power_mw=54.227 setup_slack_ns=0.007125
   hold_slack_ns=0.00772 groups_per_lane_cycle=8

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (run eco3-signoff)
     - 1.4
   * - setup slack, worst of five modes at SS and FF
     - +7.8 ps, ``rst_n`` to ``launch_ready`` at SS
     - +7.1 ps, the same path
   * - hold slack, worst of five modes
     - +7.8 ps, capture and extest at FF
     - +7.7 ps, capture and extest at FF
   * - ``apb_rst_n`` to ``apb_ready``, bound 3,965 ps
     - no such path
     - 176 ps at SS, 85 ps at FF
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 692
     - 19, 8, 0, 0; 65 (goals 37, 8, 0, 0; 151)
   * - IR drop, power at SS
     - 1.56 %, 54.23 mW
     - 1.56 %, 54.23 mW
   * - clock-pin slew at TT, port skew
     - 25.4 ps, 13.6 ps
     - 25.4 ps, 13.6 ps
   * - mutants caught (all, control), lines and branches covered
     - 28 of 30, 19 of 20; 99.6 %, 95.8 %
     - 27 of 30, 19 of 20; 99.6 %, 95.8 %
   * - planted faults caught
     - 15 of 15
     - 20 of 20

The goals passed with 19 cells added (the 17 of the patch and 2 repair
buffers), 8 removed, none resized or moved, and 65 nets rerouted. The 20
planted faults were caught, among them the five ECO 4 mends taken back,
each by its bench case, and ``eco4_apb_port_gate`` by the SVF check's reset
pattern. The project's checks that follow passed, each bad case failing as
it should:

.. code-block:: text

   VT MIX PASS: SLVT 8.3 % of logic cells, limit 28 %
   SCAN SHIFT PASS: 24 chains, 541 cycles
   RTL: RESET UNKNOWN PASS: 9 control outputs known for 400 core cycles
   netlist: RESET UNKNOWN PASS: 9 control outputs known for 400 core cycles
   EXTEST PASS: 616 output and 233 input cells
   SVF PASS bist, wrapper_extest, wrapper_extest_reset, wrapper_functional, wrapper_intest
   check_floorplan: 12860 checks passed, 0 failed; chains 413 to 414 flops
   TRUNK SPACING PASS: nothing inside the rule spacing, taper 21.8 um
   check-svf-reset-bad: failed as expected: SVF FAIL rst_n_tied: 6 of 616 outputs differ at the capture with the resets low, first launch_ready read 1, release_valid read 1, dispatch0_valid read 1
   check-svf-reset-bad: failed as expected: SVF FAIL apb_rst_n_tied: 1 of 616 outputs differ at the capture with the resets low, first apb_ready read 1
   check-svf-reset-bad: failed as expected: SVF FAIL handshake_unloaded: 7 of 616 outputs differ from the loaded cells with the resets released, first launch_ready read 0, release_valid read 0, apb_ready read 0

BIST on the final netlist passed, and with each of the 13 macros corrupted
in turn its status named that macro (13 of 13 runs as expected).

Mutants
-------

Three mutants of the 30 survive, against two at 1.3; the draw depends on
the RTL's lines, which ECO 4 moved. Survivors 7 and 8 (index generator) and
93 (control, refcount bank 3's service order) are those argued in the design
review (H1). Survivor 27 is new: in ``refcount_slots.sv`` line 110, bit 4 of
one port's delta for slot 89 stuck at 0. It loses 16 groups of a merged
notice whose sum is 16 to 31, and no bench run sends such a sum to slot 89.
A bench case for it follows this run (see the README).

Record
------

A second run, ``make -j2 signoff SIGNOFF_ARGS=--record`` on the same tree
(a copy of the main tree at ``f4e3e18`` with the same build folder, so that
later edits of the working tree could not reach it), 06:52 to 08:10, wrote
the row of expander_eco4 to runs/signoff.csv with the same figures, and the
project's checks passed again:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       21 of 21 items passed, 589 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS expander_eco4: 31 passed; not applicable: antenna, levels, record
