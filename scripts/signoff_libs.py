#!/usr/bin/env python3
"""Liberty list that sign-off timed a layout with, from its run folder.

usage: signoff_libs.py list RUN_DIR CORNER
       signoff_libs.py check RUN_DIR CORNER LOG...

list   prints the list of the corner, which every mode must share
check  fails where a log of the hand-off read another list than sign-off,
       from the 'liberty: PATH' lines that the hand-off's scripts print
"""

import re
import sys
from pathlib import Path

LIBS_LINE = re.compile(r"^set ::so::libs \[list (.*)\]$", re.M)


class ListError(Exception):
    pass


def signoff_list(run_dir, corner):
    scripts = sorted(Path(run_dir).glob(f"timing/*/{corner}/sta.tcl"))
    if not scripts:
        raise ListError(f"{run_dir} has no timing run at {corner}; sign-off must run whole first")
    lists = {}
    for script in scripts:
        match = LIBS_LINE.search(script.read_text())
        if not match:
            raise ListError(f"{script} names no Liberty list")
        libs = re.findall(r'"([^"]+)"', match.group(1))
        if not libs:
            raise ListError(f"{script} has an empty Liberty list")
        for lib in libs:
            if not Path(lib).is_file():
                raise ListError(f"{script} names {lib}, which does not exist")
        lists[script.parent.parent.name] = [str(Path(lib).resolve()) for lib in libs]
    first = next(iter(lists.values()))
    for mode, libs in lists.items():
        if libs != first:
            raise ListError(f"sign-off's modes read different Liberty lists at {corner}: {lists}")
    return first


def read_list(log):
    libs = []
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("liberty: "):
            libs.append(str(Path(line[len("liberty: "):].strip()).resolve()))
    if not libs:
        raise ListError(f"{log} names no Liberty file that it read")
    return libs


def main(argv):
    if len(argv) < 4 or argv[1] not in ("list", "check") or (argv[1] == "check" and len(argv) < 5):
        print(__doc__.split("\n\n")[1], file=sys.stderr)
        return 2
    try:
        expected = signoff_list(argv[2], argv[3])
        if argv[1] == "list":
            print(" ".join(expected))
            return 0
        status = 0
        for log in argv[4:]:
            libs = read_list(log)
            if libs != expected:
                print(f"liberty list: FAIL, {log} read")
                for lib in libs:
                    print(f"  {lib}")
                print(f"  where sign-off read at {argv[3]}")
                for lib in expected:
                    print(f"  {lib}")
                status = 1
        if status == 0:
            print(f"liberty list: {len(argv) - 4} sessions at {argv[3]} read sign-off's {len(expected)} files")
        return status
    except (OSError, ListError) as error:
        print(f"liberty list: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
