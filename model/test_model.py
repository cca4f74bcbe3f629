import filecmp
import os
import re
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


class Package(unittest.TestCase):
    def write(self, folder, text):
        path = os.path.join(folder, "jfr_pkg.sv")
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def test_rows_from_the_package(self):
        with open(model.PACKAGE) as handle:
            found = re.findall(r"localparam int ETA_ROWS = (\d+);", handle.read())
        self.assertEqual([model.ETA_ROWS], [int(n) for n in found])

    def test_parse(self):
        with tempfile.TemporaryDirectory() as folder:
            path = self.write(folder, "package p;\n  // localparam int ETA_ROWS = 7;\n  localparam int ETA_ROWS = 6;\n")
            self.assertEqual(model.package_eta_rows(path), 6)
            for text in ("localparam int ETA_ROWS = 4;\n", "localparam int ETA_ROWS = 9;\n", "localparam int ROWS = 6;\n",
                         "localparam int ETA_ROWS = 6;\nlocalparam int ETA_ROWS = 6;\n",
                         "localparam int ETA_ROWS = ROWS + 1;\n"):
                with self.assertRaises(RuntimeError, msg=text):
                    model.package_eta_rows(self.write(folder, text))
            with self.assertRaises(RuntimeError):
                model.package_eta_rows(os.path.join(folder, "missing.sv"))


class Sizes(unittest.TestCase):
    def test_derived_sizes(self):
        rows = model.ETA_ROWS
        self.assertEqual(model.FRAME_TOWERS, 18 * (rows + 2))
        self.assertEqual(model.TOWERS_PER_WORD, -(-18 * (rows + 2) // 4))
        self.assertEqual(model.TOWER_BUS_BITS, 10 * model.TOWERS_PER_WORD)
        self.assertEqual(model.CORE_TOWERS, 16 * rows)
        self.assertEqual(model.CANDIDATES, -(-rows // 2) * 8)
        self.assertEqual(model.TIMESLICE_WORDS, -(-16 * rows // 6))
        self.assertEqual(model.FRAGMENT_WORDS, 5 + 3 * model.TIMESLICE_WORDS)
        self.assertEqual({5: 47, 6: 53, 7: 62, 8: 71}[rows], model.FRAGMENT_WORDS)
        self.assertEqual({5: 320, 6: 360, 7: 410, 8: 450}[rows], model.TOWER_BUS_BITS)


class TowerBus(unittest.TestCase):
    def test_frame_indexing(self):
        last = model.TOWERS_PER_WORD - 1
        bus = model.TOWER_BUS_BITS
        self.assertEqual(model.core_index(0, 0), 19)
        self.assertEqual(model.core_index(model.ETA_ROWS - 1, 15), model.ETA_ROWS * 18 + 16)
        frame = model.empty_frame()
        frame[last] = 0x3FF
        frame[last + 1] = 0x155
        frame[-1] = 0x2AA
        words = model.bus_words(frame)
        self.assertEqual(len(words), 4)
        self.assertEqual(words[0], 0x3FF << (10 * last))
        self.assertEqual(words[1], 0x155)
        self.assertEqual(words[3], 0x2AA << (10 * (model.FRAME_TOWERS - 1 - 3 * model.TOWERS_PER_WORD)))
        self.assertTrue(all(w < 1 << bus for w in words))
        self.assertEqual(model.unpack_frame(model.pack_frame(frame)), frame)
        self.assertEqual(model.pack_frame(frame), sum(w << (bus * k) for k, w in enumerate(words)))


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
        jets = model.find_jets(frame_with([(3, 6, 70), (1, 2, 70), (1, 9, 70)]), 20)
        self.assertEqual(described(jets), [(2, 3, 70), (2, 10, 70), (4, 7, 70)])

    def test_tie_at_the_cut(self):
        # the halo tower splits the first row-1 jet into two on row 0
        deposits = [(0, p, 50) for p in (0, 4, 8, 12)] + [(3, p, 40) for p in (0, 4, 8, 12)] + [(-1, 2, 20)]
        frame = frame_with(deposits)
        sums = model.window_sums(frame)
        self.assertEqual(len(model.seeds(sums, 20)), 9)
        jets = model.find_jets(frame, 20)
        self.assertEqual([model.jet_energy(j) for j in jets], [70, 70, 50, 50, 50, 40, 40, 40])
        positions = [model.jet_position(j) for j in jets]
        self.assertEqual(positions[5:], [(4 << 4) | 1, (4 << 4) | 5, (4 << 4) | 9])
        self.assertNotIn((4 << 4) | 13, positions)

    def test_saturation(self):
        frame = model.empty_frame()
        for e in (1, 2, 3):
            for p in (10, 11, 12):
                frame[model.core_index(e, p)] = 1023
                frame[model.core_index(e - 1, p - 8)] = 920
        jets = model.find_jets(frame, 20)
        self.assertEqual(model.window_sums(frame)[(2, 11)], 9207)
        self.assertEqual(model.window_sums(frame)[(1, 3)], 8280)
        self.assertEqual(described(jets)[:2], [(1, 3, 8191), (2, 11, 8191)])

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
        bottom = frame_with([(model.ETA_ROWS - 1, 8, 100)])
        self.assertEqual(described(model.find_jets(bottom, 20)), [])
        right = frame_with([(3, 15, 100)])
        self.assertEqual(described(model.find_jets(right, 20)), [])
        left = model.empty_frame()
        left[model.frame_index(4, 0)] = 100
        self.assertEqual(described(model.find_jets(left, 20)), [(4, 0, 100)])

    def test_last_block_row(self):
        # an odd row count leaves a last block row of one row
        rows = model.ETA_ROWS
        jets = model.find_jets(frame_with([(rows - 2, 5, 100), (rows - 2, 10, 90)]), 20)
        self.assertEqual(described(jets), [(rows - 1, 6, 100), (rows - 1, 11, 90)])
        blocks = model.candidates(model.window_sums(frame_with([(rows - 2, 5, 100)])), 20)
        self.assertEqual(len(blocks), model.CANDIDATES)
        self.assertEqual([k for k, c in enumerate(blocks) if c], [(rows - 1) // 2 * 8 + 3])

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
        for e in (2, 3, 4):
            for p in range(15):
                previous[model.core_index(e, p)] = 1
        current = frame_with([(3, 8, 100)])
        self.assertEqual(model.pileup_offset(15), 8)
        jets = model.slot_jets([model.empty_frame(), previous, current], 20, pileup=True)
        self.assertEqual(described(jets[2]), [(4, 9, 92)])
        jets = model.slot_jets([None, current], 20, pileup=True)
        self.assertEqual(described(jets[1]), [(4, 9, 100)])

    def test_halo_and_phi_partial_sums(self):
        rows = [80] * (model.ETA_ROWS - 1) + [160]
        bottom = model.ETA_ROWS
        frame = model.empty_frame()
        frame[model.frame_index(0, 5)] = 100
        frame[model.frame_index(4, 0)] = 90
        frame[model.frame_index(bottom + 1, 10)] = 100
        sums = model.window_sums(frame, rows)
        self.assertEqual(sums[(-1, 4)], 55)
        self.assertEqual(sums[(0, 4)], 55)
        self.assertEqual(sums[(3, -1)], 45)
        self.assertEqual(sums[(3, 0)], 45)
        self.assertEqual(sums[(bottom, 9)], 10)
        self.assertEqual(sums[(bottom - 1, 9)], 10)
        self.assertEqual(model.window_sums(frame, [16368] * model.ETA_ROWS)[(3, 0)], 0)


class Fragment(unittest.TestCase):
    def setUp(self):
        frame = gen_cases.noise_frame(__import__("random").Random(5), 1023)
        self.towers = model.core_towers(frame)
        self.jets = model.find_jets(frame, 20)

    def test_crc(self):
        self.assertEqual(zlib.crc32(b"123456789"), 0xCBF43926)
        self.assertEqual(model.crc32_words([0x3837363534333231]), 0x9AE0DAAF)

    def test_suppression_off(self):
        slice_words = model.TIMESLICE_WORDS
        words = model.build_fragment(0x12, 7, 0x345, [self.towers] * 3, self.jets)
        self.assertEqual(len(words), model.FRAGMENT_WORDS)
        self.assertEqual(words[0], 0xA5_12_000007_345_000)
        self.assertEqual(words[-1] >> 32, (0x5A << 24) | model.FRAGMENT_WORDS)
        self.assertEqual(words[-1] & 0xFFFFFFFF, zlib.crc32(b"".join(w.to_bytes(8, "little") for w in words[:-1])))
        last = self.towers[6 * (slice_words - 1):]
        self.assertEqual(words[slice_words], sum(t << (10 * k) for k, t in enumerate(last)))
        self.assertEqual(words[-2] >> 40, 0)
        self.assertTrue(all(w >> 60 == 0 for w in words[1:-1]))
        parsed = model.parse_fragment(words)
        self.assertEqual(parsed["timeslices"], [self.towers] * 3)
        self.assertEqual(parsed["jets"], self.jets)

    def test_suppression_on(self):
        thresholds = (0, 100, 200, 300, 400, 500, 600, 1023)[:model.ETA_ROWS - 1] + (1023,)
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
        self.assertEqual(parsed["timeslices"][1], [0] * model.CORE_TOWERS)

    def test_presence_beyond_the_core(self):
        words = model.timeslice_words(self.towers, True, (0,) * model.ETA_ROWS)
        presence = words[0] | (words[1] << 64)
        self.assertEqual(presence, (1 << model.CORE_TOWERS) - 1)
        self.assertEqual(len(words), 2 + model.TIMESLICE_WORDS)
        self.assertEqual(words[2:], model.timeslice_words(self.towers))

    def test_nothing_kept(self):
        words = model.build_fragment(1, 2, 3, [[5] * model.CORE_TOWERS] * 3, None, True, (6,) * model.ETA_ROWS)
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
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        gen_cases.main(cls.folder.name)

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def test_line_widths(self):
        digits = {"frames": model.FRAME_TOWERS * 10 // 4, "jets": 40, "fragments": 16}
        for name in os.listdir(self.folder.name):
            if name.endswith(".hex"):
                with open(os.path.join(self.folder.name, name)) as handle:
                    widths = {len(line.rstrip("\n")) for line in handle}
                self.assertEqual(widths, {digits[name.split("_")[0]]}, name)
        with open(os.path.join(self.folder.name, "fragments_off.hex")) as handle:
            self.assertEqual(len(handle.readlines()), model.FRAGMENT_WORDS)

    def test_committed_cases_are_current(self):
        # the committed cases follow the repository's package only
        if os.path.abspath(model.PACKAGE) != os.path.join(gen_cases.ROOT, "rtl", "jfr_pkg.sv"):
            self.skipTest("model built from another package")
        names = sorted(os.listdir(self.folder.name))
        self.assertEqual(names, sorted(n for n in os.listdir(gen_cases.CASES)))
        match, mismatch, errors = filecmp.cmpfiles(self.folder.name, gen_cases.CASES, names, shallow=False)
        self.assertEqual(mismatch + errors, [])


if __name__ == "__main__":
    unittest.main()
