eco4-layout: functional ECO 4 on the routed database of 1.3
=============================================================

ECO 4 carries the four mends of run eco4-bench into the layout of 1.3 as
a functional change: cells are added and removed, every other cell of 1.3
keeps its master and place, and the nets that the change touches are
routed again with every other net's wires fixed and the clock trunks' rule
spacing kept. All runs were made with ``make eco4`` in the main tree at
eight threads.

Start
-----

The build folder was empty at the start of the session. Make rebuilt the
1.0 database with the frozen scripts and applied ECO 1, ECO 2 and ECO 3,
and each DEF matched its release checksum: ``a1aa655a`` (1.0),
``a734ab23`` (1.1), ``f69f9aea`` (1.2) and ``528856a7`` (1.3). ``make
eco4-start-check`` then matched the 1.3 DEF and the netlist that the view
script writes from it (``e594fd22``) against eco/start_eco4.sha256. The
routing session of ECO 1 ran here for the first time from an empty folder
with the ``eco/eco_route.tcl`` of 1.3, and its result is byte for byte that
of 1.1.

First patch, not routable
-------------------------

The first form of the RTL patch counted the notice at the hold edge inside
the discard counter's logic, and let the excess flags take the core reset.
The patch finder then had no layout net for the counter's new adder or the
flags' new OR trees and copied them whole: 987 cells and 228 inverters in
all, with 716 cells removed and 2,528 nets to route again. Repair added 209
cells (1,196 added against a goal of 1,234).

The routing passes did not converge. Each pass left 12,000 to 20,000
violations after the router's first iteration, and the router stopped
there (``20440 violations are left after 0 rounds``). Each pass released
the fixed nets in the violations, 1,500 at a time, past the goal on
rerouted nets. Three causes were read from the logs and the report:

- The 1.3 database comes from a DEF and holds no global routes, and the
  global router passes over nets with detailed wires (``Nets with detailed
  wires but no global route: 65902 of the 68208``). The patch's global
  routes were made as if the die were empty, and the repair timed every
  other net without wire.
- A net freed beside a shut-in pin had no global route, which stopped the
  second pass (``2611 nets to route, 2528 with global routes``).
- The violations lay where the new cells were, in rows 80 to 120 µm up,
  between x = 40 and 140 µm, a crowded part of the die.

Routing every net globally from scratch, with the wires taken off in the
stage's session only, mended the first two, but a pass still left 15,545
violations at the first iteration (14,017 with the trunk blockages on).
Wider global routes for the routed nets, and global routes made in the
routing session around the held wires, left 15,149 and 8,320.

Second patch
------------

The RTL was changed so that the netlist changes less, with the same
behaviour at the ports (run eco4-bench passes on both forms): the notice at
the hold edge counts as discarded because ``func_in_reset`` now rises at
that edge, so the counter's logic is unchanged. The netlists of 1.3 and 1.4
then differ at 9 endpoints.

.. list-table::
   :header-rows: 1

   * - endpoints
     - mend
   * - ``u_slots.notice_excess[0..3]``
     - 3 pins of 1.3 moved onto the core reset's buffer tree
       (``scripts/eco_rewire.py``): ``rebuffer9661/A`` and ``_107225_/B1``
       to ``net13254``, ``rebuffer4735/A`` to ``net13255``
   * - ``func_in_reset``, ``cfg_loaded``, ``cfg_needed``,
       ``u_generator.store_rd_req``, ``apb_ready``
     - their cones from the new netlist (``scripts/eco_cones.py``): 16
       cells and an inverter copied, 8 cells removed, 59 nets touched

The pin finder took 6 minutes; the rewired and patched netlist was proved
equal to the netlist of the patched RTL (``Verdict: EQUIVALENT``) before the
database was edited. The goals were set again from this patch and committed
before the layout run (commit ce6c343).

The stage routes every net globally from scratch, places the 17 cells,
repairs their nets (2 buffers) and writes the layout without signal wires.
``scripts/eco_wires.py`` gives the nets that the stage left alone their
wires of 1.3 again (``72360 of 72417 nets keep the wires of the start
layout, 57 touched``), and the routing session routed the 57 nets in one
pass: 43 violations after the first iteration, none at the end, no pin shut
in and no fixed net freed.

Finish
------

The finish first ran the routed repair of ECO 1's finish. It started from
-5.5 ps on ``release_ready`` to a slot's pending flop, a path that the patch
does not touch and on which the flow's timer read -5.6 ps at 1.3 against
sign-off's +7.8 ps, and it added 7 buffers on nets of 1.3. Its router moved
other wires, and the trunk spacing check failed::

   TRUNK SPACING FAIL: 0.673 um beside trunks (19 nets), taper 0.048 um beyond the reference (4 clock nets)

The routed repair was taken out of ``eco/eco4_finish.tcl``, since every cell
of 1.3 is held and sign-off judges the timing. The finish then gives:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (run eco3-layout)
     - 1.4
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 19, 8, 0, 0
   * - nets routed again
     - 692
     - 57
   * - flow's setup slack at SS (``release_ready`` to a pending flop)
     - -5.6 ps
     - -5.5 ps
   * - flow's hold slack at FF (test modes)
     - +7.2 ps
     - +7.1 ps
   * - trunk spacing (own check)
     - 0 µm, taper 21.8 µm
     - 0 µm, taper 21.8 µm
   * - antenna violations
     - 0
     - 0

``make test-handoff`` on the layout gives a test-mode clock window of
-45.5 to +106.7 ps, and -45.5 to +85.0 ps with the port paths, so the rule
of 40 ps before and 80 ps after ``clk`` stands.

.. image:: ../doc/images/eco4.png
   :width: 480

Not done
--------

- The flow's timer still reads the unchanged ``release_ready`` paths below
  sign-off. Sign-off's figures are in run eco4-signoff.
- The first patch's layout was not carried to sign-off.
