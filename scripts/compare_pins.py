#!/usr/bin/env python3
"""Compare the pins of two layouts.

usage: compare_pins.py REFERENCE.def LAYOUT.def [REFERENCE.pins LAYOUT.pins]

Exits 1 when the die area, the pin names, their order, or any pin's
direction, layer, rectangle, placement or orientation differ. The optional
pin order files of the floorplan are compared line by line.
"""

import re
import sys


def read_def(path):
    die = None
    pins = []
    statement = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DIEAREA":
                    die = " ".join(words)
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if words[-1] == ";":
                pins.append(parse_pin(statement))
                statement = []
    if not in_pins:
        sys.exit(f"{path}: no PINS section")
    return die, pins


def parse_pin(words):
    text = " ".join(words)
    name = words[1]
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    ports = []
    for port in re.split(r"\+ PORT", text)[1:] or [text]:
        layers = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?(\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", port)
        placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        ports.append((tuple(layers), placement.groups() if placement else None))
    return name, {"direction": direction.group(1) if direction else None, "ports": ports}


def compare_order_files(reference, layout):
    with open(reference) as stream:
        expected = [line.split() for line in stream if not line.startswith("#")]
    with open(layout) as stream:
        found = [line.split() for line in stream if not line.startswith("#")]
    errors = []
    if len(expected) != len(found):
        errors.append(f"pin order: {len(expected)} entries against {len(found)}")
    for index, (old, new) in enumerate(zip(expected, found)):
        if old != new:
            errors.append(f"pin order line {index + 1}: {' '.join(old)} became {' '.join(new)}")
    return errors


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__.strip())
    reference_die, reference_pins = read_def(sys.argv[1])
    layout_die, layout_pins = read_def(sys.argv[2])
    errors = []

    if reference_die != layout_die:
        errors.append(f"die area: {reference_die} became {layout_die}")

    reference_names = [name for name, _ in reference_pins]
    layout_names = [name for name, _ in layout_pins]
    for name in sorted(set(reference_names) - set(layout_names)):
        errors.append(f"{name}: missing")
    for name in sorted(set(layout_names) - set(reference_names)):
        errors.append(f"{name}: added")

    # order among the pins that both layouts have
    common = set(reference_names) & set(layout_names)
    for index, (old, new) in enumerate(zip([name for name in reference_names if name in common],
                                           [name for name in layout_names if name in common])):
        if old != new:
            errors.append(f"order: position {index} holds {new} in place of {old}")
            break

    for name, shape in reference_pins + layout_pins:
        if not all(layers and placement for layers, placement in shape["ports"]):
            errors.append(f"{name}: no shape or placement read")

    layout_shapes = dict(layout_pins)
    for name, shape in reference_pins:
        if name in layout_shapes and layout_shapes[name] != shape:
            errors.append(f"{name}: {shape} became {layout_shapes[name]}")

    if len(sys.argv) == 5:
        errors.extend(compare_order_files(sys.argv[3], sys.argv[4]))

    for error in errors[:50]:
        print(error)
    if len(errors) > 50:
        print(f"... and {len(errors) - 50} more")
    if errors:
        print(f"FAIL: {len(errors)} differences between {sys.argv[2]} and {sys.argv[1]}")
        return 1
    print(f"PASS: {len(reference_pins)} pins of {sys.argv[2]} equal those of {sys.argv[1]} in name, order, "
          "layer and shape; die area equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
