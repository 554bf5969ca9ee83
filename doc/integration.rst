Integration notes
=================

The expander is one hardened block, placed eight times on the GPU die, once
for each shader engine. These notes list what the chip must provide and what
the block expects of its neighbours.

Rules the chip must keep
------------------------

- The four shader arrays of an engine are reset with the block's core reset
  (``rst_n``). A retire notice for a group dispatched before a core reset must
  never arrive after it, because the slot may by then hold a new record. The
  same holds after a memory BIST run: the block keeps its functional core in
  reset after the run until ``rst_n`` has been pulsed, and that pulse must
  reset the arrays as well.
- VDD and VSS bumps each lie on a 50 um grid over the block, the VSS grid
  offset by 25 um in x and in y from the VDD grid. The block's M9 straps run
  under the bumps, and each bump feeds the straps under its 16 um pad. The
  block's static IR budget assumes exactly this pattern.
- ``clk``, ``apb_clk`` and ``tap_tck`` are asynchronous to each other in
  functional operation and in memory BIST. In scan shift, scan capture and
  wrapper external test, ``clk`` and ``apb_clk`` come from one tester source
  at 100 MHz with the same phase.
- ``scan_en`` and ``scan_mode`` are held low in functional operation and in
  memory BIST.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - test modes
   * - ``clk``
     - 800 MHz core clock
     - 100 MHz from the tester
   * - ``apb_clk``
     - 100 MHz register clock
     - 100 MHz, in phase with ``clk``
   * - ``tap_tck``
     - up to 50 MHz
     - up to 50 MHz
   * - ``rst_n``
     - core reset, asserted asynchronously, released through a synchronizer
     - drives the core's reset directly while ``scan_mode`` is high
   * - ``apb_rst_n``
     - APB reset, asserted asynchronously, released through a synchronizer
     - drives the APB reset directly while ``scan_mode`` is high
   * - ``tap_trst_n``
     - TAP reset, asynchronous, no synchronizer
     - unchanged

The TAP can be reset with ``tap_tck`` stopped. The core wrapper is in
functional mode while ``tap_trst_n`` is low, so a held TAP reset never cuts
the block off from its neighbours.

Neighbours
----------

- Launch and release connect to the engine's work-graph scheduler on the
  north side of the block, dispatch and retire to the four shader arrays on
  the south side, in array order from west to east. APB, TAP and scan come
  from the west.
- Every port is driven from or captured into a register of the block behind
  its wrapper cell. The budgets of the specification hold at the pins
  (launch 625 ps, retire 680 ps, dispatch 500 ps, release 560 ps, APB 4.0 ns,
  TAP 8.0 ns of outside delay), measured against the mean clock arrival at
  the block's port registers.
- In external test, the output wrapper cells drive the neighbours' inputs and
  the input cells capture the neighbours' outputs, so the links between
  instances are tested without either core.
