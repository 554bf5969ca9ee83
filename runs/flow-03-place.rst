flow-03: first placement
========================

Timing-driven global placement of the flow-01 floorplan, scan stitching, design
repair and setup repair at SS in func mode (5 % OCV, 35 ps setup uncertainty,
ideal clocks). The whole flow through placement took 25 s. The target for this
stage is a WNS no worse than -62 ps, and it was met with 55 ps to spare.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
   * - WNS, TNS (SS, func)
     - +55.3 ps, 0 ps
   * - hold, ideal clocks (not repaired here)
     - -4.6 ps
   * - standard cells (taps apart)
     - 69,204, with 4,837 taps
   * - flops, lockup latches
     - 10,610 in 24 chains of 442 to 443, 10 latches
   * - SLVT
     - 6.6 % of cells
   * - cell area, utilization
     - 9,767.9 µm², 53.7 %
   * - global route of the placement
     - 761 tracks short on the first routes, none after two passes; 19.7 % of
       the M2 to M7 tracks used

The worst paths end on the group-count product of the intake
(``u_intake.row_product``) and on the excess error counter of the core
registers. The worst starts at a skid register and runs through 22 cells, a
chain of AO21 gates into four full adders::

   u_intake.row_product[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1185.03 1129.77   55.27 (MET)
   u_intake.row_product[31]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1185.10 1127.74   57.36 (MET)
   u_core_registers.excess_errors[12]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1173.74 1115.55   58.19 (MET)

Cells grew by 4.8 % from the scan netlist (taps 1.5 %, timing-driven
placement 3.7 %), against the 12 % that the outline allows. Of the added
buffers, 669 sit behind tie cells whose constant nets reach too many pins.

The floorplan rule check passes, and the early sign-off run on
``build/flow/3_place.def`` passed its sdc, constrained, exceptions and tap
checks (run with a stand-in design description, since the project had none
yet).

Not checked
-----------

- Hold, clock skew and the macros' hold buffers wait for the clock tree.
- Timing at the fast corner and in the test modes.
- The count of 69,204 cells is well over the planned 50,000; the size is set by
  the lanes parameter, not by the flow.
