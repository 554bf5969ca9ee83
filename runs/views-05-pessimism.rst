views-05-pessimism: the models' early delays came from the router's timer
=========================================================================

The views of views-04-readback read up to 25.1 ps more pessimistic than flat
sign-off, most at input and output hold, on the same layout and parasitics.
We followed the worst groups path by path and found that the timing models
were written with early delays that sign-off's timer does not give.

Cause
-----

We reported the same checks on both sides with the clock expanded (func, SS,
``report_checks -format full_clock_expanded -fields {input_pin slew cap}``).
Term by term, for the worst ``launch in`` hold (``launch_data[83]``):

- Clock insertion agrees. The top puts 10.2 ps on the clock driver and the
  model's check holds the tree from the pin; flat gives 10.5 ps and the tree.
  The reference arrival folded into the input delay is 288.0 ps, against
  287.5 ps flat.
- Clock reconvergence pessimism is 0.0 ps on both sides, so no credit is
  lost at the model boundary.
- Derates are the same: the check carries the block's, and the top's input
  arc is derated as its own cells.
- Slews and loads at the top (10.7 ps data, 25.0 ps clock) are within 0.5 ps
  and 0.1 fF of flat.
- The model's check is too large. At zero slews it reads 220.0 ps for the
  fall of ``launch_data[83]``, and the top's slack is 45.2 ps against 68.7 ps
  flat.

The model is written in the router's session. Timing that session's own SDC
(no input drivers) with the router's timer and with sign-off's timer gives
the same clock and a different data path::

   router's timer
      1.67   15.12   29.18  353.53 v _073964_/Y (OA222x2_ASAP7_75t_R)
      0.56    9.82   23.96  377.81 v _073965_/Y (OA222x2_ASAP7_75t_R)
                      9.19  331.91   library hold time
                             45.94   slack (MET)
   sign-off's timer
      1.67   20.13   48.43  372.85 v _073964_/Y (OA222x2_ASAP7_75t_R)
      0.56   14.69   40.64  413.82 v _073965_/Y (OA222x2_ASAP7_75t_R)
                      7.68  330.39   library hold time
                             83.46   slack (MET)

Both look up the same value for the unconditional A2 to Y fall of
``_073964_`` (54.5 ps at 45.3 ps and 1.64 fF). The router's timer then takes
20.5 ps off the early delay, because it counts the gate's inputs that carry
one signal as switching together. Sign-off's timer takes the inputs one at a
time. The term tells mostly on hold, and moved output setup by up to 7 ps. The same term shortens the
model's early clock to output arcs (``dispatch1_data[74]``, OA222x2 at
24.5 ps against 37.5 ps), which is the output hold pessimism.

This is an error of the model script, not a limit of a Liberty model. The
script now sources a hook from the make include that turns the count off
before the model is written. With it, the router's check for
``launch_data[83]`` is 182.5 ps, and sign-off's timer gives
314.7 + 7.7 - 139.9 = 182.5 ps for the same path.

Run
---

The views were rebuilt from the 1.2 layout with the view variables of
views-04-readback, ``VIEW_DIR=build/h5/views-1.2``,
``VIEW_WORK=build/h5/view-work-1.2`` and sign-off's parasitics of that run
copied in (``-o`` on ``expander.spef``, so no new extraction). The hook was a
file of the build folder, given as ``MODEL_TIMER``. The flat results of
views-04-readback were copied to ``build/h5/readback-flat-1.2``, and their
stamp matched, so no flat session ran again::

   make -j2 ... VIEW_DIR=build/h5/views-1.2 VIEW_WORK=build/h5/view-work-1.2 \
     -o build/h5/views-1.2/expander.spef MODEL_TIMER=... views        # 1.7 minutes
   make -j2 VIEWS=build/h5/views-1.2 READBACK_DIR=build/h5/readback-views-05 \
     READBACK_FLAT_DIR=build/h5/readback-flat-1.2 ... readback
   make ... READBACK_BAD_DIR=build/h5/readback-bad readback-bad

Only the three Liberty models changed. The LEF, the netlist, every SDC and the
clock table are equal to those of views-04-readback byte for byte.

Results
-------

``make readback`` still fails, with 166 differences against 390. The bad
input fails as it must (``func slow launch in setup engine0 ... +20.6 ps``).

.. list-table:: func, engine0, top minus flat, in ps
   :header-rows: 1

   * - group
     - views-04, SS
     - now, SS
     - views-04, FF
     - now, FF
   * - launch in hold
     - -23.5
     - +0.5
     - -19.0
     - -0.4
   * - retire in hold
     - -9.3
     - +1.1
     - +0.1
     - +0.2
   * - dispatch out hold
     - -17.6
     - -0.5
     - -9.2
     - +0.5
   * - apb out hold
     - -18.3
     - +0.3
     - -10.6
     - +0.1
   * - launch out setup
     - -6.1
     - +0.9
     - -4.4
     - -0.3
   * - dispatch out setup
     - -5.3
     - +0.7
     - -3.2
     - -0.2

.. list-table:: Worst clocked differences outside the gaps, in ps
   :header-rows: 1

   * - modes
     - views-04, SS
     - now, SS
     - now, TT
     - now, FF
   * - func, mbist
     - +3.0 / -23.5
     - +3.0 / -4.0
     - +1.0 / -2.2
     - +1.1 / -1.5
   * - shift
     - +3.0 / -25.1
     - +3.0 / -4.0
     - +1.4 / -2.2
     - +0.7 / -1.5
   * - extest
     - +3.0 / -25.1
     - +3.0 / -4.1
     - +1.4 / -3.4
     - +0.7 / -3.3
   * - capture
     - +3.0 / -20.6
     - +3.0 / -20.6
     - +1.1 / -15.3
     - +0.6 / -10.5

Of the 166, 107 are pessimistic and 59 optimistic.

What still fails
----------------

- ``tap in`` setup and hold (-4.0 and +3.0 ps at SS in every mode) come from
  the read-back's top, not the models. ``tap_trst_n`` and ``tap_tms`` are
  top ports shared by both engines, so the block's driving cell sees two pin
  loads (1.07 fF against 0.53 fF flat). With engine1's pins disconnected in a
  trial session (func, SS), they read 1929.7 and 31.4 ps against 1929.3 and
  31.5 ps flat. The top was not changed.
- The ``apb_rst_n`` bound reads -12.4 ps at SS, -8.0 ps of it with the shared
  load taken away in the same trial, and the ``rst_n`` bound -4.6 ps. Both are
  on the safe side and were not followed further.
- ``capture`` ``retire in`` setup is 20.6 ps pessimistic at SS, as in
  views-04, and is not a listed gap. It was not followed.
- Beside ``tap in`` hold, the optimistic results are 1.1 to 2.4 ps kinder
  than the block, most in the test modes (``retire in`` hold +1.1 ps and the
  ``rst_n`` bound to the outputs +1.8 ps in func at SS). They were hidden
  under the pessimism before and were not followed. The derived tolerance of 1.0 ps is kept as
  committed.

Not run or not checked:

- The hook file and its make variable belong to the make include, which this
  run did not change. Until they are there, ``make views`` stops at the
  model script.
- ``signoff run`` with its ``rebuilt`` check, the copy into
  ``handoff/views`` and the integration notes were not updated.
- Nothing here is a figure of the 1.3 layout.
- The layout flow times hold with the same count of joint inputs, so its
  hold repair may see up to 20 ps less early delay than sign-off. That was
  not measured.
