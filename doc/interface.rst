Expander interface
==================

The expander turns broadcast-launch records into thread-group packets for the
four shader arrays of one shader engine, counts the groups back as they
retire, and frees each record in allocation order once all its groups have
retired. This note gives everything that can be seen at the block's ports and
registers. Cycle counts are core clock cycles (``clk``) unless stated.

Ports
-----

Every valid/ready transfer happens at a rising ``clk`` edge with valid and
ready both high. A source holds valid and its data until the transfer. The
block's own valid outputs follow this rule too.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - use
   * - ``clk``, ``rst_n``
     - in
     -
     - core clock (800 MHz) and core reset, asserted low asynchronously
   * - ``launch_valid``, ``launch_data[127:0]``
     - in
     - ``clk``
     - launch descriptor
   * - ``launch_ready``
     - out
     - ``clk``
     - the block takes the descriptor
   * - ``dispatchK_valid``, ``dispatchK_data[127:0]`` (K = 0 to 3)
     - out
     - ``clk``
     - packet for shader array K
   * - ``dispatchK_ready``
     - in
     - ``clk``
     - shader array K takes the packet
   * - ``retireK_valid``, ``retireK_slot[7:0]``, ``retireK_count[3:0]``
     - in
     - ``clk``
     - retire notice from shader array K, never back-pressured
   * - ``release_valid``, ``release_data[63:0]``
     - out
     - ``clk``
     - released record
   * - ``release_ready``
     - in
     - ``clk``
     - the consumer takes the release
   * - ``apb_clk``, ``apb_rst_n``
     - in
     -
     - APB clock (100 MHz) and APB reset, asserted low asynchronously
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[11:0]``, ``apb_wdata[31:0]``
     - in
     - ``apb_clk``
     - APB requester
   * - ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - out
     - ``apb_clk``
     - APB completer
   * - ``tap_tck``, ``tap_trst_n``, ``tap_tms``, ``tap_tdi``
     - in
     -
     - IEEE 1149.1 test access port (TCK up to 50 MHz), TRST asserted low
   * - ``tap_tdo``
     - out
     - ``tap_tck``
     - test data out, changes on the falling edge of TCK
   * - ``scan_en``, ``scan_mode``, ``scan_in[23:0]``
     - in
     -
     - scan control and chain inputs, held low in functional operation
   * - ``scan_out[23:0]``
     - out
     -
     - chain outputs

The three clocks are asynchronous to each other.

Formats
-------

.. list-table:: Descriptor (``launch_data``) and packet (``dispatchK_data``)
   :header-rows: 1

   * - bits
     - descriptor
     - packet
   * - [47:0]
     - record pointer
     - record pointer
   * - [63:48]
     - node
     - node
   * - [79:64], [95:80], [111:96]
     - grid size x, y, z
     - first group x, y, z of the packet
   * - [119:112]
     - reserved, must be zero
     - slot
   * - [122:120]
     - reserved, must be zero
     - groups in the packet minus one
   * - [123]
     - reserved, must be zero
     - last packet of the record
   * - [127:124]
     - reserved, must be zero
     - even parity

Packet parity bit 124+k (k = 0, 1, 2) is the XOR of bits [32k+31:32k], and bit
127 is the XOR of bits [123:96].

``release_data`` carries the record pointer in [47:0] and the node in [63:48].

Launch
------

A record has x·y·z groups. Each row of the grid (fixed y and z) is cut into
P = ceil(x/8) packets of 8 consecutive groups in x, and the last packet of a
row holds the remaining x − 8(P − 1) groups. A packet's first group x is a
multiple of 8. A grid with a zero dimension has no groups.

Each accepted record takes the next slot of a 256-slot ring. After a core
reset the first record takes slot 0, then slot 1, and so on, wrapping from
255 to 0. The slot is in flight from the edge at which its descriptor is
written, 5 cycles after acceptance or 6 when the write waits behind a
generator read, until the record's transfer on the release port. A notice for
the slot that reaches the port before that edge counts as stray.

``launch_ready`` is high only while all of these hold:

- the core is out of reset and not held by BIST,
- the core holds a complete configuration (see Configuration),
- ``CONTROL.enable`` is set,
- fewer records than ``SLOT_LIMIT`` are in flight, counting accepted records
  that are not yet released,
- the intake has room.

A record whose reserved field [127:112] is not zero is a descriptor error. A
record whose group count exceeds the group limit in force is a group-limit
error. A record with a descriptor error counts only that error. Error records
and records with no groups are sent no packets, take a slot, and are released
in order like any other record.

The intake takes at least one launch every 4 cycles when nothing else stops
it.

Dispatch
--------

The packets of all records form one stream: records in allocation order, and
the packets of a record in the order of their first groups, x first, then y,
then z. Every port receives its packets in stream order. Packets of one record
are spread over the ports in any order, and the order between ports is free.
Each packet is sent once, on exactly one port. The packet with bit 123 set is
the last of its record in stream order.

Each port has a 64-entry buffer, and ``dispatchK_valid`` and
``dispatchK_data`` come from flops. A port whose array holds
``dispatchK_ready`` low only fills its own buffer. Packets that cannot go to a
full port go to the other ports, so with one port stalled the other three
still receive up to three packets a cycle.

The block generates ``LANES`` packets a cycle (a build parameter, 2 to 4).
Records share a cycle. Lanes that a record leaves idle in its last cycle
take the first packets of the next record if that record reached the
generator's two-entry queue before any lane ran out of packets, and otherwise
the next record starts at lane 0 in the cycle after. The queue takes a new
record at most every other cycle, so from a backlog of written records with
every port ready, records of fewer than 3 x ``LANES`` packets leave lanes
idle: records of 2 packets are sent at 1.00 packets a cycle, and records of 3
at 1.29 (``LANES`` = 2) and 1.50 (``LANES`` = 4). With every port
ready and records of 16 packets (32 x 4 x 1 groups) presented one every 4
cycles, the block sends ``LANES`` x 8 groups every cycle once the first record
is under way.

Retire
------

A retire notice gives a slot and a count of 1 to 8 groups that have finished.
Each port takes one notice a cycle and never refuses one.

.. list-table:: Outcome of a notice
   :header-rows: 1

   * - notice
     - outcome
   * - count 0, or 9 to 15
     - retire-count error, no other effect
   * - count 1 to 8, slot not in flight
     - stray-retire error, no other effect
   * - count 1 to 8, slot in flight with at least that many groups left
     - the count is taken off the record
   * - count 1 to 8, slot in flight with fewer groups left, or already done
     - the record has no groups left and is done; one retire-excess error

A done record stays in flight until its transfer on the release port, also
while it waits for ``release_ready``. A notice for it in that time counts as
excess, not as stray.

Each notice is checked alone first: every notice with a bad count counts one
retire-count error, and every notice for a slot not in flight counts one
stray-retire error. The remaining notices with the same slot that reach the
ports in the same cycle are merged and act as one notice with the sum of
their counts. A merged notice
that takes more groups than the record has left completes the record and
counts one retire-excess error, whatever the number of notices merged. The
same notices in different cycles act one after another, so the record
completes with the first and the later ones count as excess, or as stray
once the record is released.

A notice that arrives within 4 cycles before or after its record's transfer
on the release port counts either as excess or as stray. Every other notice
falls clearly in one row of the table.

A record is done when its last group has retired. Its done state is set
within 4 cycles of the final notice reaching the port, whatever the other
ports and slots do in those cycles.

While the core is out of reset, each notice is either classified by the
table above or counted in ``ERR_DISCARDED`` (see Test), never both.

The outcome table holds at any notice rate and for every count. A count of
8,192 groups or more is kept partly in a refcount bank (slot mod 4), from which
a slot takes 4,096 groups at a time. The slots of a bank meet there, and the
order in which the bank serves them is free. Whatever the order, a slot's
request is served before notices at the full rate of all four ports can use
up what the slot still holds (Expander plan, Borrow bound), so no notice finds
a record short of the groups it has left.

Release
-------

Records are released one at a time on ``release_valid`` in allocation order,
whatever order they become done in, at up to one a cycle. The release reads
each record's pointer and node from the descriptor store, behind the
generator's reads and the intake's writes (see Descriptor store). A done
record appears on ``release_valid`` within 8 cycles of the later of two
events, the notice that completed it reaching the port and the transfer of
the record before it, plus one cycle for each generator read or intake write
in that time. For a record with no groups or with an error, the first event
is the write of its descriptor. There are at most two such accesses for each
record accepted, and a generator read can come long after its record's
launch. ``release_ready`` is taken to be high in that time. A record counts
as in flight until its transfer on the release port, however long
``release_ready`` is held low, and its slot is free for a new record from
then on. A launch and a release at the same edge leave the count unchanged.
``launch_ready`` comes from a flop, so it is low at an edge with
``SLOT_LIMIT`` records in flight, also when a release takes place at that
edge.

Descriptor store
----------------

One single-port store holds the descriptors. Its users, in priority order,
are the packet generator (one read per record), the intake (one write per
record) and the release (one read per record). A write that loses the port to
a generator read takes it in the next cycle, so it waits at most one cycle. A
record is never read before its descriptor is written, and its done state is
set only once the descriptor is written, so a release never returns a stale
descriptor. A burst of releases gives up one cycle to every launch and every
generator read.

Registers
---------

APB requests follow the AMBA APB protocol: a setup phase (``apb_sel`` high,
``apb_enable`` low) and an access phase (both high) that ends in the cycle in
which ``apb_ready`` is high. ``apb_ready``, ``apb_rdata`` and ``apb_slverr``
come from flops, so every access has at least one wait state. Reads of core
values take a handshake with the core clock and several further wait states.
Addresses are byte addresses of 32-bit registers. Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - fields
   * - 0x000
     - ``CONTROL``
     - RW
     - APB
     - [0] enable, reset 0
   * - 0x004
     - ``SLOT_LIMIT``
     - RW
     - APB
     - [8:0] most records in flight, 1 to 256, reset 256
   * - 0x008
     - ``GROUP_LIMIT_LO``
     - RW
     - APB
     - [31:0] group limit bits [31:0], reset 0xFFFF_FFFF
   * - 0x00C
     - ``GROUP_LIMIT_HI``
     - RW
     - APB
     - [15:0] group limit bits [47:32], reset 0xFFFF
   * - 0x010
     - ``STATUS``
     - RO
     - core
     - [8:0] records in flight, [16] idle, [17] configuration loaded
   * - 0x014
     - ``RESET_STATUS``
     - RO
     - APB
     - [0] core in reset, [1] functional core in reset (core reset or BIST hold)
   * - 0x020
     - ``ERR_DESCRIPTOR``
     - RO
     - core
     - descriptor errors
   * - 0x024
     - ``ERR_GROUP_LIMIT``
     - RO
     - core
     - group-limit errors
   * - 0x028
     - ``ERR_STRAY``
     - RO
     - core
     - stray-retire errors
   * - 0x02C
     - ``ERR_COUNT``
     - RO
     - core
     - retire-count errors
   * - 0x030
     - ``ERR_EXCESS``
     - RO
     - core
     - retire-excess errors
   * - 0x034
     - ``ERR_DISCARDED``
     - RO
     - core
     - retire notices discarded while BIST holds the functional core
   * - 0x040
     - ``BIST_STATUS``
     - RO
     - core
     - [0] running, [1] done, [2] pass, [28:16] fail bits

A write to ``SLOT_LIMIT`` whose 32-bit value lies outside 1 to 256 ends with
``apb_slverr`` and changes nothing. A write to ``GROUP_LIMIT_LO`` is held and
takes effect only with the next write to ``GROUP_LIMIT_HI``, which sets the
limit to the high word written and the last low word written (0xFFFF_FFFF
after an APB reset). Reads of the group limit return the limit in force.
Write bits outside the listed fields are ignored. A write to a read-only
register, or any access to an address not in the table, ends with
``apb_slverr``, reads 0 and changes nothing.

A record exceeds the group limit when its count is strictly greater than the
limit. The limit in force is the one the core holds when the record leaves
the group-count pipeline, exactly 4 cycles after acceptance.

The error counters are 32 bits wide, stop at 0xFFFF_FFFF, and are cleared by
the core reset only. Records in flight counts accepted records that are not
yet released. Idle is set when no record is in flight and the intake is empty.

Configuration
-------------

The configuration is ``CONTROL.enable``, ``SLOT_LIMIT`` and the group limit.
The APB domain sends all of it to the core as one word after every change of
any of these registers. The core keeps the last complete word it received and
uses it from then on. A new word is in force in the core at most 40 core
cycles after the access phase of the write that changed it ends, provided no
earlier transfer is still in progress. Records that have left the group-count
pipeline keep their checks. A configuration change while records flow changes
nothing for records in flight.

The core loses its configuration in a core reset and asks for it again with a
level that stays set until a complete word has arrived, however short the
reset. After the reset the core uses no word older than the APB registers as
the reset ends. A request that the APB domain raised before the reset ended
is answered without being used, and the APB domain then sends the registers
again. ``STATUS[17]`` shows a loaded configuration. Until one has arrived,
``launch_ready`` stays low.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core (``rst_n``)
     - Every record in flight is dropped, the slot ring restarts at slot 0 and
       the core's error counters and BIST result are cleared. During the reset
       ``launch_ready``, ``dispatchK_valid`` and ``release_valid`` are low,
       and retire notices are discarded without being counted. After it the
       core asks for a fresh configuration word (see Configuration), and
       ``launch_ready`` stays low until it has arrived. The APB registers keep
       their values.
   * - APB (``apb_rst_n``)
     - The APB registers return to their reset values. The core keeps the
       configuration it holds until the APB domain has left reset and sent
       it the reset values, a few APB cycles later, and uses those for
       launches accepted from then on (with enable 0, no further launch is
       accepted). Records in flight are not affected. A gate at the port
       holds ``apb_ready`` low while ``apb_rst_n`` is low, so no access
       completes in the reset. The word of a write that ended less than 40
       core cycles before the reset may still be taken before the reset
       values, or never.
   * - TAP (``tap_trst_n``)
     - The TAP goes to Test-Logic-Reset with the IDCODE instruction, and the
       core wrapper is in functional mode while ``tap_trst_n`` is low and
       after it. The TAP is reset with TCK stopped and follows TMS from the
       first rising TCK edge after the release. A BIST run in progress
       finishes, and its result stays readable.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock. The logic behind it is still in reset at the
first two edges of that clock after the reset input rises, and normally
leaves reset at the third. A rise too close to the first edge can delay this
by one edge. No port accepts a transfer while the logic behind it is in
reset. A retire notice at the first two ``clk`` edges after ``rst_n`` rises
is discarded, and one at the third is either discarded or counted as stray.

``launch_ready``, ``release_valid`` and every ``dispatchK_valid`` fall with
``rst_n``, without waiting for a ``clk`` edge: at each of these ports a gate
forces the output low while ``rst_n`` is low, in every mode. External test
therefore holds ``rst_n`` high, and one of its patterns sets it low to check
the gates (production test notes). At the block's pins the outputs are low
within the times below after ``rst_n`` falls at its pin. Sign-off holds each
output to the bound at every corner; SS and FF give the delays of the 1.1
layout, which ECO 2 changes by a few picoseconds (run eco2-reset-bounds).

.. list-table::
   :header-rows: 1

   * - output
     - bound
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

Each bound is what is left of 0.8 core periods (1.0 ns) after the port's
output budget and the clock uncertainty. For no transfer to meet the reset,
a sink must see these outputs low at the first edge at which the logic
behind its port is in reset, which is the next edge when ``rst_n`` falls
early in the cycle. The source of ``rst_n`` must therefore assert it within
250 ps (0.2 core periods) of the ``clk`` arrival from which the timers count
the output budgets. The integration notes (Clocks and resets) state that
arrival and the rule in the form that the chip's timer checks. The outputs
then reach every sink within its output budget before the next edge.
If ``rst_n`` falls later in the cycle, the block still resets, but a sink may
take a transfer at the next edge, and that record is lost. While ``rst_n``
is low, the outputs stay low; after it rises they stay low until the logic
behind them has left reset (the synchronizer above). The release of
``rst_n`` is not tied to the clock. ``dispatchK_data`` and ``release_data``
are not reset and mean nothing while their valid is low.

``apb_ready`` falls with ``apb_rst_n`` in the same way, through a gate at its
port in every mode. In func and mbist, sign-off bounds the path from
``apb_rst_n`` to ``apb_ready`` to what is left of 0.8 APB periods (8 ns)
after the output budget of ``apb_ready`` (4 ns) and the clock uncertainty,
which is 3,965 ps; on the 1.4 layout it takes 176 ps at SS and 85 ps at FF
(run eco4-signoff). With ``apb_rst_n`` asserted within 2 ns (0.2 APB
periods) of the ``apb_clk`` arrival from which the output budgets count, the
requester sees ``apb_ready`` low at the next ``apb_clk`` edge.

A BIST run sets its hold on the functional core at a ``clk`` edge. The three
outputs are low from the cycle after that edge, and the functional core
enters reset at the next edge, the first of the hold, so no transfer is taken
at it.

An APB read of a core register during a core reset, or after it until the
core has its configuration again, ends after one wait state with
``apb_slverr`` and reads 0. ``RESET_STATUS`` and the other APB-domain
registers answer as usual during a core reset. An access in the first APB
cycle after the APB reset, or a launch in the first core cycle after a core
reset, is served as usual once ready is high.

The shader arrays must be reset with the core. A notice for a group
dispatched before a core reset would otherwise arrive after it and meet a
reused slot.

Test
----

The TAP, its instructions and the BIST run are described in the TAP and
memory BIST notes.

BIST runs March C- on all 13 memories. While it runs, and after it until the
next core reset, the functional core is held in reset: ``launch_ready``,
``dispatchK_valid`` and ``release_valid`` stay low, records in flight are
dropped, and retire notices are discarded and counted in ``ERR_DISCARDED``.
The core must be reset with ``rst_n`` after a run before it takes launches
again, which also resets the shader arrays, so no notice from a group
dispatched before the run can reach a new record. The result stays readable
over the TAP and in ``BIST_STATUS`` until that reset or the next run, which
clears it when it starts. ``RESET_STATUS[1]`` shows the hold.

``ERR_DISCARDED`` counts every notice, before any merge, from the one at the
``clk`` edge that sets the hold. The functional core takes that notice, but
the reset at the next edge cuts its classification. A notice at an earlier
edge is classified in full, an excess error included. A record that has not
left the group-count pipeline (4 cycles after acceptance) when the hold is set
is dropped without counting a descriptor or group-limit error. The core reset
that ends the hold clears ``ERR_DISCARDED`` with the other counters, and
notices while the core is in reset are not counted (see Resets).

Every functional port bit of the launch, release, dispatch, retire and APB
interfaces has a wrapper cell. In functional mode the cells are transparent.
In internal test the input cells drive the core and the output cells capture
it. In external test the output cells drive the ports and the input cells
capture them. The TAP instruction selects the mode, and the cells shift
through the 24 scan chains with ``scan_en`` high.

An input cell drives the core from what it last captured, which is unknown
after power-up. Internal test is therefore entered with the ports still and
the cells loaded by scan, or from external test. In internal test the core
sees each input one clock late, APB inputs included, and in external test the
APB outputs come from the output cells. APB accesses are therefore meant for
functional mode, and a tester that uses them in internal test must hold each
input a cycle longer.
