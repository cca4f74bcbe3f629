#!/usr/bin/env python3
"""List the spare cells of a final layout, cluster by cluster.

usage: spare_list.py FINAL.def OUTPUT [USED_SPARES]

Exits 1, and writes nothing, when the layout has no spare cells, when an
instance or net named spare_* does not parse, when a cluster lies off the
grid or the grid lacks one, or when a cluster differs from the planned mix
of 20 cells or from the planned tie nets.

USED_SPARES lists the spare pins that a metal change connects, one
'<instance> <pin> <net>' a line with the net as the DEF names it. With it,
each listed pin must be on its net, each used spare's output must be listed
and drive a net with a load, its other inputs stay on their planned tie
nets, and no other spare pin may be on a net of the design. The list marks
each used spare with its nets.
"""

import os
import re
import sys

# planned mix of a cluster, in the order that the list gives
MIX = [
    ("inv", "sg13g2_inv_1", 2),
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("and2", "sg13g2_and2_1", 1),
    ("or2", "sg13g2_or2_1", 1),
    ("xor2", "sg13g2_xor2_1", 1),
    ("mux2", "sg13g2_mux2_1", 1),
    ("a21oi", "sg13g2_a21oi_1", 1),
    ("o21ai", "sg13g2_o21ai_1", 1),
    ("buf", "sg13g2_buf_8", 1),
    ("sdfrbpq", "sg13g2_sdfrbpq_1", 2),
    ("tielo", "sg13g2_tielo", 4),
    ("tiehi", "sg13g2_tiehi", 1),
]
MASTERS = {kind: master for kind, master, _ in MIX}
COUNTS = {kind: count for kind, _, count in MIX}
CLUSTER_CELLS = sum(COUNTS.values())

# planned loads of each tie net, as (kind, index, pin)
TIE_LOADS = {
    "low_0": [(kind, index, pin) for index in (0, 1) for kind, pin in
              (("sdfrbpq", "D"), ("sdfrbpq", "SCD"), ("sdfrbpq", "SCE"), ("sdfrbpq", "CLK"))],
    "low_1": [("inv", 0, "A"), ("inv", 1, "A"), ("nor2", 0, "A"), ("nor2", 0, "B"),
              ("nor2", 1, "A"), ("nor2", 1, "B"), ("and2", 0, "A"), ("and2", 0, "B")],
    "low_2": [("or2", 0, "A"), ("or2", 0, "B"), ("xor2", 0, "A"), ("xor2", 0, "B"),
              ("mux2", 0, "A0"), ("mux2", 0, "A1"), ("mux2", 0, "S"), ("buf", 0, "A")],
    "low_3": [("a21oi", 0, "A1"), ("a21oi", 0, "A2"), ("a21oi", 0, "B1"),
              ("o21ai", 0, "A1"), ("o21ai", 0, "A2"), ("o21ai", 0, "B1")],
    "high_0": [("sdfrbpq", 0, "RESET_B"), ("sdfrbpq", 1, "RESET_B"), ("nand2", 0, "A"),
               ("nand2", 0, "B"), ("nand2", 1, "A"), ("nand2", 1, "B")],
}
TIE_DRIVERS = {"low": ("tielo", "L_LO"), "high": ("tiehi", "L_HI")}

# kinds that a metal change may take, with their inputs and output
TAKEN_PINS = {
    "inv": (("A",), "Y"),
    "nand2": (("A", "B"), "Y"),
    "nor2": (("A", "B"), "Y"),
    "and2": (("A", "B"), "X"),
    "or2": (("A", "B"), "X"),
    "xor2": (("A", "B"), "X"),
    "mux2": (("A0", "A1", "S"), "X"),
    "a21oi": (("A1", "A2", "B1"), "Y"),
    "o21ai": (("A1", "A2", "B1"), "Y"),
    "buf": (("A",), "X"),
}

# grid: row 0 and row 8 are the channels, rows 1 to 7 the middle band
ROWS = 9
CHANNEL_ROWS = (0, ROWS - 1)
BAND_COLUMNS = 15
CHANNEL_COLUMNS = 9

CELL_NAME = re.compile(r"spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)")
NET_NAME = re.compile(r"spare_(\d+)_(\d+)_(low|high)_(\d+)")


class LayoutError(Exception):
    pass


def statements(stream, section):
    """The statements of one DEF section, as lists of words."""
    inside = False
    words = []
    for line in stream:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    raise LayoutError(f"no complete {section} section")


def connections(name, words):
    pins = []
    position = 2
    while position < len(words) and words[position] == "(":
        if words[position + 3] != ")":
            raise LayoutError(f"net {name}: connection {' '.join(words[position:position + 4])} does not parse")
        pins.append((words[position + 1], words[position + 2]))
        position += 4
    return pins


def read_layout(path, design_nets=False):
    """Spare cells and spare nets, and with design_nets also the other nets
    that reach a spare pin and the names of all nets."""
    units = None
    cells = {}
    nets = {}
    design = {}
    names = set()
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
        if not units:
            raise LayoutError(f"{path}: no UNITS line")

        for words in statements(stream, "COMPONENTS"):
            name = words[1]
            if not name.startswith("spare_"):
                continue
            text = " ".join(words)
            placement = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not placement:
                raise LayoutError(f"{name}: not placed")
            cells[name] = (words[2], int(placement.group(1)) / units, int(placement.group(2)) / units,
                           placement.group(3))

        for words in statements(stream, "NETS"):
            name = words[1]
            if design_nets:
                names.add(name)
            if not name.startswith("spare_"):
                if design_nets:
                    pins = connections(name, words)
                    if any(cell.startswith("spare_") for cell, _ in pins):
                        design[name] = pins
                continue
            nets[name] = connections(name, words)
    return cells, nets, design, names


def on_grid(row, column):
    if not 0 <= row < ROWS:
        return False
    return 0 <= column < (CHANNEL_COLUMNS if row in CHANNEL_ROWS else BAND_COLUMNS)


def read_used(path, cells, names, errors):
    """The used spare list as {instance: {pin: net}}."""
    used = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        errors.append(f"used spare list: {error}")
        return used
    entries = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        entries += 1
        label = f"{path} line {number}"
        if len(words) != 3:
            errors.append(f"{label}: does not parse as <instance> <pin> <net>")
            continue
        name, pin, net = words
        match = CELL_NAME.fullmatch(name)
        if name not in cells:
            errors.append(f"{label}: {name} is not a spare cell of the layout")
        elif not match or match[3] not in TAKEN_PINS:
            errors.append(f"{label}: {name} is not a spare of a kind that a change may take")
        elif pin not in TAKEN_PINS[match[3]][0] + (TAKEN_PINS[match[3]][1],):
            errors.append(f"{label}: {name} has no signal pin {pin}")
        elif pin in used.get(name, {}):
            errors.append(f"{label}: {name}/{pin} is listed twice")
        elif net not in names:
            errors.append(f"{label}: net {net} is not in the layout")
        else:
            used.setdefault(name, {})[pin] = net
    if not entries:
        errors.append(f"used spare list {path}: no connection listed")
    for name, pins in sorted(used.items()):
        if TAKEN_PINS[CELL_NAME.fullmatch(name)[3]][1] not in pins:
            errors.append(f"{path}: the output of {name} is not listed")
    return used


def check_used(used, nets, design, errors):
    """Listed pins on their nets, used outputs driving, no other spare pin on a design net."""
    located = {}
    for net, pins in list(nets.items()) + list(design.items()):
        for cell, pin in pins:
            if cell.startswith("spare_"):
                located.setdefault((cell, pin), []).append(net)
    for name, pins in sorted(used.items()):
        output = TAKEN_PINS[CELL_NAME.fullmatch(name)[3]][1]
        for pin, net in sorted(pins.items()):
            found = located.get((name, pin), [])
            if found != [net]:
                errors.append(f"{name}/{pin}: on {' '.join(found) or 'no net'}, listed on {net}")
            elif pin == output and len((nets.get(net) or design.get(net))) < 2:
                errors.append(f"{name}/{pin}: drives {net}, which has no load")
    for net, pins in sorted(design.items()):
        for cell, pin in pins:
            if cell.startswith("spare_") and used.get(cell, {}).get(pin) != net:
                errors.append(f"{cell}/{pin}: on the design net {net}, not listed")


def check_cluster(key, members, nets, errors, taken=()):
    label = f"cluster {key[0]} {key[1]}"
    found = {}
    for name, kind, index in members:
        found.setdefault(kind, []).append(index)
    for kind, count in COUNTS.items():
        if sorted(found.get(kind, [])) != list(range(count)):
            errors.append(f"{label}: {kind} cells {sorted(found.get(kind, []))}, planned 0 to {count - 1}")
    for kind in sorted(set(found) - set(COUNTS)):
        errors.append(f"{label}: kind {kind} is not in the planned mix")
    if len(members) != CLUSTER_CELLS:
        errors.append(f"{label}: {len(members)} cells, planned {CLUSTER_CELLS}")

    prefix = f"spare_{key[0]}_{key[1]}_"
    drivers = set()
    for suffix, loads in TIE_LOADS.items():
        net = prefix + suffix
        if net not in nets:
            errors.append(f"{label}: no tie net {net}")
            continue
        kind, pin = TIE_DRIVERS[suffix.split("_")[0]]
        driven = [(cell, cell_pin) for cell, cell_pin in nets[net]
                  if cell.startswith(prefix + kind + "_") and cell_pin == pin]
        if len(driven) != 1:
            errors.append(f"{net}: driven by {driven or 'no'} {kind} cell of the cluster")
        drivers.update(driven)
        planned = sorted((f"{prefix}{load_kind}_{index}", load_pin) for load_kind, index, load_pin in loads
                         if (f"{prefix}{load_kind}_{index}", load_pin, net) not in taken)
        connected = sorted(set(nets[net]) - set(driven))
        if connected != planned:
            extra = sorted(set(connected) - set(planned))
            missing = sorted(set(planned) - set(connected))
            errors.append(f"{net}: loads differ from the plan, extra {extra or 'none'}, missing {missing or 'none'}")
    for net in sorted(name for name in nets if name.startswith(prefix) and name[len(prefix):] not in TIE_LOADS):
        errors.append(f"{net}: a tie net that the plan does not have")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip())
    def_path, out_path = sys.argv[1:3]
    used_path = sys.argv[3] if len(sys.argv) == 4 else None
    try:
        cells, nets, design, names = read_layout(def_path, bool(used_path))
    except (LayoutError, ValueError, IndexError, OSError) as error:
        print(f"spare list: FAIL, {error}")
        return 1
    if not cells:
        print(f"spare list: FAIL, {def_path} has no spare_* cells")
        return 1

    errors = []
    used = {}
    taken = set()
    if used_path:
        used = read_used(used_path, cells, names, errors)
        check_used(used, nets, design, errors)
        # a taken input leaves its tie net, so the plan loses that load
        for name, pins in used.items():
            match = CELL_NAME.fullmatch(name)
            prefix = f"spare_{match[1]}_{match[2]}_"
            for suffix, loads in TIE_LOADS.items():
                for kind, index, pin in loads:
                    if f"{prefix}{kind}_{index}" == name and pin in pins and pins[pin] != prefix + suffix:
                        taken.add((name, pin, prefix + suffix))
    clusters = {}
    for name, (master, _, _, _) in cells.items():
        match = CELL_NAME.fullmatch(name)
        if not match:
            errors.append(f"{name}: not spare_<row>_<column>_<kind>_<n>")
            continue
        row, column, kind, index = int(match[1]), int(match[2]), match[3], int(match[4])
        if not on_grid(row, column):
            errors.append(f"{name}: cluster {row} {column} is off the grid")
            continue
        if kind in MASTERS and master != MASTERS[kind]:
            errors.append(f"{name}: master {master}, planned {MASTERS[kind]}")
        clusters.setdefault((row, column), []).append((name, kind, index))
    for name in nets:
        match = NET_NAME.fullmatch(name)
        if not match:
            errors.append(f"net {name}: not spare_<row>_<column>_low_<n> or spare_<row>_<column>_high_<n>")
        elif (int(match[1]), int(match[2])) not in clusters:
            errors.append(f"net {name}: a tie net of a cluster with no cells")

    grid = [(row, column) for row in range(ROWS) for column in range(BAND_COLUMNS) if on_grid(row, column)]
    for key in grid:
        if key not in clusters:
            errors.append(f"cluster {key[0]} {key[1]}: no cells")
    for key in sorted(clusters):
        check_cluster(key, clusters[key], nets, errors, taken)

    for error in errors[:50]:
        print(error)
    if len(errors) > 50:
        print(f"... and {len(errors) - 50} more")
    if errors:
        print(f"spare list: FAIL, {len(errors)} faults in {def_path}")
        return 1

    order = {kind: position for position, (kind, _, _) in enumerate(MIX)}
    tie_nets = sum(len(TIE_LOADS) for _ in clusters)
    lines = [
        f"# generated by scripts/spare_list.py from the final DEF of {os.path.basename(os.path.dirname(def_path)) or 'the layout'}",
        f"# {len(clusters)} clusters, {len(cells)} spare cells, {tie_nets} tie nets; "
        "x and y in um at the placed origin of each cell",
    ]
    if used_path:
        connected = sum(len(pins) for pins in used.values())
        lines.append(f"# {len(used)} spares used by the metal change with {connected} connections "
                     f"as {os.path.basename(used_path)} lists them, marked 'used' with their pins and nets")
    for key in sorted(clusters):
        members = sorted(clusters[key], key=lambda member: (order[member[1]], member[2]))
        placed = [cells[name] for name, _, _ in members]
        lines.append("")
        lines.append(f"cluster {key[0]} {key[1]}  x {min(cell[1] for cell in placed):.3f} to "
                     f"{max(cell[1] for cell in placed):.3f}  y {min(cell[2] for cell in placed):.3f} to "
                     f"{max(cell[2] for cell in placed):.3f}")
        for name, _, _ in members:
            master, x, y, orientation = cells[name]
            line = f"  {name:<24} {master:<18} {x:10.3f} {y:10.3f}  {orientation}"
            if name in used:
                line += "  used " + " ".join(f"{pin}={net}" for pin, net in sorted(used[name].items()))
            lines.append(line)
        prefix = f"spare_{key[0]}_{key[1]}_"
        for suffix in TIE_LOADS:
            pins = sorted(nets[prefix + suffix], key=lambda pin: not pin[1].startswith("L_"))
            lines.append(f"  net {prefix + suffix:<20} " + " ".join(f"{cell}/{pin}" for cell, pin in pins))

    temporary = out_path + ".new"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(temporary, out_path)
    taken_note = ""
    if used_path:
        taken_note = (f", {len(used)} used spares with {sum(len(pins) for pins in used.values())} "
                      f"connections as listed and {len(taken)} inputs taken off their tie nets")
    print(f"spare list: PASS, {len(clusters)} clusters of {CLUSTER_CELLS} cells in the planned mix, "
          f"{len(cells)} spare cells, {tie_nets} tie nets with the planned loads{taken_note}, written to {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
