#!/usr/bin/env python3
"""Compare an abstract LEF of a block with the block's final DEF, or with
the abstract of an earlier release.

usage: check_abstract.py BLOCK.lef FINAL.def OBSTRUCTED_LAYERS SUPPLY_LAYER
       check_abstract.py --released RELEASED.lef BLOCK.lef

OBSTRUCTED_LAYERS is a comma-separated list such as Metal1,Metal2,TopMetal1.
Exits 1 when the macro's size differs from the die area, when a pin is
missing or added, or differs in direction, use, layer or shape, when the
obstructions cover other layers than those listed or leave part of the
outline open on one of them, or when a supply pin lies off SUPPLY_LAYER.

With --released, exits 1 when the two abstracts differ in macro name,
class, size, origin, foreign or symmetry statements, in any pin's name,
position in the file, direction, use, shape class, antenna figures, layers
or rectangles, or in the layers of the obstructions. Obstruction rectangles
may differ only where both abstracts cover the whole outline on that layer.
"""

import re
import sys


class ParseError(Exception):
    pass


def read_lef(path):
    words = []
    with open(path) as stream:
        for line in stream:
            words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    macros = {}
    position = 0

    def take(count=1):
        nonlocal position
        if position + count > len(words):
            raise ParseError(f"{path}: file ends inside a statement")
        found = words[position:position + count]
        position += count
        return found

    def skip_statement():
        statement = []
        while True:
            word = take()[0]
            if word == ";":
                return statement
            statement.append(word)

    while position < len(words):
        word = take()[0]
        if word == "MACRO":
            name = take()[0]
            macros[name] = read_macro(path, name, take, skip_statement)
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            skip_statement()
        elif word == "UNITS":
            while take()[0] != "END":
                pass
            take()
        elif word == "END":
            take()
        else:
            raise ParseError(f"{path}: unexpected {word} at the top level")
    return macros


def read_macro(path, name, take, skip_statement):
    macro = {"size": None, "class": None, "pins": {}, "obs": {}, "statements": []}
    while True:
        word = take()[0]
        if word == "END":
            if take()[0] != name:
                raise ParseError(f"{path}: macro {name} ends with another name")
            return macro
        if word == "SIZE":
            width, by, height, end = take(4)
            if by != "BY" or end != ";":
                raise ParseError(f"{path}: SIZE of {name} is not 'W BY H'")
            macro["size"] = (float(width), float(height))
        elif word == "CLASS":
            macro["class"] = take()[0]
            skip_statement()
        elif word in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            macro["statements"].append(" ".join([word] + skip_statement()))
        elif word == "PIN":
            pin = take()[0]
            macro["pins"][pin] = read_pin(path, pin, take, skip_statement)
        elif word == "OBS":
            read_shapes(path, "OBS", take, macro["obs"], "END")
        else:
            raise ParseError(f"{path}: unexpected {word} in macro {name}")


def read_pin(path, name, take, skip_statement):
    pin = {"direction": None, "use": "SIGNAL", "shapes": {}, "statements": []}
    while True:
        word = take()[0]
        if word == "END":
            if take()[0] != name:
                raise ParseError(f"{path}: pin {name} ends with another name")
            return pin
        if word == "DIRECTION":
            pin["direction"] = take()[0]
            skip_statement()
        elif word == "USE":
            pin["use"] = take()[0]
            skip_statement()
        elif word in ("SHAPE",) or word.startswith("ANTENNA"):
            pin["statements"].append(" ".join([word] + skip_statement()))
        elif word == "PORT":
            read_shapes(path, f"pin {name}", take, pin["shapes"], "END")
        else:
            raise ParseError(f"{path}: unexpected {word} in pin {name}")


def read_shapes(path, owner, take, shapes, end):
    layer = None
    while True:
        word = take()[0]
        if word == end:
            return
        if word == "LAYER":
            layer = take()[0]
            while take()[0] != ";":
                pass
            shapes.setdefault(layer, set())
        elif word == "RECT":
            values = take(5)
            if layer is None or values[4] != ";":
                raise ParseError(f"{path}: RECT of {owner} without a layer or not four numbers")
            shapes[layer].add(tuple(round(float(value) * 1000) for value in values[:4]))
        else:
            raise ParseError(f"{path}: {word} in {owner} is not read by this check")


def read_def(path):
    design = units = die = None
    pins = {}
    statement = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise ParseError(f"{path}: the die area is not a rectangle")
                    die = tuple(points)
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if words[-1] == ";":
                name, pin = parse_def_pin(path, statement)
                pins[name] = pin
                statement = []
    if not (design and units and die and in_pins):
        raise ParseError(f"{path}: no DESIGN, UNITS, DIEAREA or PINS section")
    return design, units, die, pins


def transform(orientation, x, y):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y), "FS": (x, -y)}
    if orientation not in turns:
        raise ParseError(f"pin orientation {orientation} is not read by this check")
    return turns[orientation]


def parse_def_pin(path, words):
    text = " ".join(words)
    name = words[1]
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    shapes = {}
    ports = re.split(r"\+ PORT", text)[1:] or [text]
    for port in ports:
        placement = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        rects = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?(?:SPACING \d+ |DESIGNRULEWIDTH \d+ )?"
                           r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not placement or not rects or re.search(r"\+ (POLYGON|VIA)\b", port):
            raise ParseError(f"{path}: pin {name} has a port without a placed rectangle, or one this check doesn't read")
        origin_x, origin_y, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
        for layer, *corners in rects:
            x1, y1 = transform(orientation, int(corners[0]), int(corners[1]))
            x2, y2 = transform(orientation, int(corners[2]), int(corners[3]))
            shapes.setdefault(layer, set()).add((origin_x + min(x1, x2), origin_y + min(y1, y2),
                                                 origin_x + max(x1, x2), origin_y + max(y1, y2)))
    return name, {"direction": direction.group(1) if direction else None,
                  "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def shifted(shapes, scale, dx, dy):
    """DEF shapes in LEF units of 1/1000 um, relative to the die's corner."""
    return {layer: {(round((x1 - dx) * 1000 / scale), round((y1 - dy) * 1000 / scale),
                     round((x2 - dx) * 1000 / scale), round((y2 - dy) * 1000 / scale))
                    for x1, y1, x2, y2 in rects}
            for layer, rects in shapes.items()}


def describe(shapes, others):
    """The shapes that the other set lacks, in um."""
    found = []
    for layer, rects in sorted(shapes.items()):
        for rect in sorted(rects - others.get(layer, set())):
            found.append(f"{layer} ({' '.join(f'{value / 1000:g}' for value in rect)})")
    if len(found) > 4:
        found = found[:4] + [f"{len(found) - 4} more"]
    return ", ".join(found) or "nothing"


def compare_released(released_path, lef_path):
    try:
        released = read_lef(released_path)
        current = read_lef(lef_path)
    except (ParseError, ValueError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    if len(released) != 1 or list(released) != list(current):
        print(f"FAIL: macros {list(current)} against the released {list(released)}, not one and the same")
        return 1
    name = next(iter(released))
    old, new = released[name], current[name]
    errors = []

    # outline
    for key in ("class", "size", "statements"):
        if old[key] != new[key]:
            errors.append(f"{key}: {new[key]}, released {old[key]}")

    # pins
    for pin in sorted(set(old["pins"]) - set(new["pins"])):
        errors.append(f"{pin}: missing")
    for pin in sorted(set(new["pins"]) - set(old["pins"])):
        errors.append(f"{pin}: added")
    common = [pin for pin in old["pins"] if pin in new["pins"]]
    for released_pin, pin in zip(common, [pin for pin in new["pins"] if pin in old["pins"]]):
        if released_pin != pin:
            errors.append(f"pins: {pin} listed where the released abstract lists {released_pin}")
            break
    for pin in common:
        before, after = old["pins"][pin], new["pins"][pin]
        for key in ("direction", "use", "statements"):
            if before[key] != after[key]:
                errors.append(f"{pin}: {key} {after[key]}, released {before[key]}")
        if before["shapes"] != after["shapes"]:
            errors.append(f"{pin}: {describe(after['shapes'], before['shapes'])} where the released abstract has "
                          f"{describe(before['shapes'], after['shapes'])}")

    # obstructions
    width, height = (round(value * 1000) for value in old["size"] or (0, 0))
    outline = (0, 0, width, height)
    notes = []
    if sorted(old["obs"]) != sorted(new["obs"]):
        errors.append(f"obstructions on {sorted(new['obs'])}, released on {sorted(old['obs'])}")
    for layer in sorted(set(old["obs"]) & set(new["obs"])):
        if old["obs"][layer] == new["obs"][layer]:
            continue
        if outline in old["obs"][layer] and outline in new["obs"][layer]:
            notes.append(f"{layer}: obstruction rectangles differ ({describe({layer: new['obs'][layer]}, old['obs'])} "
                         f"added, {describe({layer: old['obs'][layer]}, new['obs'])} gone), both cover the outline")
        else:
            errors.append(f"{layer}: obstruction has {describe({layer: new['obs'][layer]}, old['obs'])} "
                          f"where the released abstract has {describe({layer: old['obs'][layer]}, new['obs'])}")

    for line in notes + errors[:50]:
        print(line)
    if len(errors) > 50:
        print(f"... and {len(errors) - 50} more")
    if errors:
        print(f"FAIL: {len(errors)} differences between {lef_path} and the released {released_path}")
        return 1
    supplies = sum(pin["use"] in ("POWER", "GROUND") for pin in new["pins"].values())
    shapes = "equal" if not notes else "differing inside the outline on " + ",".join(note.split(":")[0] for note in notes)
    print(f"PASS: {lef_path} against the released {released_path}: size {width / 1000} by {height / 1000} um, "
          f"{len(new['pins']) - supplies} signal and {supplies} supply pins equal in name, order, direction, use, "
          f"layer and shape; obstructions on {','.join(sorted(new['obs']))}, rectangles {shapes}")
    return 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--released":
        return compare_released(*sys.argv[2:])
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    lef_path, def_path, obstructed, supply_layer = sys.argv[1:]
    obstructed = obstructed.split(",")
    try:
        macros = read_lef(lef_path)
        design, units, die, def_pins = read_def(def_path)
    except (ParseError, ValueError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    errors = []
    if list(macros) != [design]:
        print(f"FAIL: the LEF holds the macros {list(macros)}, not exactly {design}")
        return 1
    macro = macros[design]
    if macro["class"] != "BLOCK":
        errors.append(f"class {macro['class']}, not BLOCK")

    # outline
    width = round((die[2] - die[0]) * 1000 / units)
    height = round((die[3] - die[1]) * 1000 / units)
    size = tuple(round(value * 1000) for value in macro["size"] or (0, 0))
    if size != (width, height):
        errors.append(f"size {size[0] / 1000} by {size[1] / 1000} um against the die's {width / 1000} by {height / 1000} um")

    # pins
    lef_pins = macro["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        errors.append(f"{name}: missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        errors.append(f"{name}: in the LEF only")
    for name in sorted(set(def_pins) & set(lef_pins)):
        placed, abstract = def_pins[name], lef_pins[name]
        for key in ("direction", "use"):
            if placed[key] != abstract[key]:
                errors.append(f"{name}: {key} {abstract[key]} in the LEF, {placed[key]} in the DEF")
        expected = shifted(placed["shapes"], units, die[0], die[1])
        if expected != abstract["shapes"]:
            errors.append(f"{name}: the LEF has {describe(abstract['shapes'], expected)} "
                          f"where the DEF has {describe(expected, abstract['shapes'])}")
        if abstract["use"] in ("POWER", "GROUND") and set(abstract["shapes"]) != {supply_layer}:
            errors.append(f"{name}: supply pin on {sorted(abstract['shapes'])}, not on {supply_layer} alone")
    supplies = [name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")]
    if sorted(pin["use"] for pin in lef_pins.values() if pin["use"] in ("POWER", "GROUND")) != ["GROUND", "POWER"]:
        errors.append(f"supply pins {supplies}, not one power and one ground pin")

    # obstructions
    if sorted(macro["obs"]) != sorted(obstructed):
        errors.append(f"obstructions on {sorted(macro['obs'])}, not on {sorted(obstructed)}")
    for layer, rects in macro["obs"].items():
        if (0, 0, width, height) not in rects:
            errors.append(f"obstruction on {layer} does not cover the outline")

    for error in errors[:50]:
        print(error)
    if len(errors) > 50:
        print(f"... and {len(errors) - 50} more")
    if errors:
        print(f"FAIL: {len(errors)} differences between {lef_path} and {def_path}")
        return 1
    signals = len(lef_pins) - len(supplies)
    print(f"PASS: {signals} signal pins and {len(supplies)} supply pins equal in name, direction, use, layer and shape; "
          f"size {width / 1000} by {height / 1000} um; obstructions on {','.join(obstructed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
