#!/usr/bin/env python3
"""Hold a routed layout to zero router violations and non-negative slack.

usage: scripts/check_route.py LOG_DIR REPORT_DIR [PENDING]

LOG_DIR holds the flow's stage metrics (5_2_route.json), REPORT_DIR the ECO
stage's summary (5_5_eco.rpt) and the final slack table (6_slack.rpt, timed on
the parasitics that sign-off extracts). A miss passes only when
signoff/pending lists its key (route_drc, route_antenna, route_setup,
route_hold). To see it fail, copy the reports to a scratch folder, make a
slack negative in 6_slack.rpt there and run the script on that folder.
"""

import json
import math
import re
import sys
from pathlib import Path


def fail(message):
    print(f"check_route: FAIL: {message}")
    sys.exit(1)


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


def route_metrics(folder):
    path = folder / "5_2_route.json"
    if not path.is_file():
        fail(f"no {path}: detailed routing did not run")
    try:
        table = json.loads(path.read_text())
    except ValueError as error:
        fail(f"{path} is not JSON ({error})")
    return (number(table, "detailedroute__route__drc_errors", path.name),
            number(table, "detailedroute__antenna__violating__nets", path.name))


def eco_summary(folder):
    path = folder / "5_5_eco.rpt"
    if not path.is_file():
        fail(f"no {path}: the ECO stage did not run")
    figures = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(eco cells|router violations|antenna nets) (\d+)", line.strip())
        if not match:
            fail(f"{path}: unparsed line {line!r}")
        figures[match.group(1)] = int(match.group(2))
    for key in ("eco cells", "router violations", "antenna nets"):
        if key not in figures:
            fail(f"{path} has no '{key}'")
    return figures


def slack_table(folder):
    path = folder / "6_slack.rpt"
    if not path.is_file():
        fail(f"no {path}: the final report did not run")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:2] != ["corner", "check"]:
        fail(f"{path} has no header")
    worst = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != 5 or words[1] not in ("setup", "hold"):
            fail(f"{path}: unparsed line {line!r}")
        try:
            slack = float(words[2])
        except ValueError:
            fail(f"{path}: no slack in {line!r}")
        if math.isnan(slack):
            fail(f"{path}: no slack in {line!r}")
        worst[(words[0], words[1])] = slack
    for corner in ("slow", "fast"):
        for check in ("setup", "hold"):
            if (corner, check) not in worst:
                fail(f"{path} has no {check} row at the {corner} corner")
    return (min(worst[(corner, "setup")] for corner in ("slow", "fast")),
            min(worst[(corner, "hold")] for corner in ("slow", "fast")))


def main():
    if len(sys.argv) not in (3, 4):
        fail(__doc__.strip().splitlines()[2])
    logs = Path(sys.argv[1])
    reports = Path(sys.argv[2])
    pending = pending_keys(Path(sys.argv[3] if len(sys.argv) == 4 else "signoff/pending"))

    drc, antenna = route_metrics(logs)
    eco = eco_summary(reports)
    setup, hold = slack_table(reports)
    figures = {
        "route_drc": (drc + eco["router violations"], "5_2_route.json and 5_5_eco.rpt", lambda value: value == 0),
        "route_antenna": (eco["antenna nets"] if eco["eco cells"] else antenna, "5_2_route.json and 5_5_eco.rpt", lambda value: value == 0),
        "route_setup": (setup, "6_slack.rpt", lambda value: value >= 0),
        "route_hold": (hold, "6_slack.rpt", lambda value: value >= 0),
    }

    failed = False
    for key, (value, source, good) in figures.items():
        if good(value):
            verdict = "pass"
        elif key in pending:
            verdict = "open (listed in pending)"
        else:
            verdict = "FAIL"
            failed = True
        print(f"check_route: {key} = {value:g} from {source}: {verdict}")
    print(f"check_route: the ECO stage changed {eco['eco cells']} cells")
    if failed:
        fail("a routed figure misses and is not listed in signoff/pending")
    print("check_route: PASS")


if __name__ == "__main__":
    main()
