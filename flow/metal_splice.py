#!/usr/bin/env python3
"""usage: metal_splice.py NETLIST.def NETS ROUTED.def FINAL.def

Writes the changed layout: NETLIST.def with every net of the change given
what it keeps of its old wiring and the wiring that the router made for it
in the scratch layout. Every other net stays as it was, line for line.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_def import (Wiring, element_text, fail, parse_net, read_changes,  # noqa: E402
                       section, split_statements)


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    def_path, nets_path, routed_path, out_path = sys.argv[1:]
    changes = read_changes(nets_path)
    with open(def_path) as stream:
        lines = stream.read().split("\n")
    with open(routed_path) as stream:
        routed_lines = stream.read().split("\n")
    wiring = Wiring(changes)

    # the router's wiring of each net that it routed
    first, last = section(routed_lines, "NETS")
    routed = {}
    for _start, _end, words in split_statements(routed_lines[first:last]):
        name, pins, _options, elements = parse_net(words)
        routed[name] = elements
    for name in changes:
        if not routed.get(name):
            fail(f"the router left {name} without wires")
    vias_first, vias_last = section(routed_lines, "VIAS")
    own_first, own_last = section(lines, "VIAS")
    if routed_lines[vias_first:vias_last] != lines[own_first:own_last]:
        fail("the router made vias of its own, which this step does not carry over")

    first, last = section(lines, "NETS")
    out = lines[:first]
    found = set()
    cursor = first
    for start, end, words in split_statements(lines[first:last]):
        start += first
        end += first
        out += lines[cursor:start]
        cursor = end + 1
        if words[1] not in changes:
            out += lines[start:end + 1]
            continue
        name, pins, options, elements = parse_net(words)
        found.add(name)
        kind = changes[name][0]
        kept, cut = wiring.kept(name, pins, elements)
        new = routed[name]
        text = f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        text += "".join("\n      " + " ".join(option) for option in options)
        every = kept + new
        if every:
            text += "\n      + ROUTED " + "\n      NEW ".join(element_text(e) for e in every)
        out.append(text + " ;")
        print(f"{kind} {name}: {cut} wires cut, {len(kept)} kept, {len(new)} new")
    out += lines[cursor:]
    missing = set(changes) - found
    if missing:
        fail(f"changed nets missing from the layout: {' '.join(sorted(missing))}")
    with open(out_path, "w") as stream:
        stream.write("\n".join(out))


if __name__ == "__main__":
    main()
