Release 1.1
===========

Version 1.1 of the expander is version 1.0 (commit ``11c2c56``) with
functional ECO 1. The routed database of 1.0 is rebuilt from the frozen
scripts and equals the 1.0 release notes' checksums (run eco1-start); ECO 1
is a script on that database (eco/eco1.tcl), and its RTL, bench and
constraint changes are patches in eco/ that make applies to copies. The
TAP's IDCODE is ``0x20001001`` (version 2), so a tester tells 1.1 from 1.0.

What changed
------------

.. list-table::
   :header-rows: 1

   * - erratum of 1.0
     - fixed in 1.1
     - covered by
   * - E1. A record left the slot table at its store read, so while
       ``release_ready`` was low a notice for a record in the release output
       stage counted as stray instead of excess.
     - The slot is cleared at the record's transfer on the release port,
       with the head pointer's slot.
     - bench run ``stall`` (case ``release_held``), fault
       ``eco1_clear_at_read``
   * - E2. ``launch_ready``, ``release_valid`` and ``dispatchK_valid``
       stayed high in the cycle in which ``rst_n`` fell and in the first
       cycle of a BIST run, so a transfer at the next edge was lost.
     - The three outputs are forced low while the functional core is in
       reset, ahead of the wrapper cells, and while ``rst_n`` is low, by a
       gate at each port behind the wrapper cells that external test holds
       open. The outputs fall within 329 to 412 ps of ``rst_n`` at SS and
       176 to 217 ps at FF, which meets the rule of a source within 250 ps
       of the edge at every corner (interface, Resets).
     - bench run ``resets`` (case ``reset_edge``), fault
       ``eco1_outputs_open``, sign-off's slack check on the bound in func
       and mbist (+10.2 ps at SS)
   * - IDCODE version 1
     - ``0x20001001``
     - bench run ``tap`` (case ``idcode``), fault ``eco1_idcode``, the
       BIST SVF played on the final netlist

E3, a fault of the reference model alone (``SLOT_LIMIT`` checked on bits
[8:0]), is fixed in the model, which is not part of the layout. The design
review's post-release section gives each failing case.

Verdict
-------

Version 1.1 is signed off. The release run from a clean clone of commit
``dea0284`` (run release-1.1b, ``make signoff SIGNOFF_ARGS=--release``)
gave ``SIGNOFF PASS expander_eco1: 32 passed; not applicable: antenna,
levels``, and the project's own checks passed on its netlist and layout.

The whole sign-off in the main tree (run eco1-signoff2, commit ``49c16c0``)
passed every check but goals, whose one miss was the pending row of the
rerouted-net goal, by then met: 3,851 cells added (at most 4,061), 2,922
removed (at most 2,959), 0 moved, 11,389 nets rerouted (at most 12,536).
The row was removed. The project's own checks passed on that layout:
scan shift through all 24 chains, the four-state reset on the RTL and the
netlist, BIST naming each of the 13 corrupted macros, external test, the
four tester SVF files played on the final netlist, the Vt mix and the
floorplan rules. Runs eco1-layout2 and release-1.1b give the report lines.

Earlier runs of 1.1 failed: eco1-signoff (the bound from ``rst_n`` matched
no path of the sign-off timer, the faults of 1.0 still read the 1.0
netlist, and the rerouted-net goal was missed at 12,847) and release-1.1
(the same goal, and a stale record). The first fix of E2 went through the
synchronizer's clear and missed its bound at SS by up to 345 ps; it was
replaced by the port gate.

Targets
-------

From run eco1-signoff2 (the release run's layout is the same, run
release-1.1b); the figure of 1.0 is in brackets. Paths through the SRAMs
and their power rest on typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.1 (1.0)
   * - groups a lane-cycle, cycles a launch
     - at least 8, at most 4
     - 8.0, 4.0 (same)
   * - setup slack, five modes, SS and FF
     - at least 0 at 800 MHz
     - +10.2 ps (+63.0 ps)
   * - hold slack, five modes, SS and FF
     - at least 0, +5 ps kept at FF
     - +6.4 ps (+8.2 ps)
   * - clock-pin slew at TT
     - at most 60 ps
     - 25.4 ps (25.3 ps)
   * - port registers from the mean clock arrival
     - 62.5 ps for the core clock
     - 21.5 ps (12.3 ps)
   * - static IR drop
     - 2.4 %
     - 1.56 % (1.56 %)
   * - SLVT share
     - at most 28 %
     - 8.3 % (5.5 %)
   * - die
     - at most 25,757 µm², 56 % utilization
     - 25,756 µm², 56.4 % (56.0 %)
   * - ECO size
     - at most 4,061 added, 2,959 removed, 0 moved, 12,536 nets rerouted
     - 3,851, 2,922, 0, 11,389
   * - handshake outputs after ``rst_n`` falls
     - low at the sink by the next edge
     - met at SS and FF (open at 1.0)
   * - DRC, LVS, planted faults
     - clean, every fault caught
     - clean, 11 of 11
   * - mutants, coverage
     - 26 of 30 and 14 of 20; 90 %
     - 28 of 30 and 19 of 20; 99.6 % lines, 95.8 % branches

Power at SS on the workload run is 54.25 mW (53.96 mW).

Hand-off files
--------------

The files of 1.0's hand-off are rebuilt from the layout of 1.1 and
committed under handoff/ in place of 1.0's: the abstract (unchanged), the
timing models at SS, TT and FF, the five mode SDCs (func and mbist now carry
the reset-to-output bound), the scan chains and boundary register
(unchanged, since the ECO adds no flop), the SVF files with the new IDCODE,
the BIST timing and the test-mode skew window. Sign-off of 1.1 holds them
equal to the rebuilt ones. 1.0's files stay at commit ``11c2c56``.

Built by make and not committed, with their SHA-256 from run eco1-signoff2
(the release run's copies are equal, run release-1.1b):

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - netlist, build/flow/views/expander.v (8,710,205 bytes)
     - ``1f1fd6366b3c14aae0c9df5d8120244af1d0e22738e9e969dd4bf5807b8a3ca3``
   * - parasitics, build/flow/views/expander.spef (110,297,834 bytes)
     - ``7d4e733e11b9371e14cc0cee6bdb49670a2c16e462e4e4554109577f49f7c9d5``
   * - layout, build/flow/signoff.def (113,282,831 bytes)
     - ``a734ab238c7ccc738c58e35e14bc39b3ff7a15346cddbc0de3b0c2ca4aa4fd7d``
   * - GDS, build/flow/signoff.gds (123,270,472 bytes)
     - ``630844bbf2d3356d473273cb646cbea465e67fa8e70dd52bbe93112ef4544773``

The GDS carries the time of its writing in its header, so its checksum
changes from one build to the next while its shapes do not.

Building 1.0 and 1.1
--------------------

``make signoff`` in this tree rebuilds the 1.0 database with the frozen
scripts, checks it against the 1.0 checksums, applies ECO 1, and signs off
1.1 with signoff/expander_eco1.toml. Version 1.0 itself, with its own
hand-off and sign-off configuration, is built by ``make signoff`` from a
checkout of commit ``11c2c56``.

Known limitations
-----------------

- The source of ``rst_n`` must assert it within 250 ps after a rising
  ``clk`` edge at the block's pins; a later fall may let a sink take a
  transfer at the first edge of the reset (interface, Resets).
- The SRAMs have typical-only timing views. Paths through them, their hold
  margin at FF and their share of power and IR drop are estimates.
- The timing models carry no on-chip derate. The read-back at a top was
  run on 1.0's views only.
- Hold at FF has +6.4 ps in capture and external test (+8.2 ps at 1.0).
- In the test modes, ``clk`` and ``apb_clk`` must come from one tester
  clock, with ``apb_clk`` at most 35 ps before and 80 ps after ``clk``. At
  1.0 it could be 45 ps before: on the ECO layout the hold of the APB read
  address into the core's read data at FF is 37.1 ps, against 46.8 ps at
  1.0, a fall whose cause was not traced.
- Mutants 7, 8 and 93 survive the bench, each argued to change no output
  (design review, H1).
- No ATPG was run, so stuck-at coverage is not known.
