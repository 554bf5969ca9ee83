eco2-signoff: whole sign-off of 1.2 with the record
====================================================

``make signoff SIGNOFF_ARGS=--record`` in the main tree on commit
``05da1cc``, on the layout of run eco2-layout, with the views and tester's
files rebuilt from it. The run took 106 minutes, the sign-off command's
part about 90 of them at 4 jobs.

.. code-block:: text

   PASS  rebuilt      24 of 24 items passed, 6 s
   PASS  frozen       7 of 7 items passed, 383 s
   PASS  lvs          7 of 7 items passed, 535 s
   PASS  slack        120 of 120 items passed, 2502 s
   PASS  equiv        6 of 6 items passed, 2700 s
   PASS  gatesim      24 of 24 items passed, 3898 s
   PASS  drc          3 of 3 items passed, 4066 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS expander_eco2: 31 passed; not applicable: antenna, levels, record

The frozen check found 0 changes in base layers, ports, pins, pin order,
outline, clock tree and placement against the 1.1 DEF. The goals give 0
cells added, removed, resized and moved and 2 nets rerouted (at most 3).
The planted faults were caught; this record first said 12, but
signoff/expander_eco2.toml has held 13 ``[[fault]]`` entries since it was
written (ff86366), and run release-1.2b reads ``faults 13 of 13 items
passed``. The excerpt above leaves out the faults line and this run's
report is no longer at hand, so its own count was not read again. Among
them, ``eco2_extest_open`` was caught by the bench case ``extest_reset`` and ``eco2_port_gate`` by the reset pattern on
the final netlist (``SVF FAIL wrapper_extest_reset``). The project's checks
that follow passed, each bad case failing as it should:

.. code-block:: text

   VT MIX PASS: SLVT 8.3 % of logic cells, limit 28 %
   SCAN SHIFT PASS: 24 chains, 541 cycles
   netlist: RESET UNKNOWN PASS: 9 control outputs known for 400 core cycles
   EXTEST PASS: 616 output and 233 input cells
   SVF PASS wrapper_extest_reset (3 s)
   check-svf-reset-bad: failed as expected: SVF FAIL rst_n_tied: 6 of 616 outputs differ at the capture with rst_n low, first launch_ready read 1, release_valid read 1, dispatch0_valid read 1

Slack before and after
----------------------

Worst slack in ps from sign-off, at SS and FF for each mode. The sign-off
report of 1.1 (run eco1-signoff2) is no longer on disk; its recorded worst
figures were setup +10.2 ps (func and mbist at SS) and hold +6.4 ps
(capture and extest at FF). Run eco2-layout compares both layouts mode by
mode with the flow's timer.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func, mbist
     - +7.9
     - +159.7
     - +31.5
     - +12.2
   * - shift
     - +523.3
     - +717.7
     - +31.5
     - +12.2
   * - capture
     - +523.3
     - +717.7
     - +17.1
     - +6.4
   * - extest
     - +529.5
     - +721.7
     - +17.1
     - +6.4

Not run here
------------

The release bars (run release-1.2). The record check is not applicable in
a run that renews the record.
