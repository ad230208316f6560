#!/usr/bin/env python3
import random
import sys
import unittest

from lect_model import (LABELS, AmbiguousStream, Model, REG_BIN_START, REG_BIN_WIDTH, REG_BURST_SUM,
                        REG_BURST_THRESHOLD, REG_CHARGE_MIN, REG_COINCIDENCE, REG_FORCED, REG_ID,
                        REG_OVERSIZED, REG_STREAM_TIME_HIGH, REG_STREAM_TIME_LOW, REG_TICK_GAP,
                        REG_TRUNCATED, hit_word, read_word, run_stream, time_word, write_word)


def lines(*records):
    return [" ".join("%08x" % word for word in record) for record in records]


class HandStreams(unittest.TestCase):

    def test_two_hit_cluster(self):
        result = run_stream([hit_word(10, 100, 50), hit_word(11, 102, 30), time_word(100000)])
        self.assertEqual(result.output_lines(),
                         lines((0x14010820, 0x64, 0x00140050, 0x1E, 0x3C)))

    def test_tick_extension_and_readback(self):
        words = [time_word(40000), hit_word(600, 100, 7),
                 read_word(REG_STREAM_TIME_LOW), read_word(REG_STREAM_TIME_HIGH),
                 read_word(REG_ID), read_word(0x0A),
                 time_word((1 << 33) + 5),
                 read_word(REG_STREAM_TIME_HIGH), read_word(REG_STREAM_TIME_LOW)]
        result = run_stream(words)
        self.assertEqual(result.output_lines(), lines(
            (0x14408000, 0x00010064, 0x00B00007, 0, 0),
            (0x31000015, 0x00010064), (0x31000016, 0), (0x31000000, 0x4C454354),
            (0x3100000A, 0), (0x31000016, 2), (0x31000015, 5)))

    def test_coincidence_set_rule(self):
        words = [write_word(REG_COINCIDENCE, 0x1002), hit_word(100, 1000, 10),
                 hit_word(600, 1010, 20), hit_word(1100, 1030, 30), time_word(5000)]
        result = run_stream(words)
        self.assertEqual(result.output_lines(), lines(
            (0x14008000, 1000, 0x00C8000A, 0, 0),
            (0x14408000, 1010, 0x00B00014, 0, 0)))

    def test_burst_bins(self):
        words = [write_word(REG_BIN_WIDTH, 8000), write_word(REG_BURST_THRESHOLD, 2), time_word(0),
                 hit_word(5, 10, 1), hit_word(50, 20, 1), hit_word(700, 8150, 1), time_word(24100),
                 read_word(REG_BURST_SUM), read_word(REG_BIN_START)]
        result = run_stream(words)
        self.assertEqual(result.candidates, [(0x22000000, 0, 2)])
        self.assertEqual(result.replies, [(0x31000017, 3), (0x31000018, 24000)])

    def test_bin_width_range(self):
        written = [(7811, 7812), (195313, 7812), (0x7FFFF, 7812), (0, 7812), (1, 7812),
                   (195312, 195312), (7812, 7812), (0xFFFC0000 | 10000, 10000), (0x40000 | 7000, 10000)]
        words = []
        for value, _ in written:
            words += [write_word(REG_BIN_WIDTH, value), read_word(REG_BIN_WIDTH)]
        result = run_stream(words)
        self.assertEqual([reply[1] for reply in result.replies], [width for _, width in written])

    def test_ignored_width_keeps_bins(self):
        words = [write_word(REG_BIN_WIDTH, 9000), write_word(REG_BIN_WIDTH, 5000), time_word(0),
                 time_word(18100), read_word(REG_BIN_START)]
        result = run_stream(words)
        self.assertEqual(result.replies, [(0x31000018, 18000)])

    def test_label_pressure(self):
        words = [write_word(REG_TICK_GAP, 100), hit_word(0, 10, 1), hit_word(10, 11, 2),
                 hit_word(20, 12, 3), hit_word(1, 13, 4), time_word(1000),
                 read_word(REG_TRUNCATED)]
        result = Model(labels=2).run(words)
        self.assertEqual(result.output_lines(), lines(
            (0x14208000, 10, 0x00000001, 0, 0),
            (0x14208000, 11, 0x00140002, 0, 0),
            (0x14008000, 12, 0x00280003, 0, 0),
            (0x14008000, 13, 0x00020004, 0, 0),
            (0x31000011, 2)))

    def test_labels_of_this_revision(self):
        words = [write_word(REG_TICK_GAP, 100)]
        words += [hit_word(3 * index, 10 + index, 1) for index in range(LABELS + 1)]
        words += [time_word(1000), read_word(REG_TRUNCATED)]
        result = run_stream(words)
        truncated = [record[1] for record in result.records[0] if record[0] & (1 << 21)]
        self.assertEqual((LABELS, truncated, result.replies[0][1]), (48, [10], 1))

    def test_label_tie_is_refused(self):
        words = [write_word(REG_TICK_GAP, 100), hit_word(0, 10, 1), hit_word(10, 10, 2),
                 hit_word(20, 12, 3)]
        with self.assertRaises(AmbiguousStream):
            Model(labels=2).run(words)

    def test_merge_cost(self):
        result = run_stream([hit_word(10, 100, 1), hit_word(12, 100, 2), hit_word(11, 101, 3),
                             time_word(1000)])
        self.assertEqual(result.cycles, 10)
        self.assertEqual(result.output_lines(), lines((0x14019010, 100, 0x00140006, 7, 3)))

    def test_oversized(self):
        words = [hit_word(wire, 100, 10) for wire in range(17)]
        words += [time_word(1000), read_word(REG_OVERSIZED)]
        result = run_stream(words)
        self.assertEqual(result.output_lines(), lines((0x31000012, 1)))

    def test_one_plane_keeps_on_arrival(self):
        words = [hit_word(10, 100, 10), hit_word(600, 109, 20), write_word(REG_COINCIDENCE, 0x0402),
                 time_word(5000)]
        result = run_stream(words)
        self.assertEqual(result.output_lines(), lines((0x14008000, 100, 0x0014000A, 0, 0)))

    def test_newest_hit_of_a_wire(self):
        words = [write_word(REG_TICK_GAP, 4), hit_word(10, 100, 1), hit_word(11, 102, 2),
                 hit_word(12, 104, 3), hit_word(13, 106, 4), hit_word(10, 107, 5),
                 write_word(REG_TICK_GAP, 50), hit_word(9, 108, 6), time_word(1000)]
        result = run_stream(words)
        self.assertEqual(result.output_lines(), lines(
            (0x14021860, 100, 0x0014000A, 20, 40),
            (0x14010810, 107, 0x0012000B, 5, 6)))

    def test_leading_writes_not_counted(self):
        words = [write_word(REG_TICK_GAP, 4), write_word(REG_BIN_WIDTH, 9000), hit_word(10, 100, 1),
                 hit_word(600, 100, 1), hit_word(1100, 100, 1)]
        result = run_stream(words)
        self.assertEqual((result.word_count, result.cycles, result.control_words), (3, 3, 0))
        result = run_stream(words + [read_word(REG_ID)])
        self.assertEqual(result.control_words, 1)

    def test_write_after_due_cluster(self):
        words = [hit_word(10, 100, 5), hit_word(600, 105, 5), hit_word(1100, 109, 5),
                 write_word(REG_CHARGE_MIN, 6), time_word(1000)]
        result = run_stream(words)
        self.assertEqual(result.output_lines(), lines((0x14008000, 100, 0x00140005, 0, 0)))


def labelled_reference(hits, gap, window, required, width, threshold, first_time, final_time):
    parent = list(range(len(hits)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for later, (plane, wire, time, _) in enumerate(hits):
        for earlier in range(later - 1, -1, -1):
            other_plane, other_wire, other_time, _ = hits[earlier]
            if time - other_time > gap:
                break
            if other_plane == plane and abs(other_wire - wire) <= 1:
                parent[find(earlier)] = find(later)

    groups = {}
    for index, hit in enumerate(hits):
        groups.setdefault(find(index), []).append(hit)
    survivors = []
    for members in groups.values():
        corner = min(hit[2] for hit in members)
        corner_wire = min(hit[1] for hit in members)
        charge = sum(hit[3] for hit in members)
        wire_span = max(hit[1] for hit in members) - corner_wire
        tick_span = max(hit[2] for hit in members) - corner
        if charge > 131071 or wire_span > 15 or tick_span > 127 or len(members) > 31:
            continue
        survivors.append((members[0][0], corner, corner_wire, charge, len(members)))

    kept = []
    for plane, corner, corner_wire, charge, count in survivors:
        planes = {plane} | {other[0] for other in survivors if abs(other[1] - corner) <= window}
        if len(planes) >= required:
            kept.append((plane, corner, corner_wire, charge, count))

    candidates = []
    ring = [0] * 256
    start = first_time
    total = 0
    closed = 0
    while start + width + window <= final_time:
        count = sum(1 for item in kept if start <= item[1] < start + width)
        before = total
        total += count - ring[closed % 256]
        ring[closed % 256] = count
        if before < threshold <= total:
            candidates.append((0x22000000, start, total))
        start += width
        closed += 1
    return sorted(kept), candidates


def held_survivors(partner_tick, after):
    # Six survivors on u from 1000, held by an open cluster on v at 1010, with a partner on x
    hits = [(1024 + 5, partner_tick, 40), (600, 1010, 50)]
    hits += [(10 * index, 1000 + index, 30 + index) for index in range(6)]
    words = [write_word(REG_COINCIDENCE, 0x1002)]
    words += [hit_word(*hit) for hit in sorted(hits, key=lambda hit: hit[1])]
    return words + [time_word(1014), after, time_word(5000), read_word(REG_FORCED)]


class FullBuffer(unittest.TestCase):

    def test_oldest_survivors_forced(self):
        result = run_stream(held_survivors(999, read_word(REG_FORCED)))
        forced = sorted(record[1] for record in result.records[0] if record[0] & (1 << 20))
        self.assertEqual(forced, [1000, 1001])
        self.assertEqual(len(result.records[0]), 6)
        self.assertEqual(result.replies, [(0x31000013, 2), (0x31000013, 2)])

    def test_forced_without_known_partner_is_dropped(self):
        # The v survivor at 1010 lies within W of both but is still open when they are forced
        result = run_stream(held_survivors(900, read_word(REG_FORCED)))
        self.assertEqual(sorted(record[1] for record in result.records[0]), [1002, 1003, 1004, 1005])
        self.assertEqual(result.replies, [(0x31000013, 2), (0x31000013, 2)])

    def test_word_after_full_buffer_sees_the_forced_decision(self):
        # A timestamp after the filling word gives the same records and count as a readback there
        after_read = run_stream(held_survivors(999, read_word(REG_FORCED)))
        after_time = run_stream(held_survivors(999, time_word(1014)))
        self.assertEqual(after_time.records, after_read.records)
        self.assertEqual(after_time.replies, [(0x31000013, 2)])

    def test_partner_closed_by_the_same_word_is_refused(self):
        with self.assertRaises(AmbiguousStream):
            run_stream(held_survivors(1004, read_word(REG_FORCED)))


class ReferenceComparison(unittest.TestCase):

    def test_random_stream_against_labelling(self):
        # Six groups of hits, each group a few bins long and 300 bins after the last, so the
        # running sum rises through the threshold once per group
        rng = random.Random(5)
        hits = []
        words = [write_word(REG_COINCIDENCE, 0x1002), write_word(REG_BIN_WIDTH, 7812),
                 write_word(REG_BURST_THRESHOLD, 150)]
        time = 100
        for group in range(6):
            start = 100 + group * 300 * 7812
            words.append(time_word(start))
            time = start
            for _ in range(500):
                time += rng.choice((0, 0, 1, 2, 3, 5, 9, 60))
                hit = (rng.randrange(3), rng.randrange(10), time, rng.randint(1, 9000))
                hits.append(hit)
                words.append(hit_word(hit[0] * 512 + hit[1], hit[2], hit[3]))
        final_time = time + 300 * 7812
        words.append(time_word(final_time))
        # The reference has no survivor buffer, and this stream would fill one
        result = Model(labels=1000, buffer=None).run(words)

        kept, candidates = labelled_reference(hits, 8, 16, 2, 7812, 150, 100, final_time)
        found = sorted((plane, record[1], record[2] >> 17, record[2] & 0x1FFFF, (record[0] >> 15) & 0x1F)
                       for plane in range(3) for record in result.records[plane])
        self.assertGreater(len(kept), 1000)
        self.assertEqual(len(candidates), 6)
        self.assertEqual(found, kept)
        self.assertEqual(result.candidates, candidates)


def wrong_expectation():
    result = run_stream([hit_word(10, 100, 50), hit_word(11, 102, 30), time_word(100000)])
    expected = lines((0x14010820, 0x64, 0x00140050, 0x1E, 0x3D))
    if result.output_lines() != expected:
        print("FAIL: tick moment differs from the planted expectation", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    if "--selftest-bad" in sys.argv:
        sys.exit(wrong_expectation())
    unittest.main()
