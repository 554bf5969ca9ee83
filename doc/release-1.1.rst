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
       reset, ahead of the wrapper cells. Closed for the BIST hold. For
       ``rst_n`` the outputs fall within 0.81 ns at SS and 0.43 ns at FF,
       which meets the rule of a source within 250 ps of the edge at FF
       only; at SS the chip must keep the ports idle in the cycle in which
       it asserts ``rst_n`` (interface, Resets).
     - bench run ``resets`` (case ``reset_edge``), fault
       ``eco1_outputs_open``, ``make check-reset-outputs`` (open at SS)
   * - IDCODE version 1
     - ``0x20001001``
     - bench run ``tap`` (case ``idcode``), fault ``eco1_idcode``, the
       BIST SVF played on the final netlist

E3, a fault of the reference model alone (``SLOT_LIMIT`` checked on bits
[8:0]), is fixed in the model, which is not part of the layout. The design
review's post-release section gives each failing case.

Verdict
-------

Version 1.1 is not signed off. The whole sign-off of 1.1 (run
eco1-signoff) passed 28 checks and failed three, of which two were faults of
the configuration, fixed since: the bound from ``rst_n`` to the outputs
matched no path of the sign-off timer, and the faults of 1.0 still read the
1.0 netlist and RTL. The third is the ECO's own goal on rerouted nets
(12,847 against 12,536), which stands in the pending list. The project's
own check of the ``rst_n`` path fails at SS (E2 above). Run eco1-layout
gives the lines of each report.

The release run from a clean clone of ``b9fa9fd`` (run release-1.1) gave
SIGNOFF FAIL with 30 checks passed: the open goal on rerouted nets failed,
and so did the record, whose figures for the number of exceptions and the
longest bound predate the fix of the reset-to-output bound (renewed since
by ``--only exceptions --record``, run eco1-record). All 11 planted
faults were caught. Its own checks failed only ``check-reset-outputs`` at
SS.

Hand-off files
--------------

The files of 1.0's hand-off are rebuilt from the layout of 1.1 and
committed under handoff/ in place of 1.0's: the abstract (unchanged), the
timing models at SS, TT and FF, the five mode SDCs (func and mbist now carry
the reset-to-output bound), the scan chains and boundary register
(unchanged, since the ECO adds no flop), the SVF files with the new IDCODE,
the BIST timing and the test-mode skew window. Sign-off of 1.1 holds them
equal to the rebuilt ones. 1.0's files stay at commit ``11c2c56``.

Built by make and not committed, with their SHA-256 from run eco1-signoff:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - netlist, build/flow/views/expander.v (8,720,625 bytes)
     - ``8777fed2bc9bd67f7fd4918c49f8b0a851bdd572f922e6f7617e02ad6b1d36b4``
   * - parasitics, build/flow/views/expander.spef (108,725,089 bytes)
     - ``abeec4a70909fc850e4e6082bb6021798ababf26928bb5acacf7921bd25e5c0e``
   * - layout, build/flow/signoff.def (113,725,211 bytes)
     - ``eb0500277833da6addb94629151949e8a29fb66fee473fee323b12be76dd919b``
   * - GDS, build/flow/signoff.gds (123,867,740 bytes)
     - ``b67077fd2d6c0997418bd5cbfe0982ff145519931b2bd3f9b6e9afb88f33dc75``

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

- E2 at SS: the handshake outputs fall up to 0.81 ns after ``rst_n``, so
  the chip must keep the ports idle in the cycle in which it asserts
  ``rst_n`` (interface, Resets). Closing it needs a change of structure.
- The ECO's goal on rerouted nets is missed (12,847 against 12,536).
- The SRAMs have typical-only timing views. Paths through them, their hold
  margin at FF and their share of power and IR drop are estimates.
- The timing models carry no on-chip derate. The read-back at a top was
  run on 1.0's views only.
- Hold at FF has +8.1 ps in capture and external test.
- In the test modes, ``clk`` and ``apb_clk`` must come from one tester
  clock, with ``apb_clk`` at most 45 ps before and 80 ps after ``clk``.
- Mutants 7, 8 and 93 survive the bench, each argued to change no output
  (design review, H1).
- No ATPG was run, so stuck-at coverage is not known.
