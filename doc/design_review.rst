Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second time later from the plan and the
requirements alone. Each row gives a failing case that the review showed, its
severity, the fix now in the design (or the reason for none) and the bench
run, model test or flow run that covers it. Bench runs are named by their
``+test`` argument. Model tests are in ``model/test_expander_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - sev
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - At three lanes, records of 16 packets take 6 cycles each (3+3+3+3+3+1),
       which gives 7.1 groups a lane-cycle instead of 8.
     - Lanes left idle in a record's last cycle take the next record's first
       packets. The start lane of each record comes from its setup stage.
     - ``workload`` (``FIGURE groups_per_cycle``, goal of 8 groups a
       lane-cycle), the lane-stream model tests at LANES = 2, 3 and 4, and
       the generator's own stream check at all three lane counts.
   * - R2
     - high
     - Final notices for slots 0, 4, 8 and 12 (one bank) in one cycle: with a
       read-modify-write a cycle in the bank, the fourth done bit comes at
       cycle 9, and a stream of initial counts builds a backlog that never
       drains.
     - The done decision is made in flops from each slot's low 13 bits and a
       high-is-zero flag. The banks hold count bits [47:12] and serve borrows
       in round-robin order. The plan derives the borrow bound (88 cycles of
       service against 127 of margin, whatever the order).
     - ``stall`` (four same-bank final notices, release within the bound),
       ``borrow`` (a crowded bank).
   * - R3
     - medium
     - Eight buffer macros at 3 mW on the south band give 3.25 W/mm² before
       logic. Scaled from a sparse grid, the drop is 2.6 % against 2.4 %.
     - The grid is designed for the local density, with macro grids over
       every SRAM and M8/M9 straps under the bump pattern. Static IR is
       analysed at the floorplan before the outline is fixed.
     - Early IR at the floorplan (run flow-05: 0.50 %), sign-off ``ir`` on
       the routed layout (run backend-03: 1.56 % against 2.4 %).
   * - R4
     - medium
     - Record A in slot 0 with packets out, a core reset, and record B in
       slot 0 right after: A's notices drive B to zero and B is released
       early.
     - The shader arrays are reset with the core. The interface and
       integration notes state the rule, and a notice for a free slot counts
       as stray.
     - ``resets`` (core reset in mid-traffic, the bench's arrays drop their
       groups, launch in the first cycle after).
   * - R5
     - medium
     - ``dispatch2_ready`` low for 200 cycles: port 2's buffer fills, the
       generator holds, and the other three arrays idle.
     - The crossbar grants as many packets as ports have space. A packet that
       is not granted waits in its lane's park register, and the generator
       holds only while more packets are parked than ports have space.
     - ``stall`` (one array stalled, the others keep receiving
       min(LANES, 3) packets a cycle).
   * - R6
     - high
     - A release burst holds the store port, a record with no groups is
       launched into slot 60, its done bit is set before its row is written,
       and the release reads a stale row.
     - The intake's write ranks above the release read, the initial count or
       done bit is set only in the write's grant cycle, and the readers follow
       the written pointer.
     - ``stall`` (release burst with zero-size and oversize launches during
       it, checking ``release_data``).
   * - R7
     - high
     - At power-up with ``tap_trst_n`` low and TCK stopped the TAP is never
       reset, and after the release a synchronizer swallows the first TMS
       edges.
     - TRST resets the TAP controller, the instruction register and the
       wrapper mode asynchronously, with no synchronizer. The wrapper is
       functional while TRST is low.
     - ``tap`` and ``resets`` (TRST with TCK stopped, Shift-IR on the first
       edges after the release), the four-state reset check.
   * - R8
     - high
     - BIST started with records in flight puts March data on the dispatch
       and release ports and sets done bits from pattern counts.
     - The functional core is held in reset while BIST runs, with the ports
       closed and the notices discarded and counted.
     - ``bist`` (started in mid-traffic, no port transfer during it, pass,
       status over APB, correct traffic after the core reset).
   * - R9
     - medium
     - A launch in the first cycle after a core reset is checked against
       default or unknown limits, and a two-word group-limit change leaves a
       limit of 0 for about 24 cycles.
     - One held configuration word with one request, the high-word write
       commits the group limit, and a loaded flag holds ``launch_ready`` low
       after a core reset.
     - ``resets`` (non-default limits, core reset, launch in the first cycle
       after, group limit changed in mid-traffic), ``errors``.
   * - R10
     - medium
     - A grid of 8 x 65,535 x 2 (P = 1): y + 4 wraps in 16 bits, so rows are
       sent twice or never, and x = 65,535 gives P = 8,192, over 13 bits.
     - 14-bit column and 17-bit y and z sums compared through the adder
       carry-out, P in 14 bits.
     - ``large`` and the model's wide-grid tests at LANES = 2, 3 and 4.
   * - R11
     - high
     - Sign-off adds the macro power of the specification to each macro's
       Liberty power, so it would count about 95 mW of macros against 41.
     - The sign-off configuration gives both macros a Liberty view made at
       run time from the kit's, with the same timing and no power tables.
     - Sign-off ``power`` and ``ir``, ``make macro-libs``.
   * - R12
     - medium
     - The throughput goal allowed 3 % below lanes x 8 groups, and a cells
       ceiling of twice the estimate lets synthesis grow freely.
     - The goal is at least 8 groups a lane-cycle. The size target is met by
       setting ``LANES`` from the measured count and correcting the planned
       size, never by the ceiling.
     - Sign-off ``goals``, the cell counts in run lanes-01.
   * - R13
     - medium
     - The size table undercounted the refcount and the hold buffers on the
       macro inputs.
     - ``LANES`` was set from the first synthesis and placement counts, and
       the size table was corrected to the measured counts (run lanes-01).
     - Run lanes-01.
   * - R14
     - low
     - On the east side a 12 µm band, a 28 µm regfile and the 84 µm store
       take 124 µm of a 117 µm core.
     - No buffer macro sits under the store. The four buffer pairs lie west
       of it, with the pins of each pair facing a shared channel.
     - ``scripts/check_floorplan.py`` (overlap, halos, orientation) and the
       layout picture.
   * - R15
     - medium
     - A 32x16 product and a 48-bit add in one stage use about 1,200 of
       1,250 ps in LVT and fail in RVT.
     - The group count and limit compare take four pipeline stages, which
       cost no throughput at one launch every 4 cycles.
     - Placed and routed timing at SS (runs/).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - sev
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Record A's groups are still running when the TAP starts BIST. BIST
       drops A but ``rst_n`` does not move, so the arrays keep running. Record
       B takes slot 0 after the run, and A's late notices complete B early.
     - After a BIST run the functional core stays in reset until the next
       core reset, which also resets the arrays. The result stays readable
       until then.
     - ``bist`` (late notices after the run count as stray, never against a
       new record).
   * - S2
     - high
     - A core reset of 2 cycles falls between two APB clock edges, the APB
       side never sees it and never resends the configuration, and
       ``launch_ready`` stays low for good.
     - The core raises a "configuration needed" level in reset and clears it
       only when a complete word has arrived. The APB side sends the word
       whenever it sees that level.
     - ``resets`` (2-cycle core reset, ``launch_ready`` returns).
   * - S3
     - medium
     - Slot 9 has 8 groups left, and two notices of 8 arrive in one cycle.
       The merged delta of 16 takes the count below zero, and the outcome for
       the record was not defined.
     - A merged delta larger than the remaining count completes the record
       and counts one excess error, the same as the two notices one cycle
       apart.
     - ``errors`` and the model's retire outcome tests.
   * - S4
     - high
     - A slot's first borrow is served before the intake's write of the
       slot's high count, so the bank hands out the previous record's high
       part and the count ends 4,096 too high.
     - The intake's high-part write has priority over borrows in its bank
       and is complete before the written pointer lets the generator read the
       record. Borrows of a slot are blocked while its write is in the bank
       pipeline.
     - ``borrow`` (a new 8,192-group record in a bank with 63 waiting
       borrows completes exactly at its last group).

Hand-off review
---------------

The landed block was read as a hand-off package, without new runs. Each row
gives the finding, the change made for it and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - sev
     - finding
     - fix
     - covered by
   * - H1
     - medium
     - Five mutants survived the bench. 7 (lane 0 keeps the next queue
       entry on ``head`` rather than ``head + 1``) and 8 (the small z carry
       loaded as 1) in the index generator, 93 (bank 3's round-robin pointer
       moved on the wrong condition), and 18 (the store's compare enable
       stuck at 0) and 106 (the BIST read strobe held in reset), which show
       only on a bad memory.
     - 18 and 106 are caught. The macro models take ``+macro_fault=NAME``
       (off by default), which makes the top bit of the named instance read
       as 1; the store and the banks never use that bit, so traffic is
       unchanged. ``errors`` ends with BIST on a bad store and ``tap`` with
       BIST on a bad bank 3, and both check the fail bits through the TAP and
       APB. 7, 8 and 93 change no output under any input. 7 and 8 are
       proved, 93 is argued. 7: the state in which lane 0's compare on head
       and on head+1 would differ is never reached from reset, at 2, 3 and
       4 lanes. 8: the carry is read only for y below the lane count, rows
       with a zero size never enter the queue, and for y = 1 setup gives the
       carry as 1 for every x and z, so the mutant is equivalent at 2 lanes
       only (at 4 lanes a 28 x 2 x 1 grid skips a row, and 7 of the
       bench's 12 runs fail, run mutants-01). 93: the plan's
       borrow bound (88 cycles against 127) now holds in any service order,
       so the order is not seen at the ports and the interface leaves it
       free.
     - ``errors`` and ``tap`` with ``+macro_fault`` (mutants 18 and 106),
       ``borrow`` (all 64 slots of bank 3 ask within 16 cycles while the
       intake writes the bank), the model's borrow-bank tests, and ``large``
       and ``random`` for the grid shapes of 7 and 8 (x = 8 to 20 with
       y = 1, z = 40). Mutants: 28 of 30 and 19 of 20. ``make proofs``
       proves 7 and 8 unbounded, through reset, at every output of the index
       generator and every register's next value; mutant 8's proof assumes
       that the intake flags rows with a zero size, which is not proved
       through the store. ``make proofs-bad`` fails on four non-equivalent
       variants.
   * - H2
     - medium
     - Sign-off's faults check had nothing to judge. The project's own checks
       (scan shift, four-state reset, BIST on the final netlist, external
       test, Vt mix, floorplan rules) had each been seen to fail once on a
       bad input, but a later change that blinded one would pass unnoticed.
     - Every whole sign-off run now plants eight bugs in copies of the
       project (``[[fault]]`` in the sign-off configuration, patches in
       ``tests/cases/faults``, build steps in ``tests/faults.mk``): a done
       bit up to 15 cycles late and records released out of allocation
       order (bench), a dropped reset (reset check), a flop cut out of chain
       5 (scan shift), two output ports swapped behind their wrapper cells
       (external test), SLVT pushed to 30 % (Vt mix), ``launch_valid`` moved
       off the top edge (floorplan rules) and a stuck bit in one register
       file model (BIST).
     - Sign-off's faults check in every whole run: 8 of 8 in run
       signoff-1.0 (runs/release-1.0.rst).
   * - H3
     - low
     - The README gave 56.0 % routed utilization, while sign-off's cell area
       with the macros over the core gives 55.5 %.
     - Both are right and count different cells. Utilization counts every
       standard cell, taps included, with the macros, and leaves out fill and
       decap. Sign-off's cell area leaves out the 133.7 µm² of taps. The
       floorplan check prints its figure, and runs on the sign-off layout as
       ``make check-floorplan-routed``. The plan's Floorplan section lists
       the areas.
     - ``make check-floorplan-routed``: 56.0 % (9,438.7 µm² of cells,
       4,213.4 µm² of macros, 24,361.4 µm² of core).
   * - H4
     - medium
     - Hold at FF has +8.2 ps in capture and external test. A change in the
       layout could take it below what a top-level flat timing run needs.
     - No change to the layout was made after backend-03. The bench, the
       checks, the hand-off files and the views changed, none of which moves
       a cell. A later change that takes FF hold below +5 ps is taken only
       with a reason in its run record.
     - Hold at FF in run signoff-1.0 on the rebuilt layout: +8.2 ps, as in
       backend-03 (runs/release-1.0.rst).
   * - H5
     - medium
     - The test-mode constraints time ``apb_clk`` and ``clk`` as one
       synchronous 100 MHz clock. That holds only if the tester drives both
       from one clock, in phase.
     - The rule is stated in the test protocol and the integration notes,
       with its window: ``apb_clk`` may arrive at most 35 ps before ``clk``
       (45 ps at 1.0) and at most 80 ps after it. The limit is hold on crossings that are
       synchronized in functional operation but single-cycle paths in
       capture. The lockup latches alone allow about 4.8 ns either way.
     - ``make test-handoff`` (``clock_skew.csv``: slack of every crossing
       at SS and FF in shift, capture and external test, with the
       ``apb_clk`` latency swept from -100 to +100 ps).

Post-release review (version 1.1)
---------------------------------

These faults of release 1.0 were found after its release. E1 and E2 are
fixed in version 1.1 by ECO 1 on the frozen layout, and E3 in the reference
model alone, which is not in the layout. The bench runs are those of the 1.1
bench (run eco1-bench), and each planted fault takes its fix back out of a
copy of the 1.1 RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - sev
     - failing case
     - fix
     - covered by
   * - E1
     - medium
     - ``release_ready`` is held low. Record R in slot 5 gets its final
       notice and done[5] is set. The store read of R is granted and slot 5
       is cleared in the next cycle, while ``release_valid`` stays high until
       ``release_ready`` rises much later. A notice for slot 5 in that time
       counts in ``ERR_STRAY``, where the interface (Release, Retire) keeps R
       in flight until its transfer, so ``ERR_EXCESS`` should rise by 1 and
       ``ERR_STRAY`` stay. Up to three records, the release output stage,
       are exposed at once for as long as the sink stalls.
     - The slot's in-flight and done bits are cleared at the transfer
       (``release_valid`` and ``release_ready`` high at a ``clk`` edge), at
       the slot of ``head_ptr``. The plan (Release sequencer) shows in cycles
       that the done look-ahead never reads a slot in the output stage, that
       a slot is never initialised again before its clear, and how a notice
       around the transfer edge is counted.
     - ``release_held`` (five done records behind a low ``release_ready``,
       ``ERR_EXCESS`` up by 1 and then 4, ``ERR_STRAY`` unchanged), planted
       fault ``eco1_clear_at_read``.
   * - E2
     - medium
     - ``launch_ready``, ``release_valid`` and ``dispatchK_valid`` come from
       synchronously reset flops, so they stay high in the cycle in which
       ``rst_n`` falls. A transfer offered then is taken at the edge that
       resets the logic behind the port, and the record is lost without
       trace. The first cycle of a BIST run does the same, since the hold and
       the run flag are set together. This breaks the rule that no port
       accepts a transfer while the logic behind it is in reset, and the 1.0
       interface sentence on outputs reaching their reset values at the
       second edge described the defect.
     - The three outputs are ANDed with ``func_rst_n`` ahead of the wrapper
       cells, which closes the BIST case: the hold comes from a flop, and its
       path to the ports is timed as any register path. Behind the wrapper
       cells each output is also ANDed with ``rst_n`` itself, a gate that
       external test holds open, so external test is unchanged. The outputs
       then fall with ``rst_n`` through one gate, without waiting for the
       synchronizer's clear or an edge. The path from ``rst_n`` to each
       output is bounded to 0.8 core periods (1.0 ns) with the port's output
       budget counted in it, for a source that asserts ``rst_n`` within
       250 ps after a rising ``clk`` edge (constraints ``resets_outputs.sdc``,
       sourced by func and mbist).
     - ``reset_edge`` (``rst_n`` falling 0.2 ns after an edge with every port
       offering a transfer, and the first edge of a BIST hold started
       through the TAP), ``resets``, which now fails on any transfer at the
       first edge after ``rst_n`` falls, planted fault
       ``eco1_outputs_open`` (both gates taken out), and sign-off's slack
       check, which times the bound in func and mbist at SS and FF. A first
       version forced the outputs through the synchronizer's clear; that path
       missed the bound at SS by up to 345 ps and was replaced (run
       eco1-layout2).
   * - E3
     - low
     - The reference model checked a ``SLOT_LIMIT`` write on bits [8:0]
       only, so it took 0x0001_0010 as 16, while the interface and the RTL
       refuse it with ``apb_slverr``.
     - The model checks the whole 32-bit value against 1 to 256.
     - ``test_slot_limit_upper_bits``.

ECO 1 also sets the IDCODE version field to 2, so 1.1 captures
``0x20001001``. The ``idcode`` run and the planted fault ``eco1_idcode``
cover it.

Post-release review (version 1.2)
---------------------------------

These faults of release 1.1 were found after its release, in a reading of
what 1.1 changed at the interface and in production test. F3 is fixed in
version 1.2 by ECO 2 on the layout of 1.1, in metal alone; F1 and F2 are
fixed in the constraints, the views and the integration notes, and G1 to G5
in the build and the records.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - sev
     - failing case
     - fix
     - covered by
   * - F1
     - medium
     - Let P be the ``clk`` edge at the block's clock pin. The port
       registers see it at about P+319 ps (mean) and P+344 ps (late) at SS,
       and every port budget counts from there, so a top that balances its
       tree clocks its reset register at about T = P+344 ps. The 1.1 notes
       asked for ``rst_n`` within 250 ps after P, which such a register
       misses by about 140 ps. The view SDCs kept the bound of 1,000 ps from
       ``rst_n`` while their output delays were shifted by the 344.1 ps
       latency, so at the instance pins they passed about 684 ps of gate
       delay against sign-off's 340 ps, and ``rst_n`` had no input delay, so
       nothing at the top timed the reset register through the models.
     - ``rst_n`` has an input budget of 0.2 core periods (250 ps) against
       ``core_clk`` in func and mbist, counted from the mean clock arrival
       at the port registers like every port budget, and the bound of ECO 1
       is gone: the gate path is an ordinary input-to-output path, and the
       views fold the same clock arrival into ``rst_n``'s input delay as into
       every other budget. The integration notes state the rule in the same
       reference, tell the top to time the fall of ``rst_n`` through the
       models' arcs as a single-cycle path and never to false-path it, and
       describe the models' arcs as they are. An input budget on ``rst_n``,
       as first planned, is refused by the specification's budget for ports
       without their own entry (at least 40 % of the period outside), and
       it missed by 41.5 ps at SS, since the timer launches it at the
       reference register's late arrival and captures at the early one with
       no credit between them. ``rst_n`` therefore stays unclocked in func
       and mbist, bounded to 0.8 core periods in that reference, and its
       other exceptions end at its synchronizer.
     - Run eco2-reset-bounds: the views give the block's own slack on every
       reset path at the instance pins (``launch_ready`` +7.5 ps at SS in
       both, where the 1.1 views gave +351.6 ps); sign-off's slack check of
       1.2 in func and mbist at SS and FF. The read-back at a top is open
       (G3).
   * - F2
     - low
     - The clock insertion table of the integration notes came from the
       first ECO layout (302.6 ps at SS, 168.6 ps at FF). The 1.1 views gave
       319.3 and 178.8 ps, and their port delays used 344.1 ps, so a top
       balanced from the table clocked the block about 17 ps late at SS.
     - The view script writes the table (handoff/views/expander_clocks.csv)
       with the mean, late and early arrivals that the port delays use, and
       the notes include it.
     - Sign-off's rebuilt check holds the committed table equal to the one
       built from the 1.2 layout.
   * - F3
     - low
     - ``port_reset_open = rst_n | wrapper_extest`` feeds the six port gates
       behind the output wrapper cells. Internal test captures ahead of the
       gates, external test forces the OR to 1 and BIST does not reach it,
       so a stuck-at-1 on the ``rst_n`` leg passes every test while E2 is
       open again on the part. Moving the term ahead of the wrapper cells
       does not help, since in scan mode ``rst_n`` drives the core reset and
       the leg is redundant in every scan pattern.
     - The OR is dropped and the six gates take ``rst_n`` alone. External
       test holds ``rst_n`` high, and one external-test pattern with
       ``rst_n`` low sees every handshake output low at a neighbour's
       capture. In the layout the shared gate that formed the OR takes
       ``rst_n`` on both inputs, so the change is one pin in metal.
     - Bench case ``extest_reset`` (fails on 1.1, passes on 1.2, run
       eco2-bench); the reset pattern on the final netlist, which fails on
       1.1 and on a copy with the gate's ``rst_n`` leg tied high (run
       eco2-extest-pattern); planted faults ``eco2_extest_open`` (bench) and
       ``eco2_port_gate`` (the pattern on the final netlist).
   * - G1
     - low
     - ``make signoff`` failed under ``-j``: the test hand-off started before
       the layout existed, since the rules relied on serial order.
     - Every rule names the files that its recipe reads; the hand-off and
       the timing models write no shared files.
     - Dry runs of ``make -j8 signoff`` from an empty build folder in plain
       and shuffled orders, each recipe after the files that it reads; the
       release run of 1.2 with ``make -j``.
   * - G2
     - low
     - The test-mode clock window narrowed from 45 to 35 ps (``apb_clk``
       before ``clk``), because the hold of the APB read address into the
       core's read data fell from 46.8 to 37.1 ps at FF, and the cause was
       not traced.
     - Traced (run eco2-g2-hold-trace): the data path is unchanged, and the
       capture clock is 9.7 ps later at FF. ECO 1's routing session held
       every untouched net as fixed shapes, which dropped the double spacing
       of the three top nets of the ``clk`` tree, so touched nets took the
       adjacent tracks and their coupling rose from 9.2 to 23.9 fF. The 1.1
       layout is kept as released. ECO 2 routes two nets and leaves the
       test-mode window as it was (-37.1 to +97.5 ps). The next ECO's
       session should hold the trunks at their rule's spacing.
     - run eco2-g2-hold-trace.
   * - G3
     - low
     - The timing models carry no on-chip derate, and the read-back at a
       two-instance top was done on 1.0's views in the functional mode only.
     - The models apply the derates to their checks (setup, hold and pulse
       width) but not to their delay arcs, so the top derates the delay arcs
       by 0.95 and 1.05 and leaves the checks as written (integration notes,
       On-chip variation). The views of 1.1 and 1.2 were read back in all
       five modes at SS, TT and FF against flat timing of the same layout by
       sign-off's timer: clocked port groups agree within +2.7 and -28.2 ps
       (tolerance +3.0 / -30.0 ps), and on 1.2 the ``rst_n`` bound to the
       outputs within -6.7 ps. A trial on the router's timer had moved the
       1.2 output delays to the early SS arrival; sign-off's timer counts
       from the late one, and the change was taken back. Still failing, as
       listed: the ``apb_rst_n`` bound (up to +108 ps), the core reset
       synchronizer bound (pins a top cannot name), ``scan_in`` in func,
       and the test-mode gaps of the functional models.
     - runs eco2-reset-bounds (models with and without derates),
       views-02-readback (1.1), views-03-readback (1.2).
   * - G4
     - low
     - ECO 1 copied the whole fan-in cone of each of its 782 changed
       endpoints (2,866 cells, 11,389 nets rerouted) for a change of a few
       lines, and the register-to-register setup margin fell from +63.0 to
       +28.1 ps.
     - ECO 2 finds its patch at the patch points
       (``scripts/eco_rewire.py``): each changed endpoint takes an existing
       layout net that carries the wanted function where one exists, and
       otherwise the search goes back through the layout's gates with the
       care set of each input, so that only the pins whose function differs
       move. Every way is proved on the endpoints that it mends, and the
       patched netlist is proved equal to the new netlist.
     - Run eco2-layout: one pin moved, two nets routed again, no cell
       changed; sign-off's frozen check (base layers kept) and its goals.
   * - G5
     - low
     - Two run records named the tools and quoted their messages outside
       tools/ (eco1-layout, eco1-layout2), release-1.0 spoke of a milestone,
       and the ECO stage held a repair command of the layout tool's own.
     - The records are rephrased. The repair command, the router's shut-in
       error and the reading of the routing log are in tools/.
     - A search of the tree outside tools/ for the tools' names and message
       codes finds none.

Post-release review (version 1.3)
---------------------------------

These faults of release 1.2 were found after its release, in a reading of
1.2 as a chip integrator, a test engineer and a layout reviewer would do
it. J4 is fixed in version 1.3 by ECO 3 on the layout of 1.2, in metal
alone. J2, J3, J5 and J7 are fixed in the views, their SDCs and the
integration notes, J1 ends with the IDCODE kept at version 2 for the reason
given, and J6, J8 and J9 in the records.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - sev
     - failing case
     - fix
     - covered by
   * - J1
     - medium
     - Bit 28 of the IDCODE register could be stored inverted, which raises
       the version to 3 by moving two pins, and the 1.1 release notes said
       that no metal-only change could. The patch finder never tried a
       register stored inverted.
     - The finder learnt the move and found it on the 1.2 layout (two pins,
       four nets, no cell). Sign-off's ``equiv`` and ``rtl`` checks report
       ``u_tap.dr_shift[27]`` and ``[28]`` as differing, since both pair
       registers from matching start states, so 1.3 keeps version 2. The
       bench passes four words through the IDCODE register, and fault
       ``eco3_inverted_bit`` (a register stored inverted with its reader
       left) fails it.
     - Runs eco3-idcode (the points that sign-off lists) and eco3-bench
       (version 3 case failing on 1.2 first, then the final bench).
   * - J2
     - medium
     - The view SDCs of func and mbist kept the ``apb_rst_n`` bound at a
       full period while the models fold the ``apb_clk`` insertion into
       their arcs (+108.0, +76.7 and +59.0 ps kinder than sign-off at SS,
       TT and FF), and named internal pins that the models lack.
     - Every bound is shortened by the clock arrival in one place, as for
       F1. A top reading the models gets one SDC a mode and corner that
       names only model pins; a top reading the netlist gets one a mode
       that may name internal pins. The integration notes give what
       replaces each internal-pin line.
     - Runs views-04-readback-1.2 (failing on the 1.2 views) and
       views-06-readback (1.3).
   * - J3
     - medium-high
     - The integration notes advised a hold false path on the rise of
       ``rst_n`` at the instance pins with no mode. In shift, capture and
       extest ``scan_mode`` bypasses the synchronizer, so the rise is
       clocked data, and a top following the advice loses real hold
       checks (the models carried the synchronizer's removal check, which
       sign-off excludes).
     - The false path is written only into the func and mbist model SDCs,
       and the notes forbid it in the test modes.
     - Run views-04-readback-1.2 (a test-mode top following the 1.2
       advice times no path where flat timing has 39.7 ps at FF) and the
       read-back of 1.3 in all five modes.
   * - J4
     - medium
     - Since ECO 1 the routing session held the clock trunks as special
       wires without their rule spacing: on 1.2, 1,210.9 µm of other nets'
       metal inside the ``clock_trunk`` spacing (822 nets) and 933.4 µm of
       taper on clock nets against 22.0 µm at 1.0. Coupling on
       ``clknet_0_clk``, ``clknet_leaf_0_clk`` and ``clknet_2_0_0_clk`` rose
       from 9.2 to 23.9 fF.
     - ECO 3 routes the 636 signal nets inside the rule spacing again with
       blockages on the tracks beside every held trunk wire
       (``ECO_TRUNK_SPACING``, for this and later ECOs), and puts the 56
       tapered trunk nets back on their rule with their wires kept. A
       project script measures both from the DEF.
     - ``make check-trunk-spacing`` (fails on 1.1, 1.2 and its bad case,
       passes on 1.0 and 1.3 with 0 µm and 21.8 µm of taper), fault
       ``trunk_neighbour``, run eco3-layout (coupling 9.1 fF on 1.3).
   * - J5
     - medium
     - The read-back tolerance (+3.0 / -30.0 ps) was fitted to the results
       it judged, the views were extracted differently from sign-off, and
       one SDC folded the SS insertion into every corner (about 150 ps
       kinder output setup at FF). The notes claimed 10 ps of setup margin
       on ``release_ready``.
     - The views take sign-off's own parasitics, each corner's SDC its own
       arrivals, and the tolerance (1.0 ps either way) is derived from the
       models' error budget and was committed before the 1.3 read-back.
       The models' timer now times a gate's inputs one at a time, as
       sign-off's does, which removed up to 25 ps of hold pessimism. The
       margin claim is corrected. The 1.3 read-back still fails against the
       tolerance (106 differences: capture ``retire`` input setup -21.5 ps
       at SS, the shared TAP inputs of the read-back top +3.0 ps, the
       ``rst_n`` bound +1.8 ps at SS), as listed in the integration notes.
     - Runs views-04-readback, views-05-pessimism and views-06-readback.
   * - J6
     - low
     - ECO 2's ``nets_rerouted`` goal was commented as set before the layout
       run, but landed after the stage and its picture.
     - The comment says what happened. ECO 3's goals and net list
       (eco/eco3_nets.txt) were committed before its layout run.
     - Commit history (acc7034 ahead of the eco3 layout run).
   * - J7
     - low
     - The reset rule was stated from the mean clock arrival at the port
       registers in four places, while the timers count from the late one
       (24.8 ps later at SS).
     - Stated once, from the late arrival, in the integration notes
       (Clocks and resets), which the interface notes and the README cite.
     - Read-back of the ``rst_n`` bounds (run views-06-readback).
   * - J8
     - low
     - Run eco1-tree-1.2 had a row and no record, and the report on two
       output wrapper capture flops was untraced.
     - Traced from the check's points: the flops are unchanged in logic,
       and the check leaves them unpaired next to ECO 2's real output
       change; with the six capture flops renamed alike in a copy the
       registers all prove equal.
     - Run eco1-tree-1.2.
   * - J9
     - low
     - The README and run eco2-signoff counted 12 planted faults where the
       configuration holds 13 and run release-1.2b reports 13 of 13.
     - Corrected, with the run named.
     - Runs eco2-signoff and release-1.2b.

Post-release review (version 1.4)
---------------------------------

These faults of release 1.3 were found after its release, by simulation of
its RTL against the interface notes and the plan. They are fixed in version
1.4 by ECO 4, a functional change on the layout of 1.3, and each bench case
fails on 1.3 and passes on 1.4 (run eco4-bench). The planted faults take
each fix back out of a copy of the 1.4 RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - id
     - sev
     - failing case
     - fix
     - covered by
   * - K1
     - medium
     - Records that send no packets leave the generator's row register at
       once, so its reads of the store follow each other in every cycle and
       the intake's write waits behind all of them. ``launch_ready`` stayed
       low for 56 cycles at ``LANES`` = 2 (60 at 4), against a launch every
       4 cycles.
     - A generator read that a waiting write lost to is never followed by
       another in the next cycle, so the write waits at most one cycle.
     - ``launch_gaps`` in the ``launch_rate`` run, fault
       ``eco4_write_wait``.
   * - K2
     - high
     - A configuration written during a core reset was not used after it:
       the core took the word of a request that the APB domain raised while
       the core was in reset, and launches went on with enable 1 or with the
       old group limit for about 50 cycles.
     - A request already high as the core leaves reset does not mark its
       word loaded and leaves ``cfg_needed`` high, so the APB domain sends
       the registers again before the core takes a launch.
     - ``reset_config`` in the ``resets`` run, fault ``eco4_stale_config``.
   * - K3
     - low
     - The notices at the ``clk`` edge that sets a BIST hold were counted
       nowhere: the retire registers took them, the functional reset at the
       next edge cleared their classification, and the discard count looked
       only at the edges inside the hold. An excess notice at the edge
       before was cut the same way.
     - Notices are counted as discarded from the edge that sets the hold,
       and the excess flags are cleared by the core reset alone.
     - ``hold_notices`` in the ``bist`` run, faults
       ``eco4_hold_edge_discard`` and ``eco4_hold_edge_excess``.
   * - K4
     - low
     - ``apb_ready`` fell only at the first ``apb_clk`` edge of an APB reset,
       so an access completed at that edge, after the reset had undone it.
     - ``apb_ready`` passes an AND gate on ``apb_rst_n`` at its port, behind
       its wrapper cell, with a bound in func and mbist. External test's
       reset pattern holds ``apb_rst_n`` low too and checks the gate.
     - ``apb_reset_ready`` in the ``errors`` run and the check at every
       ``apb_clk`` edge, faults ``eco4_apb_ready`` and
       ``eco4_apb_port_gate``, ``make check-svf-reset-bad``.
   * - K5
     - low
     - Nine sentences of the interface, TAP and integration notes and the
       README were false, disagreed with each other or left a figure open:
       when a record is known to the lanes, releases while no launch
       arrives, ``launch_ready`` at ``SLOT_LIMIT``, when the group limit
       applies, the first event of a record without notices, when a slot is
       in flight, BIST ``done``, the build's ``LANES``, and the source of
       the ``scan_in`` hold figure.
     - Each sentence states what the design does, with the figure checked
       against the RTL of 1.4 by reading it and, for rates and latencies,
       by short simulations.
     - Documents only; no run record.
