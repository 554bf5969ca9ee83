checks-01: project checks on the placed and the finished layout
================================================================

We ran the project's own checks (``make checks``, rules in
``tests/checks.mk``) on the finished layout, ``build/flow/final.def`` and
``build/flow/final.v`` written by the finishing stage, and on the placed
layout, ``build/flow/3_place.def`` with a netlist written from
``3_place.odb``. Both layouts were built from the working tree on commit
``96e8b55``. The whole ``make checks`` took 2 min 49 s, one simulation at a
time on two threads each.

.. list-table::
   :header-rows: 1

   * - target
     - time alone (s)
     - bad-input target
     - time alone (s)
   * - ``check-vt-mix``
     - 0.8
     - ``check-vt-mix-bad``
     - 0.3
   * - ``check-scan-shift``
     - 35.8
     - ``check-scan-shift-bad``
     - 27.9
   * - ``check-reset-unknown``
     - 10.4
     - ``check-reset-unknown-bad``
     - 0.4
   * - ``check-bist``
     - 53.8
     - ``check-bist-bad``
     - 11.2
   * - ``check-extest``
     - 31.7
     - ``check-extest-bad``
     - 32.2

Every target but the two Vt ones and the reset bad input includes
``check-views`` (11.0 s), which traces the chain description from the layout
and writes the cell views. ``make checks`` runs it once.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - finished layout
     - placed layout
   * - SLVT share of logic cells (limit 28 %)
     - pass, 2,798 of 66,892 (4.2 %)
     - pass, 2,723 of 62,713 (4.3 %)
   * - scan shift, 24 chains
     - pass, 3,085 bits, none wrong or unknown
     - fail, chain description incomplete (below)
   * - control outputs known after reset
     - pass on RTL and netlist, 9 outputs for 400 core cycles
     - pass on RTL and netlist
   * - BIST, good models and 13 stuck columns
     - pass, 14 runs
     - pass, 14 runs
   * - wrapper load and capture in external test
     - pass, 616 output and 233 input cells
     - fail, chain description incomplete (below)

The cell count leaves out 347,808 tap, filler and decap cells and the 13
macros. It matches the figure of the finishing stage's report.

On the finished layout the chains hold 413 or 414 flops and 9 lockup latches,
and 13 chains invert from scan input to scan output. Every chain shows its
pattern after exactly its length in shift cycles::

   CHAIN 11 length 413 inverted 1 checked 129 wrong 0
   CHAIN 23 length 414 inverted 0 checked 128 wrong 0
   SCAN SHIFT PASS: 24 chains, 541 cycles

Every BIST run read the same status through the TAP and over APB. The good
models give ``BIST_STATUS`` ``0006`` (done and pass). With column 5 of one
macro reading 0, exactly that macro's fail bit is set, for example::

   stuck u_store.u_macro: TAP BIST_STATUS 000a, APB BIST_STATUS 00010002
   stuck g_buffer_ram[3].g_half[1].u_ram.u_macro: TAP BIST_STATUS 0802, APB BIST_STATUS 01000002
   stuck g_bank_ram[3].u_ram.u_macro: TAP BIST_STATUS 8002, APB BIST_STATUS 10000002

The bit positions follow the fail-bit table in the TAP and memory BIST notes,
section Fail bits. Every run was done by the fifth TAP status poll, about 4 us after the start.

Placed layout: CKINV in a chain
-------------------------------

On the placed layout the chain tracer stops in chain 16 at
``u_merge.merged_delta[6]``, whose QN drives a ``CKINVDCx20_ASAP7_75t_L``
that placement repair put on the scan path. The tracer follows cells named
``BUF``, ``HB`` and ``INV`` only, so the description lists 302 flops for that
chain and 9,812 of 9,923 scan flops in all::

   chain 16: net _002774_ feeds 0 chain stages
   SCAN SHIFT FAIL: the chain description is incomplete

The netlist itself is sound. With a description traced by a copy of the
tracer that also follows ``CKINV`` cells (in the build folder only), chain 16
has 413 flops and inverts, and both the scan shift and the wrapper check pass
on the placed netlist. The finished layout has no such cell on a chain. The
tracer should follow every inverter and buffer of the library, including
``CKINV`` and ``CKBUF``, before the next placement is handed off.

Races in a zero-delay run
-------------------------

The first scan run used the kit's cell models with every delay at zero. On an
earlier placement (chains of 442 flops) every chain came out wrong, with
1,535 of 3,094 bits wrong. Chain 0 behaved as 413 stages with its output
inverted. The wrapper cells are clocked through a clock gate, so their clock
edge arrives a few evaluation steps after the edge of the flops before them,
and they took the new value in the same cycle. Each such pair acts as one
stage, and a clock tree only adds more of them.

We now give every register and latch a clock-to-output delay of 50 ps in an
SDF file written from the netlist (``tests/gate/cell_models.py``) and leave
every other cell at zero delay with timing checks off. The clock tree settles
before any register output moves, so a run tests function and not timing.
With this the same placed netlist passed. The same models serve all
gate-level checks.

Bad inputs
----------

Each check was run once on a bad input by its ``-bad`` target, which passes
only when the check fails with its own verdict.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - Vt mix
     - ``tests/cases/vt_mix_bad.def``, 3 SLVT of 10 logic cells
     - ``VT MIX FAIL: SLVT 30.0 % of logic cells, limit 28 %``
   * - scan shift
     - finished netlist with the flop at position 200 of chain 5 taking its
       scan input from the net before position 199
     - ``CHAIN 5 length 413 inverted 1 checked 129 wrong 57``
   * - reset
     - RTL copy with ``tests/cases/reset_unknown_bad.patch``, which removes
       the reset of the dispatch buffers' output stage
     - ``dispatch0_valid unknown 8 core cycles after the release``, 1,600
       unknown samples
   * - BIST
     - column 5 of refcount bank 2 stuck, on a run that must pass
     - ``TAP fail bits 0100000000000, expected 0000000000000``
   * - wrapper
     - chain description with the flops of chain 0 in reverse order
     - ``output ports: 115 of 616 differ from the loaded cells``

Not checked
-----------

- Clock skew and insertion delay at the port registers have no script of
  their own. The sign-off command's clocks check holds the registers on port
  paths within 5 % of the period or 30 ps of the mean arrival at every corner
  for ASAP7, so a project script would only repeat it. Its timing run on the
  finished layout (``build/signoff-timing``) passed every port-skew item, in
  every mode and for all three clocks. The core clock's figures are below.
  The same run failed on clock-pin slew at TT (107.7 ps against 60 ps), which
  is outside these checks.

  .. list-table::
     :header-rows: 1

     * - mode
       - largest distance from the mean arrival, SS / TT / FF (ps)
       - limit (ps)
       - mean arrival at SS (ps)
     * - func, mbist
       - 40.3 / 22.9 / 13.8
       - 62.5
       - 303.7
     * - shift, capture
       - 43.8 / 26.4 / 17.6
       - 500
       - 303.5 to 303.7
     * - extest
       - 47.4 / 31.0 / 23.7
       - 500
       - 303.5
- The gate-level runs use one delay on every register, not the layout's
  delays, so they say nothing about hold or setup.
- The hand-off chain file ``build/flow/scan_chains.json`` was older than the
  placed DEF at the time of this run. The checks trace their own description
  from the layout they read, so they did not use it.
- The ECO layout (``eco.def``) did not exist and was not checked.
