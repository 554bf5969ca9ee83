from collections import deque
from dataclasses import dataclass
from itertools import chain, zip_longest

# REGISTER MAP
CONTROL = 0x000
SLOT_LIMIT = 0x004
GROUP_LIMIT_LO = 0x008
GROUP_LIMIT_HI = 0x00C
STATUS = 0x010
RESET_STATUS = 0x014
ERR_DESCRIPTOR = 0x020
ERR_GROUP_LIMIT = 0x024
ERR_STRAY = 0x028
ERR_COUNT = 0x02C
ERR_EXCESS = 0x030
ERR_DISCARDED = 0x034
BIST_STATUS = 0x040

ERROR_REGISTERS = {
    ERR_DESCRIPTOR: "descriptor",
    ERR_GROUP_LIMIT: "group_limit",
    ERR_STRAY: "stray",
    ERR_COUNT: "count",
    ERR_EXCESS: "excess",
    ERR_DISCARDED: "discarded",
}

# SIZES
SLOTS = 256
PORTS = 4
GROUPS_PER_PACKET = 8
WORD_MASK = 0xFFFF_FFFF
GROUP_LIMIT_RESET = (1 << 48) - 1
COLUMN_BITS = 14  # packet column sum in the generator
ROW_BITS = 17     # y and z sums in the generator


# FORMATS

def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def parity(value):
    return bin(value).count("1") & 1


def descriptor(pointer, node, x, y, z, reserved=0):
    return pointer | node << 48 | x << 64 | y << 80 | z << 96 | reserved << 112


@dataclass(frozen=True)
class Packet:
    pointer: int
    node: int
    x: int
    y: int
    z: int
    slot: int
    groups: int
    last: bool

    @property
    def data(self):
        value = (self.pointer | self.node << 48 | self.x << 64 | self.y << 80
                 | self.z << 96 | self.slot << 112 | (self.groups - 1) << 120
                 | int(self.last) << 123)
        for word in range(3):
            value |= parity(bits(value, 32 * word, 32)) << (124 + word)
        return value | parity(bits(value, 96, 28)) << 127


def decode_packet(data):
    words = [bits(data, 32 * word, 32) for word in range(3)] + [bits(data, 96, 28)]
    if any(parity(word) != bits(data, 124 + index, 1) for index, word in enumerate(words)):
        raise ValueError(f"packet parity error in {data:032x}")
    return Packet(bits(data, 0, 48), bits(data, 48, 16), bits(data, 64, 16),
                  bits(data, 80, 16), bits(data, 96, 16), bits(data, 112, 8),
                  bits(data, 120, 3) + 1, bool(bits(data, 123, 1)))


@dataclass
class Record:
    slot: int
    pointer: int
    node: int
    x: int
    y: int
    z: int
    error: str = None  # "descriptor", "group_limit" or None
    remaining: int = 0
    dropped: bool = False

    @property
    def groups(self):
        return self.x * self.y * self.z

    @property
    def packets_per_row(self):
        return (self.x + GROUPS_PER_PACKET - 1) // GROUPS_PER_PACKET

    @property
    def packet_count(self):
        return 0 if self.error else self.packets_per_row * self.y * self.z

    @property
    def release_data(self):
        return self.pointer | self.node << 48

    def packet_at(self, column, y, z):
        last_column = self.packets_per_row - 1
        groups = min(GROUPS_PER_PACKET, self.x - GROUPS_PER_PACKET * column)
        last = (column, y, z) == (last_column, self.y - 1, self.z - 1)
        return Packet(self.pointer, self.node, GROUPS_PER_PACKET * column, y, z,
                      self.slot, groups, last)

    def packets(self):
        if self.packet_count == 0:
            return
        for z in range(self.z):
            for y in range(self.y):
                for column in range(self.packets_per_row):
                    yield self.packet_at(column, y, z)


# TRANSACTION MODEL

class Expander:

    def __init__(self, lanes=4):
        if lanes not in (2, 3, 4):
            raise ValueError("LANES must be 2, 3 or 4")
        self.lanes = lanes
        self.records = []   # every accepted record, allocation order
        self.releases = []  # released records, release order
        self.release_ready = True
        self.in_flight = deque()  # allocation order, head first
        self.reset_apb()
        self.reset_core()

    # RESETS
    def reset_apb(self):
        self.enable = False
        self.slot_limit = SLOTS
        self.group_limit = GROUP_LIMIT_RESET
        self.group_limit_low = GROUP_LIMIT_RESET & WORD_MASK  # held until the high word

    def reset_core(self):
        for record in self.in_flight:
            record.dropped = True
        self.in_flight = deque()
        self.slots = {}
        self.next_slot = 0
        self.errors = dict.fromkeys(ERROR_REGISTERS.values(), 0)

    def count_error(self, name):
        self.errors[name] = min(self.errors[name] + 1, WORD_MASK)

    # REGISTERS
    def write(self, address, data):
        """Return True where the access ends with apb_slverr."""
        if address == CONTROL:
            self.enable = bool(data & 1)
        elif address == SLOT_LIMIT:
            # The whole word is checked, not only the field, so 0x0001_0010 is refused.
            limit = data & WORD_MASK
            if not 1 <= limit <= SLOTS:
                return True
            self.slot_limit = limit
        elif address == GROUP_LIMIT_LO:
            self.group_limit_low = data & WORD_MASK
        elif address == GROUP_LIMIT_HI:
            self.group_limit = bits(data, 0, 16) << 32 | self.group_limit_low
        else:
            return True
        return False

    def read(self, address):
        """Return (data, slverr)."""
        idle = not self.in_flight
        values = {
            CONTROL: int(self.enable),
            SLOT_LIMIT: self.slot_limit,
            GROUP_LIMIT_LO: self.group_limit & WORD_MASK,
            GROUP_LIMIT_HI: self.group_limit >> 32,
            STATUS: len(self.in_flight) | int(idle) << 16 | 1 << 17,
            RESET_STATUS: 0,
            BIST_STATUS: 0,
        }
        values.update((register, self.errors[name]) for register, name in ERROR_REGISTERS.items())
        if address not in values:
            return 0, True
        return values[address], False

    # LAUNCH
    @property
    def launch_ready(self):
        return self.enable and len(self.in_flight) < self.slot_limit

    def launch(self, data):
        """Return the new record, or None while launch_ready is low."""
        if not self.launch_ready:
            return None

        record = Record(self.next_slot, bits(data, 0, 48), bits(data, 48, 16),
                        bits(data, 64, 16), bits(data, 80, 16), bits(data, 96, 16))
        if bits(data, 112, 16):
            record.error = "descriptor"
        elif record.groups > self.group_limit:
            record.error = "group_limit"
        if record.error:
            self.count_error(record.error)
        else:
            record.remaining = record.groups

        self.next_slot = (self.next_slot + 1) % SLOTS
        self.records.append(record)
        self.in_flight.append(record)
        self.slots[record.slot] = record
        self.release_heads()
        return record

    # RETIRE
    def retire(self, notices):
        """Apply the notices (port, slot, count) of one cycle."""
        ports = [port for port, _, _ in notices]
        if len(set(ports)) != len(ports) or not set(ports) <= set(range(PORTS)):
            raise ValueError(f"one notice per port per cycle, got ports {ports}")

        # Each notice is checked alone before the merge.
        merged = {}
        for port, slot, count in notices:
            if not 1 <= count <= GROUPS_PER_PACKET:
                self.count_error("count")
            elif slot not in self.slots:
                self.count_error("stray")
            else:
                merged[slot] = merged.get(slot, 0) + count

        for slot, count in merged.items():
            record = self.slots[slot]
            if count > record.remaining:
                record.remaining = 0
                self.count_error("excess")
            else:
                record.remaining -= count
        self.release_heads()

    # RELEASE
    def set_release_ready(self, level):
        self.release_ready = level
        self.release_heads()

    def release_heads(self):
        while self.release_ready and self.in_flight and self.in_flight[0].remaining == 0:
            record = self.in_flight.popleft()
            del self.slots[record.slot]
            self.releases.append(record)

    # TRACES
    def run(self, trace):
        """Apply a trace and return one result per event.

        Events are ("launch", data), ("retire", cycle, port, slot, count),
        ("write", address, data), ("read", address), ("release_ready", level)
        and ("reset", "core" or "apb"). The notices of one cycle must be
        consecutive, and cycles must rise from one group to the next.
        """
        results = []
        notices = []
        last_cycle = None

        def flush():
            if notices:
                self.retire(notices)
                notices.clear()

        for event in trace:
            kind, arguments = event[0], event[1:]
            if kind == "retire":
                cycle = arguments[0]
                if notices and cycle != last_cycle:
                    flush()
                if not notices and last_cycle is not None and cycle <= last_cycle:
                    raise ValueError(f"retire cycle {cycle} after cycle {last_cycle}")
                last_cycle = cycle
                notices.append(arguments[1:])
                results.append(None)
                continue

            flush()
            if kind == "launch":
                results.append(self.launch(*arguments))
            elif kind == "write":
                results.append(self.write(*arguments))
            elif kind == "read":
                results.append(self.read(*arguments))
            elif kind == "release_ready":
                results.append(self.set_release_ready(*arguments))
            elif kind == "reset" and arguments == ("core",):
                results.append(self.reset_core())
            elif kind == "reset" and arguments == ("apb",):
                results.append(self.reset_apb())
            else:
                raise ValueError(f"unknown event {event}")
        flush()
        return results

    def stream(self):
        return chain.from_iterable(record.packets() for record in self.records)

    def cycles(self, share=True):
        return lane_cycles(self.records, self.lanes, share)


# LANE STREAM

def lane_walk(records, lanes, lane, share=True, column_bits=COLUMN_BITS, row_bits=ROW_BITS):
    """Packets of one lane, one per cycle, with None where the lane idles."""
    column_mask = (1 << column_bits) - 1
    row_mask = (1 << row_bits) - 1
    start_lane = 0

    for record in records:
        total = record.packet_count
        if total == 0:
            continue
        per_row = record.packets_per_row

        # start position from the setup stage, past the grid if the lane has no packet
        first = (lane - start_lane) % lanes
        column, row = first % per_row, first // per_row
        y, z = row % record.y, row // record.y
        sent = 0

        # advance by LANES packets with row and plane carries
        while z < record.z:
            yield record.packet_at(column, y, z)
            sent += 1
            column = (column + lanes) & column_mask
            rows = 0
            while column >= per_row:
                column -= per_row
                rows += 1
            y = (y + rows) & row_mask
            planes = 0
            while y >= record.y:
                y -= record.y
                planes += 1
            z = (z + planes) & row_mask

        if share:
            start_lane = (start_lane + total) % lanes
        else:
            yield from [None] * (-(-total // lanes) - sent)


def lane_cycles(records, lanes, share=True, column_bits=COLUMN_BITS, row_bits=ROW_BITS):
    """One tuple of LANES entries per cycle, with records always available."""
    walkers = [lane_walk(records, lanes, lane, share, column_bits, row_bits)
               for lane in range(lanes)]
    return zip_longest(*walkers)


def throughput(records, lanes, share=True):
    """Return (cycles, groups per lane-cycle)."""
    cycles = groups = 0
    for cycle in lane_cycles(records, lanes, share):
        cycles += 1
        groups += sum(packet.groups for packet in cycle if packet)
    return cycles, groups / (cycles * lanes)


# BORROW SERVICE
# A slot keeps the low part of its count and takes 4,096 more groups from its
# refcount bank when that part falls below 4,096. The bank does one operation
# a cycle, and an intake write of a high part goes ahead of every borrow.

LOW_PART = 4096
BANK_SLOTS = 64
SLOT_RATE = PORTS * GROUPS_PER_PACKET  # groups a slot can lose in one cycle
BORROW_LATENCY = 3                     # from the grant to the low part
INTAKE_SPACING = 4                     # ring order puts a bank's writes 4 records apart


def borrow_wait_bound(slots=BANK_SLOTS, spacing=INTAKE_SPACING):
    """Longest wait from a borrow request to its grant, in cycles.

    Round-robin serves each other slot at most once ahead of a waiting
    request, and the intake takes at most one cycle in every spacing cycles.
    """
    wait = slots - 1
    while wait + 1 <= slots - 1 + -(-(wait + 1) // spacing):
        wait += 1
    return wait


def borrow_margin_cycles():
    """Cycles of full-rate notices that the low part covers after its request."""
    return (LOW_PART - SLOT_RATE) // SLOT_RATE


def round_robin(waiting, last):
    ahead = [index for index in waiting if index > last]
    return min(ahead or waiting)


def lowest_first(waiting, last):
    return min(waiting)


class BorrowBank:
    """One bank and its slots, cycle by cycle, with a chosen grant order."""

    def __init__(self, order=round_robin, slots=BANK_SLOTS):
        self.order = order
        self.low = [0] * slots
        self.high = [0] * slots
        self.requested = {}     # index: cycle of the request
        self.pending = set()    # granted, not yet landed
        self.landing = deque()  # (cycle, index)
        self.last = 0
        self.cycle = 0
        self.waits = {}         # index: longest wait from request to grant
        self.underflows = []

    def load(self, index, count):
        if count >= 2 * LOW_PART:
            self.low[index] = LOW_PART + count % LOW_PART
            self.high[index] = count // LOW_PART - 1
        else:
            self.low[index] = count
            self.high[index] = 0

    def step(self, deltas, intake_write=False):
        """One cycle: deltas maps slot index to groups retired this cycle."""
        waiting = [index for index in self.requested if index not in self.pending]
        if waiting and not intake_write:
            index = self.order(waiting, self.last)
            self.last = index
            wait = self.cycle - self.requested.pop(index)
            self.waits[index] = max(wait, self.waits.get(index, 0))
            self.pending.add(index)
            self.landing.append((self.cycle + BORROW_LATENCY, index))

        landed = set()
        while self.landing and self.landing[0][0] == self.cycle:
            landed.add(self.landing.popleft()[1])
        for index in range(len(self.low)):
            refill = LOW_PART if index in landed else 0
            if index in landed:
                self.high[index] -= 1
                self.pending.discard(index)
            low = self.low[index] + refill - deltas.get(index, 0)
            if low < 0 and self.high[index] > 0:
                self.underflows.append((self.cycle, index))
            self.low[index] = max(low, 0)
            asking = self.low[index] < LOW_PART and self.high[index] > 0
            if asking and index not in self.pending and index not in self.requested:
                self.requested[index] = self.cycle + 1
        self.cycle += 1
