flow-02: hard channel blockages over the taps
=============================================

The first placement of the netlist of flow-01 stopped at the legality check
after detailed placement. The floorplan had put hard placement blockages on the
gaps under 10 µm between macros: the three 8.1 µm gaps between buffer pairs and
the slivers north and east of the store. The tap cell step only cuts rows
around the macros' halos, so it had already placed taps and row-end cells in
those gaps. 624 of them lay under a hard blockage, and the check counted each
as illegal.

Fix
---

Every channel blockage is now soft. Global placement still keeps logic out of
the gaps and the pair channels, and the taps, hold buffers and repair buffers
legalize there. The floorplan rule check accepts either kind, and flow-03 ran
clean with the change.

.. list-table::
   :header-rows: 1

   * - run
     - blockages
     - cells under a hard blockage
     - placement check
   * - flow-02
     - 5 hard, 6 soft
     - 624 taps and row ends
     - failed
   * - flow-03
     - 11 soft
     - 0
     - clean
