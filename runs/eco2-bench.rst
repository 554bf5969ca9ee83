eco2-bench: bench case for the port gates of version 1.2
========================================================

In version 1.1 the gates that hold ``launch_ready``, ``release_valid`` and
``dispatchK_valid`` low at the ports while ``rst_n`` is low were opened by
external test (``rst_n | wrapper_extest``). External test is the only mode in
which production test sees the ports alone, so a stuck-at-1 on the
``rst_n`` leg of that OR could never be found. ECO 2 drops the OR, and the
gates take ``rst_n`` alone in every mode. External test then holds ``rst_n``
high, and one pattern with ``rst_n`` low checks the gates.

The bench change is ``eco/eco2_bench.patch``, on the bench of 1.1 that
``make eco-sources`` writes. ``make eco2-sources`` applies it after the RTL
patch, in ``build/eco2``. It adds the case ``extest_reset``. Sign-off allows
twelve runs and the bench already has twelve, so the case closes the ``tap``
run, after ``idcode``, and adds 10 us to that run's watchdog.

The case
--------

The boundary register is shifted through the 24 scan chains, which the flow
stitches after placement. The RTL has no chains (``scan_out`` is tied low),
and WRAPPER_EXTEST selects the bypass register, so no bench of the RTL can
shift a value into a cell. Every wrapper cell takes its functional signal at
each edge of its clock, which runs in a wrapper test mode. The case
therefore loads the output cells through that capture, with the core's
outputs held still. The same holds in a netlist with ``scan_en`` low, so the
case runs unchanged at gate level.

.. list-table::
   :header-rows: 1

   * - step
     - what the bench does
     - what it checks
   * - hold
     - A done record waits on ``release_ready`` low, every dispatch port
       holds a packet of a second record with its ready low, and the intake
       is idle with ``launch_ready`` high (the state of case
       ``reset_edge``). An APB read of ``GROUP_LIMIT_LO`` leaves
       ``apb_rdata`` at ``ffffffff``.
     -
   * - load
     - Loads WRAPPER_EXTEST (``1001``, a literal from the instruction map)
       and waits 20 cycles. Every output cell then holds the held value: 1
       on the six handshake outputs, the two records' data, and the read
       data with ``apb_ready`` and ``apb_slverr`` low.
     - Capture-IR ``0001``
   * - ``rst_n`` high
     - Samples all 616 output port bits 0.1 ns before each of four rising
       edges of ``clk``.
     - Every handshake output is 1. ``release_data`` is the done record's
       node and pointer, each ``dispatchK_data`` carries the held record's
       node, pointer and slot with a correct parity, and ``apb_rdata`` is
       ``ffffffff``.
   * - ``rst_n`` low
     - ``rst_n`` falls 0.1 ns after a falling edge, with the core clock
       running. The next rising edge is the pattern's capture edge, and the
       ports are sampled 0.1 ns before it, where a neighbour's input cell
       takes them.
     - Every handshake output is 0, and every data bit still shows the value
       of the last sample with ``rst_n`` high. The handshake outputs stay 0
       for eight more edges.
   * - recovery
     - ``rst_n`` rises, WRAPPER_FUNCTIONAL is loaded, and the run drains.
     - Error counters and ``STATUS``.

At the capture edge each output cell still holds what it took at the edge
before, when ``rst_n`` was high, so only a gate behind the cells can hold a
handshake output low there. In 1.1 the ports show the cells' 1, and they
fall one edge later, once the cells have taken the core's outputs in reset.

``rst_n`` falls after a falling edge, and not 0.2 ns after a rising edge as
in the other cases. The bench takes its view of external test at the
falling edge, from the ports, and the gates of 1.2 drop the valids as soon
as ``rst_n`` falls. A fall 0.2 ns after the rising edge made the bench's
hold rule report ``dispatchK dropped or changed a packet before its
transfer`` on all four ports and on the release port, in the first try on
1.2.

A wrong port gives a ``BENCH FAIL`` line that names the port and its cell.
After the pattern, the case ends with one ``$error`` that lists every port
that failed. Verilator stops a run at its first ``$error``, so a single
``$error`` after the pattern keeps every ``BENCH FAIL`` line of the pattern
in the log.

Commands
--------

The copies were made in ``build/h1`` with the project's own rules, with the
copy's folder changed on the command line:

.. code-block:: sh

   make ECO2_DIR=build/h1/eco2 eco2-sources
   make ECO2_DIR=build/h1/fault/eco2 fault-eco2-extest-open
   mkdir -p build/h1/eco11
   cp -r build/eco1/rtl build/eco1/tb build/h1/eco11/
   patch -p1 -d build/h1/eco11 < eco/eco2_bench.patch

Each ``files.f`` lists the kit's RVT cell models (for the clock gate),
``empty.v``, the two macro models in ``sim/``, the RTL files in the order of
``eco/design.json`` and the patched bench. The runs took the plusargs of
``eco/design.json`` with ``+period_ns=1.25`` last, as sign-off does. The
simulator ran the same file list and plusargs as ``rtl_sim`` in
``tools/tools.mk`` does, with one thread.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
     --top-module expander_tb -f build/h1/eco2/files.f -Mdir build/h1/eco2/vl/obj -j 2
   build/h1/eco2/vl/obj/Vexpander_tb +test=tap '+macro_fault=g_bank_ram[3].u_ram.u_macro' +period_ns=1.25

For the synthesized netlists, ``tests/gate/cell_models.py`` wrote the
flavour models and register delays of each netlist, and the simulator ran as
``gate_sim`` in ``tools/tools.mk`` does, with the package and the patched
bench of the same version.

Results
-------

.. list-table::
   :header-rows: 1

   * - sources
     - ``tap`` run in Verilator
     - ``tap`` run in the simulator
   * - RTL of 1.1 (``build/eco1``) with the patched bench
     - FAIL: 6 ``BENCH FAIL`` lines, the ``$error``, ``$stop``, exit 1
     - FAIL (6 errors), exit 1
   * - RTL of 1.2 (``eco2-sources``)
     - PASS
     - PASS
   * - RTL of 1.2 with fault ``eco2_extest_open``
     - FAIL, the same lines as on 1.1
     - FAIL (6 errors), exit 1
   * - synthesized netlist of 1.1 (``build/eco1/synth``)
     - not run
     - FAIL (6 errors), the same lines
   * - synthesized netlist of 1.2 (``build/eco2/synth``)
     - not run
     - PASS

On the RTL of 1.1 and on the fault the other eleven runs passed in the
simulator, so the case alone tells them from 1.2.

On 1.1 and on the fault the case printed (Verilator; the simulator prints
the same lines and an ``ERROR`` line for the ``$error``):

.. code-block:: text

   BENCH FAIL cycle 17017: extest_reset: rst_n low, at the capture edge: launch_ready 1, expected 0 (the port gate, cell u_wrap_launch_out.g_cell[0].u_cell loaded with 1)
   BENCH FAIL cycle 17017: extest_reset: rst_n low, at the capture edge: release_valid 1, expected 0 (the port gate, cell u_wrap_release_out.g_cell[0].u_cell loaded with 1)
   BENCH FAIL cycle 17017: extest_reset: rst_n low, at the capture edge: dispatch0_valid 1, expected 0 (the port gate, cell g_port_wrap[0].u_wrap_dispatch_out.g_cell[0].u_cell loaded with 1)
   BENCH FAIL cycle 17017: extest_reset: rst_n low, at the capture edge: dispatch1_valid 1, expected 0 (the port gate, cell g_port_wrap[1].u_wrap_dispatch_out.g_cell[0].u_cell loaded with 1)
   BENCH FAIL cycle 17017: extest_reset: rst_n low, at the capture edge: dispatch2_valid 1, expected 0 (the port gate, cell g_port_wrap[2].u_wrap_dispatch_out.g_cell[0].u_cell loaded with 1)
   BENCH FAIL cycle 17017: extest_reset: rst_n low, at the capture edge: dispatch3_valid 1, expected 0 (the port gate, cell g_port_wrap[3].u_wrap_dispatch_out.g_cell[0].u_cell loaded with 1)
   [21282000] %Error: expander_tb.sv:3218: Assertion failed in expander_tb.test_extest_reset: extest_reset: wrong value in external test on launch_ready release_valid dispatch0_valid dispatch1_valid dispatch2_valid dispatch3_valid
   %Error: build/h1/eco11/tb/expander_tb.sv:3218: Verilog $stop

With ``rst_n`` high every check passed on 1.1, and after the capture edge
the six outputs were low, as the cells had by then taken the core's outputs
in reset.

The fault ``fault-eco2-extest-open`` puts ``| wrapper_extest`` back into the
RTL copy of 1.2 (``tests/cases/faults/eco2_extest_open.patch``). It gives the
RTL of 1.1 but for a comment, and the case fails on it with the same lines.

Two more faults of our own, in scratch copies of the 1.2 RTL, showed that
the other checks of the case are live. With ``dispatch0_data`` also gated by
``rst_n``, the case failed on ``dispatch0_data`` alone at the capture edge.
With the gates closed in external test (``rst_n & ~wrapper_extest``), the
external test of ``test_tap`` already failed, and the case alone failed on
all six handshake outputs with ``rst_n`` high.

Twelve runs on 1.2
------------------

All twelve runs of ``eco/design.json`` passed on the RTL and bench of 1.2
in Verilator 5.046, with its default optimization (a 28-minute build), and
in the simulator. Times are wall clock for each run.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - Verilator (s)
     - simulator (s)
     - core cycles
   * - ``workload``
     - PASS
     - 0.14
     - 1.7
     - 2,928
   * - ``launch_rate``
     - PASS
     - 0.12
     - 0.9
     - 1,672
   * - ``random``, seed 1
     - PASS
     - 0.36
     - 1.2
     - 5,240
   * - ``random``, seed 2
     - PASS
     - 0.33
     - 1.2
     - 4,848
   * - ``stall``
     - PASS
     - 0.27
     - 1.2
     - 4,112
   * - ``resets``
     - PASS
     - 0.76
     - 1.3
     - 12,048
   * - ``errors``
     - PASS
     - 0.60
     - 1.3
     - 9,320
   * - ``borrow``
     - PASS
     - 0.76
     - 1.3
     - 11,752
   * - ``bist``
     - PASS
     - 0.39
     - 1.0
     - 5,824
   * - ``tap`` (with the case)
     - PASS
     - 1.11
     - 2.4
     - 17,720
   * - ``large``
     - PASS
     - 11.24
     - 4.5
     - 238,544
   * - ``slots``
     - PASS
     - 5.55
     - 4.0
     - 131,680

The twelve Verilator runs took 21.6 s together, within the bench's 40 s. The
case adds 1,271 core cycles to the ``tap`` run (16,449 cycles with the bench
of 1.1), about 0.1 s. The workload run gave ``FIGURE groups_per_cycle
16.000`` at 2 lanes, as before.

Not checked
-----------

- Sign-off's bench, faults, mutants and coverage checks were not run on
  these files. The configuration of 1.2 (``signoff/expander_eco2.toml``)
  reads ``build/eco2``, which held copies made before this patch. Its
  ``[[fault]]`` list needs an entry with ``build = "make
  fault-eco2-extest-open"`` and ``fails = "bench"``.
- The Verilator builds of 1.1 and of the fault were made with ``OPT_FAST``
  and ``OPT_SLOW`` at ``-O0`` (2 minutes against about 30), so only the
  build of 1.2 gives run times.
- Gate level: only the ``tap`` run in the simulator, on the synthesized
  netlists of 1.1 and 1.2, from four-state X with the checks' register
  delays. Sign-off's gate runs from random and all-ones starts, and the
  final netlist of 1.2, which needs the ECO 2 layout, were not run.
- The case does not play the reset pattern of the production test notes,
  which loads every output cell with 1 through the chains with ``rst_n`` low
  throughout, ``scan_mode`` high and one capture pulse at 100 MHz. Its cells
  load by capture at 800 MHz, which needs the core out of reset, so
  ``rst_n`` falls after the load. The data cells hold the records' values,
  and ``apb_ready`` and ``apb_slverr`` hold 0, not 1.
