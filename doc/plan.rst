Expander plan
=============

The expander takes broadcast-launch records for one shader engine, turns each
record's 3-D grid into packets of up to eight thread groups for the engine's
four shader arrays, and holds the record until every group has retired. It
then frees the records in allocation order. The block is built in ASAP7 at
800 MHz as one flat hardened level of about 50,000 placed cells and 13 SRAM
macros, with full scan, a 1500-style core wrapper, March C- memory BIST and an
IEEE 1149.1 TAP. The GPU carries eight copies, so area counts.

This note is the specification of the implementation at version 1.1, which
is release 1.0 with the functional ECO 1 on the frozen layout. What is seen
at the ports and registers is given in the interface note, and the TAP and
BIST in the TAP and memory BIST notes.

Data flow
---------

Records enter on the north edge, packets leave on the south edge and the
retire notices come back from the south. Every path that crosses the die has
a register at each end.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - launch intake
     - ``launch_intake``
     - skid register, group count in four stages, slot allocation, store write
   * - store port
     - ``store_arbiter``, ``sram_descriptor``
     - one 256x128 single-port store, three users by priority
   * - index generator
     - ``index_generator``
     - prefetch of two records, ``LANES`` packet positions a cycle
   * - packet builder
     - ``packet_builder``
     - one register stage forming each lane's 128-bit packet with parity
   * - crossbar
     - ``dispatch_crossbar``
     - grants to ports with space, one park register a lane
   * - dispatch buffers
     - ``dispatch_buffer`` (4), ``sram_regfile`` (8)
     - 64-entry FIFO a port in two 64x64 regfiles, flop output stage
   * - retire merge
     - ``retire_merge``
     - port registers, error checks, merge of notices with equal slots
   * - refcount
     - ``refcount_slots``, ``refcount_bank`` (4), ``sram_regfile`` (4)
     - low counts and done bits in flops, high counts in four banks
   * - release sequencer
     - ``release_sequencer``
     - in-order release, three-entry output stage
   * - registers
     - ``apb_registers``, ``core_registers``
     - APB registers, configuration transfer, status and error counters
   * - test
     - ``tap_controller``, ``mbist_controller``, ``wrapper_bank``
     - TAP, March C- BIST, wrapper cells
   * - wrappers
     - ``synchronizer``, ``reset_synchronizer``, ``clock_gate``
     - every crossing, reset release and gated clock

Launch intake
~~~~~~~~~~~~~

A two-entry skid register takes the descriptor, so ``launch_ready`` comes from
a flop. The group count x·y·z is 48 bits wide (65,535³ < 2⁴⁸) and takes four
pipeline stages: a 16x16 product, a 32x16 partial-product tree, the 48-bit
carry-propagate add, and the compare against the group limit. A launch comes
at most once every 4 cycles in the sustained workload, so the depth costs no
throughput. The intake then asks for the store's write port. In the cycle the
write is granted it sets the slot's initial count, or its done bit for a
record with no packets. The written pointer, which the generator follows,
advances for that record only ``INIT_LATENCY`` (4) cycles later, once the
slot's bank has written the high part of the count.

Index generator
~~~~~~~~~~~~~~~

The generator reads descriptor rows in allocation order into a two-entry
prefetch queue and skips rows marked as sending no packets. A setup stage
computes each record's constants: packets per row P = ceil(x/8) in 14 bits,
the width of a row's last packet, the quotient and remainder of ``LANES`` by P
for P < ``LANES``, a small table for y sizes below ``LANES``, and the packet
count modulo ``LANES``.

Each lane holds its own position (packet column, y, z and queue entry) and
moves on by ``LANES`` packets a cycle. No lane waits on another, so the
one-cycle loop is one compare-and-increment chain. The column sum is 14 bits,
and the y and z sums are 17 bits, compared through the adder carry-out, so
that y = 65,535 plus 4 does not wrap.

Records share a cycle. A record that is queued behind the head before the
head's last cycle starts at lane (s + N) mod ``LANES``, where s is the head's
start lane and N its packet count, so lanes left idle in the head's last
cycle take its first packets. Within a cycle the lanes then carry the stream
in lane order. A record that arrives after lanes have already run past the
head starts at lane 0 in the cycle after the head ends.

Packet builder and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One register stage forms each lane's packet. The crossbar takes the parked
packets first and then the new ones, each group in lane order, and gives the
k-th of them to the k-th port with space, counted from a pointer that turns by
the number granted. A packet that is not granted waits in its lane's park
register. The generator and builder hold only while more packets are parked
than there are ports with space, a compare of registered counts, so a stalled
array never stops the other three. Because the packets not granted are always
the youngest, grants leave in stream order and every port keeps stream order.

Dispatch buffers
~~~~~~~~~~~~~~~~

Each port's buffer is a FIFO in two ``fakeregfile_64x64``, bits [63:0] in one
and [127:64] in the other, behind an input register and ahead of a two-entry
flop output stage. ``dispatchK_valid`` and the data come from flops, and a
stream of one packet a cycle passes without bubbles. The space flag is a
flop that counts every write up to the previous cycle.

Refcount
~~~~~~~~

Four notices for four slots of one bank can arrive every cycle and cannot be
refused, while a bank does one access a cycle. So the done decision is made in
flops. Each slot keeps the low 13 bits of its remaining count and a flag that
says the rest is zero. The bank (slot mod 4) holds count bits [47:12].

- A count below 8,192 goes into the low part with the flag set.
- A count of 8,192 or more starts with a low part of 4,096 plus its low 12
  bits, and the bank holds C[47:12] − 1.
- The merge stage adds the counts of notices with equal slots, so each slot
  sees at most one delta of at most 32 a cycle. The delta is taken off the low
  part in the next cycle, and the done bit is set when the low part is zero
  with the flag set.
- A delta larger than the remaining count can only meet a slot whose flag is
  set. It sets the low part to zero and the done bit, and counts one excess
  error.
- When a low part falls below 4,096 while the flag is clear, the slot asks its
  bank for a borrow. The bank reads the high part, subtracts one, writes it
  back, and the slot adds 4,096 and takes the new flag.
- The intake's high-part write has priority over borrows in its bank, so a
  slot's first borrow can never read the high part of the slot's previous
  record.

Release sequencer
~~~~~~~~~~~~~~~~~

Two pointers follow the ring. ``read_head`` is the next record to read from
the store and ``head_ptr`` the next record to transfer on the release port.
Records in flight are counted up to ``head_ptr``, so a record in the output
stage still counts against the slot limit. The done bits of ``read_head`` and
``read_head`` + 1 (``read_head`` + 1 and + 2 in a cycle with a granted read)
are registered one cycle ahead, so the 256-to-1 multiplexer is not in the
release loop. A record is read once it is done and the generator has read
its row. The read takes the record pointer and node into the three-entry
output stage (see Latencies).

The slot is cleared in the slot table, its in-flight and done bits, at the
record's transfer: the edge with ``release_valid`` and ``release_ready`` high,
at the slot of ``head_ptr``. Version 1.0 cleared it in the cycle the store
read was granted, so a record that waited in the output stage behind a low
``release_ready`` had already left the table, and a notice for it counted as
stray instead of excess (row E1 of the design review's post-release
review).

The later clear needs three arguments, in ``clk`` cycles. The records from
``head_ptr`` to ``read_head`` − 1 have been read and not yet transferred, and
the output stage's room rule keeps them at three at most.

- Look-ahead. The look-ahead reads the done bits of ``read_head`` to
  ``read_head`` + 2 only. A slot that is still done after its read lies at
  ``head_ptr`` to ``read_head`` − 1. For a look-ahead slot to be one of those,
  the two pointers would have to be 254 or more records apart, and they are
  never more than 3 apart. The look-ahead therefore never sees the late
  cleared done bit of a record in the output stage.
- Reuse. A slot is initialised again only when the intake allocates it, and
  the intake does so only while fewer records than ``SLOT_LIMIT`` (at most
  256) are in flight, counted from ``head_ptr``, which moves at transfers.
  The slot's previous record is then 256 records older than the new one, so
  it has been transferred and cleared at an earlier edge. After a clear at
  transfer edge t, the earliest new initialisation comes once ``head_ptr`` has
  moved at t, at least one edge later. Initialisation has priority in the
  slot table, so even a clear and an initialisation at one edge would leave
  the new record, but the argument shows that they never meet.
- Notices at the transfer. A notice that is in the retire port register
  before the transfer edge is checked while the slot is still in flight, so
  it is not stray. A cycle later the refcount stage finds the record done,
  or no longer in flight, and both count as excess. A notice registered at
  the transfer edge or later finds the slot free and counts as stray.

Registers and crossings
~~~~~~~~~~~~~~~~~~~~~~~

The configuration (enable, slot limit, group limit) crosses from the APB
domain to the core as one held word with a four-phase request. The core
raises a "configuration needed" level in reset and clears it only when a
complete word has been captured, so even a reset shorter than one APB cycle
leads to a new transfer. Reads of core values use a second four-phase
handshake with held address and data. The core-in-reset and BIST-hold levels
come from core flops and are synchronized in the APB domain. BIST start is a
level from the TAP, synchronized in the core. BIST status goes to the TAP as
synchronized running and done bits, with pass and fail bits that are captured
only while done is high and therefore stable. The wrapper mode is static while
a test runs.

Store port budget
-----------------

Every record uses the store three times: the generator's read, the intake's
write and the release read. At one launch every 4 cycles this is three
quarters of the port. The users rank generator read, intake write, release
read. A burst of releases therefore gives up one cycle to every launch and
every generator read, and a launch waits at most one cycle behind a generator
read.

Borrow bound
------------

A low part falls below 4,096 by at most 32 in one cycle, so it holds at least
4,064 when its slot asks for a borrow. Four ports of eight groups take at most
32 groups a cycle from one slot, so the notices of the 127 cycles from the
request on cannot use it up. A borrow is added in the cycle it lands, before
that cycle's delta is taken off, so it is in time if it lands within 127
cycles of the request.

A bank grants a borrow in every cycle that has a request and no intake write.
The intake writes at most one row a cycle and fills slots in ring order, so
its writes to one bank are at least 4 cycles apart. Round-robin serves each of
the 63 other slots of the bank at most once ahead of a waiting request. A
request therefore waits W cycles with W ≤ 63 + ⌈W/4⌉, which gives W ≤ 85. The
bank pipeline adds 3 cycles, so the borrow lands within 88 cycles of the
request, well inside 127. After it lands the low part is at least
4,064 − 88·32 + 4,096 > 4,096, so a slot never asks again before its previous
borrow has landed.

The bound does not rest on the order in which a bank serves its slots. To hold
one request back past 127 cycles, a bank would have to serve some other slot
twice in that time, and a slot asks a second time only after it has lost about
4,096 more groups, which the four ports cannot deliver alongside the 4,064
that run the waiting slot dry. No order is therefore seen at the ports, and
the interface leaves it free. The reference model checks the bound with all 64
slots of one bank asking within 16 cycles and an intake write every 4 cycles,
in round-robin and in lowest-index-first order.

Widths
------

.. list-table::
   :header-rows: 1

   * - quantity
     - range
     - bits
   * - grid size x, y, z
     - 0 to 65,535
     - 16
   * - groups of a record
     - 0 to 65,535³
     - 48
   * - packets per row P
     - 1 to 8,192
     - 14
   * - column sum c + ``LANES``
     - below 8,196
     - 14
   * - y and z sums
     - below 65,540
     - 17
   * - merged delta
     - 1 to 32
     - 6
   * - low part of a count
     - 0 to 8,191
     - 13
   * - high part of a count
     - count bits [47:12]
     - 36
   * - records in flight
     - 0 to 256
     - 9
   * - ring pointers
     - slot and wrap bit
     - 9
   * - error counters
     - saturating, up to 4 a cycle
     - 32

Clocking and resets
-------------------

There are three clocks: ``core_clk`` on ``clk`` at 1.25 ns, ``apb_clk`` at
10 ns and ``tap_clk`` on ``tap_tck`` at 20 ns, asynchronous to each other in
``func`` and ``mbist``. In ``shift``, ``capture`` and ``extest`` the tester
drives ``clk`` and ``apb_clk`` at 10 ns from one source, so the two are timed
together and a chain that changes between them has a lockup latch. The
wrapper cells run on gated copies of ``clk`` and ``apb_clk`` that are enabled
in a wrapper test or while scan shifts.

The core and APB resets are asserted asynchronously and released through a
two-flop reset synchronizer. Behind it every register is reset synchronously,
and only control state is reset. In the scan modes ``scan_mode`` bypasses the
synchronizers, so the resets come from the ports. The functional core's reset
(``func_rst_n``) is the core reset or the BIST hold. The TAP's controller,
instruction register and wrapper mode are reset asynchronously by
``tap_trst_n``.

The handshake outputs (``launch_ready``, ``release_valid`` and
``dispatchK_valid``) pass two AND gates. The first, with ``func_rst_n``, sits
ahead of their wrapper cells, so they are low whenever the functional core is
in reset; a BIST hold comes from a flop, so with BIST the outputs are low in
the cycle after the edge that sets the hold. The second, with ``rst_n``
itself, sits behind the wrapper cells at the ports. In 1.1 it was held open
in external test (``rst_n | wrapper_extest``), so no test could see a
stuck-at-1 on its ``rst_n`` leg; since 1.2 it takes ``rst_n`` alone in every
mode, external test holds ``rst_n`` high, and one external-test pattern
with ``rst_n`` low checks the six gates (row F3 of the design review). When
``rst_n`` falls,
the outputs fall through that one gate in the same cycle, one edge before
the core's registers take their reset, without waiting for the
synchronizer's clear or its reset tree. In 1.0 the handshake outputs came
from synchronously reset flops and stayed high for that one cycle, so a
transfer offered then was taken at the edge that reset the logic behind the
port, and the record was lost (row E2 of the design review's post-release
review).

The path from ``rst_n`` through the port gate to each handshake output is
bounded to 0.8 core periods (1.0 ns), and the port's output budget and the
35 ps uncertainty count in that bound (``resets_outputs.sdc``, sourced by
the func and mbist constraints). The source of ``rst_n`` asserts it within
0.2 core periods (250 ps) after the mean clock arrival at the port
registers, from which every port budget counts, so the sink sees the output low at the next edge with its full budget. That
edge is the first at which the logic behind the ports can be in reset. The
rise of ``rst_n`` takes the same path while the synchronized reset still
holds the outputs low, and is bounded alike. Sign-off times the bound in
both modes at SS and FF. The flow's timer on the 1.1 layout (run
eco1-layout2) gives:

.. list-table::
   :header-rows: 1

   * - output
     - bound within the block
     - SS
     - FF
   * - ``launch_ready``
     - 340 ps
     - 329 ps
     - 176 ps
   * - ``release_valid``
     - 405 ps
     - 386 ps
     - 212 ps
   * - ``dispatchK_valid``
     - 465 ps
     - 346 to 412 ps
     - 178 to 217 ps

A first version of the fix forced the outputs through the synchronizer's
clear alone. At SS that path held the four hold buffers on ``rst_n`` ahead
of the synchronizer, the clear of its second flop, the scan and BIST gates
and the wrapper's mux and output buffer, and took 625 to 810 ps, 280 to
350 ps over the bound; the gate at the port replaced it.

The data outputs are not gated and behave as in 1.0.

Floorplan
---------

The outline is a 3:2 rectangle at 56 % utilization (standard cells and
macros over the core area), fixed at RTL freeze. The core area is the scan
netlist's cell area (8,373.9 µm²) grown by 12 % for taps, the clock trees,
hold buffers and repair, plus the 13 macros (4,213.4 µm²), over 0.56. That
gives 24,272 µm², which rounds up to 472 rows, a core of 191.16 x 127.44 µm
and a die of 195.48 x 131.76 µm (25,756 µm²) with 2.16 µm on each side.

Utilization counts every standard cell with the macros and leaves out fill
and decap, which only occupy what is left. On the routed layout of backend-03
(layout from commit 6739660) that is 9,438.7 µm² of cells and 4,213.4 µm² of
macros over the 24,361.4 µm² core, or 56.0 %, the figure that ``make
check-floorplan-routed`` prints. The cells are:

.. list-table::
   :header-rows: 1

   * - cells
     - area (µm²)
   * - logic, scan, clock tree, repair and hold buffers, ties
     - 9,305.0
   * - well taps (4,586)
     - 133.7
   * - fill and decap, not counted
     - 9,553.6

Sign-off's ``cell_area_um2`` (9,304.9 µm²) leaves out the taps, which gives
55.5 % with the macros. From the scan netlist's 8,373.9 µm², the counted
cells grew by 12.7 % against the planned 12 %, and the core's rounding up to
whole rows absorbed the difference.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - south band
     - dispatch and retire pins and their wrapper cells, port registers and
       output stages, in four array groups
   * - above it
     - each array's two buffer macros over its pin group, the left one
       mirrored so the pins of a pair face a shared channel
   * - centre south
     - retire merge, the slots' low counts and done bits, the four refcount
       banks in a row
   * - centre
     - index generator and crossbar, fed from the north and feeding the
       buffers
   * - north west
     - launch pins, wrapper cells and intake
   * - north east
     - descriptor store against the north and east edges, release sequencer,
       release pins
   * - west strip
     - APB, TAP, BIST controller, scan pins and the crossings

Signals route on M1 to M7. M8 and M9 carry power, with the bumps on a 50 um
grid on M9.

Size
----

``LANES`` is 2, chosen from the placed counts at 2, 3 and 4 lanes (run
lanes-01): two lanes come nearest the planned 50,000 cells. The block is
still above that figure, so the planned size is corrected to the measured
one. The unit figures come from synthesis of each unit alone at the slow
corner and add up to within 1 % of the whole block's synthesis.

.. list-table::
   :header-rows: 1

   * - unit
     - plan, cells
     - synthesized, cells
   * - intake and group-count pipeline, store port
     - 4,500
     - 3,300
   * - index generator, builder, park registers and crossbar (2 lanes)
     - 11,500 (4 lanes)
     - 6,500
   * - dispatch buffers
     - 3,500
     - 5,100
   * - retire merge, low counts, borrow arbiters, banks, done bits
     - 15,000
     - 33,500
   * - release sequencer
     - 1,000
     - 1,300
   * - APB registers and crossings
     - 2,000
     - 2,000
   * - TAP, BIST, memory wrappers
     - 4,000
     - 2,900
   * - wrapper cells
     - 2,600
     - 2,550
   * - synthesized total
     - 44,100
     - 57,600
   * - placed, with scan, taps aside
     - 50,000
     - 62,700
   * - routed, with clock trees and hold buffers
     - 53,100
     - 68,200

The refcount row carries the difference. Each of the 256 slots holds 17
flops (13-bit low part, in-flight, done, high-is-zero and borrow state) and
needs its own delta select, 13-bit subtract, zero and underflow tests and
borrow request, about 93 cells a slot where the plan allowed 45. The dispatch
buffers add a 128-bit input register and a two-entry output stage to each
regfile pair.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - launch accepted
     - descriptor write requested
     - 5
   * - write granted
     - written pointer includes the record
     - 4
   * - written pointer
     - first packet in the builder register
     - 6
   * - packet granted to a port (buffer empty, array ready)
     - ``dispatchK_valid``
     - 4
   * - notice at the port
     - done bit
     - 3
   * - done bit, store port free
     - ``release_valid``
     - 4
   * - borrow granted
     - borrow applied to the low part
     - 3
   * - BIST start seen in the core
     - done
     - 2,565

The release output stage has three entries rather than two. The store read
is requested from a flop, so one read can be granted in the cycle that
``release_ready`` falls, and the third entry takes its row. With two entries
the release rate would drop to two records every three cycles.

RTL freeze
----------

The RTL is frozen at commit ``b791fd2``, the last change to ``rtl/``, after
the first whole sign-off run on a routed layout (runs backend-01 to
backend-03) called for no RTL change. From here on an RTL change needs a
reason from a sign-off report, a review finding or a failing test, and the
commit that makes it gives that reason. Coverage runs in CI from the freeze
on.

Version 1.1 leaves ``rtl/`` as frozen. Its RTL change, the release clear and
the gated handshake outputs above, is ECO 1, a patch that make applies to a
copy, and the frozen routed database of 1.0 is edited to match it. The same
ECO sets the IDCODE version field to 2.
