#!/usr/bin/env python3
"""Compare two Liberty models of the block at one corner, by port group.

usage: compare_liberty_models.py OLD.lib NEW.lib

For each port group the largest difference (new minus old, ns) over the
tables' values of the setup, hold, clock-to-output and clock tree arcs is
printed. Exits 1 when a line cannot be parsed, a port fits no group, a port
or an arc is in one model only, or two tables cannot be compared value by
value.
"""

import bisect
import re
import sys

# the first pattern that matches names the group
GROUPS = [
    ("l1_accept", r"l1_accept"),
    ("bc_reset", r"bc_reset"),
    ("test_mode", r"test_mode"),
    ("scan_enable", r"scan_enable"),
    ("resets", r"\w+_reset_n"),
    ("clocks", r"\w+_clk"),
    ("tower_*", r"tower_\w+(\[\d+\])?"),
    ("jet_*", r"jet_\w+(\[\d+\])?"),
    ("readout_*", r"readout_\w+(\[\d+\])?"),
    ("s_axi_*", r"s_axi_\w+(\[\d+\])?"),
    ("scan_*", r"scan_\w+(\[\d+\])?"),
    ("supplies", r"VDD|VSS"),
]

# timing type and table to the column it is judged in
KINDS = {
    ("setup_rising", "rise_constraint"): "setup rise",
    ("setup_rising", "fall_constraint"): "setup fall",
    ("setup_falling", "rise_constraint"): "setup rise",
    ("setup_falling", "fall_constraint"): "setup fall",
    ("hold_rising", "rise_constraint"): "hold rise",
    ("hold_rising", "fall_constraint"): "hold fall",
    ("hold_falling", "rise_constraint"): "hold rise",
    ("hold_falling", "fall_constraint"): "hold fall",
    ("rising_edge", "cell_rise"): "clock to output rise",
    ("rising_edge", "cell_fall"): "clock to output fall",
    ("falling_edge", "cell_rise"): "clock to output rise",
    ("falling_edge", "cell_fall"): "clock to output fall",
    ("rising_edge", "rise_transition"): "output transition",
    ("rising_edge", "fall_transition"): "output transition",
    ("falling_edge", "rise_transition"): "output transition",
    ("falling_edge", "fall_transition"): "output transition",
    ("min_clock_tree_path", "cell_rise"): "clock tree min",
    ("min_clock_tree_path", "cell_fall"): "clock tree min",
    ("max_clock_tree_path", "cell_rise"): "clock tree max",
    ("max_clock_tree_path", "cell_fall"): "clock tree max",
}
COLUMNS = ["setup rise", "setup fall", "hold rise", "hold fall",
           "clock to output rise", "clock to output fall", "output transition",
           "clock tree min", "clock tree max"]

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class ParseError(Exception):
    pass


def tokens(text, path):
    starts = [0] + [index + 1 for index, character in enumerate(text) if character == "\n"]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = bisect.bisect_right(starts, position)
                raise ParseError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        line = bisect.bisect_right(starts, match.start(match.lastindex))
        if string is not None:
            yield ("string", string[1:-1], line)
        elif punctuation:
            yield (punctuation, punctuation, line)
        else:
            yield ("word", word, line)


def parse(path):
    """A group is (kind, arguments, attributes, subgroups); attributes map a name to its values."""
    with open(path) as stream:
        stream_tokens = list(tokens(stream.read(), path))
    at = 0

    def take(*expected):
        nonlocal at
        if at >= len(stream_tokens):
            raise ParseError(f"{path}: ends inside a group")
        token = stream_tokens[at]
        if expected and token[0] not in expected:
            raise ParseError(f"{path}:{token[2]}: expected {' or '.join(expected)}, found {token[1]!r}")
        at += 1
        return token

    def arguments():
        take("(")
        found = []
        while stream_tokens[at][0] != ")":
            kind, value, _ = take("word", "string", ",")
            if kind != ",":
                found.append(value)
        take(")")
        return found

    def body(kind, args):
        attributes, groups = {}, []
        while True:
            token = take("word", "}")
            if token[0] == "}":
                return (kind, args, attributes, groups)
            name = token[1]
            if stream_tokens[at][0] == ":":
                take(":")
                value_token = take("word", "string")
                # a simple attribute may end at the line's end, as the timing model writer leaves area
                if at < len(stream_tokens) and stream_tokens[at][0] == ";":
                    take(";")
                elif at >= len(stream_tokens) or stream_tokens[at][2] == value_token[2]:
                    take(";")
                value = value_token[1]
                attributes.setdefault(name, []).append(value)
            elif stream_tokens[at][0] == "(":
                args_here = arguments()
                following = take("{", ";")
                if following[0] == "{":
                    groups.append(body(name, args_here))
                else:
                    attributes.setdefault(name, []).append(args_here)
            else:
                raise ParseError(f"{path}:{token[2]}: cannot read the statement at {name!r}")

    name = take("word")[1]
    args = arguments()
    take("{")
    library = body(name, args)
    if at != len(stream_tokens):
        raise ParseError(f"{path}:{stream_tokens[at][2]}: text after the library group")
    if library[0] != "library":
        raise ParseError(f"{path}: no library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]
    except ValueError:
        raise ParseError(f"{where}: not a list of numbers: {text[:40]!r}")


def single(attributes, name, where, default=None):
    values = attributes.get(name, [])
    if len(values) > 1:
        raise ParseError(f"{where}: {name} given {len(values)} times")
    if not values:
        if default is None:
            raise ParseError(f"{where}: no {name}")
        return default
    return values[0]


def arcs_of(path):
    """Returns {port: direction} and {(port, related pin, timing type, table): (index, values)}."""
    library = parse(path)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells, expected the block alone")
    pins, arcs = {}, {}

    def read_pin(group):
        name = group[1][0]
        where = f"{path}: pin {name}"
        if name in pins:
            raise ParseError(f"{where}: given twice")
        pins[name] = single(group[2], "direction", where)
        for timing in group[3]:
            if timing[0] in ("internal_power", "receiver_capacitance"):
                continue
            if timing[0] != "timing":
                raise ParseError(f"{where}: unexpected group {timing[0]}")
            timing_type = single(timing[2], "timing_type", where)
            related = single(timing[2], "related_pin", where, "-")
            for table in timing[3]:
                key = (name, related, timing_type, table[0])
                if (timing_type, table[0]) not in KINDS:
                    raise ParseError(f"{where}: table {table[0]} of a {timing_type} arc is not compared")
                if key in arcs:
                    raise ParseError(f"{where}: arc {related} {timing_type} {table[0]} given twice")
                index = [numbers(value[0], where) for label, values in sorted(table[2].items())
                         if label.startswith("index_") for value in values]
                rows = table[2].get("values")
                if not rows:
                    raise ParseError(f"{where}: {timing_type} {table[0]} has no values")
                values = [number for row in rows[0] for number in numbers(row, where)]
                arcs[key] = (table[1][0] if table[1] else "", index, values)

    for group in cells[0][3]:
        if group[0] == "pin":
            read_pin(group)
        elif group[0] == "bus":
            for member in group[3]:
                if member[0] != "pin":
                    raise ParseError(f"{path}: bus {group[1][0]}: unexpected group {member[0]}")
                read_pin(member)
        elif group[0] not in ("leakage_power",):
            raise ParseError(f"{path}: unexpected group {group[0]} in the cell")
    if not arcs:
        raise ParseError(f"{path}: no timing arcs")
    return pins, arcs


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    old_path, new_path = sys.argv[1:]
    try:
        old_pins, old_arcs = arcs_of(old_path)
        new_pins, new_arcs = arcs_of(new_path)
    except (OSError, ParseError) as error:
        print(f"FAIL: {error}")
        return 1

    errors = []
    for port in sorted(set(old_pins) ^ set(new_pins)):
        errors.append(f"port {port} only in {old_path if port in old_pins else new_path}")
    for port in sorted(set(old_pins) & set(new_pins)):
        if old_pins[port] != new_pins[port]:
            errors.append(f"port {port} is {old_pins[port]} in one model and {new_pins[port]} in the other")
    leftover = sorted(port for port in set(old_pins) | set(new_pins) if group_of(port) is None)
    for port in leftover:
        errors.append(f"port {port} fits no group")
    for key in sorted(set(old_arcs) ^ set(new_arcs)):
        errors.append(f"arc {' '.join(key)} only in {old_path if key in old_arcs else new_path}")

    # largest difference by group and column: (absolute, signed, where)
    largest = {}
    counts = {}
    for key in sorted(set(old_arcs) & set(new_arcs)):
        port, related, timing_type, table = key
        old_template, old_index, old_values = old_arcs[key]
        new_template, new_index, new_values = new_arcs[key]
        if old_index != new_index or len(old_values) != len(new_values):
            errors.append(f"arc {' '.join(key)}: tables differ in index or size, not comparable value by value")
            continue
        group, column = group_of(port), KINDS[(timing_type, table)]
        if group is None:
            continue
        counts[group] = counts.get(group, 0) + 1
        for old, new in zip(old_values, new_values):
            difference = new - old
            if (group, column) not in largest or abs(difference) > largest[(group, column)][0]:
                largest[(group, column)] = (abs(difference), difference, port if related == "-" else f"{port} from {related}")

    print(f"old: {old_path}")
    print(f"new: {new_path}")
    print("largest change, new minus old (ns), over every value of the tables")
    used = [column for column in COLUMNS if any(key[1] == column for key in largest)]
    print("\t".join(["group", "ports", "tables"] + used))
    for name, _ in GROUPS:
        ports = [port for port in old_pins if group_of(port) == name]
        if not ports:
            continue
        cells = [f"{largest[(name, column)][1]:+.4f}" if (name, column) in largest else "-" for column in used]
        print("\t".join([name, str(len(ports)), str(counts.get(name, 0))] + cells))
    print("largest change of each column at")
    for column in used:
        entries = [(value, group) for (group, name), value in largest.items() if name == column]
        (size, difference, where), group = max(entries, key=lambda entry: entry[0][0])
        print(f"  {column}: {difference:+.4f} ns at {where} ({group})")

    for error in errors[:40]:
        print(error)
    if len(errors) > 40:
        print(f"... and {len(errors) - 40} more")
    if errors:
        print(f"FAIL: {len(errors)} ports, arcs or tables differ in kind between the models, or a port fits no group")
        return 1
    print(f"PASS: {len(old_pins)} ports in {len(counts)} timed groups, {len(old_arcs)} tables compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
