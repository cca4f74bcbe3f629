#!/usr/bin/env python3
"""usage: metal_scratch.py NETLIST.def NETS TECH.lef SCRATCH.def

Writes the scratch layout in which the metal change is routed: every net
that the change leaves alone becomes a special net whose shapes stand as
they are, so that the router routes around them and never rips them up.
The new nets, and the nets that gain or lose a pin, keep their pins and
lose their wires below Via4, and each Via4 that such a net keeps becomes a
pin on Metal4 of that net, so that the new wiring below joins the kept
wiring above.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_def import (Wiring, fail, parse_net, read_changes, read_tech,  # noqa: E402
                       resolve, section, split_statements)


def held_shapes(name, elements, widths, units):
    rects, vias = [], []
    for layer, kind, data in elements:
        if kind == "via":
            (x, y, _ext), = resolve([data[0]])
            vias.append((layer, x, y, data[1]))
        elif kind == "rect":
            (x, y, _ext), = resolve([data[0]])
            dx1, dy1, dx2, dy2 = data[1]
            rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
        else:
            if layer not in widths:
                fail(f"net {name}: no width for layer {layer}")
            half = round(widths[layer] * units / 2)
            (x1, y1, e1), (x2, y2, e2) = resolve(data)
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if (x1, y1) > (x2, y2):
                x1, y1, e1, x2, y2, e2 = x2, y2, e2, x1, y1, e1
            if y1 == y2:
                rects.append((layer, x1 - e1, y1 - half, x2 + e2, y2 + half))
            elif x1 == x2:
                rects.append((layer, x1 - half, y1 - e1, x2 + half, y2 + e2))
            else:
                fail(f"net {name} has a diagonal wire")
    return rects, vias


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    def_path, nets_path, tech_path, out_path = sys.argv[1:]
    widths, tech_vias = read_tech(tech_path)
    changed = read_changes(nets_path)
    with open(def_path) as stream:
        lines = stream.read().split("\n")
    wiring = Wiring(changed)
    units = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            break
    if not units:
        fail("no UNITS DISTANCE MICRONS")

    net_first, net_last = section(lines, "NETS")
    special_first, special_last = section(lines, "SPECIALNETS")
    pin_first, pin_last = section(lines, "PINS")

    routed, special = [], []
    anchors = []
    found = set()
    for _start, _end, words in split_statements(lines[net_first:net_last]):
        name, pins, options, elements = parse_net(words)
        pin_text = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        if name in changed:
            found.add(name)
            kind = changed[name][0]
            kept, cut = wiring.kept(name, pins, elements)
            print(f"{kind} {name}: {len(pins)} pins, {cut} wires cut, {len(kept)} kept")
            names = []
            for layer, element_kind, data in kept:
                if element_kind != "via" or layer != "Metal4":
                    continue
                (x, y, _ext), = resolve([data[0]])
                shapes = [r for lay, rs in tech_vias.get(data[1], []) if lay == "Metal4" for r in rs]
                if not shapes:
                    fail(f"via {data[1]} has no Metal4 shape in the technology")
                anchor = f"metal_anchor_{len(anchors)}"
                anchors.append((anchor, name, x, y, shapes))
                names.append(anchor)
            pin_text += "".join(f" ( PIN {anchor} )" for anchor in names)
            option_text = "".join(" " + " ".join(o) for o in options if o[1] != "NONDEFAULTRULE")
            routed.append(f"    - {name} {pin_text}{option_text} ;")
            continue
        rects, vias = held_shapes(name, elements, widths, units)
        use = [o for o in options if o[1] == "USE"]
        text = [f"    - {name} {pin_text}" + (" " + " ".join(use[0]) if use else "")]
        for layer, x1, y1, x2, y2 in rects:
            # a special rectangle needs an even width or height, so an odd
            # pair grows by one step of the 5 nm grid
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                x2 += 5
            text.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        for index, (layer, x, y, via) in enumerate(vias):
            text.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
        special.append("\n".join(text) + " ;")
    missing = set(changed) - found
    if missing:
        fail(f"changed nets missing from the layout: {' '.join(sorted(missing))}")

    pins = []
    for anchor, net, x, y, shapes in anchors:
        layer_text = " ".join(
            f"+ LAYER Metal4 ( {round(x1 * units)} {round(y1 * units)} ) ( {round(x2 * units)} {round(y2 * units)} )"
            for x1, y1, x2, y2 in shapes)
        pins.append(f"    - {anchor} + NET {net} + DIRECTION INPUT + USE SIGNAL\n"
                    f"      + PORT {layer_text} + FIXED ( {x} {y} ) N ;")

    old_pins = sum(1 for _ in split_statements(lines[pin_first:pin_last]))
    old_special = sum(1 for _ in split_statements(lines[special_first:special_last]))
    out = []
    out += lines[:pin_first - 1]
    out.append(f"PINS {old_pins + len(pins)} ;")
    out += lines[pin_first:pin_last] + pins
    out += lines[pin_last:special_first - 1]
    out.append(f"SPECIALNETS {old_special + len(special)} ;")
    out += lines[special_first:special_last] + special
    out += lines[special_last:net_first - 1]
    out.append(f"NETS {len(routed)} ;")
    out += routed
    out += lines[net_last:]
    with open(out_path, "w") as stream:
        stream.write("\n".join(out))
    print(f"{len(routed)} nets to route, {len(special)} held, {len(anchors)} anchors")


if __name__ == "__main__":
    main()
