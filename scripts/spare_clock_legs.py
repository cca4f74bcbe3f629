#!/usr/bin/env python3
"""Measure the clock leg that each spare cluster of a final layout needs.

usage: spare_clock_legs.py [--reach UM] FINAL.def LEF...

A spare flip-flop is clocked through its cluster's spare buffer
(spare_<row>_<column>_buf_0), made a new leaf on a net of the core_clk or
axi_clk tree that is reached from the port through buffers alone (so no
clock gate is on its way) and has fewer than 8 sinks. For each cluster this
script gives, in x plus y from the buffer's centre:

  pin   the nearest pin of such a net (the cell centre of a driver or
        sink, or the port), as the layout check measures it;
  wire  the nearest point of such a net's routed wires, where a new leg
        would be tapped;
  via   for a cluster whose wire distance exceeds the reach (default 220),
        the other way: the nearest cluster within reach by wire lends its
        spare buffer as the new leaf, and the leg runs from that buffer to
        the farther of this cluster's two spare flip-flops.

A leg's routed wire is at least its x plus y length; its capacitance is
given at the slow corner with the 0.194 fF/um of a signal wire that the
plan's section Spare cells uses.

Exits 1 when the DEF has no spare buffer, no clock port, no tree net with
room, or a line of its NETS section that does not parse.
"""

import re
import sys

FF_PER_UM = 0.194
FANOUT_LIMIT = 8
CLOCK_PORTS = ("core_clk", "axi_clk")
BUFFER = re.compile(r"sg13g2_(buf|dly)")
SPARE_BUFFER = re.compile(r"spare_(\d+)_(\d+)_buf_0$")
SPARE_FLOP = re.compile(r"spare_(\d+)_(\d+)_sdfrbpq_(\d+)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lef(path):
    """Cell sizes and pin directions of the standard cells."""
    size, direction = {}, {}
    macro = pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro:
                size[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                direction[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return size, direction


def statements(stream, section):
    """Yield the statements of one DEF section, each joined to one line."""
    inside = False
    current = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == section:
                inside = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            return
        current.extend(words)
        if words[-1] == ";":
            yield current
            current = []
    if inside:
        fail(f"section {section} does not end")
    fail(f"no section {section}")


def read_def_head(path):
    units = None
    components = {}
    ports = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
                break
        if units is None:
            fail("no UNITS DISTANCE MICRONS")
        for words in statements(stream, "COMPONENTS"):
            if words[0] != "-":
                fail(f"component does not parse: {' '.join(words[:6])}")
            name, master = words[1], words[2]
            for key in ("PLACED", "FIXED"):
                if key in words:
                    at = words.index(key)
                    components[name] = (master, int(words[at + 2]), int(words[at + 3]), words[at + 5])
                    break
        for words in statements(stream, "PINS"):
            name = words[1]
            for key in ("PLACED", "FIXED"):
                if key in words:
                    at = words.index(key)
                    ports[name] = (int(words[at + 2]), int(words[at + 3]))
    return units, components, ports


def read_connections(path):
    """Pins of every net, as (instance, pin) and ('PIN', port)."""
    nets = {}
    with open(path) as stream:
        for words in statements(stream, "NETS"):
            if words[0] != "-":
                fail(f"net does not parse: {' '.join(words[:6])}")
            pins = []
            index = 2
            while index < len(words) and words[index] == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    fail(f"net {words[1]} pin list does not parse")
                pins.append((words[index + 1], words[index + 2]))
                index += 4
            nets[words[1]] = pins
    return nets


def read_wires(path, wanted):
    """Axis-parallel wire segments of the wanted nets, in DEF units."""
    segments = {name: [] for name in wanted}
    with open(path) as stream:
        for words in statements(stream, "NETS"):
            name = words[1]
            if name not in wanted:
                continue
            index = 0
            previous = None
            routed = False
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    routed = True
                    previous = None
                    index += 1
                elif word == "+":
                    routed = False
                    index += 1
                elif not routed:
                    index += 1
                elif word == "RECT":
                    # a patch relative to the last point: RECT ( dx0 dy0 dx1 dy1 ),
                    # within a wire's width of it
                    index += 7
                elif word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if len(values) not in (2, 3):
                        fail(f"net {name}: point does not parse")
                    if previous is None:
                        x, y = values[0], values[1]
                    else:
                        x = previous[0] if values[0] == "*" else values[0]
                        y = previous[1] if values[1] == "*" else values[1]
                    try:
                        point = (int(x), int(y))
                    except ValueError:
                        fail(f"net {name}: point does not parse")
                    if previous is not None:
                        segments[name].append((previous, point))
                    else:
                        segments[name].append((point, point))
                    previous = point
                    index = close + 1
                else:
                    index += 1
    return segments


def centre(components, size, name):
    master, x, y, orient = components[name]
    if master not in size:
        fail(f"no LEF size of {master} ({name})")
    width, height = size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / UNITS + width / 2, y / UNITS + height / 2


def to_segment(point, segment):
    (x0, y0), (x1, y1) = segment
    x0, x1 = sorted((x0 / UNITS, x1 / UNITS))
    y0, y1 = sorted((y0 / UNITS, y1 / UNITS))
    x, y = point
    dx = x0 - x if x < x0 else (x - x1 if x > x1 else 0.0)
    dy = y0 - y if y < y0 else (y - y1 if y > y1 else 0.0)
    return dx + dy


def main():
    global UNITS
    args = sys.argv[1:]
    reach = 220.0
    if args[:1] == ["--reach"] and len(args) > 1:
        reach = float(args[1])
        args = args[2:]
    if len(args) < 2:
        print(__doc__)
        sys.exit(2)
    def_path = args[0]
    size, direction = {}, {}
    for lef_path in args[1:]:
        lef_size, lef_direction = read_lef(lef_path)
        size.update(lef_size)
        direction.update(lef_direction)
    UNITS, components, ports = read_def_head(def_path)
    nets = read_connections(def_path)

    # net of each pin, to walk the trees
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    tree, room = [], []
    for port in CLOCK_PORTS:
        start = net_of.get(("PIN", port))
        if start is None:
            fail(f"no clock net at port {port}")
        queue, seen = [start], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            tree.append(net)
            sinks = 0
            for instance, pin in nets[net]:
                if instance == "PIN":
                    continue
                master = components[instance][0]
                if direction.get((master, pin)) != "INPUT":
                    continue
                sinks += 1
                if BUFFER.match(master):
                    output = net_of.get((instance, "X"))
                    if output is not None:
                        queue.append(output)
            if sinks < FANOUT_LIMIT:
                room.append(net)
    if not room:
        fail("no tree net with room for a sink")

    taps = []
    for net in room:
        for instance, pin in nets[net]:
            if instance == "PIN":
                x, y = ports[pin]
                taps.append((x / UNITS, y / UNITS, net))
            else:
                taps.append((*centre(components, size, instance), net))
    wires = read_wires(def_path, set(room))

    buffers = {}
    flops = {}
    for name in components:
        match = SPARE_BUFFER.match(name)
        if match:
            buffers[(int(match[1]), int(match[2]))] = centre(components, size, name)
        match = SPARE_FLOP.match(name)
        if match:
            flops.setdefault((int(match[1]), int(match[2])), []).append(centre(components, size, name))
    if not buffers:
        fail("no spare buffer")

    result = {}
    for cluster, (x, y) in sorted(buffers.items()):
        pin_best, pin_net = min((abs(x - a) + abs(y - b), net) for a, b, net in taps)
        wire_best, wire_net = 1e30, ""
        for net in room:
            for segment in wires[net]:
                distance = to_segment((x, y), segment)
                if distance < wire_best:
                    wire_best, wire_net = distance, net
        result[cluster] = (pin_best, pin_net, wire_best, wire_net)

    near = [cluster for cluster, figures in result.items() if figures[2] <= reach]
    beyond_pin = [cluster for cluster, figures in result.items() if figures[0] > reach]
    beyond_wire = [cluster for cluster, figures in result.items() if figures[2] > reach]
    print(f"tree nets {len(tree)}, with room for a sink {len(room)}, spare clusters {len(buffers)}")
    print(f"clusters beyond {reach:g} um: {len(beyond_pin)} to the nearest pin, {len(beyond_wire)} to the nearest routed wire")
    print("cluster   pin um  wire um  wire fF  net (nearest by wire)")
    worst_wire = max(result.items(), key=lambda item: item[1][2])
    for cluster in beyond_pin:
        pin_best, _, wire_best, wire_net = result[cluster]
        print(f"{cluster[0]:>2}_{cluster[1]:<4}  {pin_best:7.1f}  {wire_best:7.1f}  {wire_best * FF_PER_UM:7.1f}  {wire_net}")
    worst_via = (0.0, None, None)
    if beyond_wire:
        print("through the spare buffer of the nearest cluster within reach by wire:")
        print("cluster   lender   leg um   leg fF  tap um   tap fF")
        for cluster in beyond_wire:
            targets = flops.get(cluster)
            if not targets:
                fail(f"cluster {cluster} has no spare flip-flop")
            best = None
            for lender in near:
                lx, ly = buffers[lender]
                leg = max(abs(lx - a) + abs(ly - b) for a, b in targets)
                if best is None or leg < best[0]:
                    best = (leg, lender)
            if best is None:
                fail("no cluster within reach to lend its buffer")
            leg, lender = best
            tap = result[lender][2]
            print(f"{cluster[0]:>2}_{cluster[1]:<4}  {lender[0]:>2}_{lender[1]:<4}  {leg:7.1f}  {leg * FF_PER_UM:7.1f}  {tap:6.1f}  {tap * FF_PER_UM:7.1f}")
            if leg > worst_via[0]:
                worst_via = (leg, cluster, lender)
    cluster, (_, _, wire_best, wire_net) = worst_wire
    print(f"longest leg to a routed wire: cluster {cluster[0]}_{cluster[1]}, {wire_best:.1f} um, "
          f"{wire_best * FF_PER_UM:.1f} fF, to {wire_net}")
    if worst_via[1] is not None:
        leg, cluster, lender = worst_via
        print(f"longest leg through a lent buffer: cluster {cluster[0]}_{cluster[1]} from {lender[0]}_{lender[1]}, "
              f"{leg:.1f} um, {leg * FF_PER_UM:.1f} fF")


if __name__ == "__main__":
    main()
