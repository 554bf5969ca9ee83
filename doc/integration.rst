Integration notes
=================

The expander is one hardened block, placed eight times on the GPU die, once
for each shader engine. These notes give what the chip must provide for the
eight instances and what each instance expects of its neighbours. Unless a
figure names another source, it comes from the layout of version 1.1, which
is the routed layout of 1.0 (run backend-03) with ECO 1 applied, and from
the views, test files and checks rebuilt from it. The power and IR figures
and the read-back of the views at a top (run views-01-readback) were not
repeated on 1.1, and are marked below as figures of the 1.0 layout
(backend-03).

Hand-off views
--------------

``make views`` writes every view from the final layout into
``build/flow/views``, and ``make handoff-views`` copies the small ones into
``handoff/views``, where they are committed. Each file but the clock table,
a plain CSV, names the target that wrote it on its first line, and sign-off
checks that the committed copies equal the built ones. Two runs from an
empty folder give identical files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``expander.lef``
     - Abstract: the outline, every pin with its shape and layer, and the
       VDD and VSS straps on M9 as supply pins. M1 to M9 are obstructed over
       the whole block, except for a gap of one track pitch around each
       signal pin on M4 and M5, where the top reaches the pin from outside.
   * - ``expander_slow.lib``, ``expander_typical.lib``,
       ``expander_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT and FF in the functional
       mode, each written in a session of its own: setup and hold of every
       input, clock to output of every output (late and early groups), a
       combinational arc from ``rst_n`` to each of the six handshake
       outputs, clock tree delays, pin loads and limits. Their delay arcs
       carry no on-chip derate, and their checks carry the block's (see
       On-chip variation). Table points that linear interpolation reproduces
       are dropped, so that no value moves by more than 0.5 ps.
   * - ``expander_func.sdc``, ``expander_shift.sdc``,
       ``expander_capture.sdc``, ``expander_mbist.sdc``,
       ``expander_extest.sdc``
     - Constraints of each mode on the block's ports: clocks, port budgets,
       loads, drivers, crossing and reset bounds, derates and the mode's
       case analysis. Inside the block they name only the two wrapper mode
       bits of the TAP and, in func and mbist, the clear pins of the core
       reset synchronizer.
   * - ``expander_clocks.csv``
     - Clock arrival at the block's registers at SS and FF in the
       functional mode, written in the same session as
       ``expander_func.sdc`` (see Clocks and resets).
   * - ``expander.v``, ``expander.spef`` (build folder only)
     - Routed netlist without taps and fillers, and its parasitics, for
       timing the block in place.

The block's port budgets count from the mean clock arrival at its port
registers. A top that reads the models has no such register, so each SDC
adds the arrival at the reference register to every port delay, as
sign-off's timer takes it: the late arrival at SS for ``-max`` and the early
one at FF for ``-min``, at inputs and at outputs alike (at an output the
reference register stands on the capturing side, and that timer still
counts setup from its late arrival and hold from its early one). The bound
from ``rst_n`` to the handshake outputs in func and mbist is shortened by
the same arrival as those outputs, because sign-off takes the output delays
off that bound without the reference register's latency. The SDC figures
therefore count from the clock at the block's own clock pin, and can be
applied at the instance pins as they stand.

Sign-off gives no credit for the clock path that the reference register
shares with the register at a port, so the views carry none either.
Read-back (below) gives how the views compare with the block's own timing.

Floorplan and pins
------------------

The block is 195.48 x 131.76 um, with its core 2.16 um inside the outline.
Every instance is placed unmirrored (R0) and on the bump grid given under
Power and bumps, so that its pins keep their order and its straps lie under
the bumps. Signal pins lie on the outline, on M4 on the west edge and on M5 on
the north and south edges. M8 and M9 carry only the supply.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order (west to east, or south to north)
     - Span along the edge (um)
   * - south
     - ``dispatch0_valid``, ``dispatch0_ready``, ``dispatch0_data``,
       ``retire0_valid``, ``retire0_slot``, ``retire0_count``, then the same
       for arrays 1, 2 and 3
     - 0.2 to 48.7, 49.1 to 97.6, 97.9 to 146.4, 146.8 to 195.3
   * - north
     - ``launch_valid``, ``launch_ready``, ``launch_data``, then
       ``release_valid``, ``release_ready``, ``release_data``
     - 4.3 to 93.5, then 102.3 to 190.9
   * - west
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``; ``tap_tck``,
       ``tap_trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``; ``clk``,
       ``rst_n``; ``apb_clk``, ``apb_rst_n``, ``apb_sel``, ``apb_enable``,
       ``apb_write``, ``apb_addr``, ``apb_wdata``, ``apb_rdata``,
       ``apb_ready``, ``apb_slverr``
     - 7.1 to 52.2, 56.1 to 62.4, 67.9 to 71.8, 76.7 to 124.9

Bus bits run from bit 0 upwards in the same direction. The read-back of the
1.0 views checked every pin's edge, order and layer from the abstract. ECO 1
moved no pin, and the abstract of 1.1 is the same file as that of 1.0.

Power and bumps
---------------

VDD and VSS bumps each lie on a 50 um grid over the block, the VSS grid
offset by 25 um in x and in y from the VDD grid. Relative to the block's
origin, VDD bumps sit at (25, 25) um and every 50 um from there, and VSS
bumps at (50, 50) um, which puts 12 VDD and 6 VSS bumps on each instance. The
block's M9 straps run under the bumps, and each bump feeds the straps under
its 16 um pad. The block's static IR figure assumes exactly this pattern.

.. list-table::
   :header-rows: 1

   * - Figure
     - One instance
     - Eight instances
   * - power, sustained-expansion run
     - 54.0 mW
     - 431.7 mW
   * - power at 1.25 times
     - 67.4 mW
     - 539.6 mW
   * - supply current at 1.25 times, 0.63 V
     - 107 mA
     - 857 mA
   * - mean current a bump at 1.25 times
     - 8.9 mA (VDD), 17.8 mA (VSS)
     -

These power and IR figures are those of the 1.0 layout (backend-03). On the
layout of 1.1, run eco1-signoff2 measured 54.25 mW and the same drop of
1.56 %. Of the 54.0 mW, 41.0 mW is the macros'
specified power (5 mW for the 256x128 store and 3 mW for each of the twelve
64x64 register files), not a figure of their models. The block's own static
drop from the bumps is 1.56 % of the supply at the run's power, so 1.94 % at
1.25 times. That leaves 1.06 % (6.7 mV) of the 3 % limit for the bumps, the
package and anything between them and the block's M9.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Test modes
   * - ``clk``
     - 800 MHz core clock
     - 100 MHz from the tester
   * - ``apb_clk``
     - 100 MHz register clock
     - 100 MHz from the tester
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

The chip's reset controller must assert each instance's ``rst_n`` within
250 ps (0.2 core periods) after the mean clock arrival at the block's port
registers, the instant from which every port budget counts, and can release
it at any time. A reset register on ``clk`` whose tree is balanced with the
block's registers is clocked at about that instant, so its clock to output
and the wire to the pin must fit in the 250 ps. The block forces
``launch_ready``, ``release_valid`` and ``dispatchK_valid`` low as
``rst_n`` falls, through a gate at each port, within bounds of 340 ps
(``launch_ready``) to 465 ps (``dispatchK_valid``) after
``rst_n`` at the pins (329 to 412 ps at SS on the 1.1 layout). With the
ports' output budgets, which count from the same arrival, they reach the
neighbours in time for the next edge at every corner, so no transfer meets
the reset (interface, Resets).

At the top these are single-cycle paths on ``clk``: from the reset register
through each instance's ``rst_n`` and the models' combinational arcs to the
handshake outputs, and on into the neighbours' registers. The top must time
the fall of ``rst_n`` on them like any other register path, setup and hold,
and must never false-path or multicycle its reset nets to the instances.
Timed that way, the top checks the 250 ps rule itself. A reset net under a
false path loses the check without a warning, because the models hold these
paths as ordinary arcs. Counted from the ``clk`` pin, as the views count,
the rule gives ``rst_n`` 250 ps after the late SS arrival at the reference
register in the table below, and the views bound ``rst_n`` to the outputs by
0.8 core periods less that arrival.

The models hold the release of ``rst_n`` (its rise) by a setup and a hold
check against ``clk``, taken from the clear pins of the core reset
synchronizer with the block's clock insertion folded in. A reset register
whose tree is balanced with the block's registers meets them: clocked at the
early FF arrival in the table below, its hold reads +84.1 ps at FF. Clocked
from the root of the tree, about 165 ps earlier, it reads -80 ps at FF (run
views-03-readback). Sign-off leaves that
removal check out of hold, because the synchronizer's two stages absorb a
release near the edge, so a top that cannot balance the reset register may
false-path the hold of the rise alone at the instance pins
(``set_false_path -hold -rise_to [get_pins INST/rst_n]``); in the
read-back this removed that check alone and left the paths through the
models' arcs to a neighbour's register timed. The fall of ``rst_n`` stays a
single-cycle path, setup and hold.

``clk``, ``apb_clk`` and ``tap_tck`` are asynchronous to each other in
functional operation and in memory BIST. The chip's clock trees must meet the
instances' clock pins with the insertion below in mind, which the timing
models already contain. The table is ``handoff/views/expander_clocks.csv``,
which ``make views`` writes in the session of the functional SDC, and it
names the clocks as the SDC does (``core_clk`` on ``clk``, ``tap_clk`` on
``tap_tck``). The mean is taken over the block's registers. Early and late
are the arrivals at the reference register from which the port budgets
count, with the block's derates. The views fold the late SS arrival into
every ``-max`` port delay and the early FF arrival into every ``-min``.

.. csv-table:: Clock arrival at the block's registers, from its clock pin
   :file: ../handoff/views/expander_clocks.csv
   :header-rows: 1

The TAP can be reset with ``tap_tck`` stopped. The core wrapper is in
functional mode while ``tap_trst_n`` is low, so a held TAP reset never cuts
an instance off from its neighbours.

Test clocks
-----------

In scan shift, scan capture and wrapper external test, ``clk`` and
``apb_clk`` must come from one 100 MHz tester clock and reach every instance
in phase: ``apb_clk`` may arrive at most 35 ps before ``clk`` and at most
80 ps after it (45 ps before at 1.0). The limit is hold on crossings that
are synchronized in functional operation but are single-cycle paths in
capture (the APB read address into the core's read data, 37.1 ps of slack
at FF with no skew), and on ``scan_in`` into the first ``apb_clk`` flops of
chains 9 to 16 (97.5 ps). The lockup latches alone tolerate about 4.8 ns
either way. The figures come from ``make test-handoff`` on the layout of
1.1 (run eco1-layout2), timed with the flow's extraction at SS and FF and
sign-off's uncertainties, and are given crossing by crossing in the production test notes.

Neighbours and port timing
--------------------------

- Launch and release connect to the engine's work-graph scheduler on the
  north side of the block, dispatch and retire to the four shader arrays on
  the south side, in array order from west to east. APB, TAP and scan come
  from the west.
- Every port is driven from or captured into a register of the block behind
  its wrapper cell, except for the paths from ``rst_n`` through the port
  gates to the handshake outputs, which pass no register of the block
  (Clocks and resets). The budgets of the specification hold at the pins
  (launch 625 ps, retire 680 ps, dispatch 500 ps, release 560 ps, APB 4.0 ns,
  TAP 8.0 ns of outside delay), measured against the mean clock arrival at
  the block's port registers.
- In external test, the output wrapper cells drive the neighbours' inputs and
  the input cells capture the neighbours' outputs, so each instance's links
  to its scheduler and arrays are tested without its core.

On-chip variation
-----------------

Sign-off times the block with derates of 0.95 early and 1.05 late on every
cell and net, and 0.90 and 1.10 on the SRAMs, which have a typical view
only. The models are written from the functional SDC, which carries these
derates, but the model writer applies them only where it folds paths inside
the block into a check:

- the setup and hold checks of the inputs and the minimum pulse widths of
  the clocks contain the derates of the inner data and clock paths;
- the clock to output arcs, the combinational arcs from ``rst_n`` and the
  clock tree arcs carry no derate.

The SS model of the 1.1 layout was written twice in one session, with the
derates and without, and the same for the 1.0 layout in the other order
(run eco2-reset-bounds). Every delay arc came out equal. With the derates,
the setup and hold checks were 5.8 to 49.6 ps larger and the pulse widths
7.9 to 38.0 ps.

The top must therefore derate the models' delay arcs as it derates its own
cells, at least 0.95 early and 1.05 late (``set_timing_derate`` without
``-cell_check``, so that cell and net delays are derated), and must not
derate the models' checks again. No port arc passes through an SRAM, so the
SRAMs' 10 % is not needed at the top. The clock arrivals that the views fold
into their port delays are taken from a derated session, so they need no
derate either.

Read-back
---------

The views of 1.2 were read at a top of two instances in all five modes at
SS, TT and FF, with a reset register on ``clk`` driving both instances'
``rst_n``, and each port group's worst slack was compared with flat timing
of the same layout under the block's own constraints (run
views-03-readback; the 1.1 views in views-02-readback, the 1.0 views in
views-01-readback). With the delay arcs derated as above and the checks as
written:

- Every clocked port group agrees within +2.7 ps optimistic and 28.2 ps
  pessimistic in every mode and corner, against a tolerance of +3.0 and
  -30.0 ps. The most optimistic is the hold of ``tap_trst_n`` at SS; the
  most pessimistic ``release_ready``, whose views are written from their
  own extraction. The chip keeps 10 ps of setup margin at the block's
  inputs when it times with the models.
- The bound from ``rst_n`` to the handshake outputs agrees within 6.7 ps,
  on the pessimistic side, at SS, TT and FF.
- In func and mbist the bound of ``apb_rst_n`` (one period with
  ``-ignore_clock_latency``) reads 59 to 108 ps more slack at the top than
  in the block, because the model folds the clock insertion into the check
  of ``apb_rst_n``; the release of ``apb_rst_n`` is synchronized inside the
  block.
- The bound of ``rst_n`` to the core reset synchronizer names pins inside
  the block, which a top reading the models drops. The release of ``rst_n``
  is then held by the models' checks (Clocks and resets).
- In func the setup of ``scan_in`` is held by a crossing bound in the block
  and reads 51 to 123 ps apart at the top; scan is off in func.
- The models are those of the functional mode. In the test modes the reset
  bypass, the wrapper's hold of the core and the free ``scan_en`` of
  external test change paths that the models cannot show (the gaps listed
  in the run). The chip times the test modes of the block flat, with
  ``expander.v`` and ``expander.spef``, or takes the functional models with
  those gaps; models of each test mode are not part of the hand-off.

Rules the chip must keep
------------------------

- The four shader arrays of an engine are reset with that instance's core
  reset (``rst_n``). A retire notice for a group dispatched before a core
  reset must never arrive after it, because the slot may by then hold a new
  record. The same holds after a memory BIST run: the block keeps its
  functional core in reset after the run until ``rst_n`` has been pulsed, and
  that pulse must reset the arrays as well.
- ``scan_en`` and ``scan_mode`` are held low in functional operation and in
  memory BIST.
- From version 1.2 on, ``rst_n`` is held high in wrapper external test,
  except in the reset pattern of the production test notes, because a low
  ``rst_n`` holds the handshake outputs low at the ports in every mode.
- ``tap_trst_n`` is asserted at power-up, because the wrapper mode and the
  BIST start level are known only after it.

TAP of eight instances
----------------------

We chain the eight TAPs in engine order. ``tap_tck``, ``tap_tms`` and
``tap_trst_n`` go to every instance, the chip's TDI goes to engine 0's
``tap_tdi``, each ``tap_tdo`` feeds the next engine's ``tap_tdi``, and
engine 7's ``tap_tdo`` drives the chip's TDO. Each TDO changes on the falling
edge of TCK, so every link has half a TCK period; at 50 MHz the read-back
of the 1.0 views (backend-03) timed the link with 9.6 ns of setup slack at
SS and 10.1 ns of hold slack at FF. One chip TAP port then serves all eight,
and a single Update-DR starts BIST in every instance at once.

.. list-table::
   :header-rows: 1

   * - Register
     - One instance
     - Chain of eight
   * - instruction
     - 4 bits
     - 32 bits
   * - IDCODE
     - 32 bits
     - 256 bits
   * - BIST_CONTROL, BYPASS and the wrapper instructions
     - 1 bit
     - 8 bits
   * - BIST_STATUS
     - 16 bits
     - 128 bits

An instance that is not under test is given BYPASS. Instructions and the
registers are given in the TAP and memory BIST notes, section Instruction
map.

Every instance of version 1.1 captures the same IDCODE, ``0x20001001``:
version 2 in bits 31:28, part number ``0x0001`` in bits 27:12, a manufacturer
field of zero in bits 11:1 and a 1 in bit 0. The manufacturer field (bits
11:1) is the one that integration fills with the chip's JEDEC code. It is a
constant of the RTL package (``IDCODE``), so filling it is a new version of
the block: the RTL changes in that constant alone and the block is built
again, with the same floorplan and only tie cells of the TAP changed.
Version 1.1 carries zero there, as did release 1.0, which captured
``0x10001001``. The engines are told apart by their place in the chain, not
by their IDCODE.

Scan of eight instances
-----------------------

Each instance has 24 chains of 413 or 414 flops, from ``scan_in[k]`` to
``scan_out[k]`` on its west edge, shifted at 100 MHz (Production test,
Scan chains). ``scan_en`` and ``scan_mode`` may go to all eight, but
the chip must buffer ``scan_en`` to meet the 4 ns input budget at every
instance.

.. list-table::
   :header-rows: 1

   * - Chip scan channels
     - Chain length
     - One load at 100 MHz
   * - 192, one for each chain of each instance
     - 414 flops
     - 4.14 us
   * - 24, chain ``k`` of the eight instances in series
     - 3,312 flops
     - 33.1 us

The wrapper lets each instance be tested alone (internal test) while the
others are in BYPASS, and its links to its neighbours in external test.

Memory BIST time
----------------

BIST runs March C- on all 13 macros of an instance in parallel, at 800 MHz,
and the eight instances run in parallel when one Update-DR starts them.

A run takes 2,565 core cycles, 3.21 us at 800 MHz: March C- makes 2,560
operations on the 256 rows of the descriptor store, one a cycle, and the
register files finish earlier. The start synchronizer and the last compare
add five cycles. The TAP sequence waits 200 TCK cycles (4.0 us at 50 MHz)
before it reads the result. The derivation, the gate-level simulation that
counted the operations, and the SVF file are in the production test notes
(section Memory BIST).

SRAM timing views
-----------------

The kit gives the two SRAMs (``fakeram_256x128`` and ``fakeregfile_64x64``)
one typical view each. Sign-off uses it at SS and FF alike, with a 10 % early
and late derate on the macros, and the timing models use the same view at
every corner. No port arc of the models passes through a macro, because every
port is registered behind its wrapper cell and the arcs from ``rst_n`` pass
only the port gates. What rests on the typical views, and is therefore an
estimate, is:

- the block's internal setup and hold slack on paths to and from the macros,
  and the minimum period that the models give ``clk`` (1,236 ps at SS),
  since it covers those paths;
- the hold margin at the macro pins at FF;
- the macros' share of power and IR drop, which uses the specified 5 mW and
  3 mW an instance rather than the models.
