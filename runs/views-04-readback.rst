views-04-readback: views of the 1.3 scripts on the 1.2 layout
=============================================================

The view scripts were changed for 1.3 and run on the 1.2 layout, the last
routed layout at hand, before the ECO 3 layout exists. The read-back then
compared them with the flat results of views-04-readback-1.2.

Cause and fix
-------------

- The views' SPEF came from an extraction of their own, without the via
  resistances that sign-off sets, and the read-back's flat side used the
  flow's SPEF. Both now take sign-off's parasitics: ``make view-parasitics``
  runs ``signoff run ... --only parasitics`` on the view layout, checks
  that the SS, TT and FF files are equal, and copies one as
  ``expander.spef``. The run takes about 15 minutes, because that check
  also times every mode.
- One SDC a mode folded the SS late arrival and the FF early arrival into
  every corner. Each mode now gets one SDC a corner for a top that reads
  the models (``expander_MODE_slow.sdc`` and so on), with that corner's
  arrivals, and one for a top that reads the netlist
  (``expander_MODE_netlist.sdc``), which keeps the reference pins and the
  block's own lines.
- The models' SDCs name no pin inside the block. The bounds of ``apb_rst_n``
  and of ``rst_n`` into the reset synchronizers are written from the port
  alone and shortened by the early clock arrival at the synchronizer at the
  corner, which the models fold into their check. The hold exception of
  ``rst_n`` becomes ``set_false_path -hold -rise_to [get_ports rst_n]`` in
  func and mbist alone. The case analysis on the TAP's wrapper bits and the
  SRAM derates are left out. A line of another kind that names a pin stops
  the script.
- The models are written from the functional netlist SDC, so they keep the
  wrapper's functional mode bits.
- The tolerance was set to 1.0 ps either way from the models' error budget
  before this run (``tests/readback.mk``), and the slack is judged as the
  chip reads it, no longer at equal reference.

Commands, with ``V`` the view variables (``VIEW_LAYOUT=build/flow/eco2.def
VIEW_SDC=build/eco2/constraints/func.sdc``, ``VIEW_SDC_FILES`` those of
``build/eco2/constraints``, ``VIEW_SIGNOFF_CONFIG`` a copy of
``signoff/expander_eco2.toml`` in the work folder that names
``build/flow/eco2.def`` and macro Liberty written there by
``scripts/liberty_no_power.py``, ``VIEW_DIR=build/h3/views-1.2``,
``VIEW_WORK=build/h3/view-work-1.2``, ``FLOW_THREADS=4``) and ``-o`` on the
layout and the constraint files so that make leaves them alone::

   make -o ... V view-parasitics          # 14 minutes
   make -o ... V views                    # 3.5 minutes
   make VIEWS=build/h3/views-1.2 READBACK_DIR=build/h3/readback-views-1.3-on-1.2 \
     READBACK_LAYOUT=build/flow/eco2 READBACK_SDC_DIR=build/eco2/constraints \
     READBACK_SPEF='build/h3/view-work-1.2/extract/parasitics/{kit_corner}.spef' \
     READBACK_FLAT_DIR=build/h3/readback-flat-1.2 readback
   make ... READBACK_BAD_DIR=build/h3/readback-bad readback-bad

The 15 flat sessions took about 30 minutes, two at a time at 4 threads.

Results
-------

``make readback`` ends in ``READBACK FAIL: 390 differences``. The bad input
fails as it must::

   readback-bad: failed as expected: FAIL sign-off: func slow launch in setup engine0: model 169.8 ps, flat 149.2 ps, +20.6 ps

.. list-table:: Worst differences outside the gaps, top minus flat, in ps
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func, mbist
     - +3.0 / -23.5
     - +0.9 / -21.8
     - +0.5 / -19.0
   * - shift, extest
     - +3.0 / -25.1
     - +1.4 / -22.4
     - +0.6 / -18.5
   * - capture
     - +3.0 / -20.6
     - +0.9 / -15.3
     - +0.3 / -10.5

.. list-table:: func, engine0, 1.2 views and these views, difference in ps
   :header-rows: 1

   * - group
     - 1.2 views, SS
     - now, SS
     - 1.2 views, FF
     - now, FF
   * - release in setup
     - -35.5
     - -3.1
     - -185.5
     - -0.2
   * - launch out setup
     - -14.0
     - -6.1
     - +143.4
     - -4.4
   * - launch in hold
     - -155.2
     - -23.5
     - -20.6
     - -19.0
   * - apb reset (bound)
     - +107.3
     - -12.4
     - +58.7
     - -6.1
   * - core reset in (bound)
     - no path
     - -4.6
     - no path
     - -2.4
   * - core reset out (bound)
     - -4.6
     - -1.5
     - -3.2
     - -1.6

``release_ready`` now reads 34.6 ps of setup at SS at the top against
37.7 ps flat. In the test modes the models keep their hold check of ``rst_n``
(38.7 ps at FF against 39.7 ps flat), and a reset register clocked from the
top's root reads -73.3 ps there. In func and mbist that check is gone from
the top, and the reset register's paths through the port gates to the
capture register keep 178.7 ps of hold at FF.

What still fails
----------------

- Pessimism of the models, up to 25.1 ps, in 357 of the 390 results: output
  hold (``dispatch out`` -17.6 ps, ``apb out`` -18.3 ps at SS), input hold
  (``launch in`` -23.5 ps at SS), output setup (3 to 7 ps) and the two reset
  bounds (``apb reset`` -12.4 ps, ``core reset in`` -4.6 ps at SS). Both
  sides read the same parasitics. In a trial of the same scripts on the 1.0
  layout, which showed the same pattern, a flat ``report_checks`` of
  ``launch_valid`` and ``dispatch0_valid`` with the clock expanded gave a
  reconvergence credit of 0.0 ps, so neither explains it. The cause was not
  found.
- Optimism beyond 1.0 ps at SS and TT, in the other 33: the hold of ``tap_trst_n``
  (+3.0 ps in every mode) and, in shift and extest, ``launch in``, ``retire
  in`` and ``dispatch in`` setup (+1.4 to +2.4 ps) and ``scan out`` hold
  (+1.1 ps). At FF no group is more than 0.6 ps kinder than the block.
- ``scan in`` setup in func and mbist (+34.1 to +57.7 ps) is listed as a gap,
  since scan is off there and the block holds it by a crossing bound.

Not run or not checked:

- The ECO 3 layout did not exist, so nothing here is a figure of 1.3.
- The views were not copied into ``handoff/views``.
- ``signoff run`` with its ``rebuilt`` check was not run on these views.
- Slacks are compared by port group, not by port.
