import sys
import unittest
from itertools import chain, islice, zip_longest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from expander_model import (  # noqa: E402
    CONTROL, ERR_COUNT, ERR_DESCRIPTOR, ERR_GROUP_LIMIT, ERR_STRAY,
    GROUP_LIMIT_HI, GROUP_LIMIT_LO, RESET_STATUS, SLOT_LIMIT, STATUS, WORD_MASK,
    BORROW_LATENCY, INTAKE_SPACING, LOW_PART, SLOT_RATE, BorrowBank, Expander, Record,
    borrow_margin_cycles, borrow_wait_bound, decode_packet, descriptor, lane_cycles,
    lowest_first, round_robin, throughput,
)

ALL_LANES = (2, 3, 4)
POINTER = 0x1234_5678_9ABC


def enabled(lanes=4):
    model = Expander(lanes)
    model.write(CONTROL, 1)
    return model


def launch(model, x, y=1, z=1, reserved=0, pointer=POINTER, node=0x0042):
    return model.launch(descriptor(pointer, node, x, y, z, reserved))


def stream_of(records):
    return chain.from_iterable(record.packets() for record in records)


def sent(records, lanes, share=True):
    # A wrong carry can leave a lane walking forever, so stop one packet past the grid.
    limit = sum(record.packet_count for record in records) + 1
    cycles = lane_cycles(records, lanes, share)
    return islice((packet for cycle in cycles for packet in cycle if packet), limit)


def first_difference(actual, expected):
    # Report one mismatch only, because a full list diff of a wide grid takes minutes.
    for index, (got, wanted) in enumerate(zip_longest(actual, expected)):
        if got != wanted:
            return index, got, wanted
    return None


def grid(x, y, z, slot=0):
    record = Record(slot, POINTER, 7, x, y, z)
    record.remaining = record.groups
    return record


# PACKET FORMAT

class PacketFormat(unittest.TestCase):

    def test_fields_of_short_row(self):
        model = enabled()
        record = launch(model, 20, 2, 1)
        packets = list(record.packets())
        self.assertEqual([(p.x, p.y, p.groups) for p in packets],
                         [(0, 0, 8), (8, 0, 8), (16, 0, 4), (0, 1, 8), (8, 1, 8), (16, 1, 4)])
        self.assertEqual([p.last for p in packets], [False] * 5 + [True])

        data = packets[2].data
        self.assertEqual(data & (1 << 48) - 1, POINTER)
        self.assertEqual(data >> 48 & 0xFFFF, 0x0042)
        self.assertEqual(data >> 64 & 0xFFFF, 16)
        self.assertEqual(data >> 112 & 0xFF, record.slot)
        self.assertEqual(data >> 120 & 0x7, 3)
        self.assertEqual(data >> 123 & 1, 0)

    def test_even_parity(self):
        record = grid(77, 3, 2, slot=0xA5)
        for packet in record.packets():
            data = packet.data
            for word in range(3):
                ones = bin(data >> 32 * word & WORD_MASK).count("1") + (data >> 124 + word & 1)
                self.assertEqual(ones % 2, 0)
            ones = bin(data >> 96 & (1 << 28) - 1).count("1") + (data >> 127 & 1)
            self.assertEqual(ones % 2, 0)
            self.assertEqual(decode_packet(data), packet)

    def test_parity_error_detected(self):
        data = next(grid(8, 1, 1).packets()).data
        with self.assertRaises(ValueError):
            decode_packet(data ^ 1 << 100)

    def test_zero_dimension_has_no_packets(self):
        for size in ((0, 4, 4), (4, 0, 4), (4, 4, 0)):
            self.assertEqual(list(grid(*size).packets()), [])

    def test_widest_row(self):
        record = grid(65535, 1, 1)
        packets = list(record.packets())
        self.assertEqual(record.packets_per_row, 8192)
        self.assertEqual(len(packets), 8192)
        self.assertEqual((packets[-1].x, packets[-1].groups, packets[-1].last), (65528, 7, True))
        self.assertEqual(sum(p.groups for p in packets), 65535)


# LANE STREAM

class LaneStream(unittest.TestCase):

    def test_sustained_records_fill_every_lane(self):
        records = [grid(32, 4, 1, slot) for slot in range(12)]
        for lanes in ALL_LANES:
            with self.subTest(lanes=lanes):
                expected = -(-12 * 16 // lanes)
                cycles = list(islice(lane_cycles(records, lanes), expected + 1))
                self.assertEqual(len(cycles), expected)
                for cycle in cycles[:-1]:
                    self.assertEqual([p and p.groups for p in cycle], [8] * lanes)
                self.assertIsNone(first_difference(sent(records, lanes), stream_of(records)))

    def test_sharing_at_three_lanes(self):
        records = [grid(32, 4, 1, slot) for slot in range(3)]
        self.assertEqual(throughput(records, 3), (16, 8.0))
        cycles, rate = throughput(records, 3, share=False)
        self.assertEqual(cycles, 18)
        self.assertAlmostEqual(rate, 7.11, places=2)
        self.assertEqual(throughput(records[:1], 3, share=False)[0], 6)

    def test_mixed_records_keep_stream_order(self):
        sizes = [(1, 1, 1), (9, 1, 1), (0, 3, 3), (3, 1, 5), (17, 2, 3),
                 (8, 1, 1), (65, 3, 1), (24, 2, 2), (5, 5, 5), (1, 1, 2)]
        records = [grid(*size, slot) for slot, size in enumerate(sizes)]
        records[5].error = "group_limit"
        expected = list(stream_of(records))
        for lanes in ALL_LANES:
            for share in (True, False):
                with self.subTest(lanes=lanes, share=share):
                    self.assertIsNone(first_difference(sent(records, lanes, share), expected))

    def test_widest_row_over_lanes(self):
        records = [grid(65535, 2, 2, 0), grid(9, 1, 1, 1)]
        expected = list(stream_of(records))
        for lanes in ALL_LANES:
            with self.subTest(lanes=lanes):
                self.assertIsNone(first_difference(sent(records, lanes), expected))

    def test_tallest_grid_over_lanes(self):
        for per_row in (1, 2, 3):
            records = [grid(8 * per_row - 3, 65535, 2, 0), grid(8, 1, 1, 1)]
            expected = list(stream_of(records))
            self.assertEqual(len(expected), 2 * 65535 * per_row + 1)
            for lanes in ALL_LANES:
                with self.subTest(per_row=per_row, lanes=lanes):
                    self.assertIsNone(first_difference(sent(records, lanes), expected))


# RETIRE

class RetireOutcomes(unittest.TestCase):

    def setUp(self):
        self.model = enabled()
        self.first = launch(self.model, 16)   # slot 0, 16 groups
        self.second = launch(self.model, 8)   # slot 1, 8 groups

    def errors(self):
        return {name: value for name, value in self.model.errors.items() if value}

    def test_bad_count(self):
        for count in (0, 9, 15):
            self.model.retire([(0, 1, count)])
        self.assertEqual(self.errors(), {"count": 3})
        self.assertEqual(self.second.remaining, 8)

    def test_stray_slot(self):
        self.model.retire([(2, 7, 4)])
        self.assertEqual(self.errors(), {"stray": 1})

    def test_stray_counted_for_each_notice(self):
        self.model.retire([(0, 7, 4), (1, 7, 2), (2, 7, 8)])
        self.assertEqual(self.errors(), {"stray": 3})

    def test_count_taken_off(self):
        self.model.retire([(0, 1, 5)])
        self.model.retire([(3, 1, 3)])
        self.assertEqual(self.second.remaining, 0)
        self.assertEqual(self.errors(), {})

    def test_excess_completes_record(self):
        self.model.retire([(0, 1, 5)])
        self.model.retire([(0, 1, 4)])
        self.assertEqual(self.second.remaining, 0)
        self.assertEqual(self.errors(), {"excess": 1})

        self.model.retire([(1, 1, 1)])
        self.assertEqual(self.errors(), {"excess": 2})
        self.assertEqual(self.model.releases, [])

    def test_merged_notices_act_as_one(self):
        self.model.retire([(0, 0, 8), (1, 0, 8), (2, 1, 8), (3, 1, 1)])
        self.assertEqual(self.errors(), {"excess": 1})
        self.assertEqual([r.slot for r in self.model.releases], [0, 1])

    def test_merge_skips_bad_counts(self):
        self.model.retire([(0, 0, 8), (1, 0, 0), (2, 0, 8), (3, 0, 12)])
        self.assertEqual(self.errors(), {"count": 2})
        self.assertEqual([r.slot for r in self.model.releases], [0])

    def test_repeated_notice_becomes_stray_after_release(self):
        trace = [("retire", 10, 0, 0, 8), ("retire", 11, 0, 0, 8),
                 ("retire", 12, 0, 0, 8), ("retire", 12, 1, 1, 8)]
        self.model.run(trace)
        self.assertEqual(self.errors(), {"stray": 1})

    def test_one_notice_per_port_per_cycle(self):
        with self.assertRaises(ValueError):
            self.model.retire([(2, 0, 1), (2, 1, 1)])
        with self.assertRaises(ValueError):
            self.model.run([("retire", 5, 0, 0, 1), ("launch", 0), ("retire", 5, 1, 0, 1)])

    def test_counters_stop_at_limit(self):
        self.model.errors["stray"] = WORD_MASK - 1
        self.model.retire([(0, 9, 1), (1, 10, 1)])
        self.assertEqual(self.model.read(ERR_STRAY), (WORD_MASK, False))


# CONFIGURATION

class Configuration(unittest.TestCase):

    def test_reset_values(self):
        model = Expander()
        expected = {CONTROL: 0, SLOT_LIMIT: 256, GROUP_LIMIT_LO: 0xFFFF_FFFF,
                    GROUP_LIMIT_HI: 0xFFFF, STATUS: 1 << 16 | 1 << 17, RESET_STATUS: 0}
        for address, value in expected.items():
            self.assertEqual(model.read(address), (value, False))
        self.assertIsNone(launch(model, 8))

    def test_group_limit_takes_effect_with_high_word(self):
        model = enabled()
        self.assertFalse(model.write(GROUP_LIMIT_LO, 100))
        self.assertEqual(model.read(GROUP_LIMIT_LO), (0xFFFF_FFFF, False))
        self.assertIsNone(launch(model, 128).error)

        model.write(GROUP_LIMIT_HI, 0)
        self.assertEqual(model.read(GROUP_LIMIT_LO), (100, False))
        self.assertEqual(model.read(GROUP_LIMIT_HI), (0, False))
        self.assertIsNone(launch(model, 100).error)
        self.assertEqual(launch(model, 101).error, "group_limit")

        model.write(GROUP_LIMIT_HI, 1)
        self.assertEqual(model.group_limit, 1 << 32 | 100)
        self.assertEqual(model.read(ERR_GROUP_LIMIT), (1, False))

    def test_descriptor_error_counts_alone(self):
        model = enabled()
        model.write(GROUP_LIMIT_LO, 0)
        model.write(GROUP_LIMIT_HI, 0)
        record = launch(model, 8, reserved=0x8000)
        self.assertEqual(record.error, "descriptor")
        self.assertEqual(model.read(ERR_DESCRIPTOR), (1, False))
        self.assertEqual(model.read(ERR_GROUP_LIMIT), (0, False))
        self.assertEqual(list(record.packets()), [])
        self.assertIsNone(launch(model, 0, 5, 5).error)

    def test_slot_limit(self):
        model = enabled()
        for value in (0, 257, 0x1FF):
            self.assertTrue(model.write(SLOT_LIMIT, value))
        self.assertEqual(model.read(SLOT_LIMIT), (256, False))

        self.assertFalse(model.write(SLOT_LIMIT, 2))
        first, second = launch(model, 8), launch(model, 8)
        self.assertIsNone(launch(model, 8))
        self.assertEqual(model.read(STATUS), (2 | 1 << 17, False))

        model.retire([(0, first.slot, 8)])
        self.assertEqual(launch(model, 8).slot, 2)
        self.assertEqual(second.slot, 1)

    def test_slot_limit_upper_bits(self):
        model = enabled()
        model.write(SLOT_LIMIT, 8)
        for value in (0x0001_0010, 0x0100_0004, 0x8000_0001, WORD_MASK):
            with self.subTest(value=hex(value)):
                self.assertTrue(model.write(SLOT_LIMIT, value))
                self.assertEqual(model.read(SLOT_LIMIT), (8, False))
        self.assertFalse(model.write(SLOT_LIMIT, 256))
        self.assertEqual(model.read(SLOT_LIMIT), (256, False))

    def test_enable_and_access_errors(self):
        model = enabled()
        self.assertIsNotNone(launch(model, 8))
        model.write(CONTROL, 0)
        self.assertIsNone(launch(model, 8))
        self.assertTrue(model.write(STATUS, 1))
        self.assertTrue(model.write(ERR_COUNT, 0))
        self.assertEqual(model.read(0x018), (0, True))
        self.assertEqual(model.read(0x800), (0, True))

    def test_change_spares_records_in_flight(self):
        model = enabled()
        record = launch(model, 64)
        model.write(GROUP_LIMIT_LO, 1)
        model.write(GROUP_LIMIT_HI, 0)
        self.assertIsNone(record.error)
        self.assertEqual(record.remaining, 64)

    def test_apb_reset(self):
        model = enabled()
        model.write(SLOT_LIMIT, 3)
        model.write(GROUP_LIMIT_LO, 5)
        record = launch(model, 16)
        model.reset_apb()
        self.assertEqual(model.read(SLOT_LIMIT), (256, False))
        self.assertEqual(model.read(CONTROL), (0, False))
        self.assertIsNone(launch(model, 8))
        model.write(CONTROL, 1)
        model.write(GROUP_LIMIT_HI, 0)
        self.assertEqual(model.group_limit, 0xFFFF_FFFF)
        model.retire([(0, record.slot, 8), (1, record.slot, 8)])
        self.assertEqual(model.releases, [record])


# RELEASE

class ReleaseOrder(unittest.TestCase):

    def test_allocation_order(self):
        model = enabled()
        records = [launch(model, 8, pointer=0x100 * slot, node=slot) for slot in range(4)]
        model.retire([(0, 3, 8), (1, 1, 8)])
        self.assertEqual(model.releases, [])
        model.retire([(2, 0, 8)])
        self.assertEqual(model.releases, records[:2])
        model.retire([(3, 2, 8)])
        self.assertEqual([r.release_data for r in model.releases],
                         [slot << 48 | 0x100 * slot for slot in range(4)])

    def test_empty_and_error_records_wait_their_turn(self):
        model = enabled()
        head = launch(model, 8)
        empty = launch(model, 0, 4, 4)
        wrong = launch(model, 8, reserved=1)
        self.assertEqual(model.releases, [])
        model.retire([(0, empty.slot, 1)])
        self.assertEqual(model.errors["excess"], 1)
        model.retire([(0, head.slot, 8)])
        self.assertEqual(model.releases, [head, empty, wrong])

    def test_release_ready_holds_slots(self):
        model = enabled()
        model.write(SLOT_LIMIT, 1)
        record = launch(model, 8)
        model.set_release_ready(False)
        model.retire([(0, 0, 8)])
        self.assertIsNone(launch(model, 8))
        model.retire([(0, 0, 1)])
        self.assertEqual((model.errors["excess"], model.errors["stray"]), (1, 0))
        model.set_release_ready(True)
        self.assertEqual(model.releases, [record])
        self.assertEqual(launch(model, 8).slot, 1)

    def test_ring_wraps(self):
        model = enabled()
        slots = []
        for _ in range(300):
            record = launch(model, 1)
            slots.append(record.slot)
            model.retire([(0, record.slot, 1)])
        self.assertEqual(slots, [n % 256 for n in range(300)])


# CORE RESET

class CoreReset(unittest.TestCase):

    def test_drops_records_and_clears_counters(self):
        model = enabled()
        model.write(SLOT_LIMIT, 8)
        old = [launch(model, 16) for _ in range(3)]
        model.retire([(0, 5, 1)])
        model.reset_core()

        self.assertTrue(all(record.dropped for record in old))
        self.assertEqual(model.read(ERR_STRAY), (0, False))
        self.assertEqual(model.read(STATUS), (1 << 16 | 1 << 17, False))
        self.assertEqual(model.read(SLOT_LIMIT), (8, False))

        new = launch(model, 8)
        self.assertEqual(new.slot, 0)
        self.assertEqual(model.releases, [])

    def test_trace(self):
        model = Expander(3)
        trace = [
            ("write", CONTROL, 1),
            ("launch", descriptor(0xAAA, 1, 16, 2, 1)),
            ("launch", descriptor(0xBBB, 2, 3, 1, 1)),
            ("retire", 20, 0, 1, 3),
            ("retire", 21, 1, 0, 8),
            ("retire", 21, 2, 0, 8),
            ("retire", 22, 3, 0, 8),
            ("read", STATUS),
            ("retire", 23, 0, 0, 8),
            ("reset", "core"),
            ("launch", descriptor(0xCCC, 3, 1, 1, 1)),
        ]
        results = model.run(trace)
        self.assertEqual(results[7], (2 | 1 << 17, False))
        self.assertEqual([r.release_data for r in model.releases], [1 << 48 | 0xAAA, 2 << 48 | 0xBBB])
        self.assertEqual(results[-1].slot, 0)
        self.assertEqual(len(list(model.stream())), 4 + 1 + 1)
        self.assertEqual([sum(1 for p in cycle if p) for cycle in model.cycles()], [3, 3])


# BORROW SERVICE

def crowded_bank(order, spacing=INTAKE_SPACING, cycles=400):
    """Every slot of a bank holds 8,192 groups and asks for its borrow within
    16 cycles, four a cycle in index order, while the intake writes every
    spacing cycles. Slot 0 is then drained at the full notice rate."""
    bank = BorrowBank(order)
    for index in range(64):
        bank.load(index, 2 * LOW_PART)
    drained = 0
    for cycle in range(cycles):
        if cycle < 16:
            deltas = {4 * cycle + port: 1 for port in range(4)}
        elif drained < LOW_PART:
            deltas = {0: SLOT_RATE}
            drained += SLOT_RATE
        else:
            deltas = {}
        bank.step(deltas, intake_write=cycle % spacing == 0)
    return bank


class BorrowService(unittest.TestCase):

    def test_bound_inside_low_part(self):
        self.assertEqual(borrow_wait_bound(), 85)
        self.assertEqual(borrow_margin_cycles(), 127)
        self.assertLess(borrow_wait_bound() + BORROW_LATENCY, borrow_margin_cycles())

    def test_crowded_bank_round_robin(self):
        bank = crowded_bank(round_robin)
        self.assertEqual(sorted(bank.waits), list(range(64)))
        self.assertEqual(max(bank.waits.values()), bank.waits[0])
        self.assertLessEqual(bank.waits[0], borrow_wait_bound())
        self.assertEqual(bank.underflows, [])

    def test_order_is_not_seen(self):
        for order in (round_robin, lowest_first):
            with self.subTest(order=order.__name__):
                bank = crowded_bank(order)
                self.assertEqual(len(bank.waits), 64)
                self.assertLessEqual(max(bank.waits.values()), borrow_wait_bound())
                self.assertEqual(bank.underflows, [])

    def test_starved_bank_runs_dry(self):
        bank = crowded_bank(round_robin, spacing=1)
        self.assertEqual(bank.waits, {})
        self.assertEqual(bank.underflows[0][1], 0)


if __name__ == "__main__":
    unittest.main()
