Integration notes
=================

The expander is one hardened block, placed eight times on the GPU die, once
for each shader engine. These notes give what the chip must provide for the
eight instances and what each instance expects of its neighbours. Unless a
figure names another source, it comes from the layout of version 1.1, which
is the routed layout of 1.0 (run backend-03) with ECO 1 applied, and from
the views, test files and checks rebuilt from it. The power and IR figures
were not repeated on 1.1, and are marked below as figures of the 1.0 layout
(backend-03). The clock arrivals are those of the 1.2 layout with sign-off's
parasitics (run views-04-readback); the read-back of the views is that of
1.4 (run views-07-readback).

Hand-off views
--------------

``make views`` writes every view from the final layout into
``build/flow/views``, and ``make handoff-views`` copies the small ones into
``handoff/views``, where they are committed. Each file but the clock table,
a plain CSV, names the target that wrote it on its first line, and sign-off
checks that the committed copies equal the built ones. Two runs from an
empty folder give identical files. The views are timed with the parasitics
that sign-off extracts from the same layout (``make view-parasitics``), so
that the models, the netlist's SPEF and sign-off agree on every wire.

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
   * - ``expander_MODE_slow.sdc``, ``expander_MODE_typical.sdc``,
       ``expander_MODE_fast.sdc``
     - Constraints of each mode for a top that reads the models of that
       corner: clocks, port budgets, loads, drivers, crossing and reset
       bounds, derates and the mode's case analysis on ports. They name
       only the block's ports, its clocks and cells of the kit.
   * - ``expander_MODE_netlist.sdc``
     - Constraints of each mode for a top that reads ``expander.v`` and
       ``expander.spef``, at every corner. These are the block's own
       constraints as sign-off times them, and they name pins inside the
       block.
   * - ``expander_clocks.csv``
     - Clock arrival at the block's registers at SS, TT and FF in the
       functional mode, written in the same session as the functional SDCs
       (see Clocks and resets).
   * - ``expander.v``, ``expander.spef`` (build folder only)
     - Routed netlist without taps and fillers, and sign-off's parasitics
       of it, for timing the block in place.

MODE is one of ``func``, ``shift``, ``capture``, ``mbist`` and ``extest``.

The block's port budgets count from a reference register near the mean
clock arrival at its port registers, which the netlist SDCs name with
``-reference_pin``. A top that reads the netlist applies them as they stand,
at every corner. A top that reads the models has no such register, so each
corner's SDC adds that corner's arrival at the reference register to every
port delay, as sign-off's timer takes it: the late arrival for ``-max`` and
the early one for ``-min``, at inputs and at outputs alike (at an output the
reference register stands on the capturing side, and that timer still
counts setup from its late arrival and hold from its early one). Each
corner's SDC must therefore be used with the model of the same corner. The
figures of the models' SDCs count from the clock at the block's own clock
pin, and can be applied at the instance pins as they stand.

Lines of the netlist SDCs that name pins inside the block are written for
the models as follows.

.. list-table::
   :header-rows: 1

   * - Netlist SDC
     - Models' SDC of each corner
   * - ``-reference_pin`` of every port budget
     - the corner's arrival at that pin, added to input delays and taken off
       output delays
   * - ``set_max_delay 1000`` from ``rst_n`` to the six handshake outputs
       (func, mbist)
     - shortened by the same late arrival as those outputs' ``-max`` delays,
       because sign-off's timer takes the output delays off this bound
       without the reference register's latency
   * - ``set_max_delay -ignore_clock_latency 1250`` from ``rst_n`` to the
       clear pins of ``u_core_reset`` (func, mbist)
     - the same bound from ``rst_n`` alone, shortened by the early ``clk``
       arrival at ``u_core_reset`` at the corner, which the models fold into
       their setup check of ``rst_n``
   * - ``set_max_delay -ignore_clock_latency 1250`` from ``apb_rst_n``
       (func, mbist)
     - shortened by the early ``apb_clk`` arrival at ``u_apb_reset``, for
       the same reason
   * - ``set_false_path -hold`` from ``rst_n`` to the clear pins of
       ``u_core_reset`` (func, mbist)
     - ``set_false_path -hold -rise_to [get_ports rst_n]``, which takes out
       the models' hold check of the release (see Clocks and resets)
   * - ``set_case_analysis`` on the TAP's wrapper mode bits
     - left out, because the models are written with their functional
       values, so that the test modes differ as listed under Read-back
   * - on-chip derates of the two SRAMs
     - left out, because no port arc passes through an SRAM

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
250 ps (0.2 core periods) after the late ``clk`` arrival at the block's
reference register, and can release it at any time. The late arrival is the
one from which sign-off's timer counts every output budget, and the one that
the views fold into their output delays, so the top's timer checks exactly
this rule. It is the Late column of the clock table below at each corner
(335.8 ps after the edge at the ``clk`` pin at SS in run views-04-readback,
24.2 ps after the mean). Counted from the ``clk`` pin, as the views count, ``rst_n``
must therefore reach the pin within 250 ps plus that arrival. A reset
register on ``clk`` whose tree is balanced with the block's registers is
clocked at about that instant, so its clock to output and the wire to the
pin must fit in the 250 ps.

The block forces ``launch_ready``, ``release_valid`` and ``dispatchK_valid``
low as ``rst_n`` falls, through a gate at each port, within bounds of 340 ps
(``launch_ready``) to 465 ps (``dispatchK_valid``) after ``rst_n`` at the
pins (interface, Resets). With the ports' output budgets, which count from
the same arrival, they reach the neighbours in time for the next edge at
every corner, so no transfer meets the reset.

At the top these are single-cycle paths on ``clk``: from the reset register
through each instance's ``rst_n`` and the models' combinational arcs to the
handshake outputs, and on into the neighbours' registers. The top must time
the fall of ``rst_n`` on them like any other register path, setup and hold,
in every mode, and must never false-path or multicycle its reset nets to the
instances. Timed that way, the top checks the 250 ps rule itself. A reset
net under a false path loses the check without a warning, because the models
hold these paths as ordinary arcs.

The models also check the release of ``rst_n`` (its rise) against ``clk``,
by a setup and a hold check taken from the clear pins of the core reset
synchronizer with the block's clock insertion folded in. What the top must
do with that hold check depends on the mode.

.. list-table::
   :header-rows: 1

   * - Modes
     - Hold of the rise of ``rst_n`` at the instance pins
   * - func, mbist
     - Sign-off leaves the synchronizer's removal out of hold, because its
       two stages absorb a release near the edge. The models' SDCs of these
       modes carry ``set_false_path -hold -rise_to [get_ports rst_n]``,
       which a top applies at the instance pins. The fall of ``rst_n`` and
       the paths through the models' arcs to a neighbour stay timed.
   * - shift, capture, extest
     - ``scan_mode`` bypasses the synchronizer, so the rise of ``rst_n`` is
       data into the core's flops, and in extest it also passes the port
       gates to a neighbour's input cells. The models' hold check of
       ``rst_n`` stands for those checks and must be met. The top must
       never false-path it in these modes, and the reset source must be
       clocked near the block's own registers.

A reset register clocked from the root of the chip's tree, about 165 ps
before the block's registers at FF, misses that hold check by about 80 ps
(run views-03-readback), which is harmless in func and mbist and a real
failure in the test modes.

``clk``, ``apb_clk`` and ``tap_tck`` are asynchronous to each other in
functional operation and in memory BIST. The chip's clock trees must meet the
instances' clock pins with the insertion below in mind, which the timing
models already contain. The table is ``handoff/views/expander_clocks.csv``,
which ``make views`` writes in the session of the functional SDC, and it
names the clocks as the SDC does (``core_clk`` on ``clk``, ``tap_clk`` on
``tap_tck``). The mean is taken over the block's registers. Early and late
are the arrivals at the reference register from which the port budgets
count, with the block's derates. Each corner's SDC for the models folds that
corner's late arrival into every ``-max`` port delay and its early arrival
into every ``-min``.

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
in phase: ``apb_clk`` may arrive at most 40 ps before ``clk`` and at most
80 ps after it (35 ps before at 1.1 and 1.2, 45 ps at 1.0). The limit is
hold on crossings that are synchronized in functional operation but are
single-cycle paths in capture (the APB read address into the core's read
data, 45.5 ps of slack at FF with no skew), and on ``scan_in`` into the
first ``apb_clk`` flops of chains 9 to 16 (85.0 ps). The lockup latches alone
tolerate about 4.8 ns either way. The figures come from ``make test-handoff``
on the layout of 1.4 (run eco4-layout), timed with the flow's extraction at
SS and FF and sign-off's uncertainties, and are given crossing by crossing in
the production test notes.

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
  TAP 8.0 ns of outside delay), measured from the reference register near
  the mean clock arrival at the block's port registers, late for setup and
  early for hold (Hand-off views).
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

``make readback`` reads the views at a top of two instances in all five
modes at SS, TT and FF, with a reset register on ``clk`` driving both
instances' ``rst_n``, and compares each port group's worst slack with flat
timing of the same layout by sign-off's timer, under the block's own
constraints and with sign-off's parasitics. The top derates the models'
delay arcs as above and leaves their checks as written. The slack that the
chip reads is judged as it stands, against a tolerance of 1.0 ps either way,
which is derived rather than measured:

- Both sides time the same layout at the same corner with sign-off's
  parasitics, derates and budgets, so only the models' own error is left.
- A port path at the top passes exactly one model value, an input's check or
  an output's arc with the clock insertion included. The model script moves
  no value by more than 0.5 ps, or 0.53 ps with the 5 % derate.
- Each slack is written to 0.1 ps.
- The rest of the 1.0 ps covers interpolation between table points at the
  top's own slews and loads.

Pessimism is held to the same bound, because a model that is slower than the
block points to other parasitics or checks, which can as well be kinder
elsewhere. The tolerance is 20 % of the 5 ps of hold that the block keeps at
FF.

The views of 1.3 were built by the same scripts from the 1.2 layout first
(runs views-04-readback and views-05-pessimism), then from the 1.3 layout
(run views-06-readback). Those of 1.4 were read from the ECO 4 layout at a
top that gives each engine its own reset, TAP control and scan control
ports (run views-07-readback). Against that tolerance they give, at the
top's slack as read:

.. list-table:: Worst differences from flat sign-off outside the gaps, in ps
   :header-rows: 1

   * - views
     - most optimistic, clocked
     - most pessimistic, clocked
     - reset and crossing bounds
   * - 1.2 (views-04-readback-1.2)
     - +149.3 (FF output setup)
     - -185.5 (FF ``release_ready`` setup)
     - +107.3 (``apb_rst_n`` at SS), ``rst_n`` release untimed
   * - 1.3 scripts on the 1.2 layout (views-04-readback)
     - +3.0 (``tap_trst_n`` hold at SS)
     - -25.1
     - -1.5 to -12.4, every bound on the safe side
   * - 1.3 (views-06-readback, models timed as sign-off times a gate)
     - +3.0 (``tap_trst_n`` hold at SS)
     - -21.5 (capture ``retire`` input setup at SS), -4.9 in every other
       mode
     - +1.8 (``rst_n`` to the outputs at SS), -12.4 (``apb_rst_n`` at SS)
   * - 1.4 (views-07-readback, a port for each engine)
     - +1.5 (``launch`` input setup at SS in shift and extest)
     - -21.6 (capture ``retire`` input setup at SS), -4.8 in every other
       mode
     - +1.9 (``rst_n`` to the outputs at SS), -8.1 (``apb_rst_n`` at SS)

- At the top, ``release_ready`` reads 34.6 ps of setup at SS against
  37.7 ps in the block, so a chip that times with the models keeps about
  35 ps of setup at that input. The claim of 1.2 that the chip keeps 10 ps
  at the block's inputs was wrong, because the top then read 2.2 ps there
  against the block's 29.3 ps.
- Every functional port budget now agrees in its reference at each corner,
  because each corner's SDC folds that corner's arrival. The single SDC of
  1.2 read about 150 ps kinder at FF for output setup and input hold at SS.
- The bounds of ``apb_rst_n`` and of the release of ``rst_n`` are timed at
  the top and read 1.5 to 12.4 ps less slack than in the block.
- On the 1.2 layout the models first read up to 25.1 ps pessimistic at
  output and input hold. The router's timer, in which they are written,
  counted a gate's inputs as switching together and shortened early delays
  by up to 20 ps; the model sessions now time the inputs one at a time, as
  sign-off's timer does (run views-05-pessimism).
- On 1.4 the read-back still fails, with 80 differences (70 pessimistic):
  capture's ``retire`` input setup reads 21.6 ps less than the block at SS,
  and no other clocked group more than 4.8 ps less.
- Of the 10 kinder readings, the ``launch`` input setup (+1.5 ps at SS in
  shift and extest) comes from the models' folded setup check, which was
  1.0 ps short of the block's path at the top's slews where it was traced. The bound from ``rst_n`` to the handshake outputs reads
  1.9 ps kinder at SS because the top starts ``rst_n`` at the instance's pin
  without the 2.5 ps of the driving cell that the block counts at its port;
  the model's arc itself is 0.6 to 1.7 ps pessimistic. engine1's
  ``launch_ready`` hold reads 1.1 to 1.5 ps kinder at SS because the top's
  own register loads it. At FF, where hold binds, no group is more than 0.7 ps
  kinder.
- The 1.3 views read ``tap_trst_n`` hold 3.0 ps kinder at SS in every mode,
  at a top that drove both engines' TAP inputs from one port.
- ``scan_in`` in func and mbist is held by a crossing bound in the block and
  reads 34 to 58 ps apart at the top. Scan is off in these modes, and the
  group is listed as a gap.
- The models are those of the functional mode. In the test modes the reset
  bypass, the wrapper's hold of the core and the free ``scan_en`` of
  external test change paths that the models cannot show (the gaps in
  ``tests/cases/readback/gaps.txt``). The chip times the test modes of the
  block with ``expander.v``, ``expander.spef`` and the netlist SDCs, or
  takes the functional models with those gaps.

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
