#!/usr/bin/env python3
"""Hold a routed layout to zero router violations and non-negative slack.

usage: scripts/check_route.py LOG_DIR [PENDING]

LOG_DIR holds the flow's stage metrics (5_2_route.json, and 6_report.json or
5_1_grt.json for timing). A miss passes only when signoff/pending lists its key
(route_drc, route_antenna, route_setup, route_hold). To see it fail, copy
5_2_route.json to a scratch folder, set detailedroute__route__drc_errors to 3
there and run the script on that folder.
"""

import json
import math
import sys
from pathlib import Path


def fail(message):
    print(f"check_route: FAIL: {message}")
    sys.exit(1)


def metrics(folder, name):
    path = folder / name
    if not path.is_file():
        return None
    try:
        return json.loads(path.read_text())
    except ValueError as error:
        fail(f"{path} is not JSON ({error})")


def number(table, key, source):
    if key not in table:
        fail(f"{source} has no {key}")
    value = table[key]
    if not isinstance(value, (int, float)) or math.isnan(value):
        fail(f"{source} gives {key} = {value!r}")
    return value


def pending_keys(path):
    keys = set()
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    if len(sys.argv) not in (2, 3):
        fail(__doc__.strip().splitlines()[2])
    folder = Path(sys.argv[1])
    pending = pending_keys(Path(sys.argv[2] if len(sys.argv) == 3 else "signoff/pending"))
    if not folder.is_dir():
        fail(f"no folder {folder}")

    route = metrics(folder, "5_2_route.json")
    if route is None:
        fail(f"no 5_2_route.json in {folder}: detailed routing did not run")

    # timing after routing, else at global route
    timing_source = next((name for name in ("6_report.json", "5_1_grt.json") if metrics(folder, name) is not None), None)
    if timing_source is None:
        fail(f"no timing metrics (6_report.json or 5_1_grt.json) in {folder}")
    timing = metrics(folder, timing_source)
    prefix = "finish" if timing_source == "6_report.json" else "globalroute"

    figures = {
        "route_drc": (number(route, "detailedroute__route__drc_errors", "5_2_route.json"), lambda value: value == 0),
        "route_antenna": (number(route, "detailedroute__antenna__violating__nets", "5_2_route.json"), lambda value: value == 0),
        "route_setup": (number(timing, f"{prefix}__timing__setup__ws", timing_source), lambda value: value >= 0),
        "route_hold": (number(timing, f"{prefix}__timing__hold__ws", timing_source), lambda value: value >= 0),
    }

    failed = False
    for key, (value, good) in figures.items():
        if good(value):
            verdict = "pass"
        elif key in pending:
            verdict = "open (listed in pending)"
        else:
            verdict = "FAIL"
            failed = True
        print(f"check_route: {key} = {value:g} from {timing_source if key in ('route_setup', 'route_hold') else '5_2_route.json'}: {verdict}")
    if failed:
        fail("a routed figure misses and is not listed in signoff/pending")
    print("check_route: PASS")


if __name__ == "__main__":
    main()
