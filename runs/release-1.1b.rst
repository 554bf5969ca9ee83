release-1.1b: release sign-off of 1.1 from a clean clone
========================================================

Commit ``dea0284`` was cloned into an empty folder beside the main tree,
with its build folder linked to an empty directory, and ``make signoff
SIGNOFF_ARGS=--release`` ran there (88 minutes on this machine, flow steps at 8
threads, sign-off at ``-j 4``). The build rebuilt the 1.0 database with the
frozen scripts and found its DEF and netlist equal to the 1.0 release notes
(``sha256sum -c eco/start.sha256``: both OK), applied ECO 1 (3,851 cells
added, 2,922 removed, 0 moved, the same counts as run eco1-layout2), and
wrote the views and the tester's files, which sign-off's rebuilt check found
equal to the committed ones. The netlist, SPEF and DEF are bit for bit those
of the main tree's run eco1-signoff2 (SHA-256 ``1f1fd636...``,
``7d4e733e...``, ``a734ab23...``); the GDS differs only by the time in its
header.

.. code-block:: text

   signoff 1.6d: expander_eco1 (block, asap7)
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      21 of 21 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  frozen       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  crossings    19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   31 of 31 items passed
   PASS  slack        120 of 120 items passed
   PASS  corners      20 of 20 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       55 of 55 items passed
   PASS  constrained  40 of 40 items passed
   PASS  sdc          49 of 49 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS expander_eco1: 32 passed; not applicable: antenna, levels

The project's own checks then ran on the clone's netlist and layout, and
``make signoff`` ended with status 0:

.. code-block:: text

   VT MIX PASS: SLVT 8.3 % of logic cells, limit 28 %
   SCAN SHIFT PASS: 24 chains, 541 cycles
   RTL: RESET UNKNOWN PASS: 9 control outputs known for 400 core cycles
   netlist: RESET UNKNOWN PASS: 9 control outputs known for 400 core cycles
   EXTEST PASS: 616 output and 233 input cells
   SVF PASS bist (2 s)
   SVF PASS wrapper_extest (1 s)
   SVF PASS wrapper_functional (1 s)
   SVF PASS wrapper_intest (2 s)
   check_floorplan: 12860 checks passed, 0 failed; chains 413 to 414 flops

``make check-bist`` passed on good models and read each of the 13
corrupted macros' own fail bit over the TAP and APB. Each bad case
(``check-vt-mix-bad``, ``check-scan-shift-bad``, ``check-reset-unknown-bad``,
``check-bist-bad`` twice, ``check-extest-bad``, ``check-svf-bad`` three
times, the floorplan's bad DEF and ``test-handoff-bad``) failed as it must.

An earlier start of this run from a clone in /tmp was stopped after its
first 14 checks: with no locked limits beside that folder, sign-off could
not compare the lock (``N/A lock``), which a release should not accept.
