flow-05: new netlist and a full south band
==========================================

Two things changed since flow-03. Synthesis gave a new netlist (63,803
standard cells, 10,666 flops, 9,229.7 µm² with scan twins), and the buffer row
now snaps up to the macro grid, so the south band under it is 12.96 µm high
instead of 10.8 µm and keeps at least the 12 µm that the floorplan plan gives
the port registers and wrapper cells. The stamps saw the new netlist and redid
every stage.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-03
     - flow-05
   * - core, die (µm)
     - 198.45 x 132.30, 202.77 x 136.62
     - 197.64 x 131.76, 201.96 x 136.08
   * - buffer row, bank row (y of the macros)
     - 12.96, 56.16 µm
     - 15.12, 58.32 µm
   * - early IR drop, VDD and VSS
     - 0.40 %, 0.36 %
     - 0.49 %, 0.50 %
   * - WNS, TNS (SS, func)
     - +55.3 ps, 0 ps
     - +47.8 ps, 0 ps
   * - cells, utilization
     - 69,204, 53.7 %
     - 69,292, 53.6 %
   * - first-route overflow, after passes
     - 761, 0 tracks
     - 1,743, 0 tracks
   * - lockup latches
     - 10
     - 9

The worst endpoints are now in the refcount slots (``u_slots.notice_excess``
and the slots' ``pending`` flags) and the intake's product::

   u_slots.notice_excess[3]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R) 1186.38 1138.59   47.80 (MET)
   u_slots.g_slot[70].pending$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1173.35 1125.42   47.93 (MET)

The worst drop is now at the macros themselves, bank 2 and the buffers of ports
1 and 2, each drawing its 3 mW through the grid over it. It stays at a fifth of
the limit.

Not checked
-----------

- Hold, clock tree and the fast corner, as for flow-03.

The early sign-off run on ``build/flow/3_place.def`` passed again (lock, taps,
sdc, constrained, exceptions), with the same stand-in design description.
