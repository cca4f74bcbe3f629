#!/usr/bin/env python3
import os
import random
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import jfr_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
output = CASES
SEED_THRESHOLD = 20
RANDOM_FRAMES = 64
FRAME_DIGITS = model.FRAME_TOWERS * model.TOWER_BITS // 4
JET_DIGITS = model.JET_LIST_BITS // 4


def write_lines(name, values, digits):
    with open(os.path.join(output, name), "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_frames(name, frames):
    write_lines(name, [model.pack_frame(f) for f in frames], FRAME_DIGITS)


def write_jets(name, jet_lists):
    write_lines(name, [model.jet_list_value(j) for j in jet_lists], JET_DIGITS)


# random frames

def place(frame, eta, phi, energy):
    if 0 <= eta < model.FRAME_ROWS and 0 <= phi < model.FRAME_COLS:
        frame[model.frame_index(eta, phi)] = min(energy, model.TOWER_MAX)


def spaced_positions(generator, count, spacing, rows=range(model.FRAME_ROWS), cols=range(model.FRAME_COLS)):
    chosen = []
    for _ in range(400):
        eta = generator.choice(list(rows))
        phi = generator.choice(list(cols))
        if all(max(abs(eta - a), abs(phi - b)) >= spacing for a, b in chosen):
            chosen.append((eta, phi))
        if len(chosen) == count:
            break
    return chosen


def sparse_frame(generator):
    frame = model.empty_frame()
    for _ in range(generator.randint(1, 6)):
        place(frame, generator.randrange(model.FRAME_ROWS), generator.randrange(model.FRAME_COLS),
              generator.choice([generator.randint(1, 40), generator.randint(20, 1023), 20, 19]))
    return frame


def noise_frame(generator, top):
    return [generator.randint(0, top) for _ in range(model.FRAME_TOWERS)]


def saturating_frame(generator):
    frame = model.empty_frame()
    for _ in range(generator.randint(1, 4)):
        eta = generator.randrange(model.FRAME_ROWS)
        phi = generator.randrange(model.FRAME_COLS)
        size = generator.randint(2, 4)
        for de in range(size):
            for dp in range(size):
                place(frame, eta + de, phi + dp, generator.choice([1023, 1023, 1000, 950]))
    return frame


def equal_neighbour_frame(generator):
    frame = model.empty_frame()
    shapes = [[(0, 0), (0, 1)], [(0, 0), (1, 0)], [(0, 0), (1, 1)], [(0, 1), (1, 0)],
              [(0, 0), (0, 1), (1, 0), (1, 1)], [(0, 0), (0, 2)], [(0, 0), (2, 0)]]
    for eta, phi in spaced_positions(generator, generator.randint(1, 4), 5):
        energy = generator.randint(10, 300)
        for de, dp in generator.choice(shapes):
            place(frame, eta + de, phi + dp, energy)
    return frame


def edge_frame(generator):
    frame = model.empty_frame()
    edge_rows = [0, 1, model.FRAME_ROWS - 2, model.FRAME_ROWS - 1]
    edge_cols = [0, 1, model.FRAME_COLS - 2, model.FRAME_COLS - 1]
    for _ in range(generator.randint(1, 4)):
        if generator.random() < 0.5:
            eta, phi = generator.choice(edge_rows), generator.randrange(model.FRAME_COLS)
        else:
            eta, phi = generator.randrange(model.FRAME_ROWS), generator.choice(edge_cols)
        if generator.random() < 0.3:
            eta, phi = generator.choice(edge_rows), generator.choice(edge_cols)
        place(frame, eta, phi, generator.randint(20, 1023))
    return frame


def many_equal_frame(generator):
    # more than eight seeds, equal energies at ranks 7 and 8
    for _ in range(2000):
        frame = noise_frame(generator, generator.choice([6, 8, 12]))
        found = sorted((min(s[2], model.ENERGY_MAX) for s in model.seeds(model.window_sums(frame), SEED_THRESHOLD)),
                       reverse=True)
        if len(found) > model.JETS and found[model.JETS - 1] == found[model.JETS]:
            return frame
    raise RuntimeError("no frame with a tie at the cut")


def saturated_tie_frame(generator):
    # raw sums differ, saturated energies tie at 8191
    frame = model.empty_frame()
    for eta, phi in spaced_positions(generator, 4, 5, range(1, model.FRAME_ROWS - 1), range(1, model.FRAME_COLS - 1)):
        level = generator.choice([1023, 1000, 920])
        for de in (-1, 0, 1):
            for dp in (-1, 0, 1):
                place(frame, eta + de, phi + dp, level)
    return frame


RANDOM_KINDS = [
    "all towers zero",
    "sparse deposits, some at exactly 19 and 20",
    "dense noise up to 15",
    "dense noise over the full range",
    "saturating patches",
    "equal neighbours (pairs, diagonals, 2x2 plateaus)",
    "edge and corner deposits, halo included",
    "more than eight seeds with a tie between ranks 7 and 8",
    "saturated clusters with different raw sums (energy ties at 8191)",
    "sparse deposits, some at exactly 19 and 20",
    "dense noise up to 40",
    "every tower 1023",
    "edge and corner deposits, halo included",
]


def random_frames():
    generator = random.Random(1)
    makers = [
        lambda: model.empty_frame(),
        lambda: sparse_frame(generator),
        lambda: noise_frame(generator, 15),
        lambda: noise_frame(generator, 1023),
        lambda: saturating_frame(generator),
        lambda: equal_neighbour_frame(generator),
        lambda: edge_frame(generator),
        lambda: many_equal_frame(generator),
        lambda: saturated_tie_frame(generator),
        lambda: sparse_frame(generator),
        lambda: noise_frame(generator, 40),
        lambda: [model.TOWER_MAX] * model.FRAME_TOWERS,
        lambda: edge_frame(generator),
    ]
    frames, kinds = [], []
    for index in range(RANDOM_FRAMES):
        kind = index if index < len(makers) else generator.randrange(len(makers))
        frames.append(makers[kind]())
        kinds.append(kind)
    return frames, kinds


# two slices cut from one global map

ROWS = model.ETA_ROWS
GLOBAL_ROWS = 2 * ROWS + 2


def global_map():
    return [[0] * model.FRAME_COLS for _ in range(GLOBAL_ROWS)]


def deposit(tower_map, eta, phi, energy):
    # global core coordinates: eta -1 to 2 * ROWS, phi -1 to 16
    tower_map[eta + 1][phi + 1] = energy


def slice_frame(tower_map, first_row):
    frame = model.empty_frame()
    for eta in range(model.FRAME_ROWS):
        for phi in range(model.FRAME_COLS):
            frame[model.frame_index(eta, phi)] = tower_map[first_row + eta][phi]
    return frame


def slice_frames(tower_map):
    return slice_frame(tower_map, 0), slice_frame(tower_map, ROWS)


def global_seeds(tower_map, threshold):
    def total(e, p):
        return sum(tower_map[a][b] for a in range(e, e + 3) for b in range(p, p + 3)
                   if 0 <= a < GLOBAL_ROWS and 0 <= b < model.FRAME_COLS)
    sums = {(e, p): total(e, p) for e in range(-1, 2 * ROWS + 1) for p in range(-1, model.PHI_COLS + 1)}
    found = []
    for e in range(2 * ROWS):
        for p in range(model.PHI_COLS):
            if model.is_seed(sums, e, p, threshold):
                found.append((e, p, min(sums[(e, p)], model.ENERGY_MAX)))
    return found


def slice_seeds(jets, row_offset):
    return [(model.jet_eta(j) + row_offset, model.jet_phi(j), model.jet_energy(j)) for j in jets if j]


# global rows of the shared edge: A's last two core rows, then B's first two
A_NEXT = ROWS - 2
A_LAST = ROWS - 1
B_FIRST = ROWS
B_NEXT = ROWS + 1
B_LAST = 2 * ROWS - 1
B_HALO = 2 * ROWS

EDGE_CASES = [
    ("A row %d, mid phi" % A_LAST, [(A_LAST, 6, 100)]),
    ("B row 0, mid phi", [(B_FIRST, 9, 100)]),
    ("A row %d and B row 0, far apart" % A_LAST, [(A_LAST, 2, 60), (B_FIRST, 12, 70)]),
    ("A corner row %d phi 0" % A_LAST, [(A_LAST, 0, 80)]),
    ("A corner row %d phi 15" % A_LAST, [(A_LAST, 15, 80)]),
    ("B corner row 0 phi 0", [(B_FIRST, 0, 90)]),
    ("B corner row 0 phi 15", [(B_FIRST, 15, 90)]),
    ("A row 0 and B row %d" % (ROWS - 1), [(0, 5, 50), (B_LAST, 10, 55)]),
    ("halo columns at the shared edge", [(A_LAST, -1, 120), (B_FIRST, 16, 130)]),
    ("halo columns inside the slices", [(2, -1, 40), (B_FIRST + 2, 16, 45), (3, 16, 200)]),
    ("outer halo rows", [(-1, 4, 75), (B_HALO, 11, 85)]),
    ("outer corners", [(-1, -1, 65), (B_HALO, 16, 66), (0, 0, 67), (B_LAST, 15, 68)]),
    ("A row %d, one row from the edge" % A_NEXT, [(A_NEXT, 8, 150)]),
    ("B row 1, one row from the edge", [(B_NEXT, 8, 150)]),
    ("equal pair across the edge", [(A_LAST, 5, 70), (B_FIRST, 5, 70)]),
    ("equal diagonal pair across the edge", [(A_LAST, 10, 70), (B_FIRST, 11, 70)]),
    ("saturated block on the edge rows", [(e, p, 1023) for e in (A_LAST, B_FIRST) for p in (3, 4, 5)]),
    ("threshold deposit on the edge", [(A_LAST, 12, 20), (B_FIRST, 3, 19)]),
]

DUPLICATE_CASES = [
    ("equal sums straddling the edge", [(A_NEXT, 10, 50), (A_LAST, 10, 10), (B_FIRST, 10, 10), (B_NEXT, 10, 50)]),
    ("A row %d below B row 1" % A_NEXT, [(A_NEXT, 7, 30), (B_NEXT, 7, 200)]),
    ("A row %d above A row %d" % (A_NEXT, A_LAST), [(A_NEXT, 4, 200), (A_LAST, 4, 30)]),
    ("diagonal, A row %d and B row 1" % A_NEXT, [(A_NEXT, 3, 40), (B_NEXT, 5, 300)]),
    ("edge corner, A row %d phi 14 and B row 1 phi 15" % A_NEXT, [(A_NEXT, 14, 35), (B_NEXT, 15, 250)]),
    ("saturated block over four rows", [(e, p, 1023) for e in (A_NEXT, A_LAST, B_FIRST, B_NEXT) for p in (3, 4, 5)]),
]


def edge_cases():
    frames, jet_lists, notes = [], [], []
    for title, deposits in EDGE_CASES + DUPLICATE_CASES:
        tower_map = global_map()
        for eta, phi, energy in deposits:
            deposit(tower_map, eta, phi, energy)
        upper, lower = slice_frames(tower_map)
        upper_jets = model.find_jets(upper, SEED_THRESHOLD)
        lower_jets = model.find_jets(lower, SEED_THRESHOLD)
        found = sorted(slice_seeds(upper_jets, 0) + slice_seeds(lower_jets, ROWS))
        expected = sorted(global_seeds(tower_map, SEED_THRESHOLD))
        extra = [s for s in found if s not in expected]
        assert all(s in found for s in expected), title
        if (title, deposits) in EDGE_CASES:
            assert not extra, (title, found, extra)
        else:
            assert extra, title
        frames += [upper, lower]
        jet_lists += [upper_jets, lower_jets]
        notes.append((title, found, extra))
    return frames, jet_lists, notes


# pile-up sequences

def row_pattern(rows, total):
    frame = model.empty_frame()
    for e in rows:
        remaining = total
        for p in range(model.PHI_COLS):
            share = min(remaining, 1 if remaining < model.PHI_COLS - p else remaining // (model.PHI_COLS - p))
            frame[model.core_index(e, p)] = share
            remaining -= share
    return frame


def with_deposits(frame, deposits):
    frame = list(frame)
    for eta, phi, energy in deposits:
        place(frame, eta, phi, energy)
    return frame


def pileup_sequences():
    # every sequence opens with an empty frame, so its jets do not depend on
    # whatever slot came before the sequence
    zero = model.empty_frame()
    bottom_halo = model.FRAME_ROWS - 1
    sequences = [
        ("row sum 15, window sum 100", [zero, row_pattern(range(2, 5), 15),
                                         with_deposits(zero, [(4, 8, 100)])]),
        ("threshold after subtraction", [zero, row_pattern(range(1, 4), 160),
                                          with_deposits(zero, [(3, 4, 105), (3, 12, 110)])]),
        ("floored at zero", [zero, [model.TOWER_MAX] * model.FRAME_TOWERS,
                             noise_frame(random.Random(2), 200)]),
        ("phi partial sums corrected", [zero, row_pattern(range(ROWS), 80),
                                        with_deposits(zero, [(4, 0, 90), (2, 17, 95)])]),
        ("halo rows corrected by the row beside them", [zero, row_pattern(range(ROWS), 80),
                                                        with_deposits(zero, [(0, 5, 100), (bottom_halo, 12, 100)])]),
        ("edge row deposits", [zero, row_pattern(range(ROWS), 32),
                               with_deposits(zero, [(1, 4, 100), (bottom_halo - 1, 11, 100)])]),
        ("running sequence", [zero] + [noise_frame(random.Random(3 + k), 30) for k in range(6)]),
        ("seed moved by a row offset", [zero, row_pattern([2], 300),
                                        with_deposits(zero, [(2, 4, 200), (4, 11, 160)])]),
    ]
    return sequences


# fragments

FRAGMENT_CASES = [
    # name, frame lines (N-1, N, N+1; None = not received), jets line (None = invalid),
    # slice id, event, BC identifier, suppression, row thresholds (rows from ETA_ROWS up unused),
    # pile-up bit, drops
    ("off", (9, 10, 11), 10, 0x3C, 5, 0x123, False, (0,) * 8, False, 0),
    ("on", (3, 4, 5), 4, 0x01, 0x00ABCD, 0xFFF, True, (0, 5, 10, 20, 40, 80, 160, 1023), False, 3),
    ("on_all", (13, 14, 15), 14, 0x80, 0xFFFFFF, 0x000, True, (0,) * 8, True, 0),
    ("on_none", (2, 15, 2), 15, 0x7E, 77, 0x800, True, (1023,) * 8, False, 1),
    ("missing", (16, 17, None), None, 0x02, 1000, 0x456, False, (0,) * 8, False, 300),
]


def fragments(frames, jet_lists):
    notes = []
    for name, lines, jets_line, slice_id, event, bc_id, suppress, thresholds, pileup, dropped in FRAGMENT_CASES:
        thresholds = thresholds[:ROWS]
        timeslices = [None if line is None else model.core_towers(frames[line]) for line in lines]
        jets = None if jets_line is None else jet_lists[jets_line]
        words = model.build_fragment(slice_id, event, bc_id, timeslices, jets, suppress, thresholds, pileup, dropped)
        parsed = model.parse_fragment(words)
        assert parsed["crc_ok"] and parsed["length_ok"]
        write_lines("fragments_%s.hex" % name, words, 16)
        notes.append((name, lines, jets_line, slice_id, event, bc_id, suppress, thresholds, pileup, dropped, len(words)))
    return notes

# readme

README_TEXT = """Test cases
==========

Every file in this folder is written by ``python3 model/gen_cases.py`` from
the reference model in ``model/jfr_model.py``. Change the generator and run it
again rather than editing a file by hand. The generator uses fixed random
seeds, so a second run gives the same files.

The files are generated for the row count set in the package
``rtl/jfr_pkg.sv``, here ETA_ROWS = {rows}. The width of a frame line, the
core rows used by the cases and the length of the fragments follow ETA_ROWS,
so the generator must be run again whenever it changes.

Every file is plain hexadecimal text for ``$readmemh``, one value per line,
most significant digit first, without comments or addresses. Line n of a file
is element n of the memory (the first line is element 0).

File formats
------------

.. list-table::
   :header-rows: 1

   * - Files
     - Digits per line
     - Line contents
   * - ``frames_*.hex``
     - {frame_digits}
{frame_cell}
   * - ``jets_*.hex``
     - 40
     - The jet list of the frame on the same line of the matching frames
       file, 160 bits. Rank r is at bits [20r+19:20r], energy in [19:7] and
       position {{eta[2:0], phi[3:0]}} in [6:0] (core coordinates). An empty
       rank is zero. Jet word w on ``jet_data`` is bits [40w+39:40w].
   * - ``fragments_*.hex``
     - 16
     - One 64-bit readout word per line, from the header to the trailer.

The seed threshold is {threshold} for every jets file except
``jets_random_t1.hex``, which uses a threshold of 1. Pile-up subtraction is
off except in ``jets_pileup.hex``.

Random frames
-------------

``frames_random.hex`` holds {random_count} frames, with their jets in
``jets_random.hex`` (threshold {threshold}) and ``jets_random_t1.hex``
(threshold 1). The kind of each frame is given below.

.. list-table::
   :header-rows: 1

   * - Kind
     - Lines
{random_rows}

Slice edges
-----------

{edge_map}

Jets are listed in global coordinates (eta, phi, energy). The generator checks
every case against the seed rule applied to the whole map with full window
sums. In the first group each global jet appears in exactly one slice and no
slice has another, so an isolated deposit gives one jet across the two slices.
A deposit whose jet lies outside the map (east of phi 15 or south of global
eta {b_last}) gives no jet in either slice, as it belongs to a neighbouring slice.

{edge_rows}

In the second group a slice keeps a jet that the global rule does not,
because the neighbour's partial sum misses towers two rows beyond the edge.
These are the duplicates that the partial-sum rule leaves.

{duplicate_rows}

Pile-up sequences
-----------------

``frames_pileup.hex`` holds consecutive slots, every one received. The
expected jets are in ``jets_pileup.hex`` with pile-up subtraction on and in
``jets_pileup_off.hex`` with it off. Every sequence begins with an all-zero
frame, so the expected jets never depend on the slot before the sequence.
Halo-row partial sums lose the offset of the core row beside them, so a
deposit in the halo row still lets the core position next to it become a seed
with pile-up on (line {halo_line}).

{pileup_rows}

Fragments
---------

Each ``fragments_NAME.hex`` is one fragment built from three lines of
``frames_random.hex`` (timeslices N-1, N and N+1, core towers only) and one
line of ``jets_random.hex``. A timeslice or jet list marked as not received is
read out as zeros and sets header bit 8. The drop count is the number of
accepts dropped since the previous stored event, before saturation. With
suppression off a timeslice is {timeslice_words} words and a fragment is
{fragment_words} words.

{fragment_rows}
"""


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    return "\n".join(lines)


def describe_jets(found):
    return ", ".join("(%d, %d, %d)" % jet for jet in found) or "none"


def describe_list(jets):
    return ", ".join("(%d, %d, %d)" % (model.jet_eta(j), model.jet_phi(j), model.jet_energy(j))
                     for j in jets if j) or "none"


def line_ranges(indexes):
    ranges = []
    for index in indexes:
        if ranges and ranges[-1][1] == index - 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ", ".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in ranges)


def write_readme(kinds, edge_notes, pileup_notes, pileup_frames, pileup_on, pileup_off, fragment_notes):
    random_rows = []
    for name in sorted(set(RANDOM_KINDS), key=RANDOM_KINDS.index):
        lines = [i for i, k in enumerate(kinds) if RANDOM_KINDS[k] == name]
        random_rows.append("   * - %s\n     - %s" % (name, line_ranges(lines)))

    edges = [(2 * k, title, found) for k, (title, found, extra) in enumerate(edge_notes) if not extra]
    duplicates = [(2 * k, title, found, extra) for k, (title, found, extra) in enumerate(edge_notes) if extra]
    deposits = dict(EDGE_CASES + DUPLICATE_CASES)
    edge_rows = list_table(
        ["Lines", "Case", "Deposits", "Jets"],
        [["%d, %d" % (line, line + 1), title, describe_jets(deposits[title]), describe_jets(found)]
         for line, title, found in edges])
    duplicate_rows = list_table(
        ["Lines", "Case", "Deposits", "Jets", "Not kept by the global rule"],
        [["%d, %d" % (line, line + 1), title, describe_jets(deposits[title]), describe_jets(found),
          describe_jets(extra)] for line, title, found, extra in duplicates])

    rows = []
    halo_line = None
    for title, first, count in pileup_notes:
        if title.startswith("halo rows"):
            halo_line = first + count - 1
        for slot in range(count):
            line = first + slot
            rows.append([line, title if slot == 0 else "", describe_list(pileup_on[line]),
                         describe_list(pileup_off[line])])
    pileup_rows = list_table(["Line", "Sequence", "Jets, pile-up on", "Jets, pile-up off"], rows)

    rows = []
    for name, lines, jets_line, slice_id, event, bc_id, suppress, thresholds, pileup, dropped, count in fragment_notes:
        rows.append(["``fragments_%s.hex``" % name,
                     ", ".join("not received" if line is None else str(line) for line in lines),
                     "not received" if jets_line is None else jets_line,
                     "0x%02X" % slice_id, "0x%06X" % event, "0x%03X" % bc_id,
                     "on" if suppress else "off",
                     " ".join(str(t) for t in thresholds) if suppress else "",
                     int(pileup), dropped, count])
    fragment_rows = list_table(["File", "Frame lines", "Jets line", "Slice", "Event", "BC", "Suppression",
                                "Row thresholds 0 to %d" % (ROWS - 1), "Pile-up bit", "Drops", "Words"], rows)

    bus = model.TOWER_BUS_BITS
    frame_cell = ("One BC frame of %d bits (%d by 18 towers). Tower i = 18 x eta + phi (frame coordinates) "
                  "is at bits [10i+9:10i]. Bus word k of the BC is bits [%dk+%d:%dk]."
                  % (model.FRAME_TOWERS * model.TOWER_BITS, model.FRAME_ROWS, bus, bus - 1, bus))
    last_word_towers = model.FRAME_TOWERS - 3 * model.TOWERS_PER_WORD
    if last_word_towers < model.TOWERS_PER_WORD:
        frame_cell += (" Word 3 carries only the last %d towers, and the rest of it is zero on the bus."
                       % last_word_towers)
    frame_cell = textwrap.fill(frame_cell, 78, initial_indent="     - ", subsequent_indent="       ")
    edge_map = textwrap.fill(
        "Each case is a global tower map of two slices adjacent in eta, %d rows by 18 columns: global eta -1 to %d "
        "and phi -1 to 16, where slice A's core holds global eta 0 to %d and slice B's core holds global eta "
        "%d to %d. Slice A's frame is global eta -1 to %d and slice B's frame is global eta %d to %d, so each "
        "slice's halo row is the other's edge row. Case k is line 2k (slice A) and line 2k+1 (slice B) of "
        "``frames_edges.hex`` and ``jets_edges.hex``."
        % (GLOBAL_ROWS, B_HALO, A_LAST, B_FIRST, B_LAST, B_FIRST, A_LAST, B_HALO), 78)
    text = README_TEXT.format(rows=ROWS, frame_digits=FRAME_DIGITS, frame_cell=frame_cell, edge_map=edge_map,
                              b_last=B_LAST, halo_line=halo_line, timeslice_words=model.TIMESLICE_WORDS,
                              fragment_words=model.FRAGMENT_WORDS,
                              threshold=SEED_THRESHOLD, random_count=RANDOM_FRAMES,
                              random_rows="\n".join(random_rows), edge_rows=edge_rows,
                              duplicate_rows=duplicate_rows, pileup_rows=pileup_rows,
                              fragment_rows=fragment_rows)
    with open(os.path.join(output, "README.rst"), "w") as handle:
        handle.write(text)



def main(folder=CASES):
    global output
    output = folder
    os.makedirs(output, exist_ok=True)

    frames, kinds = random_frames()
    jets_20 = [model.find_jets(f, SEED_THRESHOLD) for f in frames]
    jets_1 = [model.find_jets(f, 1) for f in frames]
    write_frames("frames_random.hex", frames)
    write_jets("jets_random.hex", jets_20)
    write_jets("jets_random_t1.hex", jets_1)

    edge_frames, edge_jets, edge_notes = edge_cases()
    write_frames("frames_edges.hex", edge_frames)
    write_jets("jets_edges.hex", edge_jets)

    pileup_frames, pileup_on, pileup_off, pileup_notes = [], [], [], []
    for title, sequence in pileup_sequences():
        pileup_notes.append((title, len(pileup_frames), len(sequence)))
        pileup_frames += sequence
        pileup_on += model.slot_jets(sequence, SEED_THRESHOLD, pileup=True)
        pileup_off += model.slot_jets(sequence, SEED_THRESHOLD, pileup=False)
    write_frames("frames_pileup.hex", pileup_frames)
    write_jets("jets_pileup.hex", pileup_on)
    write_jets("jets_pileup_off.hex", pileup_off)

    fragment_notes = fragments(frames, jets_20)
    write_readme(kinds, edge_notes, pileup_notes, pileup_frames, pileup_on, pileup_off, fragment_notes)



if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else CASES)
