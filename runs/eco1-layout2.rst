eco1-layout2: ECO 1 with the port gate on rst_n, touched nets routed alone
==========================================================================

The second layout of ECO 1, built by ``make signoff`` in the main tree from
commit ``49c16c0`` (sign-off run eco1-signoff2 follows it). Two things
changed against run eco1-layout:

- E2 at SS. The first fix forced the handshake outputs low through the
  reset synchronizer's clear, a path that missed its bound at SS by up to
  345 ps. The RTL patch now also ANDs each handshake output with ``rst_n``
  itself, behind the wrapper cells, with the gate held open in external
  test (``rst_n | wrapper_extest``). The bound of 0.8 core periods moves
  into the func and mbist constraints, where sign-off times it, and the
  project's check of the clear path is retired. Fault ``eco1_outputs_open``
  takes both gates out.
- Rerouted nets. The detailed router of the first layout rewired
  neighbouring nets too (12,847 rerouted against the goal of 12,536). The
  touched nets are now routed alone, in a session from the DEF in which
  every other net is special, with its wires as fixed shapes
  (``eco/eco1_route.tcl``), and their wiring is spliced into the patched
  layout (``scripts/eco_splice.py``). A last setup repair then runs on the
  patch's cells with every cell of 1.0 locked (``eco/eco1_finish.tcl``).

Functional patch
----------------

.. code-block:: text

   eco_cones: 41358 nets of the new netlist proved equal to layout nets in 42797 queries
   eco_cones: 507 endpoints differ in patterns, 275 more in proofs
   eco_cones: 12474 endpoints, 782 changed; 2866 cells copied, 214 inverters, 2922 cells removed, 9638 nets touched

The changed endpoints are the same 782 as in eco1-layout; the patch is
smaller (2,866 cells copied against 3,004, 2,922 removed against 2,959).

ECO stage
---------

.. code-block:: text

   eco: 3080 cells from the patch
   eco: 24 inputs moved to a nearer member of their buffer tree
   eco: 3841 cells added, 2922 removed, 0 resized, 0 moved, 7477 nets to route again
   eco route: 64793 nets held as 1262710 fixed shapes, 7477 touched nets and 0 nets beside 0 shut-in pins, in 0 conflicts or in 0 crowded places to route
   ...
   eco route: 64147 nets held as 1201825 fixed shapes, 7477 touched nets and 646 nets beside 50 shut-in pins, in 169 conflicts or in 423 crowded places to route
   eco_splice: 8123 of 72396 nets take the routed wiring, 0 components added in routing

Repair before routing inserted 210 buffers for slew and load, 602 for
setup and 2 for hold, and resized 58 of the patch's cells, with a setup
margin of 60 ps. The routing session took six passes:

.. list-table::
   :header-rows: 1

   * - pass
     - nets routed
     - result
   * - 1
     - 7,477 touched
     - 118 pins without an access point
   * - 2
     - + 57 beside 21 shut-in pins
     - 38 pins without access
   * - 3
     - + 122 beside 42 pins
     - 7 pins without access
   * - 4
     - + 158 beside 49 pins
     - 1,769 violations, 169 fixed nets among their sources
   * - 5
     - + 169 in those violations
     - 478 violations at 477 places, none on a fixed net
   * - 6
     - + 477 within 0.2 µm of those places
     - 0 violations

The finish stage's repair on the routed, extracted layout added 10
buffers with every cell of 1.0 locked, and took the flow's setup slack from
-15.2 ps to +6.1 ps. Its antenna check found 0 violations. On the routed
layout the repair reported a setup slack of -15.241 ps (total -114.653 ps)
and a hold slack of 5.842 ps, and after round 1, which it kept, 6.103 ps
(total 0.000 ps) and 5.850 ps. No pin was at or over its limits in either.

Sign-off counts 3,851 cells added, 2,922 removed, 0 moved and 0 resized,
and 11,389 nets rerouted (goal at most 12,536): the 7,477 touched nets, the
646 that the passes released, and nets whose pins changed with the removed
cells.

.. image:: ../doc/images/eco1.png
   :width: 480

What failed on the way
----------------------

- With every untouched net held as fixed shapes, 118 new pins had no
  access point because the held wires of neighbours shut them in. Each pass
  now ends at the router's error for a pin without an access point, and the
  next releases the nets whose M2 or V1 shapes lie within 0.054 µm of a
  shut-in pin.
- Once every pin had access, 1,769 violations were left, 169 of them with
  a fixed net among their sources, and after releasing those, 478 at 477
  places among the touched nets alone. The nets within 0.2 µm of those
  places are released in the last pass. A pass that frees nothing new
  stops the stage with an error.
- Routed with the repair's usual margin, setup was -32.9 ps in the flow.
  A margin of 60 ps before routing gave -15.2 ps, and the repair on the
  routed layout with the 1.0 cells locked closed it (+6.1 ps in the flow,
  +10.2 ps at sign-off).

Timing before and after
-----------------------

Sign-off's worst slack per mode and corner, before (run signoff-1.0, layout
of backend-03) and after (run eco1-signoff2, this layout), in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - 63.0 / 10.2
     - 368.0 / 161.8
     - 31.7 / 31.5
     - 12.0 / 12.2
   * - mbist
     - 63.0 / 10.2
     - 368.0 / 161.8
     - 31.7 / 31.5
     - 12.0 / 12.2
   * - shift
     - 1,802.7 / 523.4
     - 1,892.0 / 717.7
     - 31.7 / 31.5
     - 12.0 / 12.2
   * - capture
     - 1,802.7 / 523.4
     - 1,892.0 / 717.7
     - 21.2 / 17.1
     - 8.2 / 6.4
   * - extest
     - 1,802.7 / 529.6
     - 1,892.0 / 721.7
     - 21.2 / 17.1
     - 8.2 / 6.4

In func and mbist the worst setup path is now the bound from ``rst_n`` to
``launch_ready`` (+10.2 ps at SS, +161.8 ps at FF); the worst register path
has +28.1 ps at SS (``u_merge.merged_valid[1]`` to ``u_slots.done[59]``).
In the test modes ``rst_n`` is an input timed against the tester clock, and
the port gate gives it a path to the handshake outputs, which sets their
setup margin. Hold at FF stays above +5 ps; its worst path is a scan path
from a dispatch wrapper cell into dispatch buffer 2 (+6.4 ps in capture and
external test, +8.2 ps at 1.0).

The flow's timer on this layout (one session of the layout tool with both
corners of func, the layout's SPEF) gives the delay from the fall of
``rst_n`` to each handshake output, against the bound left after each
port's output budget:

.. code-block:: text

   launch_ready     func_slow  delay   329.0 ps, required   340.0 ps, slack    11.0 ps
   release_valid    func_slow  delay   385.9 ps, required   405.0 ps, slack    19.1 ps
   dispatch0_valid  func_slow  delay   385.1 ps, required   465.0 ps, slack    79.9 ps
   dispatch1_valid  func_slow  delay   345.7 ps, required   465.0 ps, slack   119.3 ps
   dispatch2_valid  func_slow  delay   383.8 ps, required   465.0 ps, slack    81.2 ps
   dispatch3_valid  func_slow  delay   411.8 ps, required   465.0 ps, slack    53.2 ps
   launch_ready     func_fast  delay   175.7 ps, required   340.0 ps, slack   164.3 ps
   release_valid    func_fast  delay   212.4 ps, required   405.0 ps, slack   192.6 ps
   dispatch0_valid  func_fast  delay   200.4 ps, required   465.0 ps, slack   264.6 ps
   dispatch1_valid  func_fast  delay   177.8 ps, required   465.0 ps, slack   287.2 ps
   dispatch2_valid  func_fast  delay   200.9 ps, required   465.0 ps, slack   264.1 ps
   dispatch3_valid  func_fast  delay   217.3 ps, required   465.0 ps, slack   247.7 ps

Sign-off's own figure for the worst of them is +10.2 ps (``launch_ready``
at SS).

Sign-off (run eco1-signoff2)
----------------------------

``make signoff SIGNOFF_ARGS=--record`` in the main tree, from an empty
build folder, 85 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        120 of 120 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  faults       11 of 11 items passed
   FAIL  goals        7 of 8 items passed
           fail pending/nets_rerouted: nothing fails under the pending row expander_eco1:goals:nets_rerouted: remove the row
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL expander_eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, record

The goal on rerouted nets passed (11,389, at most 12,536), so its pending
row was removed. The 1.0 database rebuilt from the frozen scripts matched
the 1.0 checksums, and the committed views and tester's files matched the
rebuilt ones (rebuilt, 21 of 21). Power at SS on the workload is
54.25 mW, static IR drop 1.56 %, port-register skew 20.5 ps at SS, clock
slew 25.4 ps at TT.
