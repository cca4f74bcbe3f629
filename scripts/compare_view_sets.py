#!/usr/bin/env python3
"""Compare the timing of signed-off layouts on the platform's and the kit's Liberty files.

usage: compare_view_sets.py RESULTS SIGNOFF LAYOUT...

RESULTS/LAYOUT/MODE/CORNER/SET holds the files that scripts/view_sets.tcl
wrote for SET (platform or kit), and SIGNOFF/LAYOUT/report.json the
sign-off's figures. Exits 1 when a file, line or figure is missing or cannot
be read, or when the platform set misses sign-off's worst slacks by more
than 1 ps.
"""

import json
import math
import os
import sys

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
SETS = ["platform", "kit"]
CHECKS = ["setup", "hold"]
TOLERANCE_NS = 0.001
SHOWN = 5

HEADERS = {
    "summary.tsv": ["check", "wns_ns", "tns_ns"],
    "endpoints.tsv": ["endpoint", "setup_ns", "hold_ns"],
    "setup_paths.tsv": ["endpoint", "startpoint", "slack_ns", "arrival_ns", "required_ns", "capture_latency_ns"],
    "hold_paths.tsv": ["endpoint", "startpoint", "slack_ns", "arrival_ns", "required_ns", "capture_latency_ns"],
    "setup_arcs.tsv": ["endpoint", "part", "instance", "cell", "from", "to", "edge", "delay_ns"],
    "hold_arcs.tsv": ["endpoint", "part", "instance", "cell", "from", "to", "edge", "delay_ns"],
}


class Failure(Exception):
    pass


def number(text, where, infinite=False):
    if infinite and text == "INF":
        return math.inf
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: not a number: {text!r}")
    if not math.isfinite(value):
        raise Failure(f"{where}: not a finite number: {text!r}")
    return value


def rows(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADERS[name]:
        raise Failure(f"{path}:1: not the header {' '.join(HEADERS[name])}")
    found = []
    for line_number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if name == "summary.tsv" and words[0] == "liberty" and len(words) == 3:
            continue
        if len(words) != len(HEADERS[name]):
            raise Failure(f"{path}:{line_number}: {len(words)} fields, expected {len(HEADERS[name])}")
        found.append((f"{path}:{line_number}", words))
    return found


def read_set(folder):
    data = {"summary": {}, "endpoints": {}, "paths": {}, "arcs": {}}
    for where, (check, wns, tns) in rows(folder, "summary.tsv"):
        data["summary"][check] = (number(wns, where), number(tns, where))
    for check in CHECKS:
        if check not in data["summary"]:
            raise Failure(f"{folder}/summary.tsv: no {check} line")
    for where, (endpoint, setup, hold) in rows(folder, "endpoints.tsv"):
        if endpoint in data["endpoints"]:
            raise Failure(f"{where}: endpoint {endpoint} twice")
        data["endpoints"][endpoint] = {"setup": number(setup, where, True), "hold": number(hold, where, True)}
    if not data["endpoints"]:
        raise Failure(f"{folder}/endpoints.tsv: no endpoints")
    for check in CHECKS:
        paths = {}
        for where, words in rows(folder, f"{check}_paths.tsv"):
            endpoint, startpoint = words[:2]
            if endpoint in paths:
                raise Failure(f"{where}: endpoint {endpoint} twice")
            paths[endpoint] = (startpoint, *(number(word, where) for word in words[2:]))
        if not paths:
            raise Failure(f"{folder}/{check}_paths.tsv: no paths")
        arcs = {}
        for where, words in rows(folder, f"{check}_arcs.tsv"):
            endpoint, part, instance, cell, pin_from, pin_to, edge, delay = words
            if endpoint not in paths:
                raise Failure(f"{where}: endpoint {endpoint} has no path")
            if part not in ("launch", "data", "capture") or edge not in ("^", "v"):
                raise Failure(f"{where}: part {part!r} or edge {edge!r} unknown")
            key = (endpoint, part, instance, pin_from, pin_to, edge)
            occurrence = 0
            while key + (occurrence,) in arcs:
                occurrence += 1
            arcs[key + (occurrence,)] = (cell, number(delay, where))
        data["paths"][check] = paths
        data["arcs"][check] = arcs
    return data


def figure(report, name, where):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Failure(f"{where}: no figure {name}")
    return float(value)


def compare(results, signoff, layout, mode, corner, lines):
    folder = os.path.join(results, layout, mode, corner)
    sets = {name: read_set(os.path.join(folder, name)) for name in SETS}
    platform, kit = sets["platform"], sets["kit"]
    report_path = os.path.join(signoff, layout, "report.json")
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Failure(f"{report_path}: {error}")

    title = f"{layout} {mode} {corner}"
    lines.append(f"== {title}")
    for check in CHECKS:
        expected = figure(report, f"{check}_slack_{mode}_{corner}_ns", report_path)
        found = platform["summary"][check][0]
        if abs(found - expected) > TOLERANCE_NS:
            raise Failure(f"{title}: platform {check} WNS {found:+.6f} ns, sign-off {expected:+.6f} ns")
        lines.append(f"{check} sign-off {expected:+.4f}, platform {found:+.4f}, reproduced within 1 ps")
    for check in CHECKS:
        (platform_wns, platform_tns), (kit_wns, kit_tns) = platform["summary"][check], kit["summary"][check]
        lines.append(f"{check} WNS platform {platform_wns:+.4f} kit {kit_wns:+.4f} ({kit_wns - platform_wns:+.4f}), "
                     f"TNS platform {platform_tns:+.4f} kit {kit_tns:+.4f}")

    if set(platform["endpoints"]) != set(kit["endpoints"]):
        only = sorted(set(platform["endpoints"]) ^ set(kit["endpoints"]))
        raise Failure(f"{title}: {len(only)} endpoints timed in one set only, first {only[0]}")

    summary = {}
    for check in CHECKS:
        # every endpoint
        moves = []
        failing = {"platform": 0, "kit": 0}
        for endpoint, slacks in platform["endpoints"].items():
            before, after = slacks[check], kit["endpoints"][endpoint][check]
            if math.isinf(before) != math.isinf(after):
                raise Failure(f"{title}: {endpoint} {check} timed in one set only")
            if math.isinf(before):
                continue
            moves.append(after - before)
            failing["platform"] += before < 0
            failing["kit"] += after < 0
        moves.sort()
        median = moves[len(moves) // 2]
        lines.append(f"{check}: {len(moves)} endpoints, kit minus platform from {moves[0]:+.4f} to {moves[-1]:+.4f}, "
                     f"median {median:+.4f}; failing on the platform {failing['platform']}, on the kit {failing['kit']}")

        # the worst endpoints of either set
        chosen = sorted(set(platform["paths"][check]) | set(kit["paths"][check]))
        ranked = []
        for endpoint in chosen:
            if endpoint not in platform["endpoints"]:
                raise Failure(f"{title}: worst {check} endpoint {endpoint} not in endpoints.tsv")
            before = platform["endpoints"][endpoint][check]
            after = kit["endpoints"][endpoint][check]
            if math.isinf(before) or math.isinf(after):
                raise Failure(f"{title}: worst {check} endpoint {endpoint} has no slack in one set")
            ranked.append((after - before, before, after, endpoint))
        ranked.sort()
        lines.append(f"{check}: the 100 worst endpoints of the two sets are {len(chosen)} in all; largest moves:")
        for move, before, after, endpoint in ranked[:SHOWN]:
            lines.append(f"  {move:+.4f}  {before:+.4f} -> {after:+.4f}  {endpoint}")
        lines.append(f"  (least moved {ranked[-1][0]:+.4f} at {ranked[-1][3]})")

        # where the moves come from on the endpoints that both sets list
        shared = sorted(set(platform["paths"][check]) & set(kit["paths"][check]))
        same_start = [endpoint for endpoint in shared
                      if platform["paths"][check][endpoint][0] == kit["paths"][check][endpoint][0]]
        if not same_start:
            raise Failure(f"{title}: no {check} endpoint with the same worst path in both sets")
        arrival = [kit["paths"][check][endpoint][2] - platform["paths"][check][endpoint][2] for endpoint in same_start]
        required = [kit["paths"][check][endpoint][3] - platform["paths"][check][endpoint][3] for endpoint in same_start]
        lines.append(f"{check}: on {len(same_start)} endpoints with the same startpoint in both sets the arrival moved "
                     f"{min(arrival):+.4f} to {max(arrival):+.4f} (mean {sum(arrival) / len(arrival):+.4f}) and the "
                     f"required time {min(required):+.4f} to {max(required):+.4f} (mean {sum(required) / len(required):+.4f})")

        # arcs along the paths that both sets list
        cells = {}
        parts = {}
        matched = unmatched = 0
        for key, (cell, before) in platform["arcs"][check].items():
            if key[0] not in kit["paths"][check]:
                continue
            if key not in kit["arcs"][check]:
                unmatched += 1
                continue
            other_cell, after = kit["arcs"][check][key]
            if other_cell != cell:
                raise Failure(f"{title}: {key[2]} is {cell} on the platform and {other_cell} on the kit")
            matched += 1
            change = after - before
            total, largest, count = cells.get(cell, (0.0, 0.0, 0))
            cells[cell] = (total + change, change if abs(change) > abs(largest) else largest, count + 1)
            parts[key[1]] = parts.get(key[1], 0.0) + change
        if not matched:
            raise Failure(f"{title}: no {check} arc matched between the sets")
        lines.append(f"{check}: {matched} arcs matched on the {len(shared)} endpoints that both sets list "
                     f"({unmatched} of the platform's arcs not on the kit's path); change summed by part: "
                     + ", ".join(f"{part} {parts.get(part, 0.0):+.4f}" for part in ("launch", "data", "capture")))
        lines.append(f"{check}: cells whose arcs moved most (kit minus platform, summed, largest arc, arcs)")
        for cell, (total, largest, count) in sorted(cells.items(), key=lambda item: -abs(item[1][0]))[:SHOWN * 2]:
            lines.append(f"  {cell:24s} {total:+.4f} {largest:+.4f} {count}")
        summary[check] = {
            "platform_wns": platform["summary"][check][0], "kit_wns": kit["summary"][check][0],
            "platform_tns": platform["summary"][check][1], "kit_tns": kit["summary"][check][1],
            "kit_failing": failing["kit"], "platform_failing": failing["platform"],
            "worst_move": ranked[0][0], "median_move": median,
        }
    return summary


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    results, signoff, layouts = sys.argv[1], sys.argv[2], sys.argv[3:]
    lines, table = [], []
    try:
        for layout in layouts:
            for mode in MODES:
                for corner in CORNERS:
                    summary = compare(results, signoff, layout, mode, corner, lines)
                    table.append((layout, mode, corner, summary))
    except Failure as error:
        print("\n".join(lines))
        print(f"FAIL: {error}")
        return 1

    print("\n".join(lines))
    print("== summary (ns): WNS platform, kit, lost; TNS kit; endpoints failing on the kit; median endpoint move")
    for layout, mode, corner, summary in table:
        for check in CHECKS:
            entry = summary[check]
            print(f"{layout:13s} {mode:5s} {corner:16s} {check:5s} {entry['platform_wns']:+.4f} {entry['kit_wns']:+.4f} "
                  f"{entry['platform_wns'] - entry['kit_wns']:.4f} {entry['kit_tns']:+.4f} {entry['kit_failing']} "
                  f"{entry['median_move']:+.4f}")
    failing = sum(summary[check]["kit_failing"] for _, _, _, summary in table for check in CHECKS)
    for layout in layouts:
        entries = {(mode, corner, check): summary[check] for name, mode, corner, summary in table
                   if name == layout for check in CHECKS}
        lost = max(entries.items(), key=lambda item: item[1]["platform_wns"] - item[1]["kit_wns"])
        least = min(entries.items(), key=lambda item: item[1]["kit_wns"])
        count = sum(entry["kit_failing"] for entry in entries.values())
        print(f"{layout}: on the kit {count} endpoint checks fail; the largest margin lost is "
              f"{lost[1]['platform_wns'] - lost[1]['kit_wns']:.4f} ns ({' '.join(lost[0])}, "
              f"{lost[1]['platform_wns']:+.4f} -> {lost[1]['kit_wns']:+.4f}); the least margin left is "
              f"{least[1]['kit_wns']:+.4f} ns ({' '.join(least[0])})")
    print(f"PASS: {len(table)} corners and modes compared, platform set equal to sign-off within 1 ps; "
          f"{failing} endpoint checks fail on the kit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
