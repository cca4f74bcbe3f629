#!/usr/bin/env python3
"""Compare the port slacks of a block's Liberty view with its flat timing.

usage: compare_port_slacks.py [--report] FLAT.tsv VIEW.tsv TOLERANCE_NS [EXCLUDED_PORT ...]

Each file holds one line a port: name, direction, setup slack, hold slack
(ns, or INF where no path is timed). Exits 1 when the ports differ, when a
slack is timed in one file and not in the other, or when two slacks differ
by more than the tolerance. With --report the differences are summed up and
not judged. An excluded port is printed with its figures and not judged.
"""

import math
import sys


def read(path):
    ports = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = [word.strip() for word in line.split("\t")]
            if len(words) != 4:
                sys.exit(f"FAIL: {path}:{number}: not 'port direction setup hold'")
            name, direction, setup, hold = words
            ports[name] = (direction, slack(setup), slack(hold))
    if not ports:
        sys.exit(f"FAIL: {path}: no ports")
    return ports


def slack(text):
    value = float(text)
    return math.inf if abs(value) > 1e20 else value


def main():
    arguments = sys.argv[1:]
    report = arguments[:1] == ["--report"]
    if report:
        arguments = arguments[1:]
    if len(arguments) < 3:
        sys.exit(__doc__.strip())
    flat, view = read(arguments[0]), read(arguments[1])
    tolerance = float(arguments[2])
    excluded = set(arguments[3:])

    errors = []
    for name in sorted(set(flat) ^ set(view)):
        errors.append(f"{name}: in one file only")
    for name in sorted(excluded - set(flat)):
        errors.append(f"{name}: excluded but not a port")

    ranges = {}
    timed = 0
    for name in sorted(set(flat) & set(view)):
        direction = flat[name][0]
        for index, check in ((1, "setup"), (2, "hold")):
            expected, found = flat[name][index], view[name][index]
            if name in excluded:
                print(f"excluded: {name} {check} flat {expected:.4f} view {found:.4f}")
                continue
            if math.isinf(expected) or math.isinf(found):
                if math.isinf(expected) != math.isinf(found):
                    errors.append(f"{name}: {check} slack {expected} flat, {found} from the view")
                continue
            timed += 1
            difference = found - expected
            low, high = ranges.get((direction, check), ((math.inf, ""), (-math.inf, "")))
            ranges[(direction, check)] = (min(low, (difference, name)), max(high, (difference, name)))
            if not report and abs(difference) > tolerance:
                errors.append(f"{name}: {check} slack {expected:.4f} flat, {found:.4f} from the view ({difference:+.4f})")

    for (direction, check), ((low, low_name), (high, high_name)) in sorted(ranges.items()):
        print(f"{direction} {check}: view minus flat from {low:+.4f} ns ({low_name}) to {high:+.4f} ns ({high_name})")
    for error in errors[:40]:
        print(error)
    if len(errors) > 40:
        print(f"... and {len(errors) - 40} more")
    if errors:
        print(f"FAIL: {len(errors)} port slacks differ" + ("" if report else f" or lie outside {tolerance} ns"))
        return 1
    if report:
        print(f"REPORT: {timed} port slacks compared")
    else:
        print(f"PASS: {timed} port slacks of the view within {tolerance} ns of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
