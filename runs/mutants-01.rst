mutants-01: proofs of mutants 7 and 8
=====================================

Sign-off's mutation check on 1.4 leaves mutants 7, 8 and 93 alive after
every bench run. 7 and 8 had been proved once on modified copies of the
index generator that were not kept. They are now proved by ``make proofs``
on the RTL that make builds for 1.4, and ``make proofs-bad`` shows the same
harness failing on variants that are not equivalent.

Method
------

Each case elaborates the index generator beside a copy with one checked
text change (``tests/cases/proofs/mutate_rtl.py`` fails unless the text
matches exactly once). The copy reads the original's registers instead of
its own, and PDR proves in every state reached from reset that every output
port and the next value of every register agree, so the mutant follows the
original register for register. Mutant 8's carry register keeps its own
value, and its cases assume that a row without the no-packets flag has a
non-zero x, y and z, which the intake gives through ``skid_empty``. That
assumption is not proved through the store.

The flow's equivalence checker was tried first on mutant 7 at 2 lanes. It
found no pairing of the two designs' registers (``head`` and ``count``
follow other logic in states that reset never reaches) and gave no answer
after 600 s. A plain two-copy miter reached 12 cycles of BMC in 20 minutes.

Results
-------

.. code-block:: text

   $ make proofs
   mutant7_lanes2: proved
   mutant7_lanes3: proved
   mutant7_lanes4: proved
   mutant8_lanes2: proved
   mutant8_loaded_lanes2: proved
   proofs: 5 cases proved                                  (66 s)
   $ make proofs-bad
   mutant7_leave_lanes2: failed as expected, trace ...
   mutant7_leave_lanes4: failed as expected, trace ...
   mutant8_zero_lanes2: failed as expected, trace ...
   mutant8_lanes4: failed as expected, trace ...           (14 s)

Mutant 8 is taken both as sign-off's mutated netlist holds it (entry 0's
carry held at 1) and as loaded with 1 in the load branch of both entries.
It is equivalent at 2 lanes only. At 4 lanes a 28 x 2 x 1 grid gives a
carry of 0 for row 0, and the mutant skips row 1. The bench's twelve runs of
``eco/design_eco4.json`` were therefore simulated at ``LANES`` = 4 on copies
of the 1.4 RTL with and without the mutant:

.. list-table::
   :header-rows: 1

   * - run
     - original
     - mutant 8
   * - ``launch_rate``, ``random`` (seeds 1 and 2), ``errors``, ``borrow``,
       ``tap``, ``large``
     - PASS
     - FAIL (out-of-order packets, or records still in flight)
   * - ``workload``, ``stall``, ``resets``, ``bist``, ``slots``
     - PASS
     - PASS

At ``LANES`` = 2 all 24 runs passed with and without the mutant, as the
proof says.

The argument that the design review gave for mutant 7 (lane 0 staying in
record head+1 as the head retires, while the other lane keeps that entry)
was not confirmed: BMC did not reach such a state in 15 cycles at 2 lanes,
and the condition under which the mutant's compare differs was proved
unreachable in 3 s (2 lanes) and 25 s (4 lanes). The design review now
states that. PDR alone took from under a minute to twelve minutes at
4 lanes with the machine loaded, so each case races it against signal
correspondence followed by PDR, with a time-out of 300 s that fails the case.

Not run: ``LANES`` = 3 for mutant 8 and for the bench, and any proof for
mutant 93.
