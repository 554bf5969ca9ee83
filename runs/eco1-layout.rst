eco1-layout: ECO 1 on the routed database of 1.0
================================================

ECO 1 carries the patched RTL of version 1.1 into the routed database of
1.0 (run eco1-start) without a new placement. Synthesis of the patched RTL
gives the new netlist. ``scripts/eco_cones.py`` compares it with the routed
netlist of 1.0 at every register, latch, clock gate, macro input and output
port, writes the edits as a Tcl script, and writes the edited netlist, which
the equivalence checker proves equal to the new netlist before the database
is touched. ``eco/eco1.tcl`` then applies the edits, places the new cells
with every cell of 1.0 locked, repairs only the new logic, routes the
touched nets again, fills, and writes the database, DEF, netlist, SPEF and
GDS. ``make`` runs it after the 1.0 database, from a clean checkout.

Functional patch
----------------

.. code-block:: text

   eco_cones: 41067 nets of the new netlist proved equal to layout nets in 42457 queries
   eco_cones: 507 endpoints differ in patterns, 275 more in proofs
   eco_cones: 12474 endpoints, 782 changed; 3004 cells copied, 245 inverters, 2959 cells removed, 10029 nets touched

The equivalence checker found the edited netlist equivalent to the new
netlist and exited with code 0.

The 782 changed endpoints are exactly those that the RTL change reaches:
the next state of ``in_flight``, ``done`` and ``pending`` of all 256 slots,
the six handshake outputs and the capture flops of their wrapper cells, and
two bits of the TAP's IDCODE capture. Every other endpoint was proved equal.
The new netlist's nets that were proved equal to a net of the layout are
read from that net, through an inverter where the two are complements, and
the rest of each changed cone is copied from the new netlist. The layout
cells that the patch leaves without loads are removed (2,959, each listed in
signoff/expander_eco1_frozen.toml).

ECO stage
---------

.. code-block:: text

   eco: 3249 cells from the patch
   eco: 28 inputs moved to a nearer member of their buffer tree
   eco: 3994 cells added, 2959 removed, 0 resized, 0 moved, 7817 nets to route again

Repair added 871 buffers, removed 126 of its own, and made 2,828 size and
Vt changes, all on new cells; no cell of 1.0 was sized or moved. Detailed routing of the 7,817
touched nets went from 677 violations to none in four passes, and the
antenna check found 0 net violations. The stage took 5 minutes 41 seconds
at 8 threads.

.. image:: ../doc/images/eco1.png
   :width: 480

The highlighted cells are those that the ECO added. Most sit in the slot
table between the store and the refcount banks, where the old logic was
removed; the rest are the output gates at the ports and the TAP capture.

What failed on the way
----------------------

- Random patterns alone marked only 506 of the 768 slot endpoints as
  changed. A slot's next state differs from 1.0 only in the few patterns in
  which one pointer names the slot and the controls agree, and 16,384
  uniform patterns often hold none. Patterns in which each bus counts from
  its own offset did no better (493), so every endpoint with equal patterns
  is now proved with an SMT solver.
- Proofs that cut at nets with equal patterns took a changed ``pending``
  endpoint for its old net, whose patterns were equal, and the patched
  netlist was wrong. Only pairs that are proved now stand for one another,
  in the order of the new netlist (SAT sweeping).
- The first sweep of dead cells ignored the patch's own loads, and the
  equivalence check refused the netlist because a net of the candidate
  had no driver.
- The port buffers of the layout are dont_touch, and the layout database
  refused the first rewire on that account, so the edit frees and restores
  them.
- With synthesis's buffer trees matched to one net of the layout, 539 new
  loads hung on one ``INVx1``: global routing stopped with an overflow of
  44,820, and setup at the global routes was -3,974 ps. The new netlist's
  buffers are now copied, and each new cell reads the member
  of a layout buffer tree whose driver is nearest. The overflow fell to
  1,273 and was routed away; setup was -2,058 ps before repair and +10.7 ps
  after it, at the global routes.
- The bench of 1.1 first had fifteen runs, and sign-off allows twelve
  (run eco1-bench).

Timing before and after
-----------------------

Sign-off's worst slack per mode and corner, before (run signoff-1.0, layout
of backend-03) and after (run eco1-signoff, the ECO layout), in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - 63.0 / 35.3
     - 368.0 / 282.3
     - 31.7 / 31.5
     - 12.0 / 12.3
   * - mbist
     - 63.0 / 35.3
     - 368.0 / 282.3
     - 31.7 / 31.5
     - 12.0 / 12.3
   * - shift
     - 1,802.7 / 583.8
     - 1,892.0 / 761.8
     - 31.7 / 31.5
     - 12.0 / 12.3
   * - capture
     - 1,802.7 / 583.8
     - 1,892.0 / 761.8
     - 21.2 / 20.9
     - 8.2 / 8.1
   * - extest
     - 1,802.7 / 583.6
     - 1,892.0 / 761.8
     - 21.2 / 20.9
     - 8.2 / 8.1

The functional setup margin fell from 63.0 to 35.3 ps on the new slot
logic, which now starts at ``release_ready`` (an input with a 560 ps
budget) where 1.0 started at the store grant. In the test modes ``rst_n``
is an input timed against the tester clock, and the new gate gives it a
path to the handshake outputs (4.0 ns in, 5.0 ns out, 0.38 ns inside), which
sets their setup margin. Hold at FF stays above +5 ps (+8.1 ps in capture
and external test).

The functional path from ``rst_n`` to the handshake outputs runs through the
synchronizer's clear. The sign-off timer does not follow clear arcs, and
the first whole run failed its exceptions check on the bound
(``set_max_delay ... match no path in any mode``). The bound now stands
outside the mode constraints, and ``make check-reset-outputs`` times it:

.. code-block:: text

   launch_ready     func_slow  delay   625.3 ps, required   340.0 ps, slack  -285.3 ps
   dispatch2_valid  func_slow  delay   810.4 ps, required   465.0 ps, slack  -345.4 ps
   launch_ready     func_fast  delay   314.9 ps, required   340.0 ps, slack    25.1 ps
   dispatch2_valid  func_fast  delay   425.9 ps, required   465.0 ps, slack    39.1 ps
   RESET OUTPUTS FAIL: 6 of 12 paths short of their bound or not found, worst slack -345.4 ps

The miss at SS is open, and the interface asks the chip to
keep the ports idle in the cycle in which it asserts ``rst_n``.

Sign-off
--------

The first whole run of 1.1 (run eco1-signoff) gave SIGNOFF FAIL with 28
checks passed. Besides the exceptions check above, it failed:

.. code-block:: text

   FAIL  goals        6 of 7 items passed
           fail nets_rerouted: 12847 (at most 12536)
   FAIL  faults       5 of 8 items passed
           error regfile_stuck: the command fails without the fault: ... BIST FAIL
           fail late_done: no item of bench went from pass to fail
           fail release_order: no item of bench went from pass to fail

The faults of 1.0 still named the 1.0 netlist, which the sign-off copy of
the project lacked, and patched the frozen RTL, which the bench of 1.1 no
longer reads. They now need the ECO netlist and remake the patched copies.
The three faults that undo each fix of ECO 1 were missing from the first
configuration and are entered. The goal on rerouted nets was set from the
patch's 10,029 nets with new pins, plus a quarter; the detailed router
also rewires neighbouring nets, and sign-off counts 12,847. The goal is not
loosened: the miss stands in tb/pending. The run wrote the record of 1.1
to runs/signoff.csv; the ECO layout did not change with the fixes (its DEF
has the same SHA-256).

After the fixes, a run of those checks alone (``--only
lock,rebuilt,faults,goals,exceptions``, run eco1-signoff-fix) passed
exceptions (3 of 3 items) and caught 10 of 11 faults. The fault
``release_order`` of 1.0 no longer applied on top of ECO 1
(``the fault's build failed, which is no catch``), so it is now written for
the patched copy; ``--only faults`` (run eco1-faults) then gave
``PASS  faults  11 of 11 items passed``. Goals need the other checks'
figures, so that run could not judge them.
