# ---------------------------------------------------------------------------
# test_model.py: hand-computed checks of the reference model
# ---------------------------------------------------------------------------

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_vectors
import txs_model as m


def section_beats(stream, samples, sos=False, tag=0, value=lambda i: i):
    beats = []
    for index in range(samples):
        user = (stream << 2) | (tag << 4)
        if sos and index == 0:
            user |= 1
        word = value(index) & 0xFFFFFFFF
        beats.append((word, user, int(index == samples - 1)))
    return beats


# ===========================================================================
# Gain
# ===========================================================================

class GainTest(unittest.TestCase):

    def test_booth_digits_of_full_scale(self):
        self.assertEqual(m.booth_digits(0xFFFF), [-1, 0, 0, 0, 0, 0, 0, 0, 1])
        self.assertEqual(m.booth_digits(0x8000), [0, 0, 0, 0, 0, 0, 0, -2, 1])

    def test_booth_matches_product(self):
        corners = [-0x8000, -0x7FFF, -1, 0, 1, 0x7FFF]
        gains = [0, 1, 0x7FFF, 0x8000, 0x8001, 0xFFFF]
        generator = random.Random(5)
        pairs = [(x, g) for x in corners for g in gains]
        pairs += [(generator.randint(-0x8000, 0x7FFF), generator.randint(0, 0xFFFF)) for _ in range(2000)]
        for sample, gain in pairs:
            self.assertEqual(m.booth_multiply(sample, gain), sample * gain, (sample, gain))

    def test_unity_gain(self):
        for sample in (-0x8000, -1, 0, 1, 1000, 0x7FFF):
            self.assertEqual(m.apply_gain(sample, 0x8000), sample)

    def test_rounding_half_up(self):
        self.assertEqual(m.apply_gain(3, 0x4000), 2)
        self.assertEqual(m.apply_gain(-3, 0x4000), -1)
        self.assertEqual(m.apply_gain(1, 0x4000), 1)
        self.assertEqual(m.apply_gain(-1, 0x4000), 0)

    def test_saturation(self):
        self.assertEqual(m.apply_gain(0x7FFF, 0xFFFF), 0x7FFF)
        self.assertEqual(m.apply_gain(-0x8000, 0xFFFF), -0x8000)
        self.assertEqual(m.apply_gain(-0x8000, 0x8001), -0x8000)
        self.assertEqual(m.apply_gain(0x4000, 0x8000 + 0x7FFF), 0x7FFF)

    def test_bad_operands(self):
        with self.assertRaises(m.ModelError):
            m.apply_gain(0x8000, 0x8000)
        with self.assertRaises(m.ModelError):
            m.apply_gain(1, 0x10000)


# ===========================================================================
# Block floating point
# ===========================================================================

class CompressionTest(unittest.TestCase):

    def test_bits_needed(self):
        self.assertEqual([m.bits_needed(v) for v in (0, -1, 1, 255, -256, 256, -257, 0x7FFF, -0x8000)],
                         [1, 1, 2, 9, 9, 10, 10, 16, 16])

    def test_zero_prb(self):
        self.assertEqual(m.compress_prb([0] * 24), bytes(28))

    def test_nine_bit_values_pass_unshifted(self):
        values = [255, -256] + [0] * 22
        self.assertEqual(m.compress_prb(values), bytes([0x00, 0x7F, 0xC0]) + bytes(25))

    def test_exponent_one(self):
        self.assertEqual(m.compress_prb([256] + [0] * 23), bytes([0x01, 0x40]) + bytes(26))

    def test_negative_floor(self):
        self.assertEqual(m.compress_prb([-257] + [0] * 23), bytes([0x01, 0xBF, 0x80]) + bytes(25))

    def test_full_scale(self):
        prb = m.compress_prb([0x7FFF] + [0] * 22 + [-0x8000])
        self.assertEqual(prb[0], 7)
        self.assertEqual(prb[1:3], bytes([0x7F, 0x80]))
        self.assertEqual(prb[-2:], bytes([0x01, 0x00]))

    def test_last_value_position(self):
        prb = m.compress_prb([0] * 23 + [1])
        self.assertEqual(prb, bytes(27) + bytes([0x01]))

    def test_round_trip_error(self):
        generator = random.Random(7)
        for _ in range(300):
            shift = generator.randint(0, 8)
            values = [generator.randint(-0x8000, 0x7FFF) >> shift for _ in range(24)]
            exponent, restored = m.expand_prb(m.compress_prb(values))
            for value, back in zip(values, restored):
                self.assertTrue(0 <= value - back < (1 << exponent))


# ===========================================================================
# Lane
# ===========================================================================

class LaneTest(unittest.TestCase):

    def test_early_tlast_pads_prb(self):
        sections, _ = m.lane_sections(0, section_beats(0, 13, sos=True, tag=5, value=lambda i: 0x00020001))
        section = sections[0]
        self.assertEqual((section.stream, section.tag, section.prbs), (0, 5, 2))
        self.assertEqual(section.data[28:30], bytes([0x00, 0x00]))
        self.assertEqual(section.data[28 + 1:28 + 4], bytes([0x00, 0x80, 0x80]))
        self.assertEqual(len(section.words()), 2)
        self.assertEqual(section.word_prbs(), [1, 2])
        self.assertEqual(section.words()[1][24:], bytes(8))

    def test_late_tlast_closes_at_292(self):
        beats = section_beats(1, 292 * 12 + 5, sos=True, value=lambda i: 0)
        sections, counters = m.lane_sections(0, beats)
        self.assertEqual(sections[0].prbs, 292)
        self.assertEqual(len(sections[0].words()), 256)
        self.assertEqual(sections[0].word_prbs()[-1], 292)
        self.assertEqual(counters.late_tlast, 1)

    def test_drop_before_start_of_symbol(self):
        beats = section_beats(0, 12) + section_beats(0, 12, sos=True)
        sections, counters = m.lane_sections(0, beats)
        self.assertEqual(len(sections), 1)
        self.assertEqual(counters.dropped_beats, 12)

    def test_fifth_section_dropped(self):
        beats = section_beats(0, 12, sos=True)
        for stream in (1, 2, 3, 3):
            beats += section_beats(stream, 12)
        sections, counters = m.lane_sections(0, beats)
        self.assertEqual([s.stream for s in sections], [0, 1, 2, 3])
        self.assertEqual(counters.extra_sections, 1)

    def test_gain_per_stream(self):
        beats = section_beats(0, 12, sos=True, value=lambda i: 0x0100) + section_beats(1, 12, value=lambda i: 0x0100)
        sections, _ = m.lane_sections(0, beats, gains=[0x4000, 0x8000, 0x8000, 0x8000])
        self.assertEqual(m.expand_prb(sections[0].data)[1][0], 0x80)
        self.assertEqual(m.expand_prb(sections[1].data)[1][0], 0x100)

    def test_gain_change_waits_for_symbol(self):
        model = m.LaneModel(0)
        for beat in section_beats(0, 12, sos=True, value=lambda i: 0x0100):
            model.beat(*beat)
        model.commit_gains([0x4000] * 4)
        for beat in section_beats(1, 12, value=lambda i: 0x0100):
            model.beat(*beat)
        for beat in section_beats(0, 12, sos=True, tag=1, value=lambda i: 0x0100):
            model.beat(*beat)
        first = [m.expand_prb(s.data)[1][0] for s in model.sections]
        self.assertEqual(first, [0x100, 0x100, 0x80])


# ===========================================================================
# Frames
# ===========================================================================

class FrameTest(unittest.TestCase):

    def test_split_at_mtu(self):
        self.assertEqual(m.frame_chunks(100, 1500), [(0, 52, False), (52, 48, False)])
        self.assertEqual(m.frame_chunks(1, 64), [(0, 1, False)])
        self.assertEqual(m.frame_chunks(0, 1500), [])

    def test_split_at_255(self):
        self.assertEqual(m.frame_chunks(270, 9000), [(0, 255, False), (255, 15, False)])
        self.assertEqual(m.frame_chunks(256, 9000), [(0, 255, False), (255, 1, False)])

    def test_whole_carrier(self):
        self.assertEqual(m.frame_chunks(273, 9000), [(0, 273, True)])
        self.assertEqual(m.frame_chunks(273, 7661), [(0, 255, False), (255, 18, False)])
        self.assertEqual(m.frame_chunks(273, 7662), [(0, 273, True)])

    def test_header_bytes(self):
        settings = m.Settings(dst_mac=0x020000000001, src_mac=0x0A0B0C0D0E0F, vlan_tci=0x6005)
        entry = m.Entry(lane=3, stream=2, eaxc=0x1234, section_id=0xABC, start_prbu=0x3FF)
        header = m.frame_header(settings, entry, 0x5A7C3B, 9, 52, 48, False)
        expected = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x01,
                          0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F,
                          0x81, 0x00, 0x60, 0x05, 0xAE, 0xFE,
                          0x10, 0x00, 0x05, 0x4E, 0x12, 0x34,
                          0x09, 0x80, 0x10, 0x5A, 0x7C, 0x3B,
                          0xAB, 0xC0, 0x33, 0x30, 0x91, 0x00])
        self.assertEqual(header, expected)

    def test_whole_carrier_header(self):
        entry = m.Entry(0, 0, 1, 1, 0)
        header = m.frame_header(m.Settings(), entry, 0, 0, 0, 273, True)
        self.assertEqual(header[20:22], (14 + 28 * 273).to_bytes(2, "big"))
        self.assertEqual(header[33], 0)

    def test_egress_beats(self):
        frame = bytes(range(256)) * 5 + bytes(212)
        beats = m.egress_beats(frame[:1492])
        self.assertEqual(len(beats), 24)
        self.assertEqual([b[0] for b in beats], [0] * 23 + [1])
        self.assertEqual(beats[0][1], (1 << 64) - 1)
        self.assertEqual(beats[-1][1], 0xFFFFF)
        self.assertEqual(beats[0][2] & 0xFF, 0)
        self.assertEqual((beats[0][2] >> 8) & 0xFF, 1)
        self.assertEqual(m.frames_from_beats(beats), [frame[:1492]])

    def test_exact_multiple_of_64(self):
        beats = m.egress_beats(bytes(128))
        self.assertEqual([(b[0], b[1]) for b in beats], [(0, (1 << 64) - 1), (1, (1 << 64) - 1)])


# ===========================================================================
# Configuration
# ===========================================================================

class ConfigTest(unittest.TestCase):

    def test_write_then_commit(self):
        config = m.ConfigModel()
        answer = config.request(m.write_request(7, m.ADDR_MTU, [9000]))
        self.assertEqual(answer, [m.request_header(m.OP_WRITE, 7, 1, m.ADDR_MTU, m.STATUS_OK)])
        self.assertEqual(config.request(m.read_request(8, m.ADDR_MTU, 1))[1], 9000)
        self.assertEqual(config.active.mtu, 1500)
        config.request(m.commit_request(9))
        self.assertEqual(config.active.mtu, 9000)
        self.assertEqual(config.request(m.read_request(10, m.ADDR_STATUS, 1))[1], 2)

    def test_lane_major_page_refused(self):
        config = m.ConfigModel()
        page = [m.Entry(0, 0, 1, 1, 0).encode(), m.Entry(0, 1, 2, 2, 0).encode(), m.Entry(1, 0, 3, 3, 0).encode()]
        config.request(m.write_request(1, m.ADDR_SCHEDULE, page))
        answer = config.request(m.commit_request(2))
        self.assertEqual((answer[0] >> 32) & 0xFF, m.STATUS_REFUSED)
        self.assertEqual(config.active.schedule(), {})

    def test_fill_order_page_accepted(self):
        page = [m.Entry(0, 0, 1, 1, 0).encode(), m.Entry(1, 0, 3, 3, 0).encode(), m.Entry(0, 1, 2, 2, 0).encode()]
        self.assertTrue(m.page_in_fill_order(page + [0]))
        self.assertFalse(m.page_in_fill_order([page[0], page[0]]))

    def test_bad_requests(self):
        config = m.ConfigModel()
        for request in (m.write_request(1, m.ADDR_STATUS, [1]),
                        m.write_request(1, 0x001F, [1, 2]),
                        [m.request_header(m.OP_WRITE, 1, 2, 0)] + [1],
                        [m.request_header(0x07, 1, 0, 0)]):
            self.assertEqual((config.request(request)[0] >> 32) & 0xFF, m.STATUS_BAD)
        self.assertEqual(config.inactive.gains[0x1F], m.DEFAULT_GAIN)


# ===========================================================================
# Sequencer walk
# ===========================================================================

class WalkTest(unittest.TestCase):

    def settings(self, positions):
        page = [m.Entry(p % 8, p // 8, 0x100 + p, p, 0).encode() for p in sorted(positions)]
        return m.Settings(page=page + [0] * (64 - len(page)))

    def test_missing_stream_skipped(self):
        beats = section_beats(0, 12, sos=True, tag=3) + section_beats(2, 12) + section_beats(3, 12)
        frames, counters = m.run(self.settings(range(32)), [beats] + [[]] * 7, [0x000003])
        self.assertEqual([f.position for f in frames], [0, 16, 24])
        self.assertEqual(counters.skipped, 1)

    def test_stale_section_released(self):
        beats = section_beats(0, 12, sos=True, tag=2) + section_beats(0, 12, sos=True, tag=3)
        frames, counters = m.run(self.settings([0]), [beats] + [[]] * 7, [0x000003])
        self.assertEqual(len(frames), 1)
        self.assertEqual(frames[0].data[29], 0x03)
        self.assertEqual(counters.stale, 1)

    def test_later_section_kept(self):
        beats = section_beats(0, 12, sos=True, tag=4)
        frames, counters = m.run(self.settings([0]), [beats] + [[]] * 7, [0x000003, 0x000004])
        self.assertEqual([f.sym_num for f in frames], [0x000004])
        self.assertEqual(counters.skipped, 2)

    def test_blocked_lane_freed(self):
        beats = (section_beats(0, 12, sos=True, tag=1) + section_beats(1, 12) + section_beats(3, 12)
                 + section_beats(0, 12, sos=True, tag=2))
        frames, counters = m.run(self.settings([0]), [beats] + [[]] * 7, [0x000002], offline=range(1, 8))
        self.assertEqual([(f.position, f.sym_num) for f in frames], [(0, 0x000002)])
        self.assertEqual(counters.overdue, 3)
        self.assertEqual(counters.stale, 3)

    def test_unscheduled_released_unread(self):
        beats = section_beats(0, 12, sos=True, tag=0) + section_beats(1, 12)
        frames, counters = m.run(self.settings([8]), [beats] + [[]] * 7, [0])
        self.assertEqual([f.position for f in frames], [8])
        self.assertEqual(counters.unread, 1)

    def test_sequence_numbers_per_position(self):
        beats = section_beats(0, 12 * 60, sos=True, tag=0) + section_beats(0, 12, sos=True, tag=1)
        frames, _ = m.run(self.settings([0]), [beats] + [[]] * 7, [0, 1])
        self.assertEqual([f.data[24] for f in frames], [0, 1, 2])
        self.assertEqual([f.data[33] for f in frames], [52, 8, 1])

    def test_offline_lane_skipped(self):
        beats = section_beats(0, 12, sos=True, tag=0)
        frames, counters = m.run(self.settings(range(32)), [beats] * 8, [0], offline=[5])
        self.assertEqual([f.position for f in frames], [0, 1, 2, 3, 4, 6, 7])


# ===========================================================================
# Vector cases
# ===========================================================================

class VectorTest(unittest.TestCase):

    def frames(self, case):
        config = m.ConfigModel()
        gen_vectors.configuration(case, config)
        offline = [lane for lane in range(m.LANES) if not case.lanes[lane]]
        return m.run(config.active, case.lanes, [line & 0xFFFFFF for line in case.strobes], offline)

    def test_jumbo_frames(self):
        frames, counters = self.frames(gen_vectors.case_jumbo())
        lengths = [(f.position, len(f.data), f.data[33]) for f in frames]
        self.assertEqual(lengths, [(0, 36 + 28 * 273, 0), (1, 36 + 28 * 255, 255), (1, 36 + 28 * 15, 15),
                                   (2, 36 + 28 * 255, 255), (2, 36 + 28, 1), (3, 36 + 28, 1),
                                   (9, 36 + 56, 2), (11, 36 + 28 * 273, 0)])
        self.assertEqual(counters.overdue, 0)

    def test_gaps_counts(self):
        frames, counters = self.frames(gen_vectors.case_gaps())
        self.assertEqual(len(frames), 114)
        self.assertEqual((counters.overdue, counters.stale, counters.skipped), (0, 4, 13))

    def test_egress_round_trip(self):
        frames, _ = self.frames(gen_vectors.case_gaps())
        beats = [beat for frame in frames for beat in m.egress_beats(frame.data)]
        self.assertEqual(m.frames_from_beats(beats), [frame.data for frame in frames])
        self.assertTrue(all(len(f.data) <= 256 + 18 for f in frames))


if __name__ == "__main__":
    unittest.main()
