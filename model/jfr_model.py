#!/usr/bin/env python3
import argparse
import os
import re
import zlib
from dataclasses import dataclass

PACKAGE = os.environ.get("JFR_PKG") or os.path.join(
    os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "jfr_pkg.sv")


def package_eta_rows(path):
    # the model takes its row count from the package, so that the two never disagree
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise RuntimeError("cannot read the package %s: %s" % (path, error))
    found = re.findall(r"^\s*localparam\s+int\s+ETA_ROWS\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if len(found) != 1:
        raise RuntimeError("expected one 'localparam int ETA_ROWS = N;' in %s, found %d" % (path, len(found)))
    rows = int(found[0])
    if not 5 <= rows <= 8:
        raise RuntimeError("ETA_ROWS = %d in %s is outside 5 to 8" % (rows, path))
    return rows


# geometry and widths, as in jfr_pkg
ETA_ROWS = package_eta_rows(PACKAGE)
PHI_COLS = 16
FRAME_ROWS = ETA_ROWS + 2
FRAME_COLS = PHI_COLS + 2
FRAME_TOWERS = FRAME_ROWS * FRAME_COLS
CORE_TOWERS = ETA_ROWS * PHI_COLS
WORDS_PER_BC = 4
TOWERS_PER_WORD = (FRAME_TOWERS + WORDS_PER_BC - 1) // WORDS_PER_BC
TOWER_BITS = 10
TOWER_BUS_BITS = TOWER_BITS * TOWERS_PER_WORD
TOWER_MAX = (1 << TOWER_BITS) - 1
SUM_BITS = 14
ENERGY_BITS = 13
ENERGY_MAX = (1 << ENERGY_BITS) - 1
POSITION_BITS = 7
JET_BITS = ENERGY_BITS + POSITION_BITS
JETS = 8
JET_LIST_BITS = JETS * JET_BITS
BLOCK_ROWS = (ETA_ROWS + 1) // 2
CANDIDATES = BLOCK_ROWS * (PHI_COLS // 2)
BC_ID_BITS = 12
EVENT_BITS = 24

# accept rules and readout
RING_SLOTS = 128
DERAND_SLOTS = 8
LATENCY_MIN = 4
HISTORY_DEPTH = 84
COPY_SLOTS = 9
ACCEPT_SPACING = 4
TOWERS_PER_READOUT_WORD = 6
TIMESLICE_WORDS = (CORE_TOWERS + TOWERS_PER_READOUT_WORD - 1) // TOWERS_PER_READOUT_WORD
FRAGMENT_WORDS = 1 + 3 * TIMESLICE_WORDS + 3 + 1
HEADER_MARK = 0xA5
TRAILER_MARK = 0x5A
DROPPED_ACCEPTS_BITS = 32

DEFAULT_SEED_THRESHOLD = 0x20
DEFAULT_LATENCY = 40


def frame_index(eta, phi):
    return FRAME_COLS * eta + phi


def core_index(e, p):
    return frame_index(e + 1, p + 1)


def empty_frame():
    return [0] * FRAME_TOWERS


def pack_frame(frame):
    value = 0
    for i, energy in enumerate(frame):
        value |= (energy & TOWER_MAX) << (TOWER_BITS * i)
    return value


def unpack_frame(value):
    return [(value >> (TOWER_BITS * i)) & TOWER_MAX for i in range(FRAME_TOWERS)]


def bus_words(frame):
    words = []
    for k in range(WORDS_PER_BC):
        word = 0
        for j in range(TOWERS_PER_WORD):
            i = TOWERS_PER_WORD * k + j
            if i < FRAME_TOWERS:
                word |= frame[i] << (TOWER_BITS * j)
        words.append(word)
    return words


def core_towers(frame):
    return [frame[core_index(e, p)] for e in range(ETA_ROWS) for p in range(PHI_COLS)]


def row_sums(frame):
    return [sum(frame[core_index(e, p)] for p in range(PHI_COLS)) for e in range(ETA_ROWS)]


def pileup_offset(row_sum):
    return (9 * row_sum) // 16


def stored_seed_threshold(value):
    value &= (1 << SUM_BITS) - 1
    return value if value else 1


# window sums

def window_sum(frame, e, p):
    # core (e, p) is frame (e + 1, p + 1); positions outside the core give
    # the partial sum of the towers that the frame holds
    total = 0
    for eta in range(e, e + 3):
        for phi in range(p, p + 3):
            if 0 <= eta < FRAME_ROWS and 0 <= phi < FRAME_COLS:
                total += frame[frame_index(eta, phi)]
    return total


def window_sums(frame, previous_row_sums=None):
    sums = {}
    for e in range(-1, ETA_ROWS + 1):
        for p in range(-1, PHI_COLS + 1):
            sums[(e, p)] = window_sum(frame, e, p)

    # pile-up: a halo row takes the offset of the core row beside it, so that
    # its partial sum stays a lower bound under uniform pile-up
    if previous_row_sums is not None:
        for e in range(-1, ETA_ROWS + 1):
            offset = pileup_offset(previous_row_sums[min(max(e, 0), ETA_ROWS - 1)])
            for p in range(-1, PHI_COLS + 1):
                sums[(e, p)] = max(0, sums[(e, p)] - offset)
    return sums


# seeds and candidates

STRICT_NEIGHBOURS = ((1, -1), (1, 0), (1, 1), (0, 1))
LOOSE_NEIGHBOURS = ((-1, -1), (-1, 0), (-1, 1), (0, -1))


def is_seed(sums, e, p, threshold):
    centre = sums[(e, p)]
    if centre < threshold:
        return False
    for de, dp in STRICT_NEIGHBOURS:
        if not centre > sums[(e + de, p + dp)]:
            return False
    for de, dp in LOOSE_NEIGHBOURS:
        if not centre >= sums[(e + de, p + dp)]:
            return False
    return True


def seeds(sums, threshold):
    return [(e, p, sums[(e, p)]) for e in range(ETA_ROWS) for p in range(PHI_COLS)
            if is_seed(sums, e, p, threshold)]


def jet_value(e, p, energy):
    return (min(energy, ENERGY_MAX) << POSITION_BITS) | (e << 4) | p


def jet_energy(jet):
    return jet >> POSITION_BITS


def jet_position(jet):
    return jet & ((1 << POSITION_BITS) - 1)


def jet_eta(jet):
    return (jet >> 4) & 0x7


def jet_phi(jet):
    return jet & 0xF


def candidates(sums, threshold):
    # with an odd row count the last block row holds one row
    blocks = []
    for i in range(BLOCK_ROWS):
        for j in range(PHI_COLS // 2):
            found = [jet_value(e, p, sums[(e, p)])
                     for e in (2 * i, 2 * i + 1) if e < ETA_ROWS
                     for p in (2 * j, 2 * j + 1)
                     if is_seed(sums, e, p, threshold)]
            assert len(found) <= 1, "two seeds in one block"
            blocks.append(found[0] if found else 0)
    return blocks


def rank_key(jet):
    return (-jet_energy(jet), jet_position(jet))


def top_jets(candidate_list):
    real = sorted((c for c in candidate_list if c), key=rank_key)
    ranked = real[:JETS]
    return ranked + [0] * (JETS - len(ranked))


def find_jets(frame, threshold=DEFAULT_SEED_THRESHOLD, previous_row_sums=None):
    sums = window_sums(frame, previous_row_sums)
    return top_jets(candidates(sums, threshold))


def slot_jets(slots, threshold=DEFAULT_SEED_THRESHOLD, pileup=False):
    # slots: one frame per slot, None for a slot that was not received;
    # the slot before the first one counts as not received
    results = []
    previous = None
    for index, frame in enumerate(slots):
        enabled = pileup[index] if isinstance(pileup, (list, tuple)) else pileup
        if frame is None:
            results.append(None)
        else:
            rows = None
            if enabled:
                rows = row_sums(previous) if previous is not None else [0] * ETA_ROWS
            results.append(find_jets(frame, threshold, rows))
        previous = frame
    return results


def jet_list_value(jets):
    value = 0
    for rank, jet in enumerate(jets):
        value |= jet << (JET_BITS * rank)
    return value


def jet_list_from_value(value):
    return [(value >> (JET_BITS * rank)) & ((1 << JET_BITS) - 1) for rank in range(JETS)]


def jet_port_words(jets):
    return [jets[2 * w] | (jets[2 * w + 1] << JET_BITS) for w in range(JETS // 2)]


# fragment

def pack_towers(towers):
    words = []
    for start in range(0, len(towers), TOWERS_PER_READOUT_WORD):
        word = 0
        for k, energy in enumerate(towers[start:start + TOWERS_PER_READOUT_WORD]):
            word |= energy << (TOWER_BITS * k)
        words.append(word)
    return words


def timeslice_words(towers, suppress=False, row_thresholds=(0,) * ETA_ROWS):
    if towers is None:
        towers = [0] * CORE_TOWERS
    if not suppress:
        return pack_towers(towers)

    presence = 0
    kept = []
    for t, energy in enumerate(towers):
        if energy >= row_thresholds[t // PHI_COLS]:
            presence |= 1 << t
            kept.append(energy)
    return [presence & ((1 << 64) - 1), presence >> 64] + pack_towers(kept)


def jet_fragment_words(jets):
    padded = list(jets) + [0]
    return [padded[3 * j] | (padded[3 * j + 1] << JET_BITS) | (padded[3 * j + 2] << (2 * JET_BITS))
            for j in range(3)]


def header_word(slice_id, event, bc_id, suppress, pileup, dropped, not_received):
    word = HEADER_MARK << 56
    word |= (slice_id & 0xFF) << 48
    word |= (event & ((1 << EVENT_BITS) - 1)) << 24
    word |= (bc_id & ((1 << BC_ID_BITS) - 1)) << 12
    word |= int(bool(suppress)) << 11
    word |= int(bool(pileup)) << 10
    word |= int(dropped > 0) << 9
    word |= int(bool(not_received)) << 8
    word |= min(dropped, 255)
    return word


def crc32_words(words):
    return zlib.crc32(b"".join(w.to_bytes(8, "little") for w in words))


def build_fragment(slice_id, event, bc_id, timeslices, jets, suppress=False,
                   row_thresholds=(0,) * ETA_ROWS, pileup=False, dropped=0):
    # timeslices: N-1, N, N+1 as CORE_TOWERS core towers each, None if not received;
    # jets: the 8 jets of slot N, None if its history entry is invalid
    not_received = jets is None or any(t is None for t in timeslices)
    words = [header_word(slice_id, event, bc_id, suppress, pileup, dropped, not_received)]
    for towers in timeslices:
        words += timeslice_words(towers, suppress, row_thresholds)
    words += jet_fragment_words(jets if jets is not None else [0] * JETS)
    count = len(words) + 1
    words.append((TRAILER_MARK << 56) | (count << 32) | crc32_words(words))
    return words


def parse_fragment(words):
    header = words[0]
    fields = {
        "mark": header >> 56,
        "slice_id": (header >> 48) & 0xFF,
        "event": (header >> 24) & 0xFFFFFF,
        "bc_id": (header >> 12) & 0xFFF,
        "suppress": (header >> 11) & 1,
        "pileup": (header >> 10) & 1,
        "dropped_flag": (header >> 9) & 1,
        "not_received": (header >> 8) & 1,
        "dropped": header & 0xFF,
    }
    position = 1
    timeslices = []
    for _ in range(3):
        if fields["suppress"]:
            presence = words[position] | (words[position + 1] << 64)
            position += 2
            kept = bin(presence).count("1")
        else:
            presence = (1 << CORE_TOWERS) - 1
            kept = CORE_TOWERS
        count = (kept + TOWERS_PER_READOUT_WORD - 1) // TOWERS_PER_READOUT_WORD
        values = []
        for word in words[position:position + count]:
            values += [(word >> (TOWER_BITS * k)) & TOWER_MAX for k in range(TOWERS_PER_READOUT_WORD)]
        position += count
        towers = [0] * CORE_TOWERS
        source = iter(values)
        for t in range(CORE_TOWERS):
            if (presence >> t) & 1:
                towers[t] = next(source)
        timeslices.append(towers)
    jets = []
    for word in words[position:position + 3]:
        jets += [(word >> (JET_BITS * k)) & ((1 << JET_BITS) - 1) for k in range(3)]
    position += 3
    trailer = words[position]
    fields.update({
        "timeslices": timeslices,
        "jets": jets[:JETS],
        "trailer_mark": trailer >> 56,
        "word_count": (trailer >> 32) & 0xFFFF,
        "crc": trailer & 0xFFFFFFFF,
        "crc_ok": crc32_words(words[:position]) == trailer & 0xFFFFFFFF,
        "length_ok": position + 1 == len(words) and (trailer >> 32) & 0xFFFF == len(words),
    })
    return fields


# accept rules

@dataclass
class Accept:
    event: int
    slot: object
    named: object
    stored: bool
    reason: object = None
    copy_start: object = None
    copy_end: object = None
    dropped_flag: bool = False
    dropped_count: int = 0


def accept_rules(accept_times, latency=DEFAULT_LATENCY, finish_times=(), first_event=0, cycles=False):
    # accept_times: slot of each pulse, None while slots are not running;
    # latency: one setting or one per pulse;
    # finish_times: when the trailer of the k-th stored fragment was
    # transferred (a shorter list means the rest are still held).
    # In slots, a fragment finishing in the accept's own slot still counts as
    # occupying; with cycles=True the times are core cycles from the start of
    # slot 0 and a trailer transferred in the accept's cycle frees its slot.
    results = []
    stored_count = 0
    previous_slot = None
    previous_end = None
    pending_drops = 0
    total_drops = 0
    for index, time in enumerate(accept_times):
        setting = latency[index] if isinstance(latency, (list, tuple)) else latency
        event = (first_event + index) & ((1 << EVENT_BITS) - 1)
        slot = None if time is None else (time // WORDS_PER_BC if cycles else time)
        named = None if slot is None else slot - setting
        record = Accept(event=event, slot=slot, named=named, stored=False)

        if slot is None:
            record.reason = "not_running"
        else:
            start = slot + 1 if previous_end is None else max(slot + 1, previous_end + 1)
            occupied = 0
            for k in range(stored_count):
                finish = finish_times[k] if k < len(finish_times) else None
                if finish is None or (finish > time if cycles else finish >= time):
                    occupied += 1
            if previous_slot is not None and slot - previous_slot < ACCEPT_SPACING:
                record.reason = "spacing"
            elif occupied >= DERAND_SLOTS:
                record.reason = "full"
            elif setting < LATENCY_MIN or setting > HISTORY_DEPTH:
                record.reason = "range"
            elif start + COPY_SLOTS - 1 > named + RING_SLOTS:
                record.reason = "late"
            else:
                record.stored = True
                record.copy_start = start
                record.copy_end = start + COPY_SLOTS - 1
                record.dropped_flag = pending_drops > 0
                record.dropped_count = min(pending_drops, 255)
                previous_end = record.copy_end
                stored_count += 1
                pending_drops = 0
            previous_slot = slot

        if not record.stored:
            pending_drops += 1
            total_drops += 1
        results.append(record)
    return results, total_drops & ((1 << DROPPED_ACCEPTS_BITS) - 1)


def stored_fragments(slots, records, threshold=DEFAULT_SEED_THRESHOLD, pileup=False, slice_id=0,
                     suppress=False, row_thresholds=(0,) * ETA_ROWS, bc_ids=None):
    # slots: frame of slot k (None if not received), slot 0 being the first
    # after start; records: from accept_rules; bc_ids: identifier of slot k
    # (k mod 4096 if not given). Slots before 0 or not yet seen read as not
    # received, and a named slot before 0 has identifier 0.
    jets = slot_jets(slots, threshold, pileup)
    fragments = []
    for record in records:
        if not record.stored:
            continue
        named = record.named

        def frame_of(k):
            return slots[k] if 0 <= k < len(slots) else None

        timeslices = [None if frame_of(k) is None else core_towers(frame_of(k)) for k in (named - 1, named, named + 1)]
        jet_list = jets[named] if 0 <= named < len(slots) else None
        if named < 0:
            bc_id = 0
        elif bc_ids is not None:
            bc_id = bc_ids[named]
        else:
            bc_id = named % (1 << BC_ID_BITS)
        enabled = pileup[named] if isinstance(pileup, (list, tuple)) else pileup
        fragments.append(build_fragment(slice_id, record.event, bc_id, timeslices, jet_list, suppress,
                                        row_thresholds, enabled and jet_list is not None, record.dropped_count))
    return fragments


def burst_slots(count=DERAND_SLOTS, first=RING_SLOTS * 2):
    return [first + ACCEPT_SPACING * k for k in range(count)]


def burst_records(setting, count=DERAND_SLOTS):
    # beyond eight accepts, the burst's first fragments are taken to leave
    # just before the accept that needs their derandomizer slot
    slots = burst_slots(count)
    finish = [slots[DERAND_SLOTS + k] - 1 for k in range(max(0, count - DERAND_SLOTS))]
    records, _ = accept_rules(slots, setting, finish)
    return records


def latency_range(count=DERAND_SLOTS):
    supported = [setting for setting in range(1 << 7)
                 if all(r.stored for r in burst_records(setting, count))]
    assert supported == list(range(supported[0], supported[-1] + 1))
    return supported[0], supported[-1]


def burst_report(count=DERAND_SLOTS):
    lowest, highest = latency_range(count)
    last = burst_records(highest, count)[-1]
    delay = last.copy_start - last.slot
    state = "empty at the start, readout stalled"
    if count > DERAND_SLOTS:
        state = "empty at the start"
        state += ", %d of its fragments read out during it" % (count - DERAND_SLOTS)
    lines = [
        "burst: %d accepts %d slots apart, derandomizer %s" % (count, ACCEPT_SPACING, state),
        "last copy starts %d slots after its accept and ends %d slots after it"
        % (delay, delay + COPY_SLOTS - 1),
        "a copy ending at S + %d must not pass N + %d, so L <= %d - %d = %d"
        % (COPY_SLOTS - 1, RING_SLOTS, RING_SLOTS - COPY_SLOTS + 1, delay,
           RING_SLOTS - COPY_SLOTS + 1 - delay),
        "supported latency: %d to %d slots" % (lowest, highest),
    ]
    return "\n".join(lines)


def size_report():
    lines = [
        "package: %s" % PACKAGE,
        "eta rows: %d" % ETA_ROWS,
        "frame: %d x %d = %d towers" % (FRAME_ROWS, FRAME_COLS, FRAME_TOWERS),
        "tower bus: %d towers, %d bits per word" % (TOWERS_PER_WORD, TOWER_BUS_BITS),
        "core towers: %d" % CORE_TOWERS,
        "candidates: %d in %d block rows" % (CANDIDATES, BLOCK_ROWS),
        "timeslice, suppression off: %d words" % TIMESLICE_WORDS,
        "fragment, suppression off: %d words" % FRAGMENT_WORDS,
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--derive-latency", action="store_true")
    parser.add_argument("--burst", type=int, default=DERAND_SLOTS)
    parser.add_argument("--sizes", action="store_true")
    arguments = parser.parse_args()
    if arguments.sizes:
        print(size_report())
    elif arguments.derive_latency:
        print(burst_report(arguments.burst))
    else:
        parser.print_help()


if __name__ == "__main__":
    main()
