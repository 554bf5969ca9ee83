eco2-reset-bounds: the rule for rst_n, the view bounds and the model derates
===========================================================================

The integration notes, the interface notes (Resets) and the release notes
of 1.1 asked the chip to assert ``rst_n`` within 250 ps after the ``clk``
edge at the block's pins. The port registers see that edge 319 ps later on
average at SS, and every port budget counts from there, so a reset register
on a balanced tree is clocked well after the instant that the rule named
and could never meet it. Sign-off's bound of 0.8 core periods from ``rst_n``
to the handshake outputs in fact leaves ``rst_n`` 250 ps after the mean
clock arrival at the port registers, which a top can meet.

The view SDCs of func and mbist kept the bound of 1,000 ps while their output
delays had the late SS arrival at the reference register (344.1 ps) taken
off. Applied at the instance pins they allowed a gate delay of 684 ps
against sign-off's 340 ps. The timer takes the output delay off a
``set_max_delay`` without the reference pin's latency, so the shift went
into the path's time in full.

What was run
------------

The layout of 1.1 rebuilt by ``make eco`` in the main tree
(``build/flow/eco.odb``; its DEF matches the 1.1 release sum
``a734ab23...``), with the SPEF that ``flow/views.tcl`` writes from it
(sum ``7d4e733e...``, as in the 1.1 release). Each case is one session of
the layout tool's timer for one mode and corner: the flow's settings, the
corner's Liberty, ``clock_tree_built`` set, the SDC, propagated clocks and
the SPEF read again after the SDC.

- Block constraints: the ECO 1 copies (``build/eco1/constraints``), the
  ECO 2 copies from ``make eco2-sources``, and a trial that gave ``rst_n``
  an input budget of 0.2 core periods against ``core_clk`` with the bound
  to the outputs removed.
- View SDCs of func and mbist, written from that layout by the view script
  of commit ``bc810b8`` with the ECO 1 copies (equal byte for byte to the
  committed 1.1 files), and by the new script with the ECO 2 copies. The new
  script with the ECO 1 copies leaves the shift, capture and extest SDCs
  unchanged and changes func only in the reset bound.
- Each view SDC timed on the routed netlist at the block's ports, as a top
  applies it at the instance pins.
- ``signoff run --early`` on ``build/eco1/synth/expander.v`` and
  ``build/eco2/synth/expander.v``, with a copy of
  signoff/expander_eco1.toml that names the constraints under test.
- The SS model written twice in one session, with the view SDC's derates and
  without, on the 1.1 layout, and on the 1.0 layout in both orders.

Results
-------

Slack from ``rst_n`` in func. Mbist gives the same figures in every case.
``rst_n`` has no input delay in the block's constraints or the views, so
each path starts at 0 at the pin.

.. list-table:: Setup slack (ps) from rst_n
   :header-rows: 1

   * - endpoint, corner
     - ECO 1 constraints
     - ECO 2 constraints
     - view of 1.1
     - view of 1.2
     - input budget trial
   * - ``launch_ready``, SS
     - 7.5
     - 7.5
     - 351.6
     - 7.5
     - -41.5
   * - ``release_valid``, SS
     - 12.3
     - 12.3
     - 356.4
     - 12.3
     - -36.7
   * - ``dispatch0_valid`` to ``dispatch3_valid``, SS
     - 77.3, 117.0, 77.9, 50.0
     - same
     - 421.4, 461.1, 422.0, 394.1
     - same as ECO 2
     - 28.3, 68.1, 28.9, 1.1
   * - synchronizer clear pins, SS
     - 1065.8
     - 1065.8
     - 1065.8
     - 1065.8
     - 472.0
   * - ``launch_ready``, FF
     - 160.4
     - 160.4
     - 504.5
     - 160.4
     - 134.1
   * - ``release_valid``, FF
     - 185.9
     - 185.9
     - 530.0
     - 185.9
     - 159.6
   * - ``dispatch0_valid`` to ``dispatch3_valid``, FF
     - 261.8, 284.6, 260.5, 244.2
     - same
     - 605.9, 628.7, 604.6, 588.3
     - same as ECO 2
     - 235.6, 258.3, 234.2, 217.9
   * - synchronizer clear pins, FF
     - 1155.4
     - 1155.4
     - 1155.4
     - 1155.4
     - 713.5

The bound and delays behind them:

- Block constraints: bound 1,000 ps, output delays 625, 560 and 500 ps from
  the reference register, uncertainty 35 ps, so 340, 405 and 465 ps of
  required time at every corner. Gate delays at SS 332.5 (``launch_ready``),
  392.7 (``release_valid``) and 348.0 to 415.0 ps (``dispatchK_valid``), at
  FF 179.6, 219.1 and 180.4 to 220.8 ps. Sign-off's record of 1.1 gives
  329 ps for ``launch_ready`` at SS from its own extraction.
- View of 1.1: output delays 280.9, 215.9 and 155.9 ps, bound 1,000 ps, so
  684.1, 749.1 and 809.1 ps of required time.
- View of 1.2: the same output delays, bound 655.9 ps (1,000 ps less the
  344.1 ps late SS arrival), so 340, 405 and 465 ps as in sign-off.
- The synchronizer bound is 1,250 ps with ``-ignore_clock_latency`` in every
  case, reached 215.6 ps (SS) and 108.0 ps (FF) after ``rst_n``.

Neither form times hold on the gate paths, because ``rst_n`` has no clock in
func and mbist. In the trial, which gave it one, the fastest gate path at FF
took 149.5 ps (``launch_ready``), for hold slacks of 115.2 to 149.5 ps.

The trial failed in two ways, so the ECO 2 constraints keep the bound:

- Sign-off's constraint check holds every port without a named entry to 40 %
  of the period outside the block::

    fail input_delay/func: rst_n: [0, 0.25] ns as written at SS (min at most 0, max at least 0.5)
    fail input_delay/mbist: rst_n: [0, 0.25] ns as written at SS (min at most 0, max at least 0.5)

- The timer launches an input at the reference register's late arrival
  (343.8 ps) and captures an output at its early arrival (294.9 ps) with no
  credit between the two, so the same gate loses 49 ps against the bound.

Early checks (lock, sdc, constrained, exceptions, all passing):

.. list-table::
   :header-rows: 1

   * - constraints, netlist
     - exceptions
     - excepted endpoints
     - longest bound
   * - ECO 1 copies, ``build/eco1/synth/expander.v``
     - 34
     - 5,894
     - 12.25 ns
   * - ECO 2 copies, ``build/eco2/synth/expander.v``
     - 36
     - 718
     - 12.25 ns

The two new exceptions come from splitting the reset bound and hold
exception between ``rst_n`` and ``apb_rst_n``. The excepted endpoints fall
because the exceptions on ``rst_n`` no longer reach past its synchronizer.

Views at the instance pins against the block's constraints, worst slack of
each port group in func:

- inputs: setup at SS and hold at FF within 0.3 ps;
- outputs: setup at SS 25.3 ps kinder in the view (``launch_ready`` 110.1
  against 84.8 ps), hold at FF 13.3 to 18.0 ps kinder.

The block's timing captures an output at the reference register's early
arrival at SS (late at FF) and credits the clock path shared with the
launching register.
The views shift outputs by the late SS and early FF arrival, as they shift
inputs.

Model derates: every delay arc (clock to output, ``rst_n`` to the outputs,
clock tree) came out equal with and without the derates. With them, the
setup and hold checks were 5.8 to 49.6 ps larger and the clock pulse widths
7.9 to 38.0 ps larger. Both orders of writing gave the same files.

Fix
---

- ECO 2 constraints: the bound from ``rst_n`` to the six outputs stays at
  0.8 core periods, with its reason stated from the mean clock arrival at
  the port registers. The bound and hold exception on ``rst_n`` in
  resets_async.sdc end at the synchronizer's clear pins, so the gate paths
  have the one bound.
- View script: a ``set_max_delay`` from an unclocked input to outputs with a
  referenced delay is shortened by the same late arrival. The functional
  session also writes ``expander_clocks.csv``.
- Integration and interface notes: the rule from the mean clock arrival at
  the port registers, the top's timing of the reset paths, the clock table
  from the file, and the models' derates.

Not run
-------

- No whole sign-off, and no slack check of sign-off's own on these
  constraints. The layout of 1.2 did not exist, so every figure is from the
  layout of 1.1, which still has the gate opened in external test.
- The read-back of the new views at a top, TT, and the test modes with the
  ECO 2 copies (their files are the same as ECO 1's).

Later change
------------

After this run the view script took the other side of the reference
register's arrival at outputs (the early arrival at SS for ``-max``, the
late one at FF for ``-min``), where sign-off captures them, so that outputs
no longer read kinder in the views. The reset bound follows the output
shift: 704.7 ps in the func and mbist views of 1.2, with ``launch_ready``'s
output delay at 329.7 ps, which leaves the same 340 ps for the gate.

That change was taken back before the release run. Sign-off's timer
(OpenROAD) counts an output's setup budget from the reference register's
late arrival at SS and its hold budget from the early arrival at FF, the
same sides as for inputs: ``report_checks -format full_clock_expanded``
from ``u_intake.launch_ready`` to ``launch_ready`` on the layout of 1.2 shows
the capture clock through the late cell delays at SS and the early ones at
FF, with no reconvergence credit, as run views-02-readback had found on
1.1. The views of 1.2 therefore fold the late SS arrival (344.1 ps) into
``-max`` output delays again, ``launch_ready`` at 280.9 ps, and the reset
bound is 655.9 ps, which leaves the same 340 ps for the gate.
