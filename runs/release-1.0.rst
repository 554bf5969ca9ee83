release-1.0: whole sign-off with the record, and the release run
=================================================================

Both runs are of commit ``11c2c56``, in clean clones, and read the layout of
backend-03. The clones rebuilt it from the committed scripts with ``make
signoff``: the DEF and the netlist came out bit for bit those of backend-03,
and the GDS differs only in the date fields of its headers. No layout change
was made for this release, so hold at FF stays at +8.2 ps.

signoff-1.0
-----------

A first ``make signoff SIGNOFF_ARGS="--release --record"`` rebuilt the layout,
the views and the tester's files in 22 minutes, then stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``. The project's own checks after it passed. The record
was then written by ``signoff run signoff/expander.toml -j 4 --record`` on
that build. Its first try failed the rebuilt check on the tester's files
(``6 files are committed and 7 built: scan_order.csv``), because the flop
order was written but not committed. With the flop order committed, the run
passed in 45 minutes 40 seconds::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      20 of 20 items passed
   PASS  slack        120 of 120 items passed
   PASS  electrical   31 of 31 items passed
   PASS  clocks       55 of 55 items passed
   PASS  mutants      2 of 2 items passed
           all pass 93.333 % (at least 85), 28 of 30 caught
           control pass 95 % (at least 70), 19 of 20 caught
   PASS  coverage     lines 99.553 %, branches 95.824 %
   PASS  goals        3 of 3 items passed
           die_area_um2 pass 25756 (at most 25757)
   PASS  faults       8 of 8 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS expander: 30 passed; not applicable: frozen, antenna, levels, record

The 20 recorded figures equal those of backend-03, so runs/signoff.csv did
not change.

.. list-table:: Planted faults (signoff-1.0)
   :header-rows: 1

   * - fault
     - planted
     - caught by
   * - ``late_done``
     - done bit up to 15 cycles late (RTL patch)
     - bench, ``test=workload``: record not released within the bound
   * - ``release_order``
     - store read one slot off the head (RTL patch)
     - bench, ``test=workload``: wrong release data for record 0
   * - ``reset_unknown``
     - dispatch output stage without reset (RTL patch)
     - ``make check-reset-unknown``: RESET UNKNOWN FAIL
   * - ``scan_chain_break``
     - flop 200 of chain 5 bypassed in the netlist
     - ``make check-scan-shift``: SCAN SHIFT FAIL
   * - ``wrapper_output_swap``
     - drivers of ``dispatch0_data[3]`` and ``[4]`` swapped in the netlist
     - ``make check-extest``: EXTEST FAIL
   * - ``slvt_share``
     - logic cells swapped to SLVT up to 30 % in the DEF
     - ``make check-vt-mix``: VT MIX FAIL
   * - ``pin_off_edge``
     - ``launch_valid`` moved to the middle of the die in the DEF
     - ``make check-floorplan-routed``: not on the top edge
   * - ``regfile_stuck``
     - bit 0 of every register file model reads 1 (model patch)
     - ``make check-bist``: BIST FAIL

release-1.0
-----------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone with an empty
build folder rebuilt the layout, the views and the tester's files, ran the
release sign-off and then the project's own checks, all passing, in 79
minutes 27 seconds::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      20 of 20 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    19 of 19 items passed
   PASS  power        5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        17 of 17 items passed
   PASS  routing      6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   31 of 31 items passed
   PASS  slack        120 of 120 items passed
   PASS  corners      20 of 20 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       55 of 55 items passed
   PASS  constrained  40 of 40 items passed
   PASS  sdc          49 of 49 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS expander: 31 passed; not applicable: frozen, antenna, levels

The record check compared the run's 22 main figures with runs/signoff.csv and
found all within 2 %: setup slack +63.0 ps, hold slack +8.2 ps, power
53.96 mW and cell area 9,304.9 µm² came out as recorded. The layout is the one
in doc/images/routed.png.

The checksums of the netlist, SPEF, DEF and GDS that this run built are in
the release notes.

What the release bars added
---------------------------

A trial release run of commit ``a22bfe4`` (before the views and the tester's
files were committed) on the built layout passed with the same checks as an
ordinary run. A release refuses ``--only`` and ``--record``, fails on an open
item of the pending lists, counts no extra bench, runs the faults marked for
releases and compares its figures with runs/signoff.csv. The project has no
pending rows, no extra bench and no release-only fault, so no check was added
that an ordinary run leaves out, and none failed.

Not run
-------

The ECO stage did not run: the routed layout has no violation for it to
mend.
