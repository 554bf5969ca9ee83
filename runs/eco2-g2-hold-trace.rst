eco2-g2-hold-trace: read address to read data hold, 1.0 against 1.1
=====================================================================

In shift, capture and external test, ``clk`` and ``apb_clk`` come from one
tester clock, and the path from ``u_apb.read_addr`` to
``u_core_registers.read_data`` is a timed single-cycle path. Its hold slack
at FF sets how early ``apb_clk`` may arrive (doc/test.rst, "Clock skew
between clk and apb_clk"). It fell from 46.8 ps at 1.0 to 37.1 ps at 1.1,
and the time by which ``apb_clk`` may come before ``clk`` went from 45 ps to
35 ps. We traced the path on both layouts to find out why.

What was run
------------

Both layouts were rebuilt by ``make`` in the main tree. For 1.0 we used
``build/flow/final.odb`` with the SPEF of its finish stage (its DEF matches
the 1.0 release sum in eco/start.sha256). For 1.1 we used
``build/flow/eco.odb`` with ``eco.spef``. The ECO stage of that build
reported the counts of run eco1-layout2 (3,841 cells added, 2,922
removed, 7,477 touched nets, 646 released), so 1.1 is the layout that the
skew table of doc/test.rst was made from.

- Each layout was loaded in the layout tool's timer the way
  ``scripts/test_clock_skew.tcl`` loads it: the flow's settings, the modes
  shift, capture and extest at both corners, propagated clocks and the
  layout's SPEF. The constraints of 1.0 came from ``constraints/`` and those
  of 1.1 from ``build/eco1/constraints``. The test-mode files are the same
  in both.
- The worst hold paths were reported in every test mode at FF and in shift
  at SS, then one path for each of the 32 read data bits at FF, and the
  two pairs that are worst in either layout:

  .. code-block:: tcl

     report_checks -path_delay min -from [get_pins u_apb.read_addr*/CLK] \
       -to [get_pins u_core_registers.read_data*/D] -scenes shift_fast \
       -format full_clock_expanded -fields {input_pin net fanout cap slew} -digits 2

- For every cell and net of those paths, the DEF entries (master, place,
  pins, routing) and the SPEF totals were compared between the layouts,
  and the fan-in cone of the 32 read data D pins was listed in both.
  The wires of the 104 nets with the ``clock_trunk`` rule on M4 to M7 were
  checked for other nets' wires on the adjacent track.
- As a check of the cause, 1.1 was timed again with the 1.0 parasitics of
  ``clknet_0_clk``, ``clknet_leaf_0_clk`` and ``clknet_2_0_0_clk`` read
  over its own SPEF.

Results
-------

The data path did not change. Every one of the 32 read data bits lost
between 9.58 and 9.92 ps of hold slack at FF, each from the same start
point as at 1.0. The two worst pairs trade places by less than 0.05 ps:

.. list-table:: Worst hold at FF, shift (capture and extest give the same)
   :header-rows: 1

   * - Pair
     - 1.0 (ps)
     - 1.1 (ps)
   * - ``read_addr[5]`` to ``read_data[0]``
     - 46.77
     - 37.16
   * - ``read_addr[5]`` to ``read_data[2]``
     - 46.78
     - 37.18
   * - ``read_addr[3]`` to ``read_data[17]``
     - 46.80
     - 37.14

So the worst pair named in the two skew tables differs, but it is the same
group of paths, and the order within it is set by hundredths of a
picosecond in the last clock branches. At SS the same path went from
138.3 ps to 122.3 ps, with the capture clock 16.1 ps later.

The stages of ``read_addr[3]`` to ``read_data[17]`` at FF in shift are given
below. Delay is the cell's delay plus the wire to the next pin, and load is
the net's capacitance with pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Fanout
     - Load 1.0 / 1.1 (fF)
     - Delay 1.0 / 1.1 (ps)
   * - ``apb_clk`` to ``read_addr[3]/CLK``
     - four tree buffers
     -
     -
     - 65.55 / 65.56
   * - ``read_addr[3]`` CLK to QN
     - SDFHx1
     - 4
     - 2.41 / 2.41
     - 41.68 / 41.69
   * - ``_066263_``
     - AND4x1
     - 2
     - 0.97 / 0.97
     - 16.58 / 16.58
   * - ``_066264_``
     - AND3x1
     - 1
     - 1.99 / 1.99
     - 13.62 / 13.62
   * - ``_066265_``
     - INVx4
     - 5
     - 7.37 / 7.39
     - 10.81 / 10.83
   * - ``hold9925``
     - BUFx2
     - 3
     - 3.77 / 3.77
     - 18.49 / 18.50
   * - ``_073254_``
     - OA332x1
     - 1
     - 1.25 / 1.25
     - 17.20 / 17.20
   * - ``_073280_``
     - OA211x2
     - 1
     - 2.37 / 2.37
     - 20.06 / 20.06
   * - ``_080825_``
     - OAI21x1
     - 1
     - 3.22 / 3.22
     - 11.00 / 11.00
   * - ``_080826_`` to D
     - AO32x1
     - 1
     - 0.71 / 0.71
     - 17.33 / 17.33
   * - data after CLK
     -
     -
     -
     - 166.77 / 166.80
   * - ``clk`` to ``clkbuf_0_clk/A``
     - port
     - 1
     - 3.14 / 3.14
     - 5.54 / 5.54
   * - ``clkbuf_0_clk``, net ``clknet_0_clk``
     - BUFx16f
     - 1
     - 14.98 / 18.99
     - 26.08 / 28.97
   * - ``clkbuf_leaf_0_clk``, net ``clknet_leaf_0_clk``
     - BUFx16f
     - 4
     - 27.77 / 33.18
     - 31.26 / 34.96
   * - ``clkbuf_2_0_0_clk``, net ``clknet_2_0_0_clk``
     - BUFx12f
     - 4
     - 29.61 / 33.73
     - 27.51 / 29.79
   * - ``clkbuf_3_3_0_clk``
     - BUFx12f
     - 9
     - 25.75 / 26.06
     - 26.41 / 27.09
   * - ``clkbuf_6_26__f_clk``
     - BUFx8
     - 8
     - 12.79 / 12.80
     - 28.89 / 29.00
   * - ``clkbuf_leaf_206_clk`` to CLK
     - BUFx8
     - 18
     - 12.54 / 12.56
     - 26.37 / 26.39
   * - capture clock at CLK
     -
     -
     -
     - 172.04 / 181.73
   * - hold time, uncertainty
     -
     -
     -
     - 5.47 + 8.00 / 5.48 + 8.00
   * - slack
     -
     -
     -
     - 46.80 / 37.14

No cell of either path is new, resized, moved or buffered. The fan-in cone
of the read data holds the same 536 cells with the same masters in both
layouts (266 of them flops), so the ECO copied nothing into it and removed
nothing from it. Every data net has the same pins and the same routing text
in both DEFs, and its SPEF capacitance is within 0.4 %. The clock tree cells
are the same too, with the same masters and places. The whole change is
in the capture clock. Of its 9.7 ps, 8.9 ps are in the three stages that
drive the top nets of the ``clk`` tree and 0.6 ps in the next buffer, whose
input they slowed. The wire slew at ``clkbuf_leaf_0_clk/A`` goes from
30.1 ps to 38.4 ps:

.. code-block:: text

   1.0      1   14.98   11.28   16.72   22.25 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_R)
                                                clknet_0_clk (net)
                        30.10    9.36   31.61 ^ clkbuf_leaf_0_clk/A (BUFx16f_ASAP7_75t_R)
   1.1      1   18.99   13.46   16.81   22.35 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_R)
                                                clknet_0_clk (net)
                        38.42   12.16   34.51 ^ clkbuf_leaf_0_clk/A (BUFx16f_ASAP7_75t_R)

These three nets kept their length and layers (90.4, 134.1 and 142.6 µm,
mostly M6 and M7), but their neighbours moved in:

.. list-table:: Clock trunk nets, SPEF wire capacitance and wire on the adjacent track
   :header-rows: 1

   * - Net
     - Total 1.0 / 1.1 (fF)
     - Coupling 1.0 / 1.1 (fF)
     - Adjacent track 1.0 / 1.1 (µm)
   * - ``clknet_0_clk``
     - 12.38 / 16.39
     - 1.63 / 6.37
     - 0 / 57.4
   * - ``clknet_leaf_0_clk``
     - 19.11 / 24.53
     - 3.44 / 9.46
     - 0 / 78.5
   * - ``clknet_2_0_0_clk``
     - 20.87 / 24.99
     - 4.09 / 8.11
     - 0 / 65.3
   * - ``clknet_3_3_0_clk``
     - 17.31 / 17.61
     - 0.66 / 0.83
     - 0 / 2.3

The wires on the adjacent tracks belong to nets that ECO 1 routed again.
Some are the patch's own (``eco1_net_2431``, ``eco1_net_2541``,
``eco1_net_1830``, ``eco1_net_51``), some are nets of its repair buffers
(``net13564``, ``net13964``, ``net13354``) and some are 1.0 nets whose pins
changed or that a routing pass released (``_008910_``, ``_038054_``, and
``_046802_`` with 23.1 µm beside ``clknet_2_0_0_clk``). Over all 104 trunk
nets, 396.7 µm of wire lies on an adjacent track at 1.1, against none at
1.0. Of that, 394.4 µm is already in the spliced DEF, so it comes from the
routing session of the touched nets and not from the final repair.

With the 1.0 parasitics of the top three nets read over the 1.1 SPEF, the
worst hold at FF is 46.62 ps (``read_addr[3]`` to ``read_data[17]``),
within 0.2 ps of 1.0.

Cause
-----

The ``clock_trunk`` rule of the clock tree stage gives the trunk nets twice
the default spacing. The routing session of ECO 1 (``eco/eco_route.tcl``)
holds every untouched net as fixed special shapes of the same geometry.
Special shapes carry no non-default rule, so the router kept only the
default spacing to them and laid touched nets on the tracks next to the
``clk`` trunk. The finish stage's router then found the rule's spacing
broken and wrote those trunk wires as ``TAPER``, 933 µm of them against
21 µm after the detailed route of 1.0.

The coupling capacitance of ``clknet_0_clk``, ``clknet_leaf_0_clk`` and
``clknet_2_0_0_clk`` rose from 9.2 fF to 23.9 fF. This makes ``clk``
reach the read data flops 9.7 ps later at FF (16.1 ps at SS), while the
data path from ``read_addr`` keeps its cells, wires and 166.8 ps. Hold
slack falls by the same 9.7 ps, from 46.8 ps to 37.1 ps.

Possible fix
------------

In the routing session, each held shape of a ``clock_trunk`` net could be
drawn wider by the rule's extra spacing on each side (18 nm on M2 and M3,
24 nm on M4 and M5, 32 nm on M6 and M7). Only the touched nets' wiring is
spliced back, so the wider shapes would never reach the layout. With the
trunks kept clear, the hold of this path should return to about 46.6 ps, as
in the check above. This was not tried. It may also release more nets in
the crowded places beside the trunk.

Not checked
-----------

- No layout was rerouted or extracted again with the neighbours moved. The
  46.62 ps figure comes from putting back the parasitics of three nets.
- The other crossings of the skew table were not traced. Their shifts from
  1.0 to 1.1 (for example -16.0 ps for the ``read_req`` synchronizer at SS
  and +8.7 ps on the crossing into ``apb_clk`` at FF) fit a later ``clk``
  but were not checked path by path.
- Other sinks below these trunks, in every mode, were not looked at.
  Sign-off's slack check on 1.1 (run eco1-signoff2) passed.
- All figures use the flow's extraction and the timer without crosstalk
  delay. The coupling is counted as ground capacitance.
