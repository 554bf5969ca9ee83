eco1-bench: bench runs for the interface fixes of version 1.1
==============================================================

Version 1.1 changes two things at the ports and the IDCODE. A record stays
in the slot table until its transfer on the release port, so a notice for a
record that waits on ``release_ready`` counts as excess. ``launch_ready``,
``release_valid`` and ``dispatchK_valid`` are low in the cycle in which the
core enters reset, whether by ``rst_n`` or by a BIST hold, so no transfer
happens at the edge that follows. The IDCODE is ``0x20001001`` (version 2).

The bench changes are ``eco/eco1_bench.patch``, applied to a copy of the
frozen bench together with the RTL patch. They add three cases and one
check that every run makes. The cases were first written as runs of their
own, and the results below name them so. Sign-off allows twelve runs, and
the frozen bench has twelve, so each case now opens an existing run: the
``stall`` run starts with ``release_held``, ``resets`` with ``reset_edge``
and ``tap`` ends with ``idcode``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``+test=release_held``
     - Five records of 8 groups retire fully with ``release_ready`` low. 40
       cycles after ``release_valid`` rises, one notice goes to the first
       record's slot, then one to each of the four records behind it.
       ``ERR_EXCESS`` must rise by 1 and then by 4, ``ERR_STRAY`` must stay,
       and ``STATUS`` must count all five in flight. ``release_ready`` then
       rises, and the five are released in order with the counters as checked.
   * - ``+test=reset_edge``
     - A done record waits on ``release_ready``, every dispatch port holds
       packets with its ready low, and the intake is idle with
       ``launch_ready`` high. At the first edge in reset the bench offers
       every port a transfer (``launch_valid``, ``release_ready`` and every
       ``dispatchK_ready`` high), and no port may take it. This is done once
       with ``rst_n`` falling 0.2 ns after an edge and once at the first edge
       of a BIST hold started through the TAP.
   * - ``+test=idcode``
     - The IDCODE register must read ``0x20001001`` (a literal, not the
       package value) in the first scan after TRST, after loading IDCODE and
       after Test-Logic-Reset by TMS.

The bench only learns afterwards at which edge a BIST hold begins. A notice
at an edge at which the core is in reset is discarded, so ``reset_edge``
sends a notice for a free slot at every edge around the start and reads
``ERR_DISCARDED``. The count gives the first edge of the hold, 4 cycles after
the TCK edge that raises the start level. A first BIST run finds that edge,
and a second run offers the transfers there and checks that its hold begins
at the same edge. Because the two clocks keep a fixed phase in the bench,
the offset is the same in every run.

Every run now also fails on a transfer at the first edge after ``rst_n``
falls, in functional mode. ``check_offer`` fails the case when the ports
were not held, or not offered, at the edges around it, so it can never pass
without an offer. It was seen to fail with the offer moved one edge late and
with the probe notices turned off.

Results
-------

Each run compiled the kit's RVT cell models (for the clock gate), the macro
models in ``sim/``, the RTL and the patched bench in the simulator, at
``LANES`` 2, seed 1. The 1.0 RTL is ``rtl/`` as frozen. The 1.0 RTL with ECO 1
is ``rtl/`` patched with ``eco/eco1_rtl.patch``, the same files that
``make eco-sources`` writes.

.. list-table::
   :header-rows: 1

   * - run
     - 1.0 RTL
     - 1.0 RTL with ECO 1
   * - ``release_held``
     - FAIL, 3 errors
     - PASS
   * - ``reset_edge``
     - FAIL, 2 errors
     - PASS
   * - ``idcode``
     - FAIL, 3 errors
     - PASS
   * - ``resets`` (with the new check)
     - FAIL, 2 errors
     - PASS
   * - other 11 runs
     - PASS
     - PASS

On the 1.0 RTL the messages were::

   release_held
   BENCH FAIL cycle 440: notice 40 cycles after release_valid rose: ERR_STRAY 0 to 1 and ERR_EXCESS 0 to 0, expected steps of 0 and 1
   BENCH FAIL cycle 624: notices for the four records behind the port: ERR_STRAY 1 to 3 and ERR_EXCESS 0 to 2, expected steps of 0 and 4
   BENCH FAIL cycle 1168: ERR_STRAY 3 and ERR_EXCESS 2, expected 0 and 5 with 0 either way and 0 stray or none
   reset_edge
   BENCH FAIL cycle 348: core reset: transfer on launch release dispatch0 dispatch1 dispatch2 dispatch3 at the first edge after rst_n fell
   BENCH FAIL cycle 2432: BIST hold: transfer on launch release dispatch0 dispatch1 dispatch2 dispatch3 at edge 2357, the first of the hold
   idcode
   BENCH FAIL cycle 745: first scan after TRST: IDCODE 10001001 (version 1), expected 20001001 (version 2)
   BENCH FAIL cycle 1497: IDCODE instruction: IDCODE 10001001 (version 1), expected 20001001 (version 2)
   BENCH FAIL cycle 2345: after Test-Logic-Reset by TMS: IDCODE 10001001 (version 1), expected 20001001 (version 2)
   resets
   BENCH FAIL cycle 649: core reset: transfer on release dispatch2 at the first edge after rst_n fell
   BENCH FAIL cycle 5323: core reset: transfer on dispatch0 dispatch1 dispatch2 at the first edge after rst_n fell

In ``release_held`` the 1.0 RTL counts the notices for the first three
records as stray, because their slots were cleared when they were read into
the release output stage. The notices for the two records still in the slot
table count as excess in both versions.

On the 1.0 RTL with ECO 1 all 15 runs of the sign-off list passed in the
simulator (``workload``, ``launch_rate``, ``random`` with seeds 1 and 2,
``stall``, ``resets``, ``errors``, ``borrow``, ``bist``, ``tap``, ``large``,
``slots`` and the three new runs). The workload run gave
``FIGURE groups_per_cycle 16.000`` at 2 lanes, as before.

We also built the bench and the 1.0 RTL with ECO 1 in Verilator 5.046
(``--timing --x-initial unique --x-assign unique``). All 15 runs printed
``BENCH PASS``, and ``reset_edge`` found the hold at the same edge.

Reference model
---------------

The model checked a ``SLOT_LIMIT`` write on bits [8:0] only, so it took
``0x0001_0010`` as 16. It now checks the whole 32-bit value against 1 to 256,
as the interface states, and refuses the write otherwise. The new test
``test_slot_limit_upper_bits`` writes ``0x0001_0010``, ``0x0100_0004``,
``0x8000_0001`` and ``0xFFFF_FFFF``. Each must end with an error and leave the
limit at 8. With the old model ``python3 -m pytest -q model`` gave
``4 failed, 38 passed``, and with the fixed one ``38 passed, 27 subtests
passed``.

Not checked
-----------

- The sign-off configuration of version 1.1 did not exist yet, so the
  sign-off command's design and bench groups were not run on these files.
- Verilator ran only the 1.0 RTL with ECO 1. Its build takes 17 minutes.
- No netlist of version 1.1 was simulated.
- A failing run still ends with exit status 0. Only the ``BENCH PASS`` line
  tells a pass, as before.

Runs merged for sign-off
------------------------

Sign-off refused fifteen runs (``bench/runs: 15 runs (at most 12)``). With a
case appended after the old test, ``stall`` and ``resets`` failed on the
patched RTL, because ``release_held`` counts releases from the start of the
run and ``reset_edge`` expects the TAP as reset leaves it. With the new case
first they pass, and ``tap`` passes with ``idcode`` last. A run that holds
two tests adds the second one's time to its watchdog.

On the 1.0 RTL with the patched bench each merged run fails on its case:

.. code-block:: text

   stall:  BENCH FAIL cycle 440: notice 40 cycles after release_valid rose: ERR_STRAY 0 to 1 and ERR_EXCESS 0 to 0, expected steps of 0 and 1
   resets: BENCH FAIL cycle 348: core reset: transfer on launch release dispatch0 dispatch1 dispatch2 dispatch3 at the first edge after rst_n fell
   tap:    BENCH FAIL cycle 14849: first scan after TRST: IDCODE 10001001 (version 1), expected 20001001 (version 2)

On the 1.0 RTL with ECO 1, ``stall``, ``resets`` and ``tap`` end in
``BENCH PASS`` in the simulator. Sign-off's bench check runs all twelve in
Verilator, and its faults check plants each fix undone and needs these runs
to fail.
