views-02-readback: views of 1.1 read back in every mode and corner
=================================================================

The hand-off views of 1.1 (commit ``49c16c0``) were read at a top of two
engines in the five modes at SS, TT and FF, and each port group's worst
slack was compared with flat timing of the layout that they were written
from. The run is ``make readback`` (rules in ``tests/readback.mk``), with
``VIEWS`` naming a folder that holds the committed views of 1.1, taken from
the repository by ``git show``, because the views in the working tree were
being rewritten for 1.2 during the run, and ``READBACK_DIR`` a folder of its
own. The layout is ``build/flow/eco.def`` from
``make eco`` (SHA-256 ``a734ab23...``, the 1.1 release sum) with
``build/flow/eco.spef``, and the block's constraints are the copies of 1.1
in ``build/eco1/constraints``. ``flow/views.tcl`` and
``flow/timing_model.tcl`` run again on that DEF gave the committed SS model,
the netlist and the abstract byte for byte, and the views' own SPEF with the
release sum ``7d4e733e...``, so the views and the layout belong together.

The top
-------

``tests/cases/readback/expander_pair.v`` holds two engines. Every port of
an engine is a top port with no wire to the pin, so the view SDC of the
mode applies there with its own driving cell and load, as at the block's
ports. Each clock has one source port per engine and one for the top's
registers, each with the SDC's BUFx2 driver, because the budgets count from
the clock edge at the block's clock port as that driver delivers it; a
shared clock port loaded by both engines arrived about 10 ps later at SS
and moved every group by that much. The TAP is chained from engine0 to
engine1.

A reset register on ``core_clk`` drives both ``rst_n`` pins through a BUFx2
each, and a register of the top captures engine1's ``launch_ready``. The
block's own budget for ``rst_n`` (an input delay in the test modes, an
unclocked start at 0 in func and mbist, as the block's timer takes a port
without a delay) is applied on each engine's ``rst_n`` pin, so that the
reset groups compare with the block alone, while the register's own paths
through the models' reset arcs are reported as the top's.

Case analysis on the TAP's wrapper bits and the SRAM derates of the view
SDC name cells inside the block, which the models already contain, and are
left out at the top.

Flat reference
--------------

Each mode and corner is one session of sign-off's timer (OpenROAD) on the
DEF and ``eco.spef``, with the flow's settings, the corner's Liberty,
``clock_tree_built`` set, the mode's SDC and propagated clocks, as sign-off
times the block. The router's timer gave the same top figures as OpenROAD's
to 0.1 ps, but on the flat layout of func at SS it gave the output groups 17
to 30 ps less setup slack and some hold groups 12 to 37 ps less. For an
output budget it counts from the reference register's early arrival with a
reconvergence credit (289.7 ps and 23.6 ps on ``launch_ready``), where
sign-off's timer counts from the late arrival; the hold differences were not
traced. The first comparison, on the router's flat timing, therefore showed
every output group 5 to 32 ps optimistic, which was not a fault of the
views.

Sign-off's timer counts an output budget from the late arrival at the
reference register on the capturing side, as the views of 1.1 assume. At SS
in func the worst clocked path to ``launch_ready`` ends so::

   1250.00 1250.00   clock core_clk (rise edge)
     10.68 1260.68 ^ clk (in)
     60.95 1356.74 ^ clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_R)
      0.62 1587.42 ^ u_intake.write_record[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    -35.00 1552.42   clock uncertainty
      0.00 1552.42   clock reconvergence pessimism
   -625.00  927.42   output external delay
             120.00   slack (MET)

The common clock buffers carry the same late delays as on the launching
side (10.68, 35.12, 60.95 ps), so the budget counts from 337.4 ps, with no
reconvergence credit. The views of 1.1 fold 344.1 ps there.

Budgets fold the late SS arrival at the reference register into ``-max``
and the early FF arrival into ``-min``. At the other corners each flat
session counts from its own corner's arrival, so each group's difference is
also given at equal reference: both sides with the arrivals that their
budgets used taken out. Setup at SS and hold at FF need no such step.
Results held by a path delay bound are compared as they are.

Results
-------

Positive differences are optimistic at the top. The table gives the worst
per mode and corner in the comparison that a chip would make: the models'
delay arcs derated as the top's own cells, their checks as written.

.. list-table:: Worst differences at equal reference outside the gaps, in ps
   :header-rows: 1

   * - mode
     - corner
     - most optimistic, clocked
     - most pessimistic, clocked
     - most optimistic, bounds
   * - func, mbist
     - SS
     - +2.7 (tap in hold)
     - -27.1 (release in setup)
     - +342.4 (core reset out setup)
   * - func, mbist
     - TT
     - +0.8 (scan out hold)
     - -27.3 (release in setup)
     - +341.4 (core reset out setup)
   * - func, mbist
     - FF
     - +1.0 (scan out hold)
     - -28.0 (release in setup)
     - +341.2 (core reset out setup)
   * - shift
     - SS
     - +2.7 (tap in hold)
     - -25.2 (release in setup)
     - --
   * - shift
     - TT
     - +2.4 (core reset out hold)
     - -25.4 (release in setup)
     - --
   * - shift
     - FF
     - +2.7 (core reset out hold)
     - -26.1 (release in setup)
     - --
   * - capture
     - SS
     - +2.7 (tap in hold)
     - -28.2 (retire in setup)
     - --
   * - capture
     - TT
     - +2.4 (core reset out hold)
     - -19.9 (retire in setup)
     - --
   * - capture
     - FF
     - +2.7 (core reset out hold)
     - -12.9 (retire in setup)
     - --
   * - extest
     - SS
     - +2.7 (tap in hold)
     - -25.2 (release in setup)
     - --
   * - extest
     - TT
     - +0.5 (launch in setup)
     - -25.4 (release in setup)
     - --
   * - extest
     - FF
     - +0.6 (scan out hold)
     - -26.1 (release in setup)
     - --

The clocked port groups agree within +2.7 and -28.2 ps in every mode and
corner outside the gaps below. The worst optimistic figure is the hold of
``tap_trst_n`` at SS, an asynchronous check of the TAP. The pessimistic
figures come from ``release_ready`` (-25.2 to -28.0 ps in setup), which the
views time on their own extraction: ``eco.spef`` has the same capacitance on
every net as the views' SPEF but 24.8 MΩ of wire resistance in all against
32.9 MΩ, and a flat session of the router's timer on the views' SPEF brought
that group to within 0.7 ps. The handshake and APB output groups are 5 to 14
ps pessimistic in setup at every corner. Their arcs were written on the same
heavier extraction, which may account for it; we did not trace them.

.. list-table:: func and mbist, setup at SS and hold at FF, slack in ps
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
     - 109.3
     - 120.0
     - -10.7
     - 164.0
     - 168.8
     - -4.8
   * - retire in
     - 189.6
     - 194.4
     - -4.8
     - 19.1
     - 19.8
     - -0.7
   * - dispatch in
     - 71.7
     - 73.9
     - -2.2
     - 21.8
     - 22.8
     - -1.0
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
   * - apb in
     - 5129.6
     - 5134.6
     - -5.0
     - 23.1
     - 24.0
     - -0.9
   * - apb out
     - 5645.3
     - 5650.5
     - -5.2
     - 81.8
     - 92.2
     - -10.4
   * - tap in
     - 1924.3
     - 1928.7
     - -4.4
     - 11.9
     - 12.5
     - -0.6
   * - tap out
     - 1801.3
     - 1802.4
     - -1.1
     - 10056.0
     - 10055.6
     - +0.4
   * - scan in
     - 378.6
     - 327.9
     - +50.7 (fail)
     - 13.2
     - 14.2
     - -1.0
   * - scan out
     - 449.5
     - 450.6
     - -1.1
     - 62.1
     - 61.1
     - +1.0
   * - scan control
     - --
     - --
     - --
     - --
     - --
     - --
   * - apb reset
     - 1259.0
     - 1151.0
     - +108.0 (fail)
     - --
     - --
     - --
   * - core reset in
     - 1356.5
     - 1066.1
     - +290.4 (fail)
     - --
     - --
     - --
   * - core reset out
     - 353.4
     - 11.0
     - +342.4 (fail)
     - --
     - --
     - --

Mbist gives the same figures as func in every group and corner, since its
view SDC and its constraints are those of func. Engine1 agrees with engine0
within 1.1 ps (``launch_ready``, whose net also feeds the top's capture
register).

.. list-table:: shift, setup at SS and hold at FF, slack in ps
   :header-rows: 1

   * - port group
     - setup, model
     - setup, flat
     - difference
     - hold, model
     - hold, flat
     - difference
   * - launch in
     - 4523.4
     - 4523.0
     - +0.4
     - 13.1
     - 32.1
     - -19.0
   * - launch out
     - 4482.4
     - 4539.0
     - -56.6 (gap)
     - 163.6
     - 168.8
     - -5.2
   * - retire in
     - 4181.5
     - 4184.4
     - -2.9
     - 19.5
     - 19.8
     - -0.3
   * - dispatch in
     - 5323.6
     - 5323.9
     - -0.3
     - 22.2
     - 22.8
     - -0.6
   * - dispatch out
     - 5392.0
     - 5425.2
     - -33.2 (gap)
     - 55.6
     - 66.7
     - -11.1
   * - release in
     - 4834.1
     - 4859.3
     - -25.2
     - 24.5
     - 25.0
     - -0.5
   * - release out
     - 4949.8
     - 5009.4
     - -59.6 (gap)
     - 74.2
     - 83.5
     - -9.3
   * - apb in
     - 5130.1
     - 5134.6
     - -4.5
     - 23.1
     - 24.0
     - -0.9
   * - apb out
     - 5644.8
     - 5650.5
     - -5.7
     - 81.8
     - 92.2
     - -10.4
   * - tap in
     - 1924.3
     - 1928.7
     - -4.4
     - 11.9
     - 12.5
     - -0.6
   * - tap out
     - 1801.3
     - 1802.4
     - -1.1
     - 10056.0
     - 10055.6
     - +0.4
   * - scan in
     - 5630.5
     - 5632.9
     - -2.4
     - 13.6
     - 14.2
     - -0.6
   * - scan out
     - 5697.6
     - 5700.6
     - -3.0
     - 61.7
     - 61.1
     - +0.6
   * - scan control
     - --
     - --
     - --
     - --
     - --
     - --
   * - apb reset
     - 5837.6
     - 5247.9
     - +589.7 (gap)
     - --
     - 16.7
     - no path (gap)
   * - core reset in
     - 5736.5
     - 4983.2
     - +753.3 (gap)
     - --
     - 39.4
     - no path (gap)
   * - core reset out
     - 634.3
     - 520.9
     - +113.4 (gap)
     - 140.5
     - 138.4
     - +2.1

.. list-table:: capture, setup at SS and hold at FF, slack in ps
   :header-rows: 1

   * - port group
     - setup, model
     - setup, flat
     - difference
     - hold, model
     - hold, flat
     - difference
   * - launch in
     - 4523.4
     - 4600.3
     - -76.9 (gap)
     - 13.1
     - 35.5
     - -22.4 (gap)
   * - launch out
     - 4482.4
     - 4539.0
     - -56.6 (gap)
     - 163.6
     - 168.8
     - -5.2
   * - retire in
     - 4181.5
     - 4209.7
     - -28.2
     - 19.5
     - 33.4
     - -13.9 (gap)
   * - dispatch in
     - 5323.6
     - --
     - no path (gap)
     - 22.2
     - --
     - no path (gap)
   * - dispatch out
     - 5392.0
     - 5425.2
     - -33.2 (gap)
     - 55.6
     - 66.7
     - -11.1
   * - release in
     - 4834.1
     - --
     - no path (gap)
     - 24.5
     - --
     - no path (gap)
   * - release out
     - 4949.8
     - 5009.4
     - -59.6 (gap)
     - 74.2
     - 83.5
     - -9.3
   * - apb in
     - 5130.1
     - --
     - no path (gap)
     - 23.1
     - --
     - no path (gap)
   * - apb out
     - 5644.8
     - 5650.6
     - -5.8
     - 81.8
     - 92.2
     - -10.4
   * - tap in
     - 1924.3
     - 1928.7
     - -4.4
     - 11.9
     - 12.5
     - -0.6
   * - tap out
     - 1801.3
     - 1802.4
     - -1.1
     - 10056.0
     - 10055.6
     - +0.4
   * - scan in
     - 5630.5
     - 5632.9
     - -2.4
     - 13.6
     - 14.2
     - -0.6
   * - scan out
     - 5697.6
     - 5700.6
     - -3.0
     - 61.7
     - 61.1
     - +0.6
   * - scan control
     - --
     - --
     - --
     - --
     - --
     - --
   * - apb reset
     - 5837.6
     - 5247.9
     - +589.7 (gap)
     - --
     - 16.7
     - no path (gap)
   * - core reset in
     - 5736.5
     - 4983.2
     - +753.3 (gap)
     - --
     - 39.4
     - no path (gap)
   * - core reset out
     - 634.3
     - 520.9
     - +113.4 (gap)
     - 140.5
     - 138.4
     - +2.1

.. list-table:: extest, setup at SS and hold at FF, slack in ps
   :header-rows: 1

   * - port group
     - setup, model
     - setup, flat
     - difference
     - hold, model
     - hold, flat
     - difference
   * - launch in
     - 4523.4
     - 4523.0
     - +0.4
     - 13.1
     - 32.1
     - -19.0
   * - launch out
     - 4482.4
     - 4545.4
     - -63.0 (gap)
     - 163.6
     - 170.5
     - -6.9
   * - retire in
     - 4181.5
     - 4184.4
     - -2.9
     - 19.5
     - 19.8
     - -0.3
   * - dispatch in
     - 5323.6
     - 5323.9
     - -0.3
     - 22.2
     - 22.8
     - -0.6
   * - dispatch out
     - 5392.0
     - 5425.9
     - -33.9 (gap)
     - 55.6
     - 69.9
     - -14.3
   * - release in
     - 4834.1
     - 4859.3
     - -25.2
     - 24.5
     - 25.0
     - -0.5
   * - release out
     - 4949.8
     - 5013.1
     - -63.3 (gap)
     - 74.2
     - 86.3
     - -12.1
   * - apb in
     - 5130.1
     - 5134.6
     - -4.5
     - 23.1
     - 24.0
     - -0.9
   * - apb out
     - 5644.8
     - 5650.6
     - -5.8
     - 81.8
     - 94.4
     - -12.6
   * - tap in
     - 1924.3
     - 1928.7
     - -4.4
     - 11.9
     - 12.5
     - -0.6
   * - tap out
     - 1801.3
     - 1802.4
     - -1.1
     - 10056.0
     - 10055.6
     - +0.4
   * - scan in
     - 5630.5
     - 5632.9
     - -2.4
     - 13.6
     - 14.2
     - -0.6
   * - scan out
     - 5697.6
     - 5700.6
     - -3.0
     - 61.7
     - 61.1
     - +0.6
   * - scan control
     - --
     - 4814.0
     - no path (gap)
     - --
     - 91.8
     - no path (gap)
   * - apb reset
     - 5837.6
     - 5247.9
     - +589.7 (gap)
     - --
     - 16.7
     - no path (gap)
   * - core reset in
     - 5736.5
     - 4983.2
     - +753.3 (gap)
     - --
     - 39.4
     - no path (gap)
   * - core reset out
     - 634.3
     - 527.4
     - +106.9 (gap)
     - 140.5
     - 190.3
     - -49.8 (gap)

Tolerance
---------

A group passes within 3 ps optimistic and 30 ps pessimistic of flat sign-off.
The models round to 0.1 ps and drop table points that interpolation gives
within 0.15 ps, and the TAP's asynchronous checks read 2.7 ps optimistic.
On the pessimistic side the views are written from their own extraction,
which differs from ``eco.spef`` by up to 28 ps on ``release_ready``, and
flat timing credits the common clock path at the outputs. Pessimism costs
only margin at the top, so the wider bound holds there.

Faults of the 1.1 views
-----------------------

The read-back fails on 1.1 in four groups of func and mbist, each a bound
that the top cannot apply as sign-off does:

- ``core reset out``: 342.4 ps optimistic at SS (+341.2 at FF). The bound
  from ``rst_n`` to the handshake outputs is 1,000 ps in the view SDC while
  the output delays there have the late SS arrival taken off. This is the
  fault that run eco2-reset-bounds found and that the views of 1.2 mend.
  The models' arc itself agrees: the gate path from ``rst_n`` to
  ``launch_ready`` is 330.7 ps at the top and 329.0 ps flat at SS.
- ``core reset in``: 161.6 to 290.4 ps optimistic. The bound of one core
  period with ``-ignore_clock_latency`` from ``rst_n`` to the reset
  synchronizer cannot drop the clock insertion that the model folds into
  the check of ``rst_n``.
- ``apb reset``: 59.0 to 108.0 ps optimistic, the same for ``apb_rst_n``.
  The views of 1.2 keep this bound.
- ``scan in``: setup of ``scan_in[11]`` to an ``apb_clk`` flop in func is
  held by the core-to-APB crossing bound, also with ``-ignore_clock_latency``,
  and the top gives it at least 50.7 ps more at SS. Scan is off in func.

Derates in the models
---------------------

We wrote the SS model from the same DEF twice, with the view SDC's derates
and without, as in run eco2-reset-bounds. The clock to output and ``rst_n``
arcs came out equal. The checks did not: the setup of ``launch_data[92]`` is
27.8 ps larger at the table's origin and its hold 22.8 ps, and those of
``release_ready`` 41.7 and 19.4 ps. The models therefore carry the block's
derates in their input checks and none in their delay arcs.

The read-back times the same views four ways against flat timing, worst at
the binding corners of func (setup at SS, hold at FF), in ps:

.. list-table::
   :header-rows: 1

   * - top
     - flat
     - inputs
     - outputs
   * - derates on the delay arcs, checks as written
     - sign-off
     - -0.6 to -27.1
     - +1.0 to -13.7
   * - no derates
     - sign-off
     - -0.1 to -25.7
     - +33.1 to -2.2
   * - derates on the delay arcs and the checks
     - sign-off
     - +6.3 to -41.8
     - +1.0 to -13.7
   * - no derates
     - no derates
     - -5.1 to -67.8
     - +1.2 to -12.7

The last row shows the content: without derates on either side the outputs
agree and the inputs are pessimistic by the derates inside the checks.
A top must derate the models' delay arcs (``set_timing_derate`` without
``-cell_check``), or its outputs read up to 33.1 ps optimistic, and must not
derate their checks, which makes setup up to 14.7 ps more pessimistic and
hold up to 6.3 ps optimistic.

Test modes
----------

The models are written from the functional SDC, so a test mode reaches
logic that they lack or time otherwise. ``tests/cases/readback/gaps.txt``
lists each such group with its reason, and a listed group that comes to
agree with flat timing fails the read-back, so that the list shrinks with
the views. On 1.1:

- With ``scan_mode`` high, ``rst_n`` and ``apb_rst_n`` bypass their
  synchronizers and reach every register. The models hold only the
  synchronizer's check and no hold check: ``core reset in`` reads
  377.9 to 753.3 ps optimistic in setup, ``apb reset`` 284.1 to 589.7 ps, and
  neither has a hold result at the top (flat 39.4 and 16.7 ps at FF).
- ``rst_n`` reaches the port gates through the bypass, so ``core reset
  out`` reads 63.6 to 113.4 ps optimistic in setup, and in external test its
  hold 49.8 to 91.9 ps pessimistic.
- ``scan_mode`` cuts the synchronizer's path to the port gates, which sets
  the models' arcs to ``launch_ready``, ``release_valid`` and the dispatch
  valids, so those setup groups are 33 to 63 ps pessimistic.
- In capture, the input wrapper cells hold the core: ``dispatch_ready``,
  ``release_ready`` and the APB inputs reach no clocked register, and the
  launch and retire inputs read 14 to 77 ps pessimistic.
- In external test ``scan_en`` is free and flat timing reaches the scan
  flops and clock gates from it (4,814.0 ps of setup at SS, 91.8 ps of hold
  at FF), while the models have no arc from it.

A top that times the test modes with these views therefore needs a model of
each test mode, written from its own SDC as the functional one is: shift
and capture with ``scan_mode`` high (the reset bypass and the wrapper clock),
capture with the input cells holding the core, and external test with
``scan_en`` free. The port budgets of the test modes are already in their
SDCs. Until then the chip times the test modes of the block flat, or takes
the functional models with the gaps above.

The top's own paths
-------------------

Through the models' reset arcs, the reset register reaches each engine's
``rst_n`` check with 1,213.5 ps of setup slack at SS (1,231.0 at FF), and
engine1's ``launch_ready`` into the top's capture register with 757.2 ps of
setup at SS and 179.4 ps of hold at FF. In the test modes at 100 MHz the
same paths have 9,507.2 ps of setup and the same hold. The TAP link from
engine0's ``tap_tdo`` to engine1's ``tap_tdi`` has 9,586.7 ps of setup and
10,071.6 ps of hold.

Bad inputs
----------

``make readback-bad`` copies the views, gives the launch inputs in the
functional SDC 20 ps less input delay and reads them back at SS and FF
against the same flat results. It fails as it must::

   readback-bad: failed as expected: FAIL sign-off: func slow launch in setup engine0: model 166.5 ps, flat 148.0 ps, +18.5 ps at equal reference

Once by hand, the setup tables of ``dispatch3_ready`` in the SS model were
scaled by 0.85 (about 41 ps less). The read-back failed with ``dispatch in``
setup 9.3 ps optimistic: the group's worst moved to ``dispatch1_ready``, so
a fault on one port shows only as far as it moves its group's worst.

Run times and what failed
-------------------------

A top session takes under a second in the router's timer, a flat session
3.4 minutes and 1.6 GB in OpenROAD at 4 threads, and the whole target 51
minutes from empty, one session at a time. The comparison takes 2 s.

- OpenROAD stopped with signal 11 in 9 of the first 28 flat sessions, and
  one that finished gave ``dispatch out`` hold at FF as 132.5 ps where the
  group's worst path has 66.7 ps. The script kept the path ends of
  one search while it ran the next, and the timer frees them then. The
  figures of each end are now taken at once, and the 15 sessions of the
  final run passed.
- A first version of the rules named the view files as prerequisites. Make
  then found rules for them in the flow and started the layout's clock tree
  stage in the shared build folder, which was stopped. The views and the
  layout are now hashed in a stamp and never prerequisites, and a dry run
  lists only the read-back's own files.

Not run or not checked:

- Slacks are compared by port group, not by port.
- The top has no routing and no tree, so the views' abstract was checked
  for pins and obstructions only (``readback-abstract`` passed) and each
  clock reaches the engines ideally through the SDC's driver.
- Which extraction sign-off's own run makes was not compared with
  ``eco.spef`` or the views' SPEF, and no full sign-off ran.
- The views of 1.2 were not read back.

On the views of 1.2
-------------------

Once ``make views`` has written the views of 1.2 from its layout::

   make readback READBACK_LAYOUT=build/flow/eco2 READBACK_SDC_DIR=build/eco2/constraints

``VIEWS`` defaults to ``build/flow/views``. ``READBACK_DIR`` (default
``build/readback``) can keep the 1.1 results apart. The bound of ``rst_n``
to the outputs should then agree. The view script of 1.2 folds the early SS
arrival into ``-max`` output delays and the late FF arrival into ``-min``
ones (``launch_ready`` 329.7 ps against 280.9 in 1.1), which sign-off's
timer does not do, so the output groups of 1.2 should read about 49 ps more
pessimistic in setup at SS and 26 ps in hold at FF than on 1.1, beyond the
tolerance. The 1.2 SDC bounds ``rst_n`` to the
synchronizer's own pins, which the top cannot name, so ``core reset in``
will fail in func and mbist until ``rst_n`` has a budget at the port; the
top's reset register paths time that check as the integration notes ask.
The ``apb reset`` and ``scan in`` bounds of func and mbist and the test-mode
gaps stay as on 1.1.
