eco2-extest-pattern: reset pattern of external test on the netlists of 1.1
==========================================================================

Version 1.2 takes the ``wrapper_extest`` leg out of the port gate of the six
handshake outputs, so external test can now see a stuck-at-1 on its
``rst_n`` leg. The hand-off gains one pattern for it,
``wrapper_extest_reset``: the SVF loads WRAPPER_EXTEST, the chains load
every output cell with 1, and with ``rst_n`` held low the six outputs must
read 0 at the capture while the other 610 keep their 1. ``make check-svf``
plays it with ``rst_n`` low, and ``make check-svf-reset-bad`` holds it to
three bad inputs.

The routed netlist of 1.2 did not exist yet, so every run below is on the
routed layout of 1.1 as the flow rebuilt it (``build/flow/eco.v`` and
``eco.def``, SHA-256 ``00b7d87f7fea...`` and ``a734ab238c7c...``), copied
out of the flow folder first, or on copies of that netlist with one pin
changed. The RTL package was that of 1.1.

Hand-off
--------

``make test-handoff`` on the 1.1 layout wrote the eleven existing files
byte for byte as committed, and the three new ones:

::

   extest_reset_pattern: 616 output cells loaded with 1 in 414 shifts, 6 handshake outputs expected at 0 with rst_n low
   skew_window_ps,-37.1,109.8

The three new files are copied into ``handoff/test``. The ECO of 1.2 changes
no scan flop, so its layout should write them again unchanged, and
sign-off's ``rebuilt`` check will say so.

Netlists
--------

The port gate of 1.1 is one cell, ``eco1_cell_1000012`` (``NOR2x2``, pin A
on the buffered ``u_tap.wrapper_extest``, pin B on the buffered ``rst_n``),
whose output feeds the six output gates. The stand-in for 1.2 is the 1.1
netlist with pin A tied to ``1'b0``, which gives the ports the logic of
ECO 2. It is not the layout of 1.2. The tied-high copy is what
``check-svf-reset-bad`` writes: its search found exactly this cell and tied
pin B to ``1'b1``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - TDO (5 bits)
     - Outputs wrong at the capture
     - Wrong after ``rst_n`` is released
     - Verdict
   * - 1.1 routed
     - 0 wrong
     - 6 of 616
     - 0
     - SVF FAIL, as it must
   * - 1.1 with the ``rst_n`` leg tied high
     - 0 wrong
     - 6 of 616
     - 0
     - SVF FAIL, as it must
   * - stand-in for 1.2 (``wrapper_extest`` leg tied low)
     - 0 wrong
     - 0 of 616
     - 0
     - SVF PASS
   * - stand-in with the ``rst_n`` leg tied high
     - 0 wrong
     - 6 of 616
     - 0
     - SVF FAIL, as it must
   * - stand-in, the six cells loaded with 0
     - 0 wrong
     - 0 of 616
     - 6
     - SVF FAIL, as it must

On the 1.1 netlist ``make check-svf`` printed::

   SVF wrapper_extest_reset: 24 TCK cycles, 5 TDO bits compared, 0 mismatches
   SVF wrapper_extest_reset: 6 of 616 outputs differ at the capture with rst_n low, 0 from the loaded cells with rst_n released
   SVF FAIL wrapper_extest_reset: 6 of 616 outputs differ at the capture with rst_n low, first launch_ready read 1, release_valid read 1, dispatch0_valid read 1
   svf: 5 files, 1 failed

The bench lists all six: ``launch_ready``, ``release_valid`` and
``dispatch0_valid`` to ``dispatch3_valid`` read 1, expected 0. This is the
OR of 1.1 at work, not a fault of the layout. The four files of 1.1 passed
on the same netlist (``bist`` 57 TDO bits, each wrapper sequence 5). On the
stand-in all five passed::

   SVF wrapper_extest_reset: 0 of 616 outputs differ at the capture with rst_n low, 0 from the loaded cells with rst_n released
   SVF PASS wrapper_extest_reset (5 s)
   svf: 5 files, 0 failed

``make check-svf-reset-bad`` passed on both the 1.1 netlist and the
stand-in, with the same lines on each::

   check-svf-reset-bad: failed as expected: SVF FAIL rst_n_tied: 6 of 616 outputs differ at the capture with rst_n low, first launch_ready read 1, release_valid read 1, dispatch0_valid read 1
   check-svf-reset-bad: failed as expected: SVF FAIL handshake_unloaded: 6 of 616 outputs differ from the loaded cells with rst_n released, first launch_ready read 0, release_valid read 0, dispatch0_valid read 0

The third case ended without a simulation, on the converter's message that
the outputs file was not found.

``make check-svf-bad`` still fails its three copies as before.
``fault-eco2-port-gate`` applied to a copy of the stand-in made
``check-svf`` fail on ``wrapper_extest_reset`` alone.

Each simulation took 2 to 11 s, and a whole ``check-svf`` about a minute,
on two threads.

Failed or not run
-----------------

- The routed netlist of 1.2 (``build/flow/eco2.v``) was not played, because
  it had not been built. The stand-in shows the pattern passing on the
  logic of ECO 2 only.
- On the placed netlist of 1.0, used while the bench was written, the gate
  search stopped with ``no gate on rst_n found``, since 1.0 has no port
  gate, and ``bist`` failed on the IDCODE of 1.0.
- ``check-svf`` fails on the netlist of 1.1 from now on, by design. It
  passes only once the check netlist is that of 1.2.
- No sign-off configuration names ``fault-eco2-port-gate`` yet.
- The bench gives registers a clock-to-output delay and nothing else, so the
  pattern is checked for logic only. The gate's delay from ``rst_n`` is
  sign-off's, and ``rst_n`` does not move during the pattern.
- No tester program was written from the CSV files, and the pattern was not
  tried on a chip with neighbours.
