Production test
===============

The expander is tested through 24 scan chains, a 1500-style core wrapper on
every functional port bit, and a March C- memory BIST that is started and
read through the IEEE 1149.1 TAP. Scan, capture and wrapper external test run
at 100 MHz from the tester clock, and BIST runs on the core clock at
800 MHz. The TAP instructions and registers are given in the TAP and memory
BIST notes.

Every table and sequence below is written from the routed layout by
``make test-handoff``, into ``build/handoff/test``. The small files are kept
in ``handoff/test``, and each names that target on its first line. A rebuild
from the same layout writes them again byte for byte. The figures in this
note come from ``make test-handoff`` and ``make checks`` on the layout of
version 1.1, which is the routed layout of 1.0 (run backend-03) with ECO 1
applied.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``scan_chains.csv``
     - each chain's ports, length, clocks, lockup latches and output polarity
   * - ``scan_summary.csv``
     - chain count, lengths, balance, lockup latches, boundary cells
   * - ``scan_order.csv``
     - every cell of every chain in shift order
   * - ``boundary_register.csv``
     - each port bit's wrapper cell, chain, position and polarity
   * - ``clock_skew.csv``
     - slack of the crossings between ``clk`` and ``apb_clk`` and the skew
       they allow
   * - ``wrapper_intest.svf``, ``wrapper_extest.svf``,
       ``wrapper_functional.svf``
     - TAP sequences that set the wrapper mode
   * - ``wrapper_extest_reset.svf``, ``wrapper_extest_reset_load.csv``,
       ``wrapper_extest_reset_outputs.csv``
     - reset pattern of external test: TAP sequence, chain load, and the
       output values at the capture
   * - ``bist.svf``
     - TAP sequence that runs BIST on all 13 macros and checks the result
   * - ``bist_apb.csv``
     - APB reads of the BIST result, for a pass and for each fail bit
   * - ``bist_timing.csv``
     - March C- operations, run length and TAP wait

The flop order (about 0.6 MB) follows the layout, so a new layout writes it
again, and sign-off's ``rebuilt`` check holds the committed copy to it.

Scan chains
-----------

Every register except the two reset synchronizers and the TAP is a scan
flop (``SDFHx1`` and its sizes), and every clock gate is enabled by
``scan_en``. The flow stitches the chains by location after global
placement. Each chain starts at ``scan_in[k]`` and ends at ``scan_out[k]``
on the west edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - chains
     - 24
   * - scan flops
     - 9,923
   * - chain length
     - 413 to 414 flops (balance 1, limit 8)
   * - chains with ``apb_clk`` flops
     - 9 to 16, with 8 to 63 ``apb_clk`` flops each
   * - lockup latches
     - 8, one in each of chains 9 to 16
   * - chains whose ``scan_out`` shows the complement
     - 13

A chain that holds ``apb_clk`` flops has them first, next to ``scan_in``, and
changes to ``clk`` once, through a ``DLLx1`` lockup latch. The latch is
clocked like the last ``apb_clk`` flop and is open while that clock is low,
so it passes the bit half a period after the flop launched it, and the
crossing has about half a period of margin either way. The other 16 chains
hold ``clk`` flops only.

The scan flops have only an inverted output (QN), so every flop inverts the
shifted data. In ``scan_order.csv`` position 0 is the flop next to ``scan_in``, and
``inverted`` is 1 where the bit at a cell's scan input is the complement of
the bit applied at ``scan_in``. ``scan_out_inverted`` in ``scan_chains.csv``
gives the same for the scan output. After n shifts (n at least the chain
length), position p holds the bit applied at shift n - 1 - p, complemented
where ``inverted`` is 1.

Scan protocol
-------------

Scan runs with the wrapper in internal test, so the input cells drive the
core from their flops and the functional input ports are not used. The
capture constraints assume this mode.

Set-up, once:

1. Assert ``tap_trst_n`` and release it.
2. Apply ``wrapper_intest.svf`` (instruction ``1000``). The TAP ends in
   Run-Test/Idle.
3. Stop ``tap_tck`` low and keep ``tap_trst_n`` high, so the TAP holds the
   instruction for the rest of the test. A TAP reset would return the wrapper
   to functional mode.
4. Set ``scan_mode`` to 1 for the whole test. It takes the core and APB
   resets straight from ``rst_n`` and ``apb_rst_n``, past the synchronizers.

.. list-table:: Port states during shift and capture
   :header-rows: 1

   * - Port
     - Shift
     - Capture
   * - ``clk``, ``apb_clk``
     - one tester clock at 100 MHz on both, in phase
     - one pulse of the same clock on both
   * - ``scan_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``rst_n``, ``apb_rst_n``
     - 1
     - pattern values, timed as data inputs of their clock
   * - ``scan_in[23:0]``
     - chain data
     - don't care
   * - ``tap_tck``, ``tap_trst_n``
     - stopped low, high
     - stopped low, high
   * - functional inputs
     - don't care
     - don't care (the input cells drive the core)

A load or unload takes 414 shifts, one for each flop of the longest chain.
Chains of 413 flops take one padding bit at the start of the load. The scan
inputs, ``scan_en``, ``scan_mode`` and the two resets may change from the
rising edge of the tester clock until 4 ns after it, and ``scan_out`` is
valid from 6 ns after the rising edge until the next rising edge (40 % of the
period each, as the port budgets of the test modes say).

Capture is a single rising edge on ``clk`` and ``apb_clk`` together. The
test modes time the two as one clock, so every path between them, lockup
latches included, launches and captures on the same tester edge and there is
no clock order to keep. The first shift of the unload follows the capture
edge. The SRAM macros are not in the chains.

Clock skew between ``clk`` and ``apb_clk``
------------------------------------------

The shift, capture and external test constraints treat ``clk`` and
``apb_clk`` as one synchronous clock at 100 MHz. That is only true when the
tester drives both from one clock, in phase. The skew that the block
tolerates between the two pins was found by timing the crossings on the
routed layout in all three test modes at SS and FF, with the flow's
extraction, 5 % OCV, and the 8 ps hold and 35 ps setup uncertainty kept. A
source latency on ``apb_clk`` moves it against ``clk``. Paths from
``apb_clk`` lose that much setup slack and gain that much hold slack, paths
into ``apb_clk`` the reverse, and the sweep in ``clock_skew.csv`` confirms
that each worst slack follows the latency to 0.1 ps.

.. list-table:: Worst crossings at zero skew, layout of 1.3 (ECO 3)
   :header-rows: 1

   * - Paths
     - Check
     - Slack
     - Worst path
   * - lockup latches to ``clk`` flops
     - hold
     - 4,850 ps (SS)
     - ``scan_lockup_9_0`` to ``u_core_registers.u_read_req_sync.first``
   * - lockup latches to ``clk`` flops
     - setup
     - 4,988 ps (FF)
     - ``scan_lockup_14_5`` to ``u_intake.tree_sum[19]``
   * - ``apb_clk`` flops to ``clk`` flops
     - hold
     - 45.5 ps (FF)
     - ``u_apb.read_addr[5]`` to ``u_core_registers.read_data[2]``
   * - ``clk`` flops to ``apb_clk`` flops
     - hold
     - 106.7 ps (FF)
     - ``u_core_registers.read_ack`` to ``u_apb.u_read_ack_sync.first``
   * - ports timed on ``clk`` to ``apb_clk`` flops
     - hold
     - 85.0 ps (FF)
     - ``scan_in[10]`` to the scan input of ``u_apb.read_addr[7]``

Every setup slack of a crossing is above 4.8 ns. The lockup latches alone
would take about 4.8 ns of skew either way. The limit is set by hold on the
functional crossings, which are synchronized or held stable in functional
operation but are real single-cycle paths in capture, and by ``scan_in``
into the first ``apb_clk`` flops of chains 9 to 16.

The rule for the tester and the chip is therefore: ``apb_clk`` may reach the
block at most 40 ps before ``clk`` and at most 80 ps after it. The window
from timing is -45.5 ps to +85.0 ps with the port paths, and -45.5 ps to
+106.7 ps for the block's own crossings (``make test-handoff`` on the layout
of 1.4, run eco4-layout, ``clock_skew.csv``). At 1.1 and 1.2 the rule
allowed only 35 ps before ``clk``, because ECO 1's routing had laid wires
beside the ``clk`` trunks and their coupling made ``clk`` reach the read
data flops 9.7 ps later (run eco2-g2-hold-trace). ECO 3 cleared the trunks,
and the hold of the APB read address into the core's read data at FF is
45.5 ps at 1.4, against 46.8 ps at 1.0.

Core wrapper
------------

The boundary register has 849 cells: 233 on input port bits and 616 on
output port bits, covering launch, release, dispatch, retire and APB. The
clock, reset, TAP and scan ports have none. Each cell is a scan flop in one of
the 24 chains, so the boundary register is loaded and unloaded with the
chains, and ``boundary_register.csv`` maps it port bit by port bit.

.. list-table:: Columns of ``boundary_register.csv``
   :header-rows: 1

   * - Column
     - Meaning
   * - ``port``, ``direction``
     - port bit and whether the cell is an input or an output cell
   * - ``cell``
     - wrapper cell instance (its flop is ``<cell>.capture``)
   * - ``chain``, ``position``
     - chain, and flop position counted from ``scan_in`` from 0
   * - ``shifts_to_scan_out``
     - shifts after a capture before the cell's bit is at ``scan_out``
   * - ``load_inverted``
     - 1 where the bit to shift in is the complement of the value to load
   * - ``unload_inverted``
     - 1 where ``scan_out`` shows the complement of the value held

The TAP instruction sets the wrapper mode, and the mode holds until another
wrapper instruction or a TAP reset. Each sequence below starts with a TAP
reset and ends in Run-Test/Idle.

.. list-table::
   :header-rows: 1

   * - Mode
     - Sequence
     - Input cells
     - Output cells
   * - functional
     - ``wrapper_functional.svf`` (``1010``), or any TAP reset
     - pass the port to the core
     - pass the core to the port
   * - internal test
     - ``wrapper_intest.svf`` (``1000``)
     - capture the port and drive the core from the flop
     - capture the core and pass it to the port
   * - external test
     - ``wrapper_extest.svf`` (``1001``)
     - capture the port and pass it to the core
     - capture the core and drive the port from the flop

``make check-svf`` plays the three wrapper sequences on the final netlist of
1.1 and compares every TDO bit they expect (5 in each). All three pass.

External test uses the scan protocol above with ``wrapper_extest.svf`` in
place of ``wrapper_intest.svf``:

1. Shift the output values in with ``scan_en`` at 1. From the last shift
   on, the output cells drive the ports.
2. Apply the values of the input ports, set ``scan_en`` to 0 and give one
   capture pulse. The input cells take the ports.
3. Shift out with ``scan_en`` at 1 and compare the input cells.

``rst_n`` and ``apb_rst_n`` must be high through the load and the capture of
every external test pattern except the reset pattern below. The scan
protocol lets them take pattern values at the capture, but in external test
a low ``rst_n`` pulls the handshake outputs low at the ports whatever their
cells hold, and a low ``apb_rst_n`` pulls ``apb_ready`` low.

``scan_en`` is not held by the external test constraints, since it changes
between load and capture. The wrapper cells run on copies of ``clk`` and
``apb_clk`` that are gated on in a wrapper test mode or while ``scan_en`` is
high. In functional mode with ``scan_en`` low they are stopped.

Reset pattern of external test
------------------------------

``launch_ready``, ``release_valid`` and ``dispatch0_valid`` to
``dispatch3_valid`` pass an AND gate on ``rst_n`` at the port, behind their
output cells, so that they fall in the cycle in which ``rst_n`` falls, and
``apb_ready`` passes one on ``apb_rst_n``. Each gate takes its reset alone in
every mode. A stuck-at-1 on a gate's reset leg would leave its output open
while the logic behind it is in reset, and a neighbour could take a transfer
from logic that has dropped its state, so one pattern checks all seven
gates.

The reset pattern loads every one of the 616 output cells with 1 and every
other flop of the chains with 0, with ``rst_n`` and ``apb_rst_n`` low
throughout. The six handshake outputs and ``apb_ready`` must then read 0 at
the capture and the other 609 outputs their loaded 1. The SVF cannot drive
the resets, so the tester holds them, as the file's first comment lines also
say. The core and APB flops have synchronous resets and the wrapper cells
none, so the chains shift with the resets low.

1. Hold ``rst_n`` and ``apb_rst_n`` low from before the TAP reset until after
   the capture. Keep ``scan_mode`` and ``scan_en`` high, and ``clk`` and
   ``apb_clk`` on one tester clock as in the scan protocol.
2. Apply ``wrapper_extest_reset.svf``. It resets the TAP, loads
   WRAPPER_EXTEST (``1001``) and compares 5 TDO bits, like
   ``wrapper_extest.svf``.
3. Shift in the 414 bits of each chain from the ``bits`` column of
   ``wrapper_extest_reset_load.csv``, first character first. The bits
   already include the complement where the path to a cell inverts.
4. Set ``scan_en`` to 0 and give one capture pulse. The neighbours' input
   cells take the outputs at its rising edge, and they must match the
   ``at_capture`` column of ``wrapper_extest_reset_outputs.csv``.
5. Unload the neighbours' input cells and compare. The block's own input
   cells take whatever the neighbours drive, and they are not compared.

.. list-table:: Handshake outputs at the capture
   :header-rows: 1

   * - Port
     - Cell loaded
     - At the capture, resets low
   * - ``launch_ready``
     - 1
     - 0
   * - ``release_valid``
     - 1
     - 0
   * - ``dispatch0_valid`` to ``dispatch3_valid``
     - 1
     - 0
   * - ``apb_ready``
     - 1
     - 0
   * - every other output port
     - 1
     - 1

The resets do not change during the pattern, so the pattern checks the
gates' logic and not their delay. The bounds from ``rst_n`` to the six
outputs and from ``apb_rst_n`` to ``apb_ready`` are timed by sign-off in the
``func`` and ``mbist`` modes.

``make check-svf`` plays the pattern on the check netlist with both resets
low from power-up. After the SVF it loads the chains from the two CSV files
of the hand-off and compares all 616 outputs where the capture edge would
rise. It then releases the resets with the clocks stopped and requires every
output to show its loaded cell, so that a pattern whose load went wrong
cannot pass. ``make check-svf-reset-bad`` ties the reset pin of each gate in
copies of the check netlist to the level that a high reset gives it, and the
pattern must then fail on exactly the six handshake outputs, or on
``apb_ready`` alone. It must also fail when the load leaves the cells of the
seven gated outputs at 0, and when the outputs file is missing.

.. list-table:: Reset pattern in ``make check-svf`` (run eco2-extest-pattern)
   :header-rows: 1

   * - Netlist
     - Outputs wrong at the capture
     - Verdict
   * - routed netlist of 1.1
     - 6 of 616 (the six read 1)
     - fail, as it must
   * - 1.1 with the gate's ``wrapper_extest`` leg tied low, as in 1.2
     - 0 of 616
     - pass
   * - the same with the ``rst_n`` leg tied high
     - 6 of 616
     - fail, as it must

The routed netlist of 1.2 has not been played yet.

Memory BIST
-----------

``bist.svf`` is the whole BIST test at 50 MHz TCK. It is written from one
step list, and the gate-level BIST check applies the same list as TCK-cycle
vectors. ``make check-svf`` also plays the file itself on the final netlist
of 1.1 (292 TCK cycles, all 57 expected TDO bits compared), and it passes.
Before the test starts, ``rst_n`` and ``apb_rst_n`` must be released, the
core clock must run at 800 MHz, and ``scan_mode`` and ``scan_en`` must be
low. After the run the functional core stays in reset until the next
``rst_n`` pulse.

.. list-table::
   :header-rows: 1

   * - Step
     - SVF
     - Expected TDO
   * - TAP reset
     - ``TRST ON``, ``TRST OFF``, ``STATE RESET``, ``STATE IDLE``
     -
   * - read IDCODE
     - ``SDR 32 TDI (00000000)``
     - ``20001001``
   * - start: instruction BIST_CONTROL, level 0 to 1
     - ``SIR 4 TDI (4)``, ``SDR 1 TDI (1)``
     - ``1`` (Capture-IR), ``0`` (the level before)
   * - wait
     - ``RUNTEST IDLE 200 TCK 4.00E-06 SEC``
     -
   * - read the result: instruction BIST_STATUS
     - ``SIR 4 TDI (5)``, ``SDR 16 TDI (0000)``
     - ``1``, ``0006`` (done and pass)

Every bit of TDO is compared (masks of all ones). A failing macro gives
``0002`` with bit 3 + n set for fail bit n, for example ``000A`` for the
descriptor store. The fail bits are listed in the TAP and memory BIST notes.
``BIST_STATUS`` over APB (offset ``0x040``) gives the same result, as in
``bist_apb.csv``: ``0x00000006`` on a pass, and ``0x00000002`` with bit
16 + n set for fail bit n.

March C- makes 10 operations a row: w0 up, r0 w1 up, r1 w0 up, r0 w1 down,
r1 w0 down, r0 up. The controller runs all 13 macros at once over the 256
rows of the descriptor store, and the register files take part in rows 0 to
63 only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Computed
     - Gate-level check
   * - operations on the descriptor store (10 x 256)
     - 2,560
     - 2,560, in 2,560 consecutive core cycles
   * - operations on each register file (10 x 64)
     - 640
     - 640 on each of the 12
   * - core cycles from start to done (3 + 2,560 + 2)
     - 2,565 (3.206 us at 800 MHz)
     - done read as 1 after the wait
   * - TCK cycles needed before the status capture
     - 163.4
     - the wait of 200 passes, half of it fails

The gate-level check counts the cycles with an access at each macro's pins.
It applies its vectors with the core clock at 800 MHz and TCK at 50 MHz, so
it checks the cycle counts and the wait but not the timing, which sign-off
covers in the ``mbist`` mode.

Checks
------

These ran in ``make checks`` on the netlist and layout of 1.1 (ECO 1) with
the SRAM simulation models.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make check-bist``
     - the SVF steps pass on good models, and each of the 13 runs with one
       macro's column stuck at 0 reads exactly its own fail bit over the TAP
       and APB
   * - ``make check-bist-bad``
     - fails as it must, once with refcount bank 2 stuck against the steps
       of a pass and once with the wait cut to 100 TCK cycles
   * - ``make check-scan-shift``
     - 128 random bits through every chain after it fills
   * - ``make check-extest``
     - all 616 output cells drive their ports after a load, and all 233
       input cells capture their ports
   * - ``make check-svf``
     - the four SVF files of 1.1 play on the netlist with no TDO mismatch
       (the reset pattern belongs to 1.2 and fails on 1.1 by design)
   * - ``make check-svf-bad``
     - fails as it must on three copies: ``bist.svf`` expecting a fail
       status after a good run, a wrapper sequence with its TDO
       expectations removed, and one with a statement that the converter
       does not support
   * - ``make check-svf-reset-bad``
     - the reset pattern fails as it must on a copy of the netlist of 1.1
       with the ``rst_n`` leg of the port gate tied high, with the six
       handshake cells loaded 0, and without a simulation when its outputs
       file is missing
   * - ``make test-handoff``
     - writes the files above, stops when the TAP instruction map differs
       from the RTL, and fails without a routed layout
   * - ``make test-handoff-bad``
     - fails as it must on a copy of the TAP notes with the BIST_STATUS code
       changed

No ATPG patterns were generated, so fault coverage is not known, and the
shift and capture timing at the tester has been checked only by static timing.
The skew figures rest on the flow's own extraction rather than sign-off's.
