views-03-readback: views of 1.2 read back in every mode and corner
=================================================================

The hand-off views of 1.2 were read at the top of two engines of run
views-02-readback in the five modes at SS, TT and FF, and each port group's
worst slack was compared with flat timing of the layout that they were
written from. The method, the top and the comparison are those of
views-02-readback; only the views, the layout and the constraints differ.

- Views: ``make views handoff-views`` in the main tree at commit
  ``879718d`` (output delays on the late SS and early FF arrival again, see
  below), from ``build/flow/signoff.def``, which is ``build/flow/eco2.def``
  (SHA-256 ``f69f9aea...``, the 1.2 sum in the release notes). The views'
  SPEF has the 1.2 sum ``2caf8aad...``, and every file under
  ``handoff/views`` is equal to the built one.
- Layout: ``build/flow/eco2.def`` with ``build/flow/eco2.spef`` (run
  eco2-layout).
- Constraints: the doubly patched copies in ``build/eco2/constraints``.
- Command: ``make readback READBACK_DIR=build/readback-1.2`` (rules in
  ``tests/readback.mk``, whose defaults now name the release layout, its
  constraints and its views), flat sessions two at a time at 4 threads,
  then ``make readback-bad`` with the same flat results.

Output reference of the views
-----------------------------

Before this run the view script had been changed (commit ``1e2ff43``) to
fold the reference register's early SS arrival into ``-max`` output delays
and its late FF arrival into ``-min`` ones, on the reading that sign-off
captures outputs on that side. A session of sign-off's timer (OpenROAD) on
the 1.2 layout with the func constraints, ``report_checks -format
full_clock_expanded`` from ``u_intake.launch_ready`` to ``launch_ready``,
showed otherwise: at SS the capture clock runs through the late cell delays
of the common buffers (5.54, 16.80, 37.66 ps) to the reference register, and
at FF the hold check runs through the early ones (3.99, 14.65, 32.84 ps),
each with no reconvergence credit. The timer therefore counts an output's
setup budget from the late SS arrival and its hold budget from the early FF
arrival, the same sides as for inputs, as views-02-readback had found on
1.1. Commit ``879718d`` takes the change back: ``launch_ready``'s ``-max``
output delay is 280.9 ps (329.7 ps with the early side) and the reset bound
655.9 ps (704.7 ps). The Liberty models and the clock table are unchanged.

Results
-------

Positive differences are optimistic at the top. The tolerance is that of
views-02-readback: +3.0 ps optimistic and -30.0 ps pessimistic per port
group at equal reference, with the models' delay arcs derated as the top's
own cells and their checks as written.

.. list-table:: Worst differences outside the gaps, in ps (comparison ``sign-off``)
   :header-rows: 1

   * - mode
     - corner
     - most optimistic, clocked
     - most pessimistic, clocked
     - most optimistic, bounds
   * - func, mbist
     - SS / TT / FF
     - +2.7 / +0.8 / +1.0
     - -27.1 / -27.3 / -28.0
     - +108.0 / +76.7 / +59.0 (apb reset)
   * - shift
     - SS / TT / FF
     - +2.7 / +0.5 / +0.6
     - -25.2 / -25.4 / -26.1
     - --
   * - capture
     - SS / TT / FF
     - +2.7 / +0.5 / +0.6
     - -28.2 / -19.9 / -12.9
     - --
   * - extest
     - SS / TT / FF
     - +2.7 / +0.5 / +0.6
     - -25.2 / -25.4 / -26.1
     - --

Every clocked port group agrees within +2.7 and -28.2 ps in every mode and
corner, as on 1.1; the func and shift figures that views-02-readback lists
moved by at most 0.2 ps, since ECO 2 rerouted two nets. The worst optimistic figure is still the
hold of ``tap_trst_n`` at SS, and the worst pessimistic one
``release_ready``, which the views time on their own extraction.

The reset path of F1 now agrees. In func and mbist the bound from ``rst_n``
to the handshake outputs reads 3.3 ps of slack at the top against 8.6 ps
flat at SS (-5.3 ps, engine1 -6.4 ps), 102.2 against 108.1 ps at TT and
156.5 against 162.3 ps at FF; on the 1.1 views the group was 342.4 ps
optimistic.

.. list-table:: func, setup at SS and hold at FF, slack in ps (engine0)
   :header-rows: 1

   * - port group
     - setup, model
     - setup, flat
     - difference
     - hold, model
     - hold, flat
     - difference
   * - launch in
     - 146.5
     - 148.0
     - -1.5
     - 12.7
     - 32.1
     - -19.4
   * - launch out
     - 109.1
     - 119.9
     - -10.8
     - 164.0
     - 168.8
     - -4.8
   * - dispatch out
     - 143.9
     - 154.4
     - -10.5
     - 56.0
     - 66.7
     - -10.7
   * - release in
     - 2.2
     - 29.3
     - -27.1
     - 24.1
     - 25.0
     - -0.9
   * - release out
     - 121.7
     - 135.4
     - -13.7
     - 74.6
     - 83.5
     - -8.9
   * - scan in
     - 378.6
     - 327.9
     - +50.7 (fail)
     - 13.2
     - 14.2
     - -1.0
   * - apb reset
     - 1259.0
     - 1151.0
     - +108.0 (fail)
     - --
     - --
     - --
   * - core reset in
     - no path
     - 1064.3
     - fail
     - --
     - --
     - --
   * - core reset out
     - 3.3
     - 8.6
     - -5.3
     - --
     - --
     - --

The full table of every group, mode, corner and engine, and of the three
other comparisons (models alone, checks derated again, no derates), is
written to ``build/readback-1.2/readback.csv``.

Failures
--------

``make readback`` ends in ``READBACK FAIL: 30 differences``, all in func and
mbist, in three groups, each a bound that a top reading the models cannot
apply as the block's own timing does:

- ``core reset in`` (12, setup at every corner, both engines): the model
  times no path. The bound of one core period with
  ``-ignore_clock_latency`` now ends at the core reset synchronizer's clear
  pins, which the view SDC names but a top reading the models cannot; at
  the top the release of ``rst_n`` is held by the models' setup and hold
  checks of ``rst_n`` against ``clk`` (below). On 1.1 the same bound, with
  no end, read 161.6 to 290.4 ps optimistic.
- ``apb reset`` (6): 59.0 to 108.0 ps optimistic, the same bound for
  ``apb_rst_n``, unchanged from 1.1.
- ``scan in`` (12): setup of ``scan_in`` to an ``apb_clk`` register in func
  is held flat by the core-to-APB crossing bound with
  ``-ignore_clock_latency``; +50.7 ps at SS, -60.6 at TT and -123.0 ps at
  FF. Scan is off in func. Unchanged from 1.1.

The list of test-mode gaps (``tests/cases/readback/gaps.txt``) lost four
entries: the hold of ``core reset in`` in shift, capture and external test
and the hold of ``core reset out`` in external test now agree with flat
timing (-2.1 and -4.6 ps at FF), and the check fails a listed gap that
agrees. The remaining gaps are those of views-02-readback.

The top's own paths
-------------------

Through the models, the reset register reaches each engine's ``rst_n``
check with 1,211.7 ps of setup at SS and 1,230.3 ps at FF, and engine1's
``launch_ready`` into the top's capture register with 751.2 ps of setup at
SS and 179.4 ps of hold at FF (delay arcs derated). The hold of the same
check at ``rst_n`` reads -109.4 ps at SS, -92.1 at TT and -80.0 ps at FF
(-74.3 ps at FF with the checks derated again); views-02-readback did not
report it, and the 1.1 views give the same model. The check is the models'
``hold_rising`` of ``rst_n`` against ``clk``: the removal of the core reset
synchronizer on the release of ``rst_n``, with the block's clock insertion
folded in. The top's reset register here is clocked straight from the top's
clock port, about 165 ps at FF before the block's registers. Sign-off
excludes the removal of the synchronizer's clear pins from hold, because its
two stages absorb a release near the edge.

Two top sessions of func at FF were run by hand with the ``TOP_EXTRA``
hook of ``readback.tcl`` (same views, otherwise the same top)::

   TOP_EXTRA='set_clock_latency 165.3 [get_pins u_reset/CLK]'
   TOP_EXTRA='set_false_path -hold -rise_to [get_pins {u_engine0/rst_n u_engine1/rst_n}]'

- With the reset register clocked at the early FF arrival of the block's
  reference register (165.3 ps), as a balanced tree would clock it, the
  hold at ``rst_n`` reads +84.1 ps (setup 1,066.7 ps), and the path through
  engine1's ``launch_ready`` to the capture register keeps 805.3 ps of
  setup and 343.5 ps of hold.
- With the hold of the rise false-pathed at the two pins, the hold check at
  ``rst_n`` is gone, its setup stays at 1,230.3 ps, and the reset
  register's path through the models' arcs to the capture register keeps
  its 968.8 ps of setup and 179.4 ps of hold: the exception leaves the fall
  of ``rst_n`` timed.

The integration notes state both ways.

Bad inputs
----------

``make readback-bad READBACK_DIR=build/readback-1.2
READBACK_BAD_DIR=build/readback-1.2-bad`` gives the launch inputs of a copy
of the func SDC 20 ps less input delay. It fails as it must::

   readback-bad: failed as expected: FAIL sign-off: func slow launch in setup engine0: model 166.5 ps, flat 148.0 ps, +18.5 ps at equal reference

Run times
---------

The 15 flat sessions took 27 minutes two at a time at 4 threads beside the
release run, the 15 top sessions under a minute. No session crashed.

Not run or not checked:

- Slacks are compared by port group, not by port.
- The top has no routing and no tree; the abstract was checked for pins and
  obstructions only (``readback-abstract`` passed).
- Per-mode models for the test modes (the gaps) were not written.
- The two probe sessions ran in func at FF only.
