eco4-bench: bench cases for the four interface defects of 1.3
==============================================================

Simulation of the RTL of 1.3 showed four cases in which the block breaks a
rule of the interface notes or of the plan:

- D1: a run of records that send no packets holds the intake's store write
  behind back-to-back generator reads, and ``launch_ready`` stays low for
  about 56 cycles.
- D2: a configuration written during a core reset is not used after it,
  because the core takes the word of a request raised during the reset.
- D3: the notices at the ``clk`` edge that sets a BIST hold are counted in no
  counter.
- D4: ``apb_ready`` is still high at the first ``apb_clk`` edge of an APB
  reset.

The bench patch ``eco/eco4_bench.patch`` adds one case for each, at the end
of an existing run, since sign-off allows twelve runs and the bench has
twelve. The RTL of ECO 4 (``eco/eco4_rtl.patch``) mends all four. The
results below were first taken on its first form (commit e593245), which
counted the notice at the hold edge in the discard counter's own logic, and
taken again on its final form (commit ce6c343), which does it through
``func_in_reset``: the twelve runs pass there and each of the five faults
fails its case.

.. list-table::
   :header-rows: 1

   * - defect
     - case
     - run
     - what it checks
   * - D1
     - ``launch_gaps``
     - ``launch_rate``
     - Every dispatch port stalled, 40 records of 16 packets, then 60
       records with a descriptor error (and in two more phases 60 empty
       grids and 60 group-limit errors), then records of 8 x 1 x 1 with
       ``launch_valid`` held high. No run of 4 or more edges without a
       launch while launches are allowed.
   * - D2
     - ``reset_config``
     - ``resets``
     - ``CONTROL.enable`` written 0, and in a second pass the group limit
       written 0, during an 80-cycle core reset. No launch after the reset
       with enable 0, and every record a group-limit error with limit 0.
       The bench's model of the word in force takes the registers' values
       as the reset ends.
   * - D3
     - ``hold_notices``
     - ``bist``
     - Notices on all four ports at every edge across a BIST start, for
       stray slots, with bad counts, and for a done record held by
       ``release_ready``, and across the end of the hold. Every notice must
       be counted once, as stray, count or excess error or as discarded,
       the discarded ones from the edge that sets the hold.
   * - D4
     - ``apb_reset_ready``
     - ``errors``
     - Twelve APB accesses, each with ``apb_rst_n`` falling between the edge
       at which ``apb_ready`` rose and the next. Every run also checks at
       every ``apb_clk`` edge that ``apb_ready`` is low while ``apb_rst_n``
       is low.

The 1.1 case ``reset_edge`` found the first edge of a BIST hold from the
count in ``ERR_DISCARDED``. ECO 4 counts the notices of the edge that sets
the hold, as the interface notes now state, so the probe now takes the
hold's first edge from the fall of ``launch_ready`` and expects the
discarded count exactly.

Results
-------

The simulator ran each run of ``eco/design_eco4.json`` with two threads, on
the 1.3 RTL with the new bench and on the 1.4 RTL, at ``LANES`` = 2 and on
copies with ``LANES`` = 4. A two-state build of the same sources gave the
same case lines.

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 1.3
     - RTL of 1.4
   * - ``launch_rate``
     - FAIL (4 errors): ``launch_ready`` low for 56 edges, with 115 records
       in flight, in each of the three phases (60 edges at ``LANES`` = 4)
     - PASS, longest gap 3 edges in each phase
   * - ``resets``
     - FAIL (59 errors): 1 launch with enable written 0, 10 packets and
       ``ERR_GROUP_LIMIT`` 10 for 20 records over a limit of 0, and
       ``reset_edge`` reads ``ERR_DISCARDED`` 17 for 18
     - PASS: 0 launches, 0 packets, ``ERR_GROUP_LIMIT`` 20
   * - ``errors``
     - FAIL (14 errors): ``apb_ready`` 1 at the edge 9.6 ns after
       ``apb_rst_n`` fell, in 12 of 12 accesses
     - PASS, 0 of 12
   * - ``bist``
     - FAIL (7 errors): 1,532 of 1,536 notices counted (stray and bad
       count), 1,496 of 1,504 (excess)
     - PASS: every notice counted once, ``ERR_DISCARDED`` +152
   * - the eight other runs
     - FAIL (1 error each): ``apb_ready`` unknown at the first
       ``apb_clk`` edge with ``apb_rst_n`` low
     - PASS

Some lines from the 1.3 runs::

   BENCH FAIL cycle 2500: launch_ready low for 56 edges from edge 2444 with launch_valid high, 115 records in flight and launches allowed
   BENCH FAIL cycle 10612: apb_reset_ready: apb_ready still high at the edge after apb_rst_n fell in 12 of 12 accesses
   BENCH FAIL cycle 6816: hold_notices: stray notices across the BIST start: 1536 notices sent, 1532 counted, ERR_STRAY +1384, ERR_COUNT +0, ERR_EXCESS +0, ERR_DISCARDED +148

The bench reports only its first 20 failures, which hides the lines of
``reset_config`` behind the 40 lines of ``launch_ready high while
CONTROL.enable is clear`` in the ``resets`` run of 1.3. A copy with a higher
limit showed them (``1 launches accepted after a core reset during which
CONTROL.enable was written 0``).

Each of the five faults ``tests/cases/faults/eco4_undo_*.patch``, planted in
the 1.4 copy, fails its case: ``write_wait`` (gaps of 56 edges),
``stale_config`` (the ``reset_config`` lines), ``hold_edge_discard`` (1,532
of 1,536 counted), ``hold_edge_excess`` (1,500 of 1,504) and ``apb_ready``
(12 of 12). Each run took at most 5.2 s in the simulator. The workload and
launch-rate figures are unchanged (16.0 groups a cycle, 4.0 cycles a
launch).

Weaknesses and what was not run
-------------------------------

- The variant with notices across the end of the hold passes on 1.3 as
  well. It guards the rule and does not show D3.
- The launch-gap check runs only in ``launch_gaps``. It counts the slot
  limit as reached one record early, because ``launch_ready`` comes from a
  flop.
- The bench's model does not yet hold the rule that ``launch_ready`` is low
  with ``SLOT_LIMIT`` records in flight when a release takes place at that
  edge.
- Not run here: the gate-level bench, ``LANES`` = 3, and sign-off's own
  bench, mutant and coverage checks (run eco4-signoff).

Merged notices
--------------

Sign-off's mutant draw on 1.4 (run eco4-signoff) left mutant 27 alive: in
``refcount_slots.sv`` line 110, bit 4 of one port's delta for slot 89 stuck
at 0, which loses 16 groups of a merged notice of 16 to 31 groups. No run
sent such a sum to that slot. The case ``merged_notices``, at the end of the
``borrow`` run, sends 256 records through the ring in four batches of 64,
one on every slot, and retires them in pairs with both records' notices on
the ports at the same edge, so that merged sums of 15, 16, 17, 19, 20, 24,
25, 26, 31 and 32 groups reach each slot (8+8, 8+8+8, 8+8+8+8, 8+8+1,
4+4+4+4, 8+7+1). It checks that no record is released before its last
notice, that each batch is released in order after it, and that the stray,
count and excess counters stay at 0.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``borrow`` run
   * - 1.4
     - PASS, each batch released 70 cycles after the last notice of its
       first slot
   * - 1.4 with mutant 27 planted by hand (slot 89; also on port 0, 1 or 2
       alone)
     - FAIL (2 errors): ``record 353 (slot 89) done at cycle 14763, not
       released within 8 cycles of cycle 15244``
   * - 1.4 with the same mutation on slot 255
     - FAIL

The twelve runs pass in the simulator with the new case; ``borrow`` takes
19,456 cycles (11,752 before) and 4.6 s in a two-state build (2.4 s
before). Only ``LANES`` = 2 was run, and of the twelve runs only ``borrow``
in the two-state build. The whole sign-off ran on the bench without this
case (run eco4-signoff). ``.ci/run`` in a clean clone of commit ``de62e78``
with HOME unset then passed all 7 steps in 728 s, and its sign-off
mutant check, on the same draw of 30, left survivors 7, 8 and 93 only::

   PASS  mutants      2 of 2 items passed, 496 s
   7 passed, 0 failed
