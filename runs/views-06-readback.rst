views-06-readback: the views of 1.3 read back
==============================================

The views of 1.3 were built by ``make handoff-views`` from the ECO 3 layout
(sign-off's parasitics of that layout, models with the model timer setting
of run views-05-pessimism) and read back with ``make readback`` in the
main tree: all five modes at SS, TT and FF, the two-engine top with the
reset register on ``clk``, against flat timing of the same layout by
sign-off's timer. The tolerance (1.0 ps either way, ``tests/readback.mk``)
was committed in d30f842, before this run.

.. code-block:: sh

   make -j2 -k readback READBACK_THREADS=2
   make readback-bad READBACK_THREADS=2

Result
------

.. code-block:: text

   READBACK FAIL: 106 differences
   readback-bad: failed as expected: FAIL sign-off: func slow launch in setup engine0: model 171.7 ps, flat 150.7 ps, +21.0 ps

Of the 106, 93 are pessimistic and 13 optimistic. Worst difference of the
slack that the chip reads from flat sign-off, in ps, outside the listed
gaps:

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func, mbist
     - +3.0 / -4.0, bounds +1.8
     - +1.0 / -2.2
     - +0.7 / -1.5
   * - shift
     - +3.0 / -4.0
     - +1.0 / -2.2
     - +0.7 / -1.5
   * - capture
     - +3.0 / -21.5
     - +1.0 / -16.0
     - +0.7 / -11.6
   * - extest
     - +3.0 / -4.9
     - +1.0 / -3.5
     - +0.6 / -3.2

Against the 1.2 views read the same way (run views-04-readback-1.2), the
clocked groups went from +149.3 / -185.5 ps to +3.0 / -21.5 ps, and the
``apb_rst_n`` bound from +107.3 ps kinder to 12.4 ps on the safe side.

What still fails
----------------

- ``tap in`` hold is +3.0 ps kinder at SS in every mode. ``tap_trst_n``
  and ``tap_tms`` are ports of the read-back top shared by both engines, so
  their driver sees twice the flat load (run views-05-pessimism measured
  it with one engine's pins disconnected). This is the top's, not the
  models'; the top was not changed.
- ``core reset out`` setup (the ``rst_n`` bound to the handshake outputs) is
  +1.8 ps kinder at SS in func and mbist: 9.6 ps at the top against 7.8 ps
  flat. This is the block's worst setup path, so a top reading the models
  sees 1.8 ps more than sign-off there. Not traced.
- A few test-mode groups are +1.1 to +1.5 ps kinder at SS (``launch in``
  setup in shift and extest, ``launch out`` hold). Not traced.
- ``retire in`` setup in capture is -21.5 ps at SS (pessimistic), as on the
  1.2 layout. Not traced.
- The ``apb_rst_n`` bound reads -12.4 ps at SS and the core reset bound
  -4.4 ps, both on the safe side; part of the first is the shared load of
  the top (-8.0 ps without it, run views-05-pessimism).
- At FF, where hold binds, no group is kinder than +0.7 ps.

Not run
-------

The read-back top with a test-mode top that follows the 1.2 advice on
``rst_n`` was run on the 1.2 views only (run views-04-readback-1.2); the
1.3 model SDCs carry the false path in func and mbist alone.
