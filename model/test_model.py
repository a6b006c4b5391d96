"""Self-checks of the reference model."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tdi_model as m  # noqa: E402


def receive(config, transmitter, words, start_time=0, start_half=0, carrier=0):
    """Feed words of a transmitter into one enabled carrier and return the receiver."""
    receiver = m.SliceReceiver(carrier >> 2)
    local = receiver.carriers[carrier & 3]
    local.configure(config)
    transmitter.start_at(start_time, start_half)
    for _ in range(2 * words):
        data, tag = transmitter.next_beat()
        receiver.beat(data, tag, 0)
    return receiver, local


def expected_word(transmitter, word):
    return m.pack_values([m.expand(m.compand(v)) for v in transmitter.word_values(word)])


class Compander(unittest.TestCase):

    def test_table_points(self):
        # (value, code) pairs typed from the format definition
        points = [(0, 0x0), (1, 0x1), (2, 0x2), (3, 0x2), (4, 0x3), (5, 0x3), (6, 0x4), (8, 0x4),
                  (9, 0x5), (12, 0x5), (13, 0x6), (19, 0x6), (20, 0x7), (31, 0x7),
                  (-1, 0x9), (-3, 0xA), (-4, 0xB), (-8, 0xC), (-9, 0xD), (-19, 0xE), (-20, 0xF), (-32, 0xF)]
        for value, code in points:
            self.assertEqual(m.compand(value), code, f"compand({value})")

    def test_expander(self):
        self.assertEqual([m.expand(c) for c in range(8)], [0, 1, 2, 4, 7, 10, 16, 24])
        self.assertEqual([m.expand(c) for c in range(8, 16)], [0, -1, -2, -4, -7, -10, -16, -24])

    def test_round_trip_keeps_sign(self):
        for value in range(-32, 32):
            out = m.expand(m.compand(value))
            self.assertEqual((out > 0) - (out < 0), (value > 0) - (value < 0), f"value {value}")


class Geometry(unittest.TestCase):

    def test_spare_and_window(self):
        self.assertEqual(m.CarrierConfig(0, 1, 0, 0).columns, 18)
        self.assertEqual(m.CarrierConfig(3, 8, 0, 0).region_words, 472)
        self.assertEqual(m.CarrierConfig(5, 2, 0, 0).region_words, 2048)
        self.assertEqual(m.CarrierConfig(1, 16, 0, 0).spare, 8)

    def test_bank_rotation(self):
        """A column's words sit in consecutive banks and consecutive writes use different banks."""
        for log_branches in range(6):
            for delay in (1, 2, 3, 8, 16):
                config = m.CarrierConfig(log_branches, delay, 0, 5)
                if config.abase + config.region_words > m.SLICE_WORDS:
                    continue
                banks = []
                for word_time in range(3 * config.region_words):
                    column, row = m.write_column(config, word_time)
                    address, bank, line = m.slice_address(config, column * config.branches + row)
                    self.assertLess(address, m.SLICE_WORDS)
                    banks.append(bank)
                for previous, current in zip(banks, banks[1:]):
                    self.assertNotEqual(previous, current, f"L={log_branches} D={delay}")

    def test_refusals(self):
        taken = [m.CarrierConfig(3, 8, 0, 0)]
        self.assertIsNone(m.config_refused(m.CarrierConfig(2, 16, 8, 472), taken))
        self.assertIsNotNone(m.config_refused(m.CarrierConfig(2, 16, 8, 471), taken))
        self.assertIsNotNone(m.config_refused(m.CarrierConfig(2, 16, 7, 472), taken))
        self.assertIsNotNone(m.config_refused(m.CarrierConfig(6, 1, 8, 600), taken))
        self.assertIsNotNone(m.config_refused(m.CarrierConfig(2, 0, 8, 600), taken))
        self.assertIsNotNone(m.config_refused(m.CarrierConfig(2, 17, 8, 600), taken))
        self.assertIsNotNone(m.config_refused(m.CarrierConfig(2, 4, 30, 600), taken))
        self.assertIsNone(m.config_refused(m.CarrierConfig(2, 4, 28, 2048 - 68), taken))
        self.assertIsNotNone(m.config_refused(m.CarrierConfig(2, 4, 28, 2048 - 67), taken))


class Interleaver(unittest.TestCase):

    def test_b8_d8_round_trip(self):
        config = m.CarrierConfig(3, 8, 0, 0)
        frames = [(0, 2, 21, True), (1013, 1, 22, True)]
        transmitter = m.Transmitter(0, 3, 8, 7, frames)
        _, carrier = receive(config, transmitter, 1600)
        entries = carrier.entries
        self.assertEqual(entries[0].index, 448)
        self.assertEqual(entries[0].tag, m.egress_tag(0, 1, 2, 21, 0))
        self.assertEqual(entries[1012].tag, m.egress_tag(0, 0, 2, 21, 1))
        self.assertEqual(entries[1013].tag, m.egress_tag(0, 1, 1, 22, 0))
        for position, entry in enumerate(entries):
            self.assertEqual(entry.data, expected_word(transmitter, position), f"word {position}")
        self.assertEqual(len(entries), (1600 // 8) * 8 - 448)

    def test_b1(self):
        config = m.CarrierConfig(0, 1, 0, 0)
        frames = [(3, 2, 9, True), (3 + 1013, 2, 10, True)]
        transmitter = m.Transmitter(1, 0, 1, 8, frames)
        _, carrier = receive(config, transmitter, 1100, carrier=1)
        entries = carrier.entries
        self.assertEqual(entries[0].index, 3)
        self.assertEqual(len(entries), 1100 - 3)
        for position, entry in enumerate(entries):
            self.assertEqual(entry.data, expected_word(transmitter, 3 + position))
        self.assertEqual(entries[1012].tag & (1 << 14), 1 << 14)
        self.assertEqual(entries[1013].tag & (1 << 4), 1 << 4)

    def test_short_frame_padding(self):
        config = m.CarrierConfig(2, 3, 0, 0)
        frames = [(5, 2, 1, True)]
        transmitter = m.Transmitter(2, 2, 3, 9, frames)
        _, carrier = receive(config, transmitter, 1100, carrier=2)
        last = carrier.entries[-1]
        self.assertEqual(len(carrier.entries), 1013)
        self.assertTrue(last.tag >> 14 & 1)
        self.assertEqual(m.unpack_values(last.data, 16)[8:], [0] * 8)
        self.assertNotEqual(m.unpack_values(carrier.entries[-2].data, 16)[8:], [0] * 8)
        # the padded half word arrives on its branch, bitrev(j)*D columns after its entry time
        t_last = 5 + 1012
        column, row = m.write_column(config, t_last + m.bit_reverse(t_last % 4, 2) * 3 * 4)
        self.assertEqual(column * 4 + row, last.index)

    def test_alignment_drops_until_mark(self):
        config = m.CarrierConfig(3, 2, 0, 0)
        transmitter = m.Transmitter(0, 3, 2, 11, [(24, 2, 3, True)])
        _, carrier = receive(config, transmitter, 400, start_time=5, start_half=1)
        self.assertEqual(carrier.drops, 1 + 2 * 2)
        self.assertEqual(carrier.entries[0].data, expected_word(transmitter, 24))
        self.assertEqual(carrier.entries[0].index, 24 - 8 + 7 * 2 * 8)

    def test_misplaced_mark_restarts(self):
        config = m.CarrierConfig(2, 2, 0, 0)
        frames = [(4, 2, 3, True), (80, 2, 4, True)]
        transmitter = m.Transmitter(0, 2, 2, 12, frames)
        receiver = m.SliceReceiver(0)
        carrier = receiver.carriers[0]
        carrier.configure(config)
        transmitter.start_at(0)
        for number in range(2 * 120):
            data, tag = transmitter.next_beat()
            if number == 2 * 50 + 1:
                continue
            receiver.beat(data, tag, 0)
        self.assertEqual(carrier.marks, 1)
        epochs = sorted({e.epoch for e in carrier.entries})
        self.assertEqual(len(epochs), 2)
        first = [e for e in carrier.entries if e.epoch == epochs[0]]
        second = [e for e in carrier.entries if e.epoch == epochs[1]]
        self.assertFalse(first[-1].tag >> 14 & 1)
        self.assertEqual(second[0].tag & 0x1F, 0x10)
        # after the restart, the receiver's word 0 is transmitter word 52
        self.assertEqual(second[0].data, expected_word(transmitter, 80))
        self.assertEqual(second[0].index, 80 - 52 + 3 * 2 * 4)

    def test_enable_clears_counters(self):
        config = m.CarrierConfig(3, 2, 0, 0)
        carrier = m.CarrierReceiver(0)
        carrier.configure(config)
        carrier.marks = 3
        carrier.drops = 40
        carrier.configure(m.CarrierConfig(3, 2, 0, 0))
        self.assertEqual((carrier.marks, carrier.drops), (0, 0))
        carrier.marks = 2
        carrier.configure(m.CarrierConfig(3, 2, 0, 0, enable=0))
        self.assertEqual(carrier.status() >> 8 & 0xFF, 2)

    def test_sof_ring_limit(self):
        config = m.CarrierConfig(3, 8, 0, 0)
        frames = [(2, 2, 1, True)] + [(60 + i, 0, 2, True) for i in range(70)]
        transmitter = m.Transmitter(0, 3, 8, 13, frames)
        _, carrier = receive(config, transmitter, 600)
        self.assertEqual(carrier.sof_drops, 70 - 64)


if __name__ == "__main__":
    unittest.main()
