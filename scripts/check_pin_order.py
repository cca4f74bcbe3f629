#!/usr/bin/env python3
"""Hold the signal pins of a final DEF to the committed pin order file.

usage: check_pin_order.py PIN_ORDER_FILE FINAL.def

Each line of the pin order file names a port, its side, its layer and the
point of the die edge where its pin sits (x and y in um). Exits 1 when a
signal pin is missing from either file, lies on another side, layer or
point, or when the lines of a side are not in the order of their positions.
"""

import sys

from check_abstract import ParseError, read_def


def read_order(path):
    entries = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5:
                raise ParseError(f"{path}:{number}: not 'port side layer x_um y_um'")
            name, side, layer, x, y = words
            if side not in ("west", "east", "north", "south"):
                raise ParseError(f"{path}:{number}: side {side}")
            entries.append((number, name, side, layer, round(float(x) * 1000), round(float(y) * 1000)))
    if not entries:
        raise ParseError(f"{path}: no pins")
    return entries


def placed_side(rect, die):
    x1, y1, x2, y2 = rect
    sides = [side for side, touches in (("west", x1 == die[0]), ("east", x2 == die[2]),
                                        ("south", y1 == die[1]), ("north", y2 == die[3])) if touches]
    return sides[0] if len(sides) == 1 else None


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    order_path, def_path = sys.argv[1:]
    try:
        entries = read_order(order_path)
        _, units, die, pins = read_def(def_path)
    except (ParseError, ValueError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    def um(value):
        return round(value * 1000 / units)

    errors = []
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    listed = [entry[1] for entry in entries]
    for name in sorted(set(signals) - set(listed)):
        errors.append(f"{name}: in the DEF, not in the pin order file")
    for name in sorted(set(listed) - set(signals)):
        errors.append(f"{name}: in the pin order file, not in the DEF")
    for name in sorted({name for name in listed if listed.count(name) > 1}):
        errors.append(f"{name}: listed {listed.count(name)} times")

    last = {}
    for number, name, side, layer, x, y in entries:
        along = y if side in ("west", "east") else x
        if side in last and along <= last[side]:
            errors.append(f"line {number}: {name} does not follow the previous {side} pin along the edge")
        last[side] = along
        if name not in signals:
            continue
        shapes = signals[name]["shapes"]
        rects = [(found_layer, rect) for found_layer, found in shapes.items() for rect in found]
        if len(rects) != 1:
            errors.append(f"{name}: {len(rects)} shapes in the DEF, not one")
            continue
        found_layer, rect = rects[0]
        found_side = placed_side(rect, die)
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        if side in ("west", "east"):
            edge = die[0] if side == "west" else die[2]
            point = (edge, centre[1])
        else:
            edge = die[1] if side == "south" else die[3]
            point = (centre[0], edge)
        if found_layer != layer:
            errors.append(f"line {number}: {name} on {found_layer} in the DEF, {layer} in the file")
        if found_side != side:
            errors.append(f"line {number}: {name} on the {found_side} side in the DEF, {side} in the file")
        elif (um(point[0]), um(point[1])) != (x, y):
            errors.append(f"line {number}: {name} at {um(point[0]) / 1000:.3f} {um(point[1]) / 1000:.3f} in the DEF, "
                          f"{x / 1000:.3f} {y / 1000:.3f} in the file")

    for error in errors[:50]:
        print(error)
    if len(errors) > 50:
        print(f"... and {len(errors) - 50} more")
    if errors:
        print(f"FAIL: {len(errors)} differences between {def_path} and {order_path}")
        return 1
    print(f"PASS: {len(entries)} signal pins of {def_path} on the sides, layers and points of {order_path}, in its order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
