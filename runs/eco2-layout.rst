eco2-layout: metal-only ECO 2 on the layout of 1.1
===================================================

``make eco2`` in the main tree, on the commits up to ``e324201`` for the
stage and ``6da3958`` for the constraints, from the layout of 1.1 rebuilt by
make from an empty build folder (1.0 flow, ECO 1) at 8 threads.

Start database
--------------

``make eco2-start-check`` wrote the netlist of the rebuilt 1.1 layout with
the view script and compared both files with the 1.1 release notes:

.. code-block:: text

   build/flow/eco.def: OK
   build/eco2/start/views/expander.v: OK

The 1.0 DEF on the way matched the 1.0 release notes too
(``a1aa655a…``).

Patch points
------------

``scripts/eco_rewire.py`` compared the netlist of the doubly patched RTL
with the routed netlist of 1.1 on 16,384 random patterns. Six endpoints
differ, the six handshake outputs, and one pin mends them all:

.. code-block:: text

   eco_rewire: 12474 endpoints, 6 differ in 16384 patterns
   eco_rewire: 6 endpoints mended by eco1_cell_1000012/A -> net13210
   eco_rewire: NOR2x2_ASAP7_75t_SL eco1_cell_1000012/A: eco1_net_11 -> net13210
   eco_rewire: 6 endpoints changed, 1 pins rewired, 2 nets touched, 0 endpoints without a metal-only patch, 0 endpoints wrong after the patch

``eco1_cell_1000012`` is the NOR2 that ECO 1 placed for
``~(rst_n | wrapper_extest)``, shared by the six output gates. Its pin B is
on ``net13210``, a buffered copy of ``rst_n``; pin A leaves the buffered
``wrapper_extest`` net (``eco1_net_11``, four loads) and joins pin B, so the
cell gives ``~rst_n``. Every way was proved on the endpoints that it mends,
and the patched netlist was then proved equal to the new netlist by the
equivalence checker (2 min 27 s). The search takes 2 minutes.

On the first trial, on synthesized netlists and without a DEF, the search
took a net that was 0 on every pattern but not always (an AND of macro
outputs), and then an output port tied low. The proof on the mended
endpoints now rejects the first kind, a net that is almost never 1 or 0 is
tried last, and port nets are never taken.

IDCODE version 3
----------------

The same search on a netlist of the RTL with IDCODE ``0x30001001`` found no
metal-only patch for the one bit that changes:

.. code-block:: text

   eco_rewire: u_tap.dr_shift[28]/D: 0 ways
   eco_rewire: no metal-only patch for u_tap.dr_shift[28]/D

Synthesis folds each bit's capture value into the gate that loads the bit.
Bit 28 holds 0 and is loaded by an ``AO32`` (capture term ANDed with its
complement, shift term, hold term), while a bit that holds 1 needs an
``OA33``-type gate with the capture term in every product. The next state
of bit 28 at version 3 has three terms where the ``AO32`` has two, and no
other cell is free, so version 2 stays.

Stage
-----

.. code-block:: text

   eco2: 2 nets to route again: eco1_net_11, net13210
   eco route: 72278 nets held as 1570120 fixed shapes, 2 touched nets and 0 nets beside 0 shut-in pins, in 0 conflicts or in 0 crowded places to route
   eco_splice: 2 of 72406 nets take the routed wiring, 0 components added in routing
   eco2 finish: 408808 cells, all as in 1.1

The stage, one routing pass, the splice, the finish and the GDS took
4 minutes. No cell, filler or tap changed; antenna violations 0.

.. image:: ../doc/images/eco2.png
   :width: 480

Timing before and after
-----------------------

The flow's timer on extracted wires, worst slack in ps (mbist has func's
clocks and case analysis in the flow and is not timed apart there). The
func setup path is ``rst_n`` to ``launch_ready``: the NOR2 with both inputs
on one net and one pin more on ``net13210`` add 5.7 ps (329.0 to 334.7 ps).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.1
     - setup 1.2
     - hold 1.1
     - hold 1.2
   * - func, SS
     - 6.1
     - 5.3
     - 32.1
     - 32.1
   * - func, FF
     - 164.3
     - 159.7
     - 12.6
     - 12.6
   * - shift, SS
     - 466.6
     - 466.4
     - 16.7
     - 16.7
   * - shift, FF
     - 689.2
     - 689.2
     - 5.8
     - 5.8
   * - capture, SS
     - 466.6
     - 466.4
     - 16.7
     - 16.7
   * - capture, FF
     - 689.2
     - 689.2
     - 5.8
     - 5.8
   * - extest, SS
     - 476.5
     - 475.8
     - 16.7
     - 16.7
   * - extest, FF
     - 694.9
     - 694.7
     - 5.8
     - 5.8

Sign-off's figures are in run eco2-signoff.

What failed on the way
----------------------

- The first routing script of 1.2 renamed the session script while the 1.1
  layout was being rebuilt, and that make run was stopped and started
  again; the clock tree stage was lost twice (18 minutes each).
- A dry run of ``make -n signoff`` ran the sign-off for real, because its
  recipe line holds a recursive make. It was stopped after 30 minutes.
