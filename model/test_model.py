import filecmp
import os
import sys
import tempfile
import unittest
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import jfr_model as model
import gen_cases


def frame_with(deposits):
    frame = model.empty_frame()
    for e, p, energy in deposits:
        frame[model.core_index(e, p)] = energy
    return frame


def described(jets):
    return [(model.jet_eta(j), model.jet_phi(j), model.jet_energy(j)) for j in jets if j]


class TowerBus(unittest.TestCase):
    def test_frame_indexing(self):
        self.assertEqual(model.core_index(0, 0), 19)
        self.assertEqual(model.core_index(7, 15), 8 * 18 + 16)
        frame = model.empty_frame()
        frame[44] = 0x3FF
        frame[45] = 0x155
        words = model.bus_words(frame)
        self.assertEqual(words[0], 0x3FF << 440)
        self.assertEqual(words[1], 0x155)
        self.assertEqual(model.unpack_frame(model.pack_frame(frame)), frame)
        self.assertEqual(model.pack_frame(frame), words[0] | (words[1] << 450))


class TriggerPath(unittest.TestCase):
    def test_single_deposit(self):
        jets = model.find_jets(frame_with([(3, 5, 100)]), 20)
        self.assertEqual(jets[0], (100 << 7) | (4 << 4) | 6)
        self.assertEqual(jets[1:], [0] * 7)

    def test_equal_neighbours_give_one_jet(self):
        for pair in ([(3, 5, 60), (3, 6, 60)], [(3, 5, 60), (4, 5, 60)], [(3, 5, 60), (4, 6, 60)],
                     [(3, 6, 60), (4, 5, 60)], [(2, 2, 9), (2, 3, 9), (3, 2, 9), (3, 3, 9)]):
            self.assertEqual(len(described(model.find_jets(frame_with(pair), 20))), 1, pair)

    def test_tie_order(self):
        jets = model.find_jets(frame_with([(5, 9, 70), (1, 2, 70), (1, 9, 70)]), 20)
        self.assertEqual(described(jets), [(2, 3, 70), (2, 10, 70), (6, 10, 70)])

    def test_tie_at_the_cut(self):
        frame = frame_with([(e, p, 40) for e in (0, 4) for p in (0, 4, 8, 12)])
        frame[model.frame_index(0, 15)] = 40
        sums = model.window_sums(frame)
        self.assertEqual(len(model.seeds(sums, 20)), 9)
        positions = [model.jet_position(j) for j in model.find_jets(frame, 20)]
        self.assertEqual(positions, sorted(positions))
        self.assertNotIn((5 << 4) | 13, positions)

    def test_saturation(self):
        frame = model.empty_frame()
        for e in (1, 2, 3):
            for p in (10, 11, 12):
                frame[model.core_index(e, p)] = 1023
                frame[model.core_index(e + 3, p - 8)] = 920
        jets = model.find_jets(frame, 20)
        self.assertEqual(model.window_sums(frame)[(2, 11)], 9207)
        self.assertEqual(described(jets)[:2], [(2, 11, 8191), (5, 3, 8191)])

    def test_threshold(self):
        self.assertEqual(described(model.find_jets(frame_with([(2, 2, 20)]), 20)), [(3, 3, 20)])
        self.assertEqual(described(model.find_jets(frame_with([(2, 2, 19)]), 20)), [])
        self.assertEqual(model.stored_seed_threshold(0), 1)
        self.assertEqual(model.stored_seed_threshold(0x4000), 1)
        self.assertEqual(model.stored_seed_threshold(20), 20)

    def test_partial_sums_at_the_edge(self):
        frame = model.empty_frame()
        frame[model.frame_index(0, 0)] = 5
        frame[model.frame_index(0, 1)] = 7
        frame[model.frame_index(1, 1)] = 11
        frame[model.frame_index(1, 2)] = 13
        sums = model.window_sums(frame)
        self.assertEqual(sums[(-1, -1)], 5 + 7 + 11)
        self.assertEqual(sums[(-1, 0)], 5 + 7 + 11 + 13)
        self.assertEqual(sums[(0, -1)], 5 + 7 + 11)

        halo = model.empty_frame()
        halo[model.frame_index(0, 8)] = 100
        self.assertEqual(described(model.find_jets(halo, 20)), [(0, 8, 100)])
        bottom = frame_with([(7, 8, 100)])
        self.assertEqual(described(model.find_jets(bottom, 20)), [])
        right = frame_with([(3, 15, 100)])
        self.assertEqual(described(model.find_jets(right, 20)), [])
        left = model.empty_frame()
        left[model.frame_index(4, 0)] = 100
        self.assertEqual(described(model.find_jets(left, 20)), [(4, 0, 100)])

    def test_jet_words(self):
        jets = [(k + 1) << 7 for k in range(8)]
        words = model.jet_port_words(jets)
        value = model.jet_list_value(jets)
        for w in range(4):
            self.assertEqual(words[w], (value >> (40 * w)) & ((1 << 40) - 1))
            self.assertEqual(words[w] & 0xFFFFF, jets[2 * w])


class PileUp(unittest.TestCase):
    def test_worked_example(self):
        previous = model.empty_frame()
        for e in (3, 4, 5):
            for p in range(15):
                previous[model.core_index(e, p)] = 1
        current = frame_with([(4, 8, 100)])
        self.assertEqual(model.pileup_offset(15), 8)
        jets = model.slot_jets([model.empty_frame(), previous, current], 20, pileup=True)
        self.assertEqual(described(jets[2]), [(5, 9, 92)])
        jets = model.slot_jets([None, current], 20, pileup=True)
        self.assertEqual(described(jets[1]), [(5, 9, 100)])

    def test_halo_and_phi_partial_sums(self):
        rows = [80] * 8
        frame = model.empty_frame()
        frame[model.frame_index(0, 5)] = 100
        frame[model.frame_index(5, 0)] = 90
        sums = model.window_sums(frame, rows)
        self.assertEqual(sums[(-1, 4)], 55)
        self.assertEqual(sums[(0, 4)], 55)
        self.assertEqual(sums[(4, -1)], 45)
        self.assertEqual(sums[(4, 0)], 45)
        self.assertEqual(model.window_sums(frame, [16368] * 8)[(4, 0)], 0)


class Fragment(unittest.TestCase):
    def setUp(self):
        frame = gen_cases.noise_frame(__import__("random").Random(5), 1023)
        self.towers = model.core_towers(frame)
        self.jets = model.find_jets(frame, 20)

    def test_crc(self):
        self.assertEqual(zlib.crc32(b"123456789"), 0xCBF43926)
        self.assertEqual(model.crc32_words([0x3837363534333231]), 0x9AE0DAAF)

    def test_suppression_off(self):
        words = model.build_fragment(0x12, 7, 0x345, [self.towers] * 3, self.jets)
        self.assertEqual(len(words), 71)
        self.assertEqual(words[0], 0xA5_12_000007_345_000)
        self.assertEqual(words[-1] >> 32, 0x5A_00_0047)
        self.assertEqual(words[-1] & 0xFFFFFFFF, zlib.crc32(b"".join(w.to_bytes(8, "little") for w in words[:-1])))
        self.assertEqual(words[22], self.towers[126] | (self.towers[127] << 10))
        self.assertEqual(words[69] >> 40, 0)
        self.assertTrue(all(w >> 60 == 0 for w in words[1:70]))
        parsed = model.parse_fragment(words)
        self.assertEqual(parsed["timeslices"], [self.towers] * 3)
        self.assertEqual(parsed["jets"], self.jets)

    def test_suppression_on(self):
        thresholds = (0, 100, 200, 300, 400, 500, 600, 1023)
        words = model.build_fragment(1, 2, 3, [self.towers, None, self.towers], self.jets, True, thresholds,
                                     dropped=300)
        kept = [t for i, t in enumerate(self.towers) if t >= thresholds[i // 16]]
        per_slice = 2 + (len(kept) + 5) // 6

        # the missing timeslice reads as zeros, and row 0 keeps them all
        self.assertEqual(len(words), 1 + 2 * per_slice + 2 + 3 + 3 + 1)
        self.assertEqual(words[1 + per_slice:3 + per_slice], [0xFFFF, 0])
        self.assertEqual(words[0] & 0xFFF, 0xBFF)
        parsed = model.parse_fragment(words)
        self.assertTrue(parsed["crc_ok"] and parsed["length_ok"])
        self.assertEqual(parsed["timeslices"][1], [0] * 128)

    def test_nothing_kept(self):
        words = model.build_fragment(1, 2, 3, [[5] * 128] * 3, None, True, (6,) * 8)
        self.assertEqual(len(words), 11)
        self.assertEqual(words[1:3], [0, 0])
        self.assertEqual((words[0] >> 8) & 1, 1)


class AcceptRules(unittest.TestCase):
    def test_burst_at_the_largest_latency(self):
        slots = model.burst_slots(8, 200)
        records, drops = model.accept_rules(slots, 84)
        self.assertEqual(drops, 0)
        self.assertEqual([r.copy_start - r.slot for r in records], [1 + 5 * k for k in range(8)])
        self.assertEqual(records[-1].copy_end, records[-1].named + 128)
        records, drops = model.accept_rules(slots, 85)
        self.assertEqual([r.reason for r in records], ["range"] * 8)
        self.assertEqual(model.latency_range(), (4, 84))

    def test_late(self):
        records, _ = model.accept_rules(model.burst_slots(9, 200), 84, finish_times=[229])
        self.assertEqual(records[8].reason, "late")
        records, _ = model.accept_rules(model.burst_slots(9, 200), 79, finish_times=[229])
        self.assertTrue(records[8].stored)

    def test_drop_reasons_and_header_counts(self):
        slots = [None, 10, 12, 14, 20, 40, 44, 48, 52, 56, 60, 64, 68, 72]
        records, drops = model.accept_rules(slots, 40)
        self.assertEqual([r.reason for r in records],
                         ["not_running", None, "spacing", "spacing", None, None, None, None, None, None, None,
                          "full", "full", "full"])
        self.assertEqual([r.event for r in records], list(range(14)))
        self.assertEqual((records[1].dropped_flag, records[1].dropped_count), (True, 1))
        self.assertEqual((records[4].dropped_flag, records[4].dropped_count), (True, 2))
        self.assertEqual(records[5].dropped_count, 0)
        self.assertEqual(drops, 6)

        records, _ = model.accept_rules([10, 20], 3)
        self.assertEqual(records[0].reason, "range")
        records, _ = model.accept_rules([4 * k for k in range(301)] + [2000], 85)
        self.assertEqual(records[-1].reason, "range")
        records, _ = model.accept_rules([4 * k for k in range(300)] + [2000], [85] * 300 + [40])
        self.assertEqual((records[-1].dropped_flag, records[-1].dropped_count), (True, 255))

    def test_freed_slot(self):
        slots = [4 * k for k in range(9)]
        records, _ = model.accept_rules(slots, 40, finish_times=[32])
        self.assertEqual(records[8].reason, "full")
        records, _ = model.accept_rules(slots, 40, finish_times=[31])
        self.assertTrue(records[8].stored)
        cycles = [16 * k + 2 for k in range(9)]
        records, _ = model.accept_rules(cycles, 40, finish_times=[cycles[8]], cycles=True)
        self.assertTrue(records[8].stored)
        records, _ = model.accept_rules(cycles, 40, finish_times=[cycles[8] + 1], cycles=True)
        self.assertEqual(records[8].reason, "full")


    def test_stored_fragments(self):
        generator = __import__("random").Random(7)
        slots = [gen_cases.noise_frame(generator, 30) for _ in range(80)]
        slots[37] = None
        records, _ = model.accept_rules([None, 41, 42, 46], 4)
        fragments = model.stored_fragments(slots, records, 20, slice_id=9)
        self.assertEqual(len(fragments), 2)
        first = model.parse_fragment(fragments[0])
        self.assertEqual((first["event"], first["bc_id"], first["dropped"], first["not_received"]), (1, 37, 1, 1))
        self.assertEqual(first["jets"], [0] * 8)
        self.assertEqual(first["timeslices"][0], model.core_towers(slots[36]))
        second = model.parse_fragment(fragments[1])
        self.assertEqual((second["event"], second["bc_id"], second["dropped"], second["not_received"]), (3, 42, 1, 0))
        self.assertEqual(second["jets"], model.find_jets(slots[42], 20))


class Cases(unittest.TestCase):
    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.main(folder)
            names = sorted(os.listdir(folder))
            self.assertEqual(names, sorted(n for n in os.listdir(gen_cases.CASES)))
            match, mismatch, errors = filecmp.cmpfiles(folder, gen_cases.CASES, names, shallow=False)
            self.assertEqual(mismatch + errors, [])


if __name__ == "__main__":
    unittest.main()
