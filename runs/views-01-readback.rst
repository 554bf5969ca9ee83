views-01-readback: hand-off views read back at a two-instance top
===================================================================

``make views`` wrote the abstract, the SS, TT and FF timing models and the
five mode SDCs from the backend-03 layout (``build/flow/signoff.def``, built
from commit ``6a832cb`` with the RTL of ``b791fd2``), and ``make
handoff-views`` copied them to ``handoff/views``. The scripts are those of
this commit, on ``a454818``. A second ``make views`` from an empty folder
gave byte-identical files, and sign-off's ``rebuilt`` check, run from a
scratch copy of the configuration with the three entries below, passed
(``9 of 9 items passed``).

.. code-block:: toml

   [[rebuilt]]
   committed = "handoff/views/expander.lef"
   built = "build/flow/views/expander.lef"

   [[rebuilt]]
   committed = "handoff/views/expander_*.lib"
   built = "build/flow/views/expander_*.lib"

   [[rebuilt]]
   committed = "handoff/views/expander_*.sdc"
   built = "build/flow/views/expander_*.sdc"

The committed set is 5.4 MB: the abstract 186 kB, the models 1.76, 1.80 and
1.86 MB at SS, TT and FF, and about 5.5 kB for each SDC.

Read-back
---------

The top in ``tests/cases/readback`` holds two engines that share their
clocks, resets, scan controls and TAP clock, with the TAP chained from the
first engine's ``tap_tdo`` to the second's ``tap_tdi``. Its script reads the
abstract and checks every signal pin for its side, its place in the pin plan,
its layer (M1 to M7) and a gap in the obstructions; it then reads one model
and the functional SDC, applies the SDC at each engine's ports and reports
the worst slack of each port group. It was run in the router's Tcl shell
(``$(PNR)``), once a corner::

   VIEWS=handoff/views CORNER=slow $(PNR) tests/cases/readback/readback.tcl

   pins: west M4 140
   pins: south M5 572
   pins: north M5 196
   obstruction: M8 1 rectangles
   obstruction: M9 1 rectangles
   abstract: every signal pin on its side in order, on M1 to M7, clear of obstructions

On a copy of the abstract with ``launch_valid`` moved to M8 and the shapes of
``dispatch0_valid`` and ``retire1_valid`` swapped, the same script stopped
with ``abstract: 4 faults``.

The flat figures come from ``signoff run signoff/expander.toml --only slack
--out build/h3-slack -j 2`` on ``a454818`` and the same layout (setup slack
63.0 ps, hold 8.2 ps, as recorded for backend-03). Each group's worst slack
was taken from its ``timing/func`` reports and matched, to 0.1 ps, an
OpenSTA session on sign-off's own database and parasitics. Both engines gave
the same figures.

Two faults of the view scripts
------------------------------

The first read-back was 32 to 41 ps optimistic on every input group and 14 to
24 ps pessimistic on every output group at SS. There were two causes:

- The SDC writer folded each budget's reference register into the port delay
  at the mean clock arrival (300.3 ps at SS). Sign-off's timer takes the
  reference register's late arrival for ``-max`` and its early arrival for
  ``-min``, at inputs and outputs alike (323.9 ps late at SS for
  ``core_clk``). The SDC now folds in exactly those arrivals.
- The Liberty compaction dropped the pins' ``capacitance_range`` lines. The
  timer uses their lower bound for early paths, and without it the top's
  clock driver was 4.3 ps slower on the capture side, which moved input
  setup by 7 ps. The ranges are kept. With them, the compacted SS model gives
  the same slack as the model as written, to 0.1 ps, in every group.

.. list-table:: Setup at SS, functional mode, slack in ps
   :header-rows: 1

   * - port group
     - flat
     - first views
     - model
     - model minus flat
   * - launch in
     - 151.3
     - 192.0
     - 161.6
     - +10.3
   * - launch out
     - 182.1
     - 167.9
     - 191.5
     - +9.4
   * - retire in
     - 204.5
     - 240.5
     - 209.9
     - +5.4
   * - dispatch in
     - 84.0
     - 120.6
     - 90.2
     - +6.2
   * - dispatch out
     - 409.0
     - 385.4
     - 409.0
     - 0.0
   * - release in
     - 175.5
     - 207.9
     - 177.3
     - +1.8
   * - release out
     - 307.1
     - 290.1
     - 313.7
     - +6.6

.. list-table:: Hold at FF, functional mode, slack in ps
   :header-rows: 1

   * - port group
     - flat
     - model
     - model minus flat
   * - launch in
     - 33.9
     - 7.2
     - -26.7
   * - launch out
     - 142.9
     - 157.9
     - +15.0
   * - retire in
     - 18.7
     - 12.1
     - -6.6
   * - dispatch in
     - 23.0
     - 14.8
     - -8.2
   * - dispatch out
     - 69.6
     - 76.7
     - +7.1
   * - release in
     - 24.2
     - 18.0
     - -6.2
   * - release out
     - 84.6
     - 94.0
     - +9.4

Remaining differences
---------------------

Setup agrees within 10.3 ps in every group. The writer leaves
``set_timing_derate`` out, so the model carries none of the 5 % on-chip
variation inside the block: a model written with and without the derates has
the same tables. The input groups come out slightly optimistic for that
reason.

Two hold groups differ by more than 10 ps:

- Launch output hold is 15.0 ps optimistic. The model's early clock to
  output of ``launch_ready`` is 313.0 ps from the clock pin, and the flat
  path takes 296.6 ps, which is the missing early derate (313.0 x 0.95 =
  297.3 ps). The views also fold in a reference arrival of 154.7 ps at FF,
  where sign-off's FF run counts from 149.6 ps, because the views are
  extracted and timed by the router and sign-off extracts afresh. On the flat
  ``launch_ready`` path at SS, the router's timer gave 140.7 ps with the
  views' SPEF and 157.6 ps with sign-off's SPEF.
- Launch input hold is 26.7 ps pessimistic, which is safe. The model's hold
  check on ``launch_data[83]`` is 131.0 ps from the clock pin, where the flat
  path needs 104.8 ps. We did not find the cause.

With the top's derates
----------------------

A chip applies its on-chip derates to every cell, the block's model
included. The same script with ``DERATES=1`` keeps the SDC's 0.95 and 1.05
derates at the top, which then scale each model arc as a whole::

   VIEWS=handoff/views CORNER=slow DERATES=1 $(PNR) tests/cases/readback/readback.tcl
   VIEWS=handoff/views CORNER=fast DERATES=1 $(PNR) tests/cases/readback/readback.tcl

.. list-table:: Model with the top's derates against flat, slack in ps
   :header-rows: 1

   * - port group
     - setup SS, model
     - minus flat
     - hold FF, model
     - minus flat
   * - launch in
     - 160.7
     - +9.4
     - 6.7
     - -27.2
   * - launch out
     - 155.4
     - -26.7
     - 141.9
     - -1.0
   * - retire in
     - 209.0
     - +4.5
     - 11.5
     - -7.2
   * - dispatch in
     - 89.3
     - +5.3
     - 14.3
     - -8.7
   * - dispatch out
     - 377.5
     - -31.5
     - 64.8
     - -4.8
   * - release in
     - 175.5
     - 0.0
     - 17.0
     - -7.2
   * - release out
     - 280.4
     - -26.7
     - 81.2
     - -3.4

With the derates, no group is more than 9.4 ps optimistic at either corner,
and launch output hold agrees within 1.0 ps. Setup at the output groups
becomes 27 to 32 ps pessimistic, which is safe. A likely cause is the clock
path that a port register shares with its reference register: flat timing
removes the derate on that common path, and a model arc, which holds the
whole clock insertion, cannot. This was not traced further.

The worst optimistic difference is therefore 10.3 ps (setup at the launch
inputs, without derates) or 9.4 ps with them, and the worst at FF is the
launch output's 15.0 ps without derates, which the top's derates remove. The
integration notes ask the chip to time the models with its derates and to
keep 10 ps of setup margin at the block's inputs.

Not run
-------

- The TT model was read and timed, but not compared, because the SDC's
  ``-max`` budgets carry the SS arrival.
- Only the functional mode was read back. The models are written for that
  mode, and the test-mode SDCs were checked only by sign-off's ``rebuilt``.
- Neither the netlist nor the SPEF was read at the top, and no top-level
  routing was tried against the abstract.
