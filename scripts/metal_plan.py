#!/usr/bin/env python3
"""Plan the release 1.3 metal change on a release 1.2 final layout.

usage: metal_plan.py REVISION FINAL.def PLAN USED LEF...

Writes PLAN, the gate-by-gate patch that flow/metal_change.tcl makes, and
USED, the spare connections that the own checks hold the layout to, and
prints the legs of every connection. Exits 1 when an object of the plan is
not found or is not what the plan expects, or when no spare of a kind is
free.

The all-ones test of DROPPED_BCS is a tree of two-input gates on the count's
Q nets: NAND pairs, NOR of two NANDs (four ones) and AND of two of those
(eight ones), one such half in each of the two spare clusters nearest the
count, and a NAND of the halves (all_ones_n) beside the increment's loads.
sat = NOR(all_ones_n, clear) is high at 0xFFFF with no clear in the cycle,
and the count's increment, active low (increment_n), reaches its loads
through OR(increment_n, sat). The ID's release field gains bit 13 by
OR(read data bit 13's D, word-0 read).

A NAND is taken from a nand2, or from an a21oi (B1 left on its tie, low) or
an o21ai (A2 left on its tie, low). A spare whose pins lie under other
nets' Metal2 is left out, since that wiring is held.
"""

import itertools
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_clock_legs import read_connections, read_def_head, read_lef  # noqa: E402

COUNT = re.compile(r"^u_trigger\.u_bc_timing\.dropped_bcs\\\[(\d+)\\\]\$_DFFE_PP_$")
CLEAR_FLOP = "u_registers.counter_clear$_DFF_P_"
READ_FLOP = r"u_registers.u_axi_slave.r_data\[13\]$_DFFE_PP0P_"
WORD0_READ = "eco_clear_id_read"
SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")
FANOUT_LIMIT = 8
COUNT_CLUSTERS = 3
TRACK_PITCH = 0.48

# kind, master, and the pins that a two-input function takes
NAND_KINDS = [("nand2", ("A", "B")), ("a21oi", ("A1", "A2")), ("o21ai", ("A1", "B1"))]
PINS = {"nor2": ("A", "B"), "or2": ("A", "B"), "and2": ("A", "B")}
OUTPUT = {"nand2": "Y", "a21oi": "Y", "o21ai": "Y", "nor2": "Y", "or2": "X", "and2": "X"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_pin_rects(path):
    """Metal1 rectangles of each cell pin, in microns."""
    rects = {}
    macro = pin = None
    metal1 = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "LAYER" and pin:
                metal1 = words[1] == "Metal1"
            elif words[0] == "RECT" and pin and metal1:
                rects.setdefault((macro, pin), []).append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return rects


def read_metal2(path, units):
    """Metal2 wires and via pads of every net, as (net, x1, y1, x2, y2) in microns."""
    half = 0.1
    shapes = []
    net = None
    point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                net = words[1]
            if "Metal2" not in line and "Via1" not in line and "Via2" not in line:
                continue
            points = point.findall(line)
            if not points:
                continue
            x, y = int(points[0][0]), int(points[0][1])
            layer = line.split("Metal", 1)[1][:1] if "Metal" in line else ""
            if "Metal2" in line and len(points) == 2 and "RECT" not in line:
                x2 = x if points[1][0] == "*" else int(points[1][0])
                y2 = y if points[1][1] == "*" else int(points[1][1])
                shapes.append((net, min(x, x2) / units - half, min(y, y2) / units - half,
                               max(x, x2) / units + half, max(y, y2) / units + half))
            elif re.search(r"\) Via[12]_", line) and layer in ("1", "2"):
                shapes.append((net, x / units - 0.15, y / units - 0.15, x / units + 0.15, y / units + 0.15))
    return shapes


def main():
    if len(sys.argv) < 6:
        print(__doc__)
        sys.exit(2)
    revision, def_path, plan_path, used_path = sys.argv[1:5]
    size, direction = {}, {}
    for lef in sys.argv[5:]:
        lef_size, lef_direction = read_lef(lef)
        size.update(lef_size)
        direction.update(lef_direction)
    units, components, _ = read_def_head(def_path)
    pin_rects = {}
    for lef in sys.argv[5:]:
        pin_rects.update(read_pin_rects(lef))
    nets = read_connections(def_path)

    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def centre(inst):
        master, x, y, orient = components[inst]
        width, height = size[master]
        return (x / units + width / 2, y / units + height / 2)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def middle(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def net_points(net):
        return [centre(inst) for inst, _pin in nets.get(net, []) if inst != "PIN"]

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and direction.get((components[inst][0], pin)) == "OUTPUT":
                return inst, pin
        return None

    def loads(net):
        return [(inst, pin) for inst, pin in nets.get(net, [])
                if inst == "PIN" or direction.get((components[inst][0], pin)) != "OUTPUT"]

    # count flip-flops and Q nets
    count = {}
    for name in components:
        match = COUNT.match(name)
        if match:
            count[int(match.group(1))] = name
    if sorted(count) != list(range(16)):
        fail(f"found count bits {sorted(count)}, not 0 to 15")
    q_net = {bit: net_of.get((inst, "Q")) for bit, inst in count.items()}
    if None in q_net.values():
        fail("a count flip-flop has no Q net")

    # increment, active low: the other input of the XOR with Q0 in bit 0's cone
    increment = None
    frontier = [net_of[(count[0], "D")]]
    for _ in range(4):
        following = []
        for net in frontier:
            source = driver(net)
            if not source:
                continue
            inst, _pin = source
            inputs = [net_of.get((inst, pin)) for pin in ("A", "B", "A1", "A2", "B1", "B_N", "C")]
            inputs = [n for n in inputs if n]
            if components[inst][0].startswith("sg13g2_xor2") and q_net[0] in inputs:
                others = [n for n in inputs if n != q_net[0]]
                if len(others) == 1 and others[0] not in q_net.values():
                    increment = others[0]
            following.extend(inputs)
        frontier = following
        if increment:
            break
    if not increment:
        fail("no XOR of Q0 and the increment in bit 0's cone")

    # the count's cone, bounded by flip-flops and the increment
    def is_flop(inst):
        return components[inst][0].startswith(("sg13g2_sdf", "sg13g2_df"))

    cone, leaves, seen = set(), set(), set()
    stack = [net_of[(inst, "D")] for inst in count.values()]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver(net)
        if net == increment or not source or is_flop(source[0]):
            leaves.add(net)
            continue
        cone.add(source[0])
        for pin in ("A", "B", "C", "D", "A1", "A2", "B1", "B2", "B_N", "A_N", "S", "A0"):
            other = net_of.get((source[0], pin))
            if other:
                stack.append(other)
    outside = [f"{inst}/{pin}" for inst, pin in loads(increment) if inst == "PIN" or inst not in cone]
    if outside:
        fail(f"increment {increment} has loads outside the count: {' '.join(outside)}")
    clear_q = net_of.get((CLEAR_FLOP, "Q"))
    reset_sources = {"core_reset_n", "test_mode"}
    strange = []
    for net in leaves - set(q_net.values()) - {increment, clear_q}:
        source = driver(net)
        names = {inst for inst, _ in nets[net]} if not source else {source[0]}
        if not (names & {"PIN"} or (source and "u_core_reset" in source[0])):
            strange.append(net)
    if strange:
        fail(f"the count's cone has inputs other than Q, clear, reset and increment: {' '.join(sorted(strange))}")

    # clear: the counter clear's Q and its buffers
    clear_nets = [clear_q]
    index = 0
    while index < len(clear_nets):
        for inst, pin in loads(clear_nets[index]):
            if inst != "PIN" and components[inst][0].startswith("sg13g2_buf"):
                out = net_of.get((inst, "X"))
                if out:
                    clear_nets.append(out)
        index += 1

    # ID bit 13
    read_d = net_of.get((READ_FLOP, "D"))
    word0 = net_of.get((WORD0_READ, "X"))
    if not read_d or not word0:
        fail("read data bit 13's D net or the word-0 read net is missing")

    # free spares, the count's tree from the clusters nearest the count
    members = {}
    for name in components:
        match = SPARE.match(name)
        if match:
            members.setdefault((int(match.group(1)), int(match.group(2))), []).append(name)
    if not members:
        fail("the layout has no spare cells")
    # A spare pin is out of reach when every Metal2 track over it carries a
    # wire of another net, since that wire is held as it is.
    metal2 = {}
    for shape in read_metal2(def_path, units):
        for bucket in range(int(shape[1] // 10), int(shape[3] // 10) + 1):
            metal2.setdefault(bucket, []).append(shape)

    def reachable(inst, pin):
        master, x, y, orient = components[inst]
        width, height = size[master]
        cluster = inst.rsplit("_", 2)[0] + "_"
        for x1, y1, x2, y2 in pin_rects.get((master, pin), []):
            if orient in ("S", "FN"):
                x1, x2 = width - x2, width - x1
            if orient in ("S", "FS"):
                y1, y2 = height - y2, height - y1
            x1, x2, y1, y2 = x / units + x1, x / units + x2, y / units + y1, y / units + y2
            track = math.ceil(round(x1 / TRACK_PITCH, 6)) * TRACK_PITCH
            while track <= x2 + 1e-9:
                column = (track - 0.1, y1 - 0.3, track + 0.1, y2 + 0.3)
                blocked = any(not net.startswith(cluster) and
                              a < column[2] and column[0] < c and b < column[3] and column[1] < d
                              for net, a, b, c, d in metal2.get(int(track // 10), []))
                if not blocked:
                    return True
                track += TRACK_PITCH
        return False

    def usable(name, kind):
        if kind in dict(NAND_KINDS):
            pins = dict(NAND_KINDS)[kind]
        else:
            pins = PINS.get(kind)
        if pins is None:
            return False
        return all(reachable(name, pin) for pin in pins + (OUTPUT[kind],))

    out_of_reach = []

    count_centre = middle([centre(inst) for inst in count.values()])
    nearest_clusters = sorted(members, key=lambda key: distance(middle([centre(n) for n in members[key]]),
                                                                count_centre))[:COUNT_CLUSTERS]
    free = {}
    for key in nearest_clusters:
        for name in members[key]:
            kind = SPARE.match(name).group(3)
            if kind in OUTPUT and not usable(name, kind):
                out_of_reach.append(name)
                continue
            free.setdefault(kind, []).append(name)

    def take(kinds, at):
        best = None
        for kind in kinds:
            for name in free.get(kind, []):
                d = distance(centre(name), at)
                if best is None or d < best[0]:
                    best = (d, kind, name)
        if not best:
            fail(f"no free spare of kind {'/'.join(kinds)}")
        free[best[1]].remove(best[2])
        return best[1], best[2]

    gates = []       # (name, kind, instance, {pin: net}, output pin, output net)
    where = {}       # new net -> location of its driver

    def gate(name, function, inputs, output):
        at = middle([where[n] if n in where else centre(driver(n)[0]) for n in inputs])
        kinds = [k for k, _ in NAND_KINDS] if function == "nand" else [function]
        kind, inst = take(kinds, at)
        pins = dict(NAND_KINDS)[kind] if function == "nand" else PINS[kind]
        gates.append((name, kind, inst, dict(zip(pins, inputs)), OUTPUT[kind], output))
        where[output] = centre(inst)
        return output

    def nearest_point(net, at):
        return min(net_points(net), key=lambda p: distance(p, at))

    # Each half of the count is reduced to one AND of eight inside the
    # cluster nearest to its flip-flops, with that cluster's four NAND gates
    # (two nand2, the a21oi and the o21ai), two nor2 and its and2, so that the
    # tree crosses between clusters only once, where the halves meet beside
    # the increment's loads. Pairs and gates are matched inside a cluster by
    # the shortest total of legs.
    def in_cluster(key, kinds):
        return [n for kind in kinds for n in free.get(kind, []) if n.startswith(f"spare_{key[0]}_{key[1]}_")]

    def pairings(items):
        if not items:
            yield []
            return
        first = items[0]
        for index in range(1, len(items)):
            rest = items[1:index] + items[index + 1:]
            for tail in pairings(rest):
                yield [(first, items[index])] + tail

    def reduce_half(key, bits):
        nands = in_cluster(key, [k for k, _ in NAND_KINDS])
        nors = in_cluster(key, ["nor2"])
        ands = in_cluster(key, ["and2"])
        if len(nands) < 4 or len(nors) < 2 or not ands:
            fail(f"cluster spare_{key[0]}_{key[1]} lacks the free gates for eight count bits")
        best = None
        for pairs in pairings(bits):
            for order in itertools.permutations(nands[:4]):
                legs = sum(distance(centre(count[a]), centre(n)) + distance(centre(count[b]), centre(n))
                           for (a, b), n in zip(pairs, order))
                for groups in pairings([0, 1, 2, 3]):
                    for nor_order in itertools.permutations(nors[:2]):
                        total = legs
                        for (i, j), n in zip(groups, nor_order):
                            total += distance(centre(order[i]), centre(n)) + distance(centre(order[j]), centre(n))
                            total += distance(centre(n), centre(ands[0]))
                        if best is None or total < best[0]:
                            best = (total, pairs, order, groups, nor_order)
        _total, pairs, order, groups, nor_order = best
        for inst in list(order) + list(nor_order) + [ands[0]]:
            free[SPARE.match(inst).group(3)].remove(inst)
        pair_nets = []
        for (a, b), inst in zip(pairs, order):
            kind = SPARE.match(inst).group(3)
            net = f"metal_ones_{a}_{b}_n"
            place(f"ones_{a}_{b}", kind, inst, [q_net[a], q_net[b]], net)
            pair_nets.append(net)
        four_nets = []
        for (i, j), inst in zip(groups, nor_order):
            net = f"metal_ones_{min(pairs[i] + pairs[j])}_four"
            place(f"ones_four_{min(pairs[i] + pairs[j])}", "nor2", inst, [pair_nets[i], pair_nets[j]], net)
            four_nets.append(net)
        net = f"metal_ones_half_{key[0]}_{key[1]}"
        place(f"ones_half_{key[0]}_{key[1]}", "and2", ands[0], four_nets, net)
        return net

    def place(name, kind, inst, inputs, output):
        pins = dict(NAND_KINDS)[kind] if kind in dict(NAND_KINDS) else PINS[kind]
        gates.append((name, kind, inst, dict(zip(pins, inputs)), OUTPUT[kind], output))
        where[output] = centre(inst)

    # the count's bits split between the two clusters nearest them that have
    # the gates, eight each
    def complete(key):
        return (len(in_cluster(key, [k for k, _ in NAND_KINDS])) >= 4 and len(in_cluster(key, ["nor2"])) >= 2
                and len(in_cluster(key, ["and2"])) >= 1)

    halves = [key for key in nearest_clusters if complete(key)][:2]
    if len(halves) < 2:
        fail("fewer than two of the nearest clusters have the free gates for eight count bits")
    cluster_centre = {key: middle([centre(n) for n in members[key]]) for key in halves}
    order = sorted(range(16), key=lambda bit: distance(centre(count[bit]), cluster_centre[halves[0]])
                   - distance(centre(count[bit]), cluster_centre[halves[1]]))
    half_nets = [reduce_half(halves[0], sorted(order[:8])), reduce_half(halves[1], sorted(order[8:]))]

    # the halves meet, and the increment is blocked, beside its loads
    increment_loads = [(inst, pin) for inst, pin in loads(increment)]
    load_centre = middle([centre(inst) for inst, _pin in increment_loads])
    kind, inst = take([k for k, _ in NAND_KINDS], load_centre)
    place("all_ones", kind, inst, half_nets, "metal_all_ones_n")

    # clear: the nearest net of the clear's tree with room
    roomy = [n for n in clear_nets if len(loads(n)) < FANOUT_LIMIT]
    if not roomy:
        fail("no net of the counter clear's tree has room for one more load")
    clear = min(roomy, key=lambda n: distance(nearest_point(n, load_centre), load_centre))
    kind, inst = take(["nor2"], load_centre)
    place("saturated", kind, inst, ["metal_all_ones_n", clear], "metal_saturated")
    kind, inst = take(["or2"], load_centre)
    place("increment_blocked", kind, inst, [increment, "metal_saturated"], "metal_increment_n")
    blocked = "metal_increment_n"
    increment_loads = [(inst, pin) for inst, pin in loads(increment)]

    # ID bit 13
    free.clear()
    for name in components:
        match = SPARE.match(name)
        if match and match.group(3) == "or2" and name not in {g[2] for g in gates}:
            if usable(name, "or2"):
                free.setdefault("or2", []).append(name)
            else:
                out_of_reach.append(name)
    id_gate = gate("id_release", "or2", [read_d, word0], "metal_read_data_13")

    # plan and used list
    moves = [(inst, pin, blocked) for inst, pin in increment_loads] + [(READ_FLOP, "D", id_gate)]
    with open(plan_path, "w") as stream:
        stream.write(f"# release 1.3 metal change of {revision}, written by scripts/metal_plan.py from the\n"
                     f"# release 1.2 final layout; regenerate, do not edit\n")
        stream.write(f"increment {increment}\nclear {clear}\n")
        for name, kind, inst, pins, out_pin, out_net in gates:
            stream.write(f"gate {inst} {out_pin} {out_net} " + " ".join(f"{p} {n}" for p, n in pins.items()) + "\n")
        for inst, pin, net in moves:
            stream.write(f"move {inst} {pin} {net}\n")
    with open(used_path, "w") as stream:
        stream.write(f"# spares used by the release 1.3 metal change of {revision}, written by\n"
                     f"# scripts/metal_plan.py from the release 1.2 final layout; regenerate, do not edit\n")
        for name, kind, inst, pins, out_pin, out_net in gates:
            for pin, net in pins.items():
                stream.write(f"{inst} {pin} {net}\n")
            stream.write(f"{inst} {out_pin} {out_net}\n")

    # legs
    print(f"{revision}: increment_n {increment} ({len(increment_loads)} loads), clear {clear}, "
          f"read data 13 D {read_d}, word-0 read {word0}")
    clusters = sorted({SPARE.match(g[2]).group(1) + "_" + SPARE.match(g[2]).group(2) for g in gates})
    print(f"{len(gates)} spares in clusters {' '.join('spare_' + c for c in clusters)}")
    print(f"{len(set(out_of_reach))} spares left out, a pin under other nets' Metal2: {' '.join(sorted(set(out_of_reach)))}")
    longest = 0.0
    print(f"{'gate':20} {'spare':22} {'pin':4} {'net':45} leg um")
    for name, kind, inst, pins, out_pin, out_net in gates:
        here = centre(inst)
        for pin, net in pins.items():
            if net in where:
                leg = distance(where[net], here)
            else:
                leg = distance(nearest_point(net, here), here)
            longest = max(longest, leg)
            print(f"{name:20} {inst:22} {pin:4} {net:45} {leg:7.1f}")
    for inst, pin, net in moves:
        leg = distance(where[net], centre(inst))
        longest = max(longest, leg)
        print(f"{'(load)':20} {inst[:22]:22} {pin:4} {net:45} {leg:7.1f}")
    print(f"longest leg {longest:.1f} um")


if __name__ == "__main__":
    main()
