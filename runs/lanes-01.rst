lanes-01: choice of LANES from the cell counts
==============================================

The first synthesis and the first placement ran at the planned four lanes.
Both counts came out well above the planned 50,000 cells, so we built the same
RTL with ``LANES`` at 2 and 3 through placement, with the same floorplan
script, grid and settings, and compared the placed counts.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - flops
     - placed cells (no taps)
     - cell area (um2)
     - placed WNS, SS func
   * - 4
     - 63,816
     - 10,666
     - 69,292
     - 9,751
     - +47.8 ps
   * - 3
     - 59,821
     - 10,338
     - 65,124
     - 9,250
     - +38.9 ps
   * - 2
     - 57,577
     - 9,979
     - 62,687
     - 8,873
     - +70.1 ps

The LANES = 4 row is run flow-05. The other two rows are trial builds of the
same commit with only the package parameter changed.

A lane costs about 2,300 placed cells, close to the plan's 2,000. The excess
over the plan lies elsewhere: the refcount slots alone synthesize to about
28,000 cells (93 cells and 17 flops per slot), where the plan counted 15,000
for merge, slots, arbiters and banks together, and the four dispatch buffers
to 5,100 cells against 3,500. Two lanes bring the placed count nearest
50,000, so we set ``LANES`` to 2. The design is still about 25 % over the
planned size, and the plan's size table is corrected to the measured counts
rather than the design being cut.

With two lanes the block sends 16 groups a cycle, 8 per lane, which the
specification accepts (throughput is lanes x 8 groups a cycle). Timing at
placement is better than at four lanes, because the generator and crossbar
shrink.

Not checked: the trials ran synthesis and placement only, with no clock tree,
hold repair or routing.
