# ==============================================================================
#  test_model.py  hand-worked checks of the reference model
# ==============================================================================

import random
import unittest

from model.msp_model import (
    CHECK_CROSSING, CHECK_HEADER, CHECK_MARKER, CHECK_TRAILER, DECERR,
    NULL_WORD, OKAY, PHASE_MOVED, REG_COEF_S1, REG_COEF_S2, REG_COEF_S3,
    REG_CTRL, REG_ERR_CNT1, REG_ETA_WIN, REG_ID, REG_LINK_ERR, REG_LINK_MASK,
    REG_QUAL_MIN, REG_SEED_EN_S1_LO, REG_STATUS, SLVERR, Candidate, Msp,
    SeedSel, Segment, Sort, TrackUnit, momentum_index, muon_word,
    shares_segment, rank_key)

# ------------------------------------------------------------------------------
#  Frame encoding
# ------------------------------------------------------------------------------

GROUP0     = 0x2000
BROADCAST  = 0xE000
LINK_DEAD  = (0, 0)


def header(station, count, crossing, code=0xC, reserved=0):
    return code << 28 | (station - 1) << 26 | count << 23 | reserved << 12 | crossing


def trailer(station, crossing, code=0xE, reserved=0):
    return code << 28 | (station - 1) << 26 | reserved << 12 | crossing


def segment(quality, eta, bend, phi, valid=1):
    return valid << 31 | quality << 27 | eta << 20 | (bend & 0xFF) << 12 | phi


def frame(station, crossing, segments=(), **fields):
    words = [header(station, len(segments), crossing)] + list(segments)
    words += [0] * (7 - len(words)) + [trailer(station, crossing)]
    for name, value in fields.items():
        number = {"header": 0, "trailer": 7}[name]
        words[number] = value
    return [words[2 * beat] | words[2 * beat + 1] << 32 for beat in range(4)]


class Lines:
    """Pin values per cycle, built frame by frame."""

    def __init__(self, length):
        self.cycles = [[LINK_DEAD] * 4 for _ in range(length)]

    def put(self, link, start, beats, markers=(1, 0, 0, 0)):
        for beat, data in enumerate(beats):
            if start + beat < len(self.cycles):
                self.cycles[start + beat][link - 1] = (markers[beat], data)

    def put_crossing(self, start, crossing, link_segments=None):
        link_segments = link_segments or {}
        for link in range(1, 5):
            self.put(link, start, frame(link, crossing, link_segments.get(link, ())))


def running_block(initial_phase=0, tables=()):
    block = Msp(initial_phase=initial_phase)
    for address, data in tables:
        assert block.csr.write(address, data) == OKAY
    assert block.csr.write(REG_CTRL, 0x100) == OKAY
    assert block.csr.write(REG_CTRL, 0x1) == OKAY
    return block


def entry(pt, charge, quality):
    return pt << 7 | charge << 6 | quality << 2


def window(hw0, hw1, hw2, eta_sel=0, need3=0):
    return need3 << 31 | eta_sel << 30 | hw2 << 20 | hw1 << 10 | hw0


def clear_tables(base):
    return [(base | table << 10 | word << 2, 0) for table in range(5) for word in range(256)]


# ------------------------------------------------------------------------------
#  Muon words and sort
# ------------------------------------------------------------------------------

def candidate(unit, quality, pt, segments, charge=0, phi=0, eta=0):
    return Candidate(unit, pt=pt, charge=charge, quality=quality, valid=quality > 0,
                     phi=phi, eta=eta, segments=segments, track=True)


class TestMuonWord(unittest.TestCase):

    def test_fields_and_parity(self):
        # 0x1A5 << 23 | 1 << 22 | 0xC << 18 | 0x2B3 << 8 | 0x55 << 1 = 0xD2F2B3AA, 18 ones
        word = muon_word(candidate(0, 0xC, 0x1A5, {}, charge=1, phi=0x2B3, eta=0x55))
        self.assertEqual(word, 0xD2F2B3AB)

    def test_parity_clear_when_already_odd(self):
        self.assertEqual(muon_word(candidate(0, 0, 1, {})), 0x00800000)

    def test_null_word(self):
        self.assertEqual(muon_word(None), NULL_WORD)
        self.assertEqual(NULL_WORD, 0x00000001)


class TestSort(unittest.TestCase):

    def test_removed_candidate_removes_nothing(self):
        # A removes B (station 1 segment 0); C shares only with B, so C is sent
        a = candidate(0, 12, 200, {1: 0, 2: 0, 3: 0}, phi=0xFA, eta=0x32)
        b = candidate(1, 10, 150, {1: 0, 2: 1, 3: 1}, phi=0xFA, eta=0x32)
        c = candidate(2, 8, 100, {1: 1, 2: 1, 3: 1}, charge=1, phi=0xFE, eta=0x32)
        self.assertEqual(Sort().words([c, b, a]),
                         [0x6430FA65, 0x3260FE64, NULL_WORD, NULL_WORD])

    def test_rank_key(self):
        candidates = [candidate(5, 9, 100, {1: 0}), candidate(2, 9, 100, {1: 1}),
                      candidate(7, 9, 101, {1: 2}), candidate(0, 8, 500, {1: 3}),
                      candidate(1, 7, 511, {1: 4})]
        sent = Sort().select(candidates)
        self.assertEqual([item.unit for item in sent], [7, 2, 5, 0])

    def test_quality_zero_is_not_sent(self):
        self.assertEqual(Sort().words([candidate(0, 0, 300, {1: 0})]), [NULL_WORD] * 4)


def release_words(candidates):
    """The sort of release 1.0, which knows no QUAL_MIN."""
    remaining = [item for item in candidates if item.valid]
    sent = []
    while len(sent) < 4:
        if not remaining:
            sent.append(None)
            continue
        best = max(remaining, key=rank_key)
        sent.append(best)
        remaining = [item for item in remaining if item is not best and not shares_segment(item, best)]
    return [muon_word(item) for item in sent]


class TestQualMinFilter(unittest.TestCase):

    def abc(self):
        a = candidate(0, 12, 200, {1: 0, 2: 0, 3: 0}, phi=0xFA, eta=0x32)
        b = candidate(1, 10, 150, {1: 0, 2: 1, 3: 1}, phi=0xFA, eta=0x32)
        c = candidate(2, 8, 100, {1: 1, 2: 1, 3: 1}, charge=1, phi=0xFE, eta=0x32)
        return [c, b, a]

    def test_limits(self):
        # A 12 removes B 10, and C 8 shares only with the removed B
        expected = {0: [0x6430FA65, 0x3260FE64, NULL_WORD, NULL_WORD],
                    1: [0x6430FA65, 0x3260FE64, NULL_WORD, NULL_WORD],
                    8: [0x6430FA65, 0x3260FE64, NULL_WORD, NULL_WORD],
                    9: [0x6430FA65, NULL_WORD, NULL_WORD, NULL_WORD],
                    12: [0x6430FA65, NULL_WORD, NULL_WORD, NULL_WORD],
                    13: [NULL_WORD] * 4, 15: [NULL_WORD] * 4}
        for qual_min, words in expected.items():
            self.assertEqual(Sort().words(self.abc(), qual_min), words, qual_min)

    def test_filtered_candidate_removes_nothing(self):
        # X (quality 7) shares station 1 segment 0 with Y (6), which it removes
        # at QUAL_MIN 0. At 8, X takes no part in the rounds, but Y, ranked
        # below X, has the lower quality and is filtered as well.
        z = candidate(4, 12, 90, {1: 5, 2: 5})
        x = candidate(2, 7, 80, {1: 0, 2: 1})
        y = candidate(3, 6, 300, {1: 0, 2: 2})
        sort = Sort()
        self.assertEqual([item and item.unit for item in sort.select([z, x, y], 0)], [4, 2, None, None])
        self.assertEqual(sort.removed, [[], [y]])
        self.assertEqual([item and item.unit for item in sort.select([z, x, y], 7)], [4, 2, None, None])
        self.assertEqual([item and item.unit for item in sort.select([z, x, y], 8)], [4, None, None, None])
        self.assertEqual(sort.below, [x, y])
        self.assertEqual(sort.removed, [[]])

    def test_random_sets_against_release(self):
        # QUAL_MIN 0 and 1 give the release words. A higher limit gives the
        # same words with those below it replaced by null words, because every
        # candidate below the limit ranks below every candidate at or above it.
        rng = random.Random(7)
        for _ in range(400):
            candidates = [candidate(unit, rng.randint(0, 15), rng.randint(0, 511),
                                    {station: rng.randint(0, 2) for station in rng.sample(range(1, 5), 3)},
                                    charge=rng.randint(0, 1), phi=rng.randint(0, 1023), eta=rng.randint(0, 127))
                          for unit in range(rng.randint(0, 12))]
            release = release_words(candidates)
            self.assertEqual(Sort().words(candidates, 0), release)
            self.assertEqual(Sort().words(candidates, 1), release)
            for qual_min in range(2, 16):
                kept = [word for word in release if word != NULL_WORD and word >> 18 & 0xF >= qual_min]
                self.assertEqual(Sort().words(candidates, qual_min), kept + [NULL_WORD] * (4 - len(kept)))


# ------------------------------------------------------------------------------
#  Seed selection
# ------------------------------------------------------------------------------

def station_segments(station, specs):
    result = [None] * 6
    for index, (quality, eta, bend) in specs.items():
        result[index] = Segment(station, index, quality, eta, bend, 100 * index)
    return result


class TestSeedSel(unittest.TestCase):

    def setUp(self):
        self.stations = {
            1: station_segments(1, {index: (15 - index, 0, 0) for index in range(6)}),
            2: station_segments(2, {index: (15 - index, 0, 32 if index == 2 else 0)
                                    for index in range(6)}),
            3: station_segments(3, {0: (9, 0, 0), 1: (9, 0, 0)}),
            4: station_segments(4, {0: (15, 0, 0)}),
        }

    def test_rank_quality_station_index(self):
        seeds = SeedSel(12).select(self.stations, [(1 << 64) - 1] * 3)
        expected = [(1, 0), (2, 0), (1, 1), (2, 1), (1, 2), (2, 2),
                    (1, 3), (2, 3), (1, 4), (2, 4), (1, 5), (2, 5)]
        self.assertEqual([(seed.station, seed.index) for seed in seeds], expected)

    def test_disabled_bin_removed_before_ranking(self):
        # segment (2, 2) has bend 32, so bin {1, 0} = 8 of station 2
        enable = [(1 << 64) - 1, ((1 << 64) - 1) & ~(1 << 8), (1 << 64) - 1]
        seeds = SeedSel(12).select(self.stations, enable)
        expected = [(1, 0), (2, 0), (1, 1), (2, 1), (1, 2), (1, 3),
                    (2, 3), (1, 4), (2, 4), (1, 5), (2, 5), (3, 0)]
        self.assertEqual([(seed.station, seed.index) for seed in seeds], expected)

    def test_fewer_candidates_than_units(self):
        stations = {1: station_segments(1, {3: (4, 0, 0)}), 2: [None] * 6,
                    3: station_segments(3, {1: (4, 0, 0), 0: (5, 0, 0)}), 4: [None] * 6}
        seeds = SeedSel(8).select(stations, [(1 << 64) - 1] * 3)
        self.assertEqual([(seed.station, seed.index) for seed in seeds[:3]],
                         [(3, 0), (1, 3), (3, 1)])
        self.assertEqual(seeds[3:], [None] * 5)


# ------------------------------------------------------------------------------
#  Track unit
# ------------------------------------------------------------------------------

class TestTrackUnit(unittest.TestCase):

    def block(self, coefficients, eta_win, windows, momentum):
        block = Msp()
        for address, data in clear_tables(BROADCAST):
            block.csr.write(address, data)
        for address, data in windows.items():
            block.csr.write(GROUP0 | address << 2, data)
        for (table, address), data in momentum.items():
            block.csr.write(GROUP0 | table << 10 | address << 2, data)
        for number, value in enumerate(coefficients):
            block.csr.write(REG_COEF_S1 + 4 * number, value)
        block.csr.write(REG_ETA_WIN, eta_win)
        return block

    def test_arithmetic_shift_and_signed_coefficient(self):
        # seed station 2, bend -3: c(2,1) = 5 gives -15 >>> 4 = -1, c(2,3) = -5 gives 0
        # window address {1, 7, 4} = 124, all half-widths 0, so only exact phi matches
        block = self.block([0, 0x00FB05, 0], 0x0000, {124: window(0, 0, 0)},
                           {(1, 0): 0x2ADF})
        stations = {1: [Segment(1, 0, 5, 64, 0, 100), Segment(1, 1, 5, 64, 0, 99)] + [None] * 4,
                    2: [None] * 6,
                    3: [Segment(3, 0, 5, 64, 0, 100)] + [None] * 5,
                    4: [Segment(4, 0, 5, 64, 0, 101)] + [None] * 5}
        seed = Segment(2, 4, 9, 64, -3, 100)
        result = TrackUnit(0).run(seed, stations, block.groups[0], block.csr)
        self.assertEqual(result.predictions, {1: 99, 3: 100, 4: 100})
        self.assertEqual(result.segments, {2: 4, 1: 1, 3: 0})
        self.assertEqual(result.patterns, [0])
        self.assertEqual((result.valid, result.pt, result.charge, result.quality), (True, 0x55, 1, 7))
        self.assertEqual((result.phi, result.eta), (25, 64))

    def four_station_case(self, need3=1, station4=True):
        # seed station 1 at phi 500, all coefficients 0, so every prediction is 500
        windows = {0: window(10, 10, 10, eta_sel=1, need3=need3)}
        momentum = {(1, 7): 0x05180000, (2, 7): 0x96240000,
                    (3, 240): 0x00000A10, (4, 240): 0x0000C864}
        block = self.block([0, 0, 0], 0x0300, windows, momentum)
        stations = {
            1: [None] * 6,
            2: [Segment(2, 0, 3, 10, 0, 505), Segment(2, 1, 3, 12, 0, 495),
                Segment(2, 2, 3, 14, 0, 501)] + [None] * 3,
            3: [Segment(3, 0, 3, 10, 0, 511), Segment(3, 1, 3, 10, 0, 490)] + [None] * 4,
            4: [None] * 3 + [Segment(4, 3, 3, 13, 0, 503) if station4 else None] + [None] * 2,
        }
        seed = Segment(1, 5, 9, 10, 0, 500)
        return TrackUnit(0).run(seed, stations, block.groups[0], block.csr)

    def test_best_match_tie_and_eta_select(self):
        result = self.four_station_case()
        self.assertEqual(result.segments, {1: 5, 2: 0, 3: 1, 4: 3})
        self.assertTrue(result.track)

    def test_need3(self):
        self.assertFalse(self.four_station_case(station4=False).track)
        self.assertTrue(self.four_station_case(need3=0, station4=False).track)

    def test_four_tables_read_lower_pattern_on_tie(self):
        # indices: p0 15, p1 15, p2 480, p3 480; qualities 6, 9, 4, 9
        result = self.four_station_case()
        self.assertEqual(result.patterns, [0, 1, 2, 3])
        self.assertEqual((result.pattern, result.pt, result.charge, result.quality), (1, 300, 0, 9))
        self.assertEqual(Sort().words([result]), [0x96247D15] + [NULL_WORD] * 3)

    def test_quality_zero_makes_no_candidate(self):
        block = self.block([0, 0, 0], 0x0000, {0: window(0, 0, 0)}, {(1, 0): entry(400, 1, 0)})
        stations = {1: [None] * 6, 4: [None] * 6,
                    2: [Segment(2, 0, 1, 0, 0, 8)] + [None] * 5,
                    3: [Segment(3, 0, 1, 0, 0, 8)] + [None] * 5}
        result = TrackUnit(0).run(Segment(1, 0, 1, 0, 0, 8), stations, block.groups[0], block.csr)
        self.assertTrue(result.track)
        self.assertFalse(result.valid)


class TestMomentumIndex(unittest.TestCase):

    def test_saturation_and_floor(self):
        self.assertEqual(momentum_index(200, -300), 0x0F8)
        self.assertEqual(momentum_index(-200, 300), 0x107)
        self.assertEqual(momentum_index(-1, 15), 0x1F0)
        self.assertEqual(momentum_index(7, -1), 0x00F)
        self.assertEqual(momentum_index(127, -128), 0x0F8)


# ------------------------------------------------------------------------------
#  Link receivers
# ------------------------------------------------------------------------------

class TestLinkChecks(unittest.TestCase):

    def test_check_order_and_reference(self):
        lines = Lines(16)
        lines.put_crossing(0, 0x100)
        # link 1 bad header and trailer, link 2 extra marker, link 4 other crossing
        lines.put(1, 4, frame(1, 0x101, header=header(1, 0, 0x101, code=0xD),
                              trailer=trailer(1, 0x101, code=0xA)))
        lines.put(2, 4, frame(2, 0x101), markers=(1, 0, 1, 0))
        lines.put(3, 4, frame(3, 0x101))
        lines.put(4, 4, frame(4, 0x102))
        # link 1 dead, link 2 header count 7, link 3 trailer reserved bit
        lines.put(2, 8, frame(2, 0x102, header=header(2, 7, 0x102)))
        lines.put(3, 8, frame(3, 0x102, trailer=trailer(3, 0x102, reserved=0x20)))
        lines.put(4, 8, frame(4, 0x102))
        # link 2 trailer crossing differs, link 3 header station field
        lines.put(1, 12, frame(1, 0x103))
        lines.put(2, 12, frame(2, 0x103, trailer=trailer(2, 0x104)))
        lines.put(3, 12, frame(3, 0x103, header=header(2, 0, 0x103)))
        lines.put(4, 12, frame(4, 0x103, header=header(4, 0, 0x103, reserved=1)))
        block = running_block()
        block.run(lines.cycles)

        causes = [crossing.causes for crossing in block.accepted]
        self.assertEqual(causes, [0,
                                  1 << CHECK_HEADER | 1 << 4 + CHECK_MARKER | 1 << 12 + CHECK_CROSSING,
                                  1 << CHECK_MARKER | 1 << 4 + CHECK_HEADER | 1 << 8 + CHECK_TRAILER,
                                  1 << 4 + CHECK_TRAILER | 1 << 8 + CHECK_HEADER | 1 << 12 + CHECK_HEADER])
        self.assertEqual(block.csr.err_cnt, [2, 3, 2, 2])
        self.assertEqual(block.csr.read(REG_LINK_ERR), (OKAY, 0xA673))

    def test_reference_is_lowest_passing_link(self):
        lines = Lines(8)
        lines.put_crossing(0, 0x7FF)
        lines.put(1, 4, frame(1, 0x800), markers=(0, 0, 0, 0))
        lines.put(2, 4, frame(2, 0x805))
        lines.put(3, 4, frame(3, 0x800))
        lines.put(4, 4, frame(4, 0x805))
        block = running_block()
        block.run(lines.cycles)
        self.assertEqual(block.accepted[1].causes, 1 << CHECK_MARKER | 1 << 8 + CHECK_CROSSING)

    def test_masked_link_neither_checked_nor_counted(self):
        lines = Lines(8)
        lines.put_crossing(0, 0x010)
        lines.put_crossing(4, 0x011)
        lines.put(1, 4, frame(1, 0x011, header=0))
        lines.put(3, 4, frame(3, 0x012))
        block = running_block()
        block.csr.write(REG_LINK_MASK, 0x1)
        block.run(lines.cycles)
        # link 2 is the reference once link 1 is masked
        self.assertEqual([crossing.causes for crossing in block.accepted],
                         [0, 1 << 8 + CHECK_CROSSING])
        self.assertEqual(block.csr.err_cnt, [0, 0, 1, 0])

    def test_late_and_missing_marker_empty_the_link(self):
        lines = Lines(12)
        lines.put_crossing(0, 1)
        lines.put_crossing(4, 2)
        lines.cycles[4][1] = LINK_DEAD
        lines.put(2, 5, frame(2, 2, [segment(3, 0, 0, 0)]))
        lines.put_crossing(8, 3)
        lines.put(3, 8, frame(3, 3, [segment(3, 0, 0, 0)]), markers=(0, 0, 0, 0))
        block = running_block()
        block.run(lines.cycles)
        self.assertEqual([crossing.causes for crossing in block.accepted],
                         [0, 1 << 4 + CHECK_MARKER, 1 << 8 + CHECK_MARKER])
        self.assertEqual(block.accepted[2].stations[3], [None] * 6)
        self.assertEqual(block.accepted[2].seeds, [None] * 12)

    def test_error_counter_saturates(self):
        lines = Lines(12)
        for start in (0, 4, 8):
            lines.put_crossing(start, start)
            lines.put(1, start, [0] * 4, markers=(0, 0, 0, 0))
        block = running_block()
        block.csr.err_cnt[0] = 0xFFFE
        block.run(lines.cycles)
        self.assertEqual(block.csr.read(REG_ERR_CNT1), (OKAY, 0xFFFF))
        block.csr.write(REG_ERR_CNT1, 0)
        self.assertEqual(block.csr.read(REG_ERR_CNT1), (OKAY, 0))


class TestFramePhase(unittest.TestCase):

    def test_rule1_restarts_on_markers_while_run_clear(self):
        # counter at phase 1 in cycle 0, so the marker in cycle 2 arrives at phase 3
        lines = Lines(14)
        for start in (2, 6, 10):
            lines.put_crossing(start, start)
        block = Msp(initial_phase=1)
        block.csr.write(REG_CTRL, 0x100)
        block.run(lines.cycles[:5])
        block.csr.write(REG_CTRL, 0x1)
        block.run(lines.cycles[5:])
        self.assertEqual([(crossing.start, crossing.causes) for crossing in block.accepted],
                         [(6, 0), (10, 0)])

    def test_markers_moved_for_good(self):
        # in phase up to cycle 36, then one cycle late: majorities at 41, 45, 49, 53,
        # the last accepted crossing (52) is in flight up to cycle 80, restart at 81
        lines = Lines(97)
        for number in range(10):
            lines.put_crossing(4 * number, number)
        for number in range(10, 24):
            lines.put_crossing(4 * number + 1, number)
        block = running_block()
        realign = []
        for cycle, pins in enumerate(lines.cycles):
            block.step(pins)
            realign.append(block.csr.read(REG_STATUS)[1] >> 2 & 1)
        starts = [crossing.start for crossing in block.accepted]
        self.assertEqual(starts, list(range(0, 56, 4)) + [81, 85, 89, 93])
        self.assertEqual([crossing.causes for crossing in block.accepted[10:15]],
                         [0x1111] * 4 + [PHASE_MOVED])
        self.assertEqual(realign.index(1), 53)
        self.assertEqual(len(realign) - realign[::-1].index(1) - 1, 80)
        self.assertEqual(block.csr.err_cnt, [4] * 4)
        self.assertEqual(block.csr.link_err, 0x11111)
        self.assertEqual(block.phase_moves, 1)

    def test_markers_back_in_phase_after_the_drain(self):
        # one cycle late for four crossings, back in phase from cycle 56: the drain
        # ends after cycle 80 and the phase 0 majority at 84 ends the realignment
        lines = Lines(97)
        for number in range(24):
            late = 1 if 10 <= number < 14 else 0
            lines.put_crossing(4 * number + late, number)
        block = running_block()
        block.run(lines.cycles)
        starts = [crossing.start for crossing in block.accepted]
        self.assertEqual(starts, list(range(0, 56, 4)) + [84, 88, 92])
        self.assertEqual([crossing.causes for crossing in block.accepted[10:15]],
                         [0x1111] * 4 + [0])
        self.assertEqual(block.phase_moves, 0)

    def test_three_off_phase_crossings_do_not_realign(self):
        lines = Lines(48)
        for number in range(12):
            late = 2 if number in (5, 6, 7) else 0
            lines.put_crossing(4 * number + late, number)
        block = running_block()
        block.run(lines.cycles)
        self.assertEqual([crossing.start for crossing in block.accepted], list(range(0, 48, 4)))
        self.assertEqual([crossing.causes for crossing in block.accepted],
                         [0] * 5 + [0x1111] * 3 + [0] * 4)
        self.assertEqual(block.phase_moves, 0)


# ------------------------------------------------------------------------------
#  Registers and table access
# ------------------------------------------------------------------------------

class TestAxiCsr(unittest.TestCase):

    def test_table_spaces(self):
        block = Msp()
        self.assertEqual(block.csr.write(BROADCAST | 2 << 10 | 5 << 2, 0x11), OKAY)
        self.assertEqual(block.csr.write(0x4000 | 2 << 10 | 5 << 2, 0x22), OKAY)
        self.assertEqual([group.peek(2, 5) for group in block.groups], [0x11, 0x22, 0x11])
        self.assertEqual(block.csr.read(0x4000 | 2 << 10 | 5 << 2), (OKAY, 0x22))
        self.assertEqual(block.csr.read(BROADCAST | 2 << 10 | 5 << 2), (SLVERR, 0))
        self.assertEqual(block.csr.write(0x8000, 1), DECERR)
        self.assertEqual(block.csr.write(0x2000 | 5 << 10, 1), DECERR)

    def test_registers(self):
        block = Msp()
        self.assertEqual(block.csr.read(REG_ID), (OKAY, 0x4D53020C))
        self.assertEqual(block.csr.write(REG_ID, 0), SLVERR)
        self.assertEqual(block.csr.write(REG_CTRL, 1), SLVERR)
        self.assertEqual(block.csr.write(REG_CTRL, 0x100), OKAY)
        self.assertEqual(block.csr.read(REG_STATUS), (OKAY, 0x9))
        self.assertEqual(block.csr.write(REG_CTRL, 1), OKAY)
        self.assertEqual(block.csr.write(GROUP0, 0), SLVERR)
        self.assertEqual(block.csr.write(REG_COEF_S2, 0xAABBCCDD, strobe=0x5), OKAY)
        self.assertEqual(block.csr.read(REG_COEF_S2), (OKAY, 0x00BB00DD))
        self.assertEqual(block.csr.coefficient(2, 3), 0)
        self.assertEqual(block.csr.coefficient(2, 1), -0x23)
        self.assertEqual(block.csr.read(REG_SEED_EN_S1_LO + 20), (OKAY, 0xFFFFFFFF))
        self.assertEqual(block.csr.read(0x58), (DECERR, 0))
        self.assertEqual(block.csr.write(0x5C, 1), DECERR)
        block.csr.link_err = 0x10F0F
        block.csr.write(REG_LINK_ERR, 0x10101, strobe=0x3)
        self.assertEqual(block.csr.link_err, 0x10E0E)


    def test_qual_min(self):
        block = Msp()
        self.assertEqual(block.csr.read(REG_QUAL_MIN), (OKAY, 0))
        self.assertEqual(block.csr.write(REG_QUAL_MIN, 0xFFFFFFFF), OKAY)
        self.assertEqual(block.csr.read(REG_QUAL_MIN), (OKAY, 0xF))
        self.assertEqual(block.csr.write(REG_QUAL_MIN, 0x000000A5, strobe=0x1), OKAY)
        self.assertEqual(block.csr.read(REG_QUAL_MIN), (OKAY, 0x5))
        self.assertEqual(block.csr.write(REG_QUAL_MIN, 0x03030303, strobe=0xE), OKAY)
        self.assertEqual(block.csr.read(REG_QUAL_MIN), (OKAY, 0x5))
        self.assertEqual(block.csr.write(REG_QUAL_MIN, 0xFFFFFFF0, strobe=0x0), OKAY)
        self.assertEqual(block.csr.read(REG_QUAL_MIN), (OKAY, 0x5))
        self.assertEqual(block.csr.write(REG_QUAL_MIN, 0xFFFFFFF0), OKAY)
        self.assertEqual(block.csr.read(REG_QUAL_MIN), (OKAY, 0x0))
        block.csr.write(REG_QUAL_MIN, 0xC)
        block.csr.reset()
        self.assertEqual(block.csr.read(REG_QUAL_MIN), (OKAY, 0))


class TestWriteAgainstError(unittest.TestCase):

    # Crossing 8 fails the header check on link 1 and the marker check on
    # link 3. Beat 0 is sampled at the edge that ends cycle 8, so the updates
    # land at the edge that ends cycle 14, six edges later.
    def sweep(self, address, data):
        lines = Lines(24)
        for start in range(0, 24, 4):
            lines.put_crossing(start, start)
        lines.put(1, 8, frame(1, 8, header=header(1, 0, 8, code=0xD)))
        lines.put(3, 8, frame(3, 8), markers=(0, 0, 0, 0))
        results = {}
        for write_cycle in range(8, 20):
            block = running_block()
            block.csr.link_err = 0x10000
            block.csr.err_cnt = [5, 5, 5, 5]
            for cycle, pins in enumerate(lines.cycles):
                if cycle == write_cycle:
                    block.csr.write(address, data)
                block.step(pins)
            results[write_cycle - 14] = block.csr.read(address)[1]
        return results

    def test_link_err_write_of_one(self):
        results = self.sweep(REG_LINK_ERR, 0x102)
        for offset, value in results.items():
            self.assertEqual(value, 0x10102 if offset <= 0 else 0x10000, offset)

    def test_err_cnt_write(self):
        results = self.sweep(REG_ERR_CNT1 + 8, 0xA5A50001)
        for offset, value in results.items():
            self.assertEqual(value, 1 if offset <= 0 else 0, offset)

    def test_phase_moved_write_of_one(self):
        # the realignment of test_markers_moved_for_good restarts at cycle 81,
        # so PHASE_MOVED is set at the edge that ends cycle 83
        lines = Lines(97)
        for number in range(10):
            lines.put_crossing(4 * number, number)
        for number in range(10, 24):
            lines.put_crossing(4 * number + 1, number)
        for write_cycle in range(78, 90):
            block = running_block()
            for cycle, pins in enumerate(lines.cycles):
                if cycle == write_cycle:
                    block.csr.write(REG_LINK_ERR, PHASE_MOVED)
                block.step(pins)
            self.assertEqual(block.csr.link_err, 0x11111 if write_cycle <= 83 else 0x01111, write_cycle)


# ------------------------------------------------------------------------------
#  Whole block
# ------------------------------------------------------------------------------

def abc_tables():
    windows = {2: window(12, 15, 18), 10: window(12, 15, 18), 66: window(20, 20, 20, need3=1),
               74: window(12, 24, 20), 130: window(20, 20, 20, need3=1)}
    momentum = {0: entry(200, 0, 12), 24: entry(100, 1, 8) << 16, 40: entry(150, 0, 10) << 16}
    writes = clear_tables(BROADCAST)
    writes += [(BROADCAST | address << 2, data) for address, data in windows.items()]
    writes += [(BROADCAST | 1 << 10 | address << 2, data) for address, data in momentum.items()]
    writes += [(REG_COEF_S1, 42 << 16 | 27 << 8 | 13),
               (REG_COEF_S2, 29 << 16 | 14 << 8 | (-13 & 0xFF)),
               (REG_COEF_S3, 15 << 16 | (-14 & 0xFF) << 8 | (-27 & 0xFF)),
               (REG_ETA_WIN, 0x0202)]
    return writes


class TestBlock(unittest.TestCase):

    def test_two_close_muons_send_a_and_c(self):
        # units 0 (A), 1 (C) and 3 (B) make tracks, units 2, 4 and 5 need a station 4
        segments = {1: [segment(10, 40, 0, 1000), segment(9, 40, 32, 1016)],
                    2: [segment(8, 40, 0, 1000), segment(7, 40, 52, 1042)],
                    3: [segment(6, 40, 0, 1000), segment(5, 40, 0, 1070)]}
        lines = Lines(32)
        lines.put_crossing(0, 0x0AB, segments)
        block = running_block(tables=abc_tables())
        outputs = block.run(lines.cycles[:1])
        block.csr.write(REG_CTRL, 0)
        outputs += block.run(lines.cycles[1:])
        self.assertEqual(len(block.accepted), 1)
        crossing = block.accepted[0]

        by_unit = {item.unit: item for item in crossing.candidates if item.track}
        self.assertEqual(sorted(by_unit), [0, 1, 3])
        self.assertEqual(by_unit[0].segments, {1: 0, 2: 0, 3: 0})
        self.assertEqual(by_unit[3].segments, {1: 0, 2: 1, 3: 1})
        self.assertEqual(by_unit[1].segments, {1: 1, 2: 1, 3: 1})
        self.assertEqual([by_unit[unit].quality for unit in (0, 3, 1)], [12, 10, 8])
        self.assertEqual(crossing.words, [0x6430FA50, 0x3260FE51, NULL_WORD, NULL_WORD])

        self.assertEqual([tuple(output) for output in outputs[24:29]],
                         [(0, 0, 0), (1, 1, 0x6430FA50), (1, 0, 0x3260FE51),
                          (1, 0, NULL_WORD), (1, 0, NULL_WORD)])
        self.assertEqual(tuple(outputs[29]), (0, 0, 0))

    def test_qual_min_per_crossing(self):
        # Crossings every 4 cycles from 0, each the two close muons (words A
        # and C at QUAL_MIN 0, A alone at 9). The crossing that starts in
        # cycle s is compared at the edge that ends cycle s + 21, so a write
        # made before step(w) applies to it when w <= s + 20.
        segments = {1: [segment(10, 40, 0, 1000), segment(9, 40, 32, 1016)],
                    2: [segment(8, 40, 0, 1000), segment(7, 40, 52, 1042)],
                    3: [segment(6, 40, 0, 1000), segment(5, 40, 0, 1070)]}
        lines = Lines(80)
        for start in range(0, 40, 4):
            lines.put_crossing(start, start, segments)
        both = [0x6430FA50, 0x3260FE51, NULL_WORD, NULL_WORD]
        alone = [0x6430FA50, NULL_WORD, NULL_WORD, NULL_WORD]
        for first, second in ((0, 9), (9, 0)):
            for write_cycle in range(24, 34):
                block = running_block(tables=abc_tables())
                block.csr.write(REG_QUAL_MIN, first)
                outputs = []
                for cycle, pins in enumerate(lines.cycles):
                    if cycle == write_cycle:
                        block.csr.write(REG_QUAL_MIN, second)
                    outputs.append(block.step(pins))
                self.assertEqual([crossing.start for crossing in block.accepted[:10]], list(range(0, 40, 4)))
                for crossing in block.accepted[:10]:
                    want = second if write_cycle <= crossing.start + 20 else first
                    self.assertEqual(crossing.qual_min, want, (write_cycle, crossing.start))
                    words = [output.data for output in outputs[crossing.start + 25:crossing.start + 29]]
                    self.assertEqual(words, alone if want == 9 else both, (write_cycle, crossing.start))
                # the write in cycle 28 is the last that reaches the crossing of cycle 8
                switched = [crossing.start for crossing in block.accepted[:10] if crossing.qual_min == second]
                self.assertEqual(switched[0], 4 * ((write_cycle - 20 + 3) // 4))

    def test_idle_after_last_crossing(self):
        lines = Lines(8)
        lines.put_crossing(0, 5)
        block = running_block()
        block.run(lines.cycles[:2])
        block.csr.write(REG_CTRL, 0)
        block.run(lines.cycles[2:])
        idle = []
        for _ in range(30):
            idle.append(block.csr.read(REG_STATUS)[1] & 1)
            block.step([LINK_DEAD] * 4)
        # cycle 28 is the last in flight, so IDLE reads 1 from cycle 29 on
        self.assertEqual(idle.index(1) + 8, 29)
        self.assertEqual(idle[21:], [1] * 9)
        self.assertEqual(len(block.accepted), 1)


if __name__ == "__main__":
    unittest.main()
