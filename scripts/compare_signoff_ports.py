#!/usr/bin/env python3
"""Compare the port slacks of a block's Liberty view with sign-off's own report.

usage: compare_signoff_ports.py SIGNOFF_DIR CORNER WORK MODE [EXCLUDED_PORT ...]

SIGNOFF_DIR/timing/MODE/CORNER/sta.tsv is sign-off's report. WORK is the
folder of one corner's Liberty check, with the flat and view timing of the
mode's hand-off constraints (budget for func, shift for shift). Exits 1 on a
missing file, an unparsed row, a port beyond its bound or an empty
comparison. Ports that can't be compared are listed with the reason.
"""

import math
import os
import re
import sys

NOMINAL_TOLERANCE_NS = 0.010
CHECKS = (("max", "setup", 2), ("min", "hold", 3))
ROW_KINDS = {
    "sdc", "call", "pin_latency", "cell_arc", "cell", "no_view", "unannotated", "loaded", "slack", "worst",
    "clock", "derived", "sink", "register", "width", "nearest", "reference", "origin", "port", "macro_pin",
    "pad", "diode", "warning", "included", "end",
}


class Failure(Exception):
    pass


def lines(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            yield number, line.rstrip("\n")


def number(text, where):
    if text in ("INF", "inf"):
        return math.inf
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    return math.inf if abs(value) > 1e20 else value


def read_signoff(path):
    report = {"derates": {"early": [], "late": []}, "budgets": {}, "ports": {}, "rows": [], "ended": False}
    for line_number, line in lines(path):
        where = f"{path}:{line_number}"
        words = line.split("\t")
        kind = words[0]
        if kind not in ROW_KINDS:
            raise Failure(f"{where}: unknown row '{kind}'")
        if kind == "end":
            report["ended"] = True
        elif kind == "slack":
            if len(words) != 7 or words[1] not in ("max", "min"):
                raise Failure(f"{where}: not 'slack side check flag slack endpoint startpoint'")
            report["rows"].append((words[1], words[2], words[3] == "1", number(words[4], where), words[5], words[6]))
        elif kind == "port":
            if len(words) < 6:
                raise Failure(f"{where}: not 'port name direction tied constant clock ...'")
            name, direction, tied, constant, clock = words[1:6]
            report["ports"][name] = {"direction": direction, "constant": constant == "1" or tied == "1",
                                     "clock": clock == "1", "reaches": words[6:]}
        elif kind == "sdc" and len(words) > 1 and words[1] == "set_timing_derate":
            values = [word for word in words[2:] if not word.startswith("-")]
            sides = [word[1:] for word in words[2:] if word in ("-early", "-late")]
            if len(values) != 1 or len(sides) != 1:
                raise Failure(f"{where}: derate not read")
            report["derates"][sides[0]].append(number(values[0], where))
        elif kind == "sdc" and len(words) > 1 and words[1] in ("set_input_delay", "set_output_delay"):
            read_signoff_budget(words, where, report["budgets"])
    if not report["ended"]:
        raise Failure(f"{path}: no end row, the report is cut short")
    if not report["derates"]["early"] or not report["derates"]["late"]:
        raise Failure(f"{path}: no early and late derate in sign-off's constraints")
    if not report["rows"] or not report["ports"]:
        raise Failure(f"{path}: no slack or no port rows")
    return report


def read_signoff_budget(words, where, budgets):
    arguments = words[2:]
    value, clock, reference, sides, ports = None, None, None, ["max", "min"], []
    index = 0
    while index < len(arguments):
        word = arguments[index]
        if word == "-clock":
            clock = arguments[index + 1].removeprefix("clocks:")
            index += 1
        elif word == "-reference_pin":
            reference = arguments[index + 1].removeprefix("pins:")
            index += 1
        elif word in ("-max", "-min"):
            sides = [word[1:]]
        elif word == "-add_delay":
            pass
        elif word.startswith("ports:"):
            ports = [name.removeprefix("ports:") for name in word.split(" ")]
        elif value is None and re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", word):
            value = float(word)
        else:
            raise Failure(f"{where}: '{word}' of {words[1]} not read")
        index += 1
    if value is None or clock is None or not ports:
        raise Failure(f"{where}: {words[1]} without a value, clock or port")
    for port in ports:
        for side in sides:
            budgets[(port, side)] = (words[1], value, clock, reference)


def read_slacks(path):
    slacks = {}
    for line_number, line in lines(path):
        words = line.split("\t")
        if len(words) != 4:
            raise Failure(f"{path}:{line_number}: not 'port direction setup hold'")
        where = f"{path}:{line_number}"
        slacks[words[0]] = (words[1], number(words[2], where), number(words[3], where))
    if not slacks:
        raise Failure(f"{path}: no ports")
    return slacks


def read_paths(path):
    paths = {}
    for line_number, line in lines(path):
        words = line.split("\t")
        where = f"{path}:{line_number}"
        if len(words) != 8 or words[2] not in ("max", "min"):
            raise Failure(f"{where}: not 'port direction side slack endpoint start data latency'")
        port, direction, side, slack, endpoint = words[:5]
        start, arrival, latency = (number(word, where) for word in words[5:])
        paths[(port, side)] = {"slack": number(slack, where) if slack != "-" else math.inf, "endpoint": endpoint,
                               "start": start, "arrival": arrival, "latency": latency}
    if not paths:
        raise Failure(f"{path}: no paths")
    return paths


def read_clocks(path):
    clocks = {}
    for line_number, line in lines(path):
        words = line.split("\t")
        if len(words) != 3:
            raise Failure(f"{path}:{line_number}: not 'pin late early'")
        where = f"{path}:{line_number}"
        clocks[words[0]] = {"max": number(words[1], where), "min": number(words[2], where)}
    if not clocks:
        raise Failure(f"{path}: no clock pins")
    return clocks


def read_model_budgets(path):
    budgets = {}
    pattern = re.compile(r"^(set_input_delay|set_output_delay) (\S+) (.*)\[get_ports \{(.+)\}\]$")
    for line_number, line in lines(path):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = pattern.match(line)
        if not match:
            raise Failure(f"{path}:{line_number}: budget not read")
        command, value, options, ports = match.groups()
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", options)
        if not clock or re.search(r"-(rise|fall|clock_fall|reference_pin)\b", options):
            raise Failure(f"{path}:{line_number}: budget with an option this comparison does not follow")
        sides = [side for side in ("max", "min") if f"-{side} " in f"{options} "] or ["max", "min"]
        for port in ports.split():
            for side in sides:
                budgets[(port, side)] = (command, float(value), clock.group(1))
    if not budgets:
        raise Failure(f"{path}: no port budgets")
    return budgets


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 4 or arguments[3] not in ("func", "shift"):
        sys.exit(__doc__.strip())
    signoff_dir, corner, work, mode = arguments[:4]
    excluded = set(arguments[4:])
    name = "budget" if mode == "func" else mode
    try:
        return compare(signoff_dir, corner, work, mode, name, excluded)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1


def compare(signoff_dir, corner, work, mode, name, excluded):
    report = read_signoff(os.path.join(signoff_dir, "timing", mode, corner, "sta.tsv"))
    model = read_slacks(os.path.join(work, f"{name}_ocv_view.tsv"))
    paths = read_paths(os.path.join(work, f"{name}_ocv_paths.tsv"))
    clocks = read_clocks(os.path.join(work, f"{name}_ocv_clocks.tsv"))
    model_budgets = read_model_budgets(os.path.join(work, f"{name}_ocv.sdc"))
    driver_view, driver_flat = (read_slacks(os.path.join(work, f"{name}_nominal_{kind}.tsv")) for kind in ("view", "flat"))
    arcs_view, arcs_flat = (read_slacks(os.path.join(work, f"view_nominal_{kind}.tsv")) for kind in ("view", "flat"))
    early, late = min(report["derates"]["early"]), max(report["derates"]["late"])

    print(f"sign-off ports, {mode} mode, {corner}: derates early {early:.3f} late {late:.3f} from sign-off's constraints")
    print("bound: the view's check arcs are nominal and take no derate at the top, where flat timing derates an")
    print("input's data path D and its register's clock arrival L, so for an input the view reads higher by up to")
    print(f"  setup ({late:.3f} - 1) D + (1 - {early:.3f}) L, hold (1 - {early:.3f}) D + ({late:.3f} - 1) L (nominal D and L")
    print("  of the flat worst path), and an output's clock-to-output arc is derated alike in both, giving 0;")
    print(f"  plus {NOMINAL_TOLERANCE_NS:.3f} ns either way as in the nominal check, plus the budgets' driver at the top into the")
    print("  pin's lumped load against the routed net (view minus flat with the driver, less the same without it,")
    print("  nominal); the view is moved by any difference between its budgets and sign-off's before it is judged")

    errors = []
    listed = {}
    for port in sorted(set(report["ports"]) ^ set(model)):
        errors.append(f"{port}: a port of {'sign-off' if port in report['ports'] else 'the view'} only")

    signoff_slacks, worst_rows = {}, {}
    for side, check, flag, slack, endpoint, startpoint in report["rows"]:
        worst_rows[(side, endpoint)] = (slack, startpoint)
        port = endpoint if flag else startpoint
        if port in report["ports"]:
            key = (port, side)
            signoff_slacks[key] = min(signoff_slacks.get(key, math.inf), slack)

    groups = {}
    compared = 0
    for port in sorted(set(report["ports"]) & set(model)):
        facts = report["ports"][port]
        direction = facts["direction"]
        if port in excluded or facts["clock"]:
            for side, check, index in CHECKS:
                listed.setdefault("excluded (clock or reset)", []).append(
                    f"{port} {check} sign-off {signoff_slacks.get((port, side), math.inf):.4f} view {model[port][index - 1]:.4f}")
            continue
        if facts["constant"]:
            listed.setdefault("held constant in this mode", []).append(port)
            continue
        if not facts["reaches"]:
            listed.setdefault("unread (reaches no pin)", []).append(port)
            continue
        for side, check, index in CHECKS:
            found = model[port][index - 1]
            expected = signoff_slacks.get((port, side), math.inf)
            path = paths.get((port, side))
            if path is None:
                raise Failure(f"{port} {side}: no flat path row")
            if math.isinf(expected) and math.isinf(found):
                listed.setdefault("timed by neither", []).append(f"{port} {check}")
                continue
            if math.isinf(found):
                listed.setdefault("sign-off times it, the view has no arc", []).append(f"{port} {check} sign-off {expected:.4f}")
                continue
            if direction == "input" and not math.isinf(path["slack"]):
                row = worst_rows.get((side, path["endpoint"]))
                if row is None or row[1] != port:
                    behind = "no row" if row is None else f"a path from {row[1]}"
                    listed.setdefault("worst path not in sign-off's report", []).append(
                        f"{port} {check} ends at {path['endpoint']}, where sign-off reports {behind}")
                    continue
            if math.isinf(expected):
                listed.setdefault("the view times it, sign-off has no row", []).append(f"{port} {check} view {found:.4f}")
                continue

            shift = budget_shift(port, side, model_budgets, report["budgets"], clocks)
            moved = found + shift if side == "max" else found - shift
            driver = 0.0
            parts = (driver_view[port][index - 1], driver_flat[port][index - 1], arcs_view[port][index - 1], arcs_flat[port][index - 1])
            if not any(math.isinf(part) for part in parts):
                driver = (parts[0] - parts[1]) - (parts[2] - parts[3])
            # The view's check arcs are nominal and take no derate at the top,
            # where flat timing derates an input's data path late and its
            # register's clock early for setup, and the other way for hold. On
            # the flat worst path that lifts the view's slack by the derates'
            # share of the nominal D and L, and by less where the view's worst
            # path is another one, so the view reads higher by up to that share
            # and never lower. D holds the driver's delay too, which is derated
            # in both and only widens the bound.
            derate, data, latency = 0.0, 0.0, 0.0
            if direction == "input":
                if math.isinf(path["arrival"]):
                    raise Failure(f"{port} {side}: flat timing has no path, sign-off has one")
                data = path["arrival"] - path["start"]
                latency = path["latency"]
                if side == "max":
                    derate = (late - 1) * data / late + (1 - early) * latency / early
                else:
                    derate = (1 - early) * data / early + (late - 1) * latency / late
            low = min(driver * early, driver * late) - NOMINAL_TOLERANCE_NS
            high = max(driver * early, driver * late) + derate + NOMINAL_TOLERANCE_NS
            difference = moved - expected
            margin = min(difference - low, high - difference)
            compared += 1
            entry = (margin, port, expected, moved, difference, low, high, shift, driver, data, latency)
            groups.setdefault((direction, check), []).append(entry)
            if margin < 0:
                errors.append(f"{port}: {check} sign-off {expected:.4f}, view {moved:.4f} ({difference:+.4f}) outside "
                              f"[{low:+.4f}, {high:+.4f}]")

    for (direction, check), entries in sorted(groups.items()):
        entries.sort()
        differences = [entry[4] for entry in entries]
        print(f"{direction} {check}: {len(entries)} ports, view minus sign-off from {min(differences):+.4f} to "
              f"{max(differences):+.4f} ns; closest to the bound:")
        for margin, port, expected, moved, difference, low, high, shift, driver, data, latency in entries[:3]:
            print(f"  {port}: sign-off {expected:.4f} view {moved:.4f} ({difference:+.4f}) bound [{low:+.4f}, {high:+.4f}] "
                  f"budget {shift:+.4f} driver {driver:+.4f} D {data:.4f} L {latency:.4f}")
    for reason, items in sorted(listed.items()):
        print(f"not compared, {reason}: {len(items)}")
        for item in items[:20]:
            print(f"  {item}")
        if len(items) > 20:
            print(f"  ... and {len(items) - 20} more")
    for error in errors[:40]:
        print(error)
    if len(errors) > 40:
        print(f"... and {len(errors) - 40} more")
    if not compared:
        errors.append("no port compared")
        print("no port compared")
    if errors:
        print(f"FAIL: {len(errors)} port slacks of the view outside their bound of sign-off's, or ports that differ")
        return 1
    print(f"PASS: {compared} port slacks of the view within their bound of sign-off's ({mode} mode, {corner})")
    return 0


# Moves the view's slack onto sign-off's budget where the hand-off's
# constraints name another reference pin, as sign-off picks the pin nearest
# the mean clock arrival at each corner and the hand-off keeps the slow
# corner's.
def budget_shift(port, side, model_budgets, signoff_budgets, clocks):
    model = model_budgets.get((port, side))
    signoff = signoff_budgets.get((port, side))
    if model is None and signoff is None:
        return 0.0
    if model is None or signoff is None:
        raise Failure(f"{port} {side}: a budget in {'sign-off' if model is None else 'the view'} only")
    command, value, clock, reference = signoff
    if command != model[0] or clock != model[2]:
        raise Failure(f"{port} {side}: sign-off's budget is {command} on {clock}, the view's {model[0]} on {model[2]}")
    if reference is not None:
        if reference not in clocks:
            raise Failure(f"{port} {side}: reference pin {reference} has no clock arrival in flat timing")
        arrival = clocks[reference][side]
        value = value + arrival if command == "set_input_delay" else value - arrival
    return model[1] - value


if __name__ == "__main__":
    sys.exit(main())
