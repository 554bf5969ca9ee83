release-1.2b: release sign-off of 1.2 from a clean clone
========================================================

Commit ``54c5bd8`` was cloned into an empty folder beside the main tree,
with its build folder linked to an empty directory, and ``make -j3 signoff
SIGNOFF_ARGS=--release`` ran there (3 hours on this machine, 04:22 to 07:21,
flow steps at 8 threads, beside the read-back of run views-03-readback and a
CI run). The first attempt, release-1.2 on ``4f4576c``, was ended by the
stop of its session before its verdict; this run replaces it. Commits after
``54c5bd8`` change documents, run records and the read-back's gap list
and top script, none of which the build or sign-off reads.

The build, from an empty folder:

- rebuilt the 1.0 database with the frozen scripts (final DEF at 05:00) and
  found its DEF and netlist equal to the 1.0 release notes
  (``sha256sum -c eco/start.sha256``: both OK);
- applied ECO 1 (``eco: 3841 cells added, 2922 removed, 0 resized, 0
  moved``) and found its DEF and netlist equal to the 1.1 release notes
  (``sha256sum -c eco/start_eco2.sha256``: both OK);
- applied ECO 2: ``eco2: 2 nets to route again: eco1_net_11, net13210``,
  with 0 cells added, removed, resized or moved;
- wrote the views and the tester's files, which sign-off's rebuilt check
  found equal to the committed ones.

The DEF, netlist, SPEF and the views' netlist and SPEF are bit for bit
those of the main tree's run eco2-signoff (SHA-256 ``f69f9aea...``,
``d28e0b83...``, ``37c03137...``, ``e594fd22...``, ``2caf8aad...``); the
GDS differs only by the time in its header, as in release-1.1b.

.. code-block:: text

   signoff 1.6d: expander_eco2 (block, asap7)
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      24 of 24 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  frozen       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    19 of 19 items passed
   PASS  bench        17 of 17 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   31 of 31 items passed
   PASS  slack        120 of 120 items passed
   PASS  corners      20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       55 of 55 items passed
   PASS  constrained  40 of 40 items passed
   PASS  sdc          49 of 49 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed
   PASS  faults       13 of 13 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS expander_eco2: 32 passed; not applicable: antenna, levels

The record check compares the run's figures with ``runs/signoff.csv``
(run eco2-signoff): setup +7.9 ps, hold +6.4 ps, 36 exceptions, the same
areas, power and wire length.

The project's own checks then ran on the clone's netlist and layout, and
``make signoff`` ended with status 0:

.. code-block:: text

   VT MIX PASS: SLVT 8.3 % of logic cells, limit 28 %
   SCAN SHIFT PASS: 24 chains, 541 cycles
   RTL: RESET UNKNOWN PASS: 9 control outputs known for 400 core cycles
   netlist: RESET UNKNOWN PASS: 9 control outputs known for 400 core cycles
   EXTEST PASS: 616 output and 233 input cells
   SVF PASS bist (7 s)
   SVF PASS wrapper_extest (2 s)
   SVF PASS wrapper_extest_reset (4 s)
   SVF PASS wrapper_functional (2 s)
   SVF PASS wrapper_intest (2 s)
   check_floorplan: 12860 checks passed, 0 failed; chains 413 to 414 flops

``make check-bist`` passed on good models and read each of the 13
corrupted macros' own fail bit over the TAP and APB. Each bad case
(``check-vt-mix-bad``, ``check-scan-shift-bad``, ``check-reset-unknown-bad``,
``check-bist-bad`` twice, ``check-extest-bad``, ``check-svf-bad`` three
times, ``check-svf-reset-bad`` three times, the floorplan's bad DEF and
``test-handoff-bad``) failed as it must.

Not run here: the read-back of the views (run views-03-readback, on the
main tree's views, which are equal to these) and the configuration of 1.1
on this tree (run eco1-tree-1.2).
