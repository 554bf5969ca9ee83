flow-01: floorplan and early IR drop
====================================

The first floorplan of the synthesized netlist (64,262 standard cells, 10,666
flops, 13 macros), with the power grid to M9 and a static drop analysis fed
from the bump model. It fixed the outline that the placement runs use.

Outline
-------

The floorplan measures 9,324.0 µm² of cells with every scanned flop counted at
its scan twin's area (10,610 swapped, 56 kept: the two reset synchronizers and
the TAP) and 4,213.4 µm² of macros. With 12 % growth for taps, hold buffers,
clock tree and repair, 56 % utilization and a 3:2 outline, it gives:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 198.45 x 132.30 µm (490 rows of 3,675 sites)
   * - die
     - 202.77 x 136.62 µm (2.16 µm margin)
   * - utilization at the floorplan
     - 52.1 %, taps included
   * - channel blockages
     - 11 (six pair channels, three gaps of 8.1 µm between buffer pairs, two
       slivers north and east of the store)

IR drop
-------

The cells were spread by a quick placement without timing and powered from the
Liberty tables at SS with a toggle rate of 0.2 on every net. The macros carry
the 5 mW and 3 mW of the limits file. VDD is fed at 108 points on the M9 straps
under 12 bumps and VSS at 80 points under 8. The first analysis read 6.12 mV
(0.97 %) on VDD at 74.4 mW in all. That reading came from a single tie cell (a TIEHIx1 at 143.9, 77.0 µm),
which the toggle rate had given the power of a switching gate. Tie cells now get
no power. The drop then spreads over the buffer row and the macros' edges:

.. list-table::
   :header-rows: 1

   * - net
     - worst drop
     - share of 0.63 V
     - limit
   * - VDD, tie cells powered
     - 6.12 mV
     - 0.97 %
     - 2.4 %
   * - VDD
     - 2.55 mV
     - 0.40 %
     - 2.4 %
   * - VSS
     - 2.24 mV
     - 0.36 %
     - 2.4 %

The report (``build/flow/ir/ir_early.txt``) after the change::

   logic_mw 33.29
   macro_mw 41.00
   VDD_drop_pct 0.40
   VSS_drop_pct 0.36

The logic estimate has no clock tree yet. Static drop scales with current, so
twice the logic power would read about 0.6 %, and the grid has room for the
workload's real power and its 1.25 times margin.

Not checked
-----------

- The workload's power is not known yet. Sign-off's ir check judges that.
- The drop uses the flow's M8 and M9 resistances (the extraction rules'
  values), a little lower than sign-off's 0.4 Ω a square on M9.
- Current density is not judged here.
