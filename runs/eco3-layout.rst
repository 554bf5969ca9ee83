eco3-layout: clock trunks cleared on the layout of 1.2
======================================================

ECO 1's routing session held every untouched net as special wires of the
same shapes. Special wires carry no non-default rule, so the router kept
only the default spacing to the clock trunks and laid touched nets on the
tracks next to them, and the finish stage then wrote the crowded trunk
wires as taper. ECO 2 routed its two nets the same way. ECO 3 routes the
signal nets inside a trunk's rule spacing again with the trunks kept clear,
and gives the tapered trunk nets back their rule, in metal alone.

Start
-----

``make eco3`` rebuilt 1.0, ECO 1 and ECO 2 in the main tree and checked the
1.2 layout against its release checksums (``make eco3-start-check``):

.. code-block:: text

   build/flow/eco2.def: OK
   build/eco3/start/views/expander.v: OK

The IDCODE stays at version 2 (run eco3-idcode), so the synthesized netlist
of 1.3 equals that of 1.2, and the patch finder reports ``0 endpoints
changed, 0 pins rewired``.

The nets
--------

``scripts/check_trunk_spacing.py`` on the 1.2 DEF, against the 1.0 DEF,
finds 1,210.9 µm of other nets' metal inside the ``clock_trunk`` spacing
(822 nets) and 933.4 µm of taper on 56 trunk nets, against 22.0 µm at 1.0.
The trunks' wires are those of 1.0, split into pieces, so the 56 nets keep
their wires and ``scripts/trunk_taper_restore.py`` takes the taper off
every segment that was not tapered at 1.0 (1,292 segments; 2,465 stay
tapered as at 1.0). Measured again on that copy, 636 signal nets lie
inside the rule spacing; the other 186 of the first list lie only beside
taper that 1.0 has too. Both lists (eco/eco3_nets.txt) and the goal of at
most 699 rerouted nets were committed before the layout run (acc7034).

Routing
-------

``eco/eco3.tcl`` takes the wires off the 636 nets and routes them globally
on the routed database of 1.2. The routing session (``eco/eco_route.tcl``
with ``ECO_TRUNK_SPACING=1``) puts a blockage on the track on either side
of every held trunk wire on M2 to M7, one database unit off the trunk's
side so that it stays out of the trunk's end-of-line keep-out, and leaves
out violations between a blockage and held shapes alone, which never reach
the layout:

.. code-block:: text

   eco route: 71644 nets held as 1501201 fixed shapes, 636 touched nets and 0 nets beside 0 shut-in pins, in 0 conflicts or in 0 crowded places to route
   eco route: 8950 blockages hold the trunk spacing, 0 touched nets under clock_trunk
   eco route: 1101 violations between trunk blockages and held shapes left out
   trunk taper restore: 56 nets, 1292 segments back on the rule, 2465 tapered as in the reference
   eco3 finish: 408808 cells, all as in 1.2

One pass routed all 636 nets with no violation left, no net released and no
antenna violation. A trial of the same method on a copy of 1.2 that also
rerouted the 56 trunk nets gave new pin-access taper (57.7 µm against
22.0 µm), which is why the trunks keep their wires. In probes on copies of
1.1, boxes of the trunk's own net beside its wires gave 5,682 violations
against its width and end-of-line rules, and blockages touching the trunks
13,736; wider trunk shapes were not tried, since the kit's spacing table
counts them as wide metal and would keep two tracks clear.

Spacing, coupling and clock
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.2
     - 1.3
   * - other nets' metal inside the rule spacing
     - 0 µm
     - 1,210.9 µm, 822 nets
     - 0 µm
   * - taper on clock nets
     - 22.0 µm
     - 933.4 µm
     - 21.8 µm
   * - coupling of ``clknet_0_clk``, ``clknet_leaf_0_clk``, ``clknet_2_0_0_clk``
       (flow's SPEF)
     - 1.63, 3.44, 4.09 fF (9.2)
     - 6.37, 9.46, 8.11 fF (23.9)
     - 2.29, 3.75, 3.09 fF (9.1)
   * - worst hold at FF, ``read_addr`` to ``read_data`` (test modes)
     - 46.8 ps
     - 37.1 ps
     - 45.6 ps
   * - test-mode clock window, ``apb_clk`` before / after ``clk``
     - about 45 ps before
     - 37.1 / 109.8 ps
     - 45.6 / 102.2 ps

``make check-trunk-spacing`` ends in ``TRUNK SPACING PASS: nothing inside
the rule spacing, taper 21.8 um`` on 1.3. The 1.0 figure of the window is
from run eco2-g2-hold-trace.

Slack before and after
----------------------

Worst slack in ps from sign-off's slack check (``signoff run
signoff/expander_eco3.toml --only slack,electrical,clocks``, on the layout
that the main tree's ``make eco3`` rebuilt byte for byte), against run
eco2-signoff for 1.2.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func, mbist
     - +7.8 (+7.9)
     - +159.7 (+159.7)
     - +31.5 (+31.5)
     - +12.1 (+12.2)
   * - shift
     - +524.4 (+523.3)
     - +718.1 (+717.7)
     - +31.5 (+31.5)
     - +12.1 (+12.2)
   * - capture
     - +524.4 (+523.3)
     - +718.1 (+717.7)
     - +20.3 (+17.1)
     - +7.8 (+6.4)
   * - extest
     - +530.3 (+529.5)
     - +722.0 (+721.7)
     - +20.3 (+17.1)
     - +7.8 (+6.4)

Clock skew at the flops is 23.1 ps and port skew 13.6 ps. The flow's own
timer read -5.6 ps of setup at SS on ``release_ready`` to
``u_slots.g_slot[248].pending`` after the finish stage (+5.3 ps at 1.2),
where ``eco1_net_2431``, one of the nets routed again, took a longer way
(3.7 to 6.7 fF). Sign-off's extraction gives that path +7.8 ps, and
sign-off's figure stands; the flow's figure is recorded because it is the
one that an ECO of a later base revision would start from.

What failed on the way
----------------------

- The first list of the stage took every net beside tapered trunk wire
  (822 signal nets and 56 trunks to reroute); the trunks lost their wires
  in the trial and came back with new taper.
- A first keep-out script drew blockages over the trunk wires themselves,
  which the router reports against the held trunks; it was replaced by
  the blockages beside them before any layout run of the stage.
- The first make run of the lists stopped on a Python 3.11 f-string with
  escaped quotes (6f14a1c).

Not checked
-----------

- Crosstalk delay: sign-off counts coupling as grounded capacitance.
- The routing session of ECO 1 with the new ``eco/eco_route.tcl`` and the
  variable unset was not rerun in the main tree, since its outputs were
  up to date; that of ECO 2 gave byte-identical results in a trial. The
  release run rebuilds both and checks them against their checksums.
