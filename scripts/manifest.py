#!/usr/bin/env python3
"""Manifest of signed-off layouts.

usage: manifest.py write MANIFEST LAYOUT RUN_DIR RUN_LOG CONFIG --def F --gds F --netlist F --synth F [-D VAR=VALUE]...
       manifest.py outputs MANIFEST LAYOUT
       manifest.py inputs MANIFEST LAYOUT
       manifest.py verdict MANIFEST LAYOUT

write      adds or renews LAYOUT's entry from a finished sign-off run that
           ended SIGNOFF PASS, and refuses any other run
outputs    exit 1, naming each file, where the layout's DEF, GDS or netlists
           differ from its entry
inputs     exit 3 where a file, tool version, the sign-off command's version
           or a pending row that the entry records differs now, 0 where all
           match
verdict    prints the verdict that the entry records

Paths are kept relative to the project, or as $PDK_ROOT/ and $FLOW_HOME/,
so that an entry compares on a clean clone and against a copied kit.
"""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

GENERATED = ("written by scripts/manifest.py from finished sign-off runs that ended SIGNOFF PASS "
             "(make signoff-all, make signoff); not to be edited by hand")

SCRIPT_SUFFIXES = {".cmd", ".tcl", ".ys", ".sh", ".f", ".toml", ".py", ".drc", ".lvs"}
SKIPPED_FOLDERS = {"obj"}

# The sign-off run starts these, and each is asked for its version in the
# same way on the day of the entry and on the day of a comparison.
VERSION_COMMANDS = {
    "openroad": (["openroad", "-version"], None),
    "sta": (["sta", "-version"], None),
    "yosys": (["yosys", "-V"], None),
    "yosys-abc": (["yosys-abc", "-c", "version"], r"ABC \d"),
    "verilator": (["verilator", "--version"], None),
    "klayout": (["klayout", "-v"], None),
    "magic": (["magic", "-dnull", "-noconsole", "--version"], None),
    "netgen": (["netgen", "-batch", "quit"], r"Netgen"),
    "make": (["make", "--version"], None),
    "cc": (["cc", "--version"], None),
    "prlimit": (["prlimit", "--version"], None),
    "python3": (["python3", "--version"], None),
}
NO_VERSION = {"cd", "sh", "bash", "env", "true"}

# banners that the tools print into their logs
BANNERS = [
    re.compile(r"^(OpenROAD v?\S+.*)$"),
    re.compile(r"^(Yosys \d+\.\d+\S*)"),
    re.compile(r"^(Verilator \d+\.\d+\S*.*)$"),
    re.compile(r"^(KLayout \d+\.\d+\S*)"),
    re.compile(r"^(Magic \d+\.\d+\S*)"),
    re.compile(r"^(Netgen \d+\.\d+\S*)"),
]

# Rows of signoff/pending whose keys are the project's own name no sign-off
# run, so each names the layouts whose own checks read it.
OWN_PENDING_KEYS = {
    "layout_spare_clock": ["base-spare", "pileup-spare", "base-metal", "pileup-metal"],
    "route_*": ["base", "pileup"],
}


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Places:
    """Turns the paths of a run into stable names and back."""

    def __init__(self, root):
        self.root = Path(root).resolve()
        self.build = (self.root / "build").resolve()
        self.prefixes = []
        bases = [(self.root / "build", "build"), (self.build, "build")]
        for variable in ("PDK_ROOT", "FLOW_HOME"):
            value = os.environ.get(variable)
            if not value:
                raise ManifestError(f"{variable} is not set")
            self.prefixes.append((f"${variable}", Path(value)))
            bases += [(Path(os.path.normpath(value)), f"${variable}"), (Path(value).resolve(), f"${variable}")]
        self.bases = bases + [(self.root, "")]

    def name(self, path):
        path = Path(os.path.normpath(path))
        for candidate in (path, path.resolve()):
            for base, label in self.bases:
                if candidate.is_relative_to(base):
                    rest = candidate.relative_to(base)
                    return f"{label}/{rest}" if label else str(rest)
        return str(path)

    def path(self, name):
        for label, base in self.prefixes:
            if name.startswith(label + "/"):
                return base / name[len(label) + 1:]
        if name.startswith("/"):
            return Path(name)
        return self.root / name


# paths named by the run

def script_files(run_dir):
    for path in sorted(run_dir.rglob("*")):
        if not path.is_file() or path.suffix not in SCRIPT_SUFFIXES:
            continue
        if SKIPPED_FOLDERS & set(path.relative_to(run_dir).parts[:-1]):
            continue
        yield path


TOKEN_SPLIT = re.compile(r"""[\s"'{}\[\];,()<>|=]+""")
OPTION_PREFIX = re.compile(r"^(-I|-y|-v|\+incdir\+|-L|--[A-Za-z-]+=)")


def named_paths(text, cwd, places):
    """Every token of a script or command line that names an existing path."""
    found = set()
    for token in TOKEN_SPLIT.split(text):
        token = OPTION_PREFIX.sub("", token).rstrip(":")
        if "/" not in token or token.startswith("$") or "*" in token:
            continue
        candidates = [Path(token)] if token.startswith("/") else [cwd / token, places.root / token]
        for candidate in candidates:
            if candidate.exists():
                found.add(Path(os.path.normpath(candidate)))
                break
    return found


def command_cwd(text, default):
    match = re.match(r"\s*cd\s+(\S+)\s*&&", text)
    return Path(match.group(1)) if match else default


def executables(text):
    lexer = shlex.shlex(text, posix=True, punctuation_chars=True)
    lexer.whitespace_split = True
    names = set()
    starting = True
    for word in lexer:
        if word in ("&&", "||", ";", "|", "&", ";;"):
            starting = True
        elif starting and not re.match(r"^[A-Za-z_][A-Za-z0-9_]*=", word):
            names.add(word)
            starting = False
    return names


def collect(run_dir, places):
    run_real = run_dir.resolve()
    paths = set()
    tools = set()
    for script in script_files(run_dir):
        text = script.read_text(errors="replace")
        cwd = command_cwd(text, places.root) if script.suffix == ".cmd" else script.parent
        paths |= named_paths(text, cwd, places)
        if script.suffix == ".cmd":
            for name in executables(text):
                if name == "cd" or Path(name).resolve().is_relative_to(run_real):
                    continue
                if "/" in name and (cwd / name).resolve().is_relative_to(run_real):
                    continue
                tools.add(Path(name).name)
    files = set()
    for path in paths:
        resolved = path.resolve()
        if resolved.is_relative_to(run_real):
            continue
        if resolved in (places.root, places.build) or resolved == Path(resolved.anchor):
            continue
        if path.is_dir():
            files |= {child for child in path.iterdir() if child.is_file()}
        elif path.is_file():
            files.add(path)
    return files, tools


def design_files(design, places):
    data = json.loads(places.path(design).read_text())
    bench = data.get("bench", {})
    names = list(data.get("files", [])) + list(bench.get("files", [])) + list(bench.get("inc", []))
    names += list(bench.get("data", [])) + [data[key] for key in ("spec", "model") if data.get(key)]
    files = set()
    for name in names:
        path = places.path(os.path.expandvars(name))
        if path.is_dir():
            files |= {child for child in path.iterdir() if child.is_file()}
        elif path.is_file():
            files.add(path)
        else:
            raise ManifestError(f"{design} names {name}, which does not exist")
    return files


def config_files(config, variables, places):
    files = []
    queue = [config]
    while queue:
        name = queue.pop(0)
        for key, value in variables.items():
            name = name.replace(f"${key}", value)
        path = places.path(name)
        if not path.is_file():
            raise ManifestError(f"sign-off configuration {name} does not exist")
        files.append(path)
        data = tomllib.loads(path.read_text())
        include = data.get("include", [])
        queue += [include] if isinstance(include, str) else list(include)
    return files


def tool_versions(tools):
    versions = {}
    for tool in sorted(tools):
        if tool in NO_VERSION:
            continue
        if tool not in VERSION_COMMANDS:
            raise ManifestError(f"no version command is known for {tool}, which the run started")
        command, pattern = VERSION_COMMANDS[tool]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60, stdin=subprocess.DEVNULL)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise ManifestError(f"{' '.join(command)}: {error}")
        lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        if pattern:
            lines = [line for line in lines if re.search(pattern, line)]
        if not lines:
            raise ManifestError(f"{' '.join(command)} printed no version")
        versions[tool] = lines[0]
    return versions


def logged_versions(run_dir):
    found = set()
    for log in run_dir.rglob("*.log"):
        if SKIPPED_FOLDERS & set(log.relative_to(run_dir).parts[:-1]):
            continue
        with open(log, errors="replace") as stream:
            for number, line in enumerate(stream):
                if number > 200:
                    break
                for banner in BANNERS:
                    match = banner.match(line.strip())
                    if match:
                        found.add(match.group(1).strip())
    return sorted(found)


def signoff_version():
    result = subprocess.run(["signoff", "--version"], capture_output=True, text=True, timeout=60)
    line = result.stdout.strip()
    if result.returncode != 0 or not line:
        raise ManifestError("signoff --version gave no version")
    return line


def pending_rows(path, layout, run_name, config_name):
    rows = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        if ":" in key:
            name = key.split(":")[0]
            applies = fnmatch.fnmatchcase(run_name, name) or name == config_name
        else:
            patterns = [pattern for pattern in OWN_PENDING_KEYS if fnmatch.fnmatchcase(key, pattern)]
            if not patterns:
                raise ManifestError(f"signoff/pending row {key} is the project's own and names no layouts here")
            applies = layout in OWN_PENDING_KEYS[patterns[0]]
        if applies:
            rows.append(line.rstrip())
    return rows


# the run and its verdict

def finished_pass(run_dir, run_log):
    report_path = run_dir / "report.json"
    if not report_path.is_file():
        raise ManifestError(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    lines = [line.rstrip() for line in Path(run_log).read_text(errors="replace").splitlines() if line.strip()]
    if not lines:
        raise ManifestError(f"{run_log} is empty")
    verdict_line = lines[-1]
    if not lines[0].rstrip().endswith(f"logs in {run_dir.resolve()}"):
        raise ManifestError(f"{run_log} is not the log of the run in {run_dir}")
    if not verdict_line.startswith("SIGNOFF PASS ") or report.get("verdict") != "PASS":
        raise ManifestError(f"the run in {run_dir} ended '{verdict_line}' (report.json: {report.get('verdict')}), "
                            "and only SIGNOFF PASS is written")
    if report.get("not_run"):
        raise ManifestError(f"the run in {run_dir} left out {report['not_run']}")
    return report, verdict_line


def entry_of(arguments, places):
    run_dir = Path(arguments.run_dir)
    report, verdict_line = finished_pass(run_dir, arguments.run_log)
    variables = dict(item.split("=", 1) for item in arguments.define)
    files, tools = collect(run_dir, places)

    recorded = report.get("inputs", {})
    for name, digest in recorded.items():
        path = places.path(name)
        if not path.is_file() or sha256(path) != digest:
            raise ManifestError(f"{name} has changed since the run in {run_dir} read it")
        files.add(path)
    design = next((name for name in recorded if name.startswith("designs/") and name.endswith(".json")), None)
    if design is None:
        raise ManifestError(f"report.json of {run_dir} names no design JSON")
    files |= design_files(design, places)
    files |= set(config_files(arguments.config, variables, places))

    inputs = {}
    for path in files:
        name = places.name(path)
        if name == "signoff/pending":
            continue
        inputs[name] = sha256(path)

    outputs = {}
    for kind in ("def", "gds", "netlist", "synth"):
        path = Path(getattr(arguments, kind))
        if not path.is_file():
            raise ManifestError(f"{path} is missing")
        outputs[kind] = {"path": places.name(path), "sha256": sha256(path)}

    config_name = Path(arguments.config).name.split(".")[0]
    return {
        "run": report.get("name"),
        "verdict": verdict_line,
        "report_sha256": sha256(run_dir / "report.json"),
        "outputs": outputs,
        "inputs": dict(sorted(inputs.items())),
        "tools": tool_versions(tools),
        "logged_versions": logged_versions(run_dir),
        "signoff": signoff_version(),
        "pending": pending_rows(places.root / "signoff/pending", arguments.layout, report.get("name"), config_name),
        "config": arguments.config,
        "variables": variables,
    }


def load(path):
    path = Path(path)
    if not path.exists():
        return {"generated": GENERATED, "layouts": {}}
    data = json.loads(path.read_text())
    if "layouts" not in data:
        raise ManifestError(f"{path} has no layouts")
    return data


def entry(manifest, layout):
    data = load(manifest)
    if layout not in data["layouts"]:
        raise ManifestError(f"{manifest} has no entry for {layout}; make signoff-all writes it")
    return data["layouts"][layout]


def command_write(arguments, places):
    new = entry_of(arguments, places)
    data = load(arguments.manifest)
    data["generated"] = GENERATED
    data["layouts"][arguments.layout] = new
    data["layouts"] = dict(sorted(data["layouts"].items()))
    Path(arguments.manifest).write_text(json.dumps(data, indent=1, sort_keys=False) + "\n")
    print(f"manifest: {arguments.layout} written from {arguments.run_dir} ({new['verdict']}, "
          f"{len(new['inputs'])} input files, report {new['report_sha256'][:12]})")
    return 0


def command_outputs(arguments, places):
    recorded = entry(arguments.manifest, arguments.layout)
    differ = []
    for kind, item in recorded["outputs"].items():
        path = places.path(item["path"])
        if not path.is_file():
            differ.append(f"{item['path']} is missing")
        elif sha256(path) != item["sha256"]:
            differ.append(f"{item['path']} differs from the manifest")
    for line in differ:
        print(f"manifest: FAIL, {arguments.layout}: {line}")
    if differ:
        print(f"manifest: {arguments.layout} is a released layout, so no sign-off can clear this")
        return 1
    print(f"manifest: {arguments.layout} DEF, GDS and netlists match the manifest")
    return 0


def command_inputs(arguments, places):
    recorded = entry(arguments.manifest, arguments.layout)
    changes = []
    for name, digest in recorded["inputs"].items():
        path = places.path(name)
        if not path.is_file():
            changes.append(f"{name} is missing")
        elif sha256(path) != digest:
            changes.append(f"{name} has changed")
    for tool, version in tool_versions(recorded["tools"]).items():
        if recorded["tools"].get(tool) != version:
            changes.append(f"{tool} is now '{version}', was '{recorded['tools'].get(tool)}'")
    version = signoff_version()
    if version != recorded["signoff"]:
        changes.append(f"the sign-off command is now '{version}', was '{recorded['signoff']}'")
    config_name = Path(recorded["config"]).name.split(".")[0]
    rows = pending_rows(places.root / "signoff/pending", arguments.layout, recorded["run"], config_name)
    if rows != recorded["pending"]:
        changes.append("the pending rows that apply to it have changed")
    for line in changes:
        print(f"manifest: {arguments.layout}: {line}")
    if changes:
        print(f"manifest: {arguments.layout}: sign-off inputs differ from the manifest, so it is signed off again")
        return 3
    print(f"manifest: {arguments.layout}: {len(recorded['inputs'])} input files, {len(recorded['tools'])} tools, "
          "the sign-off command and its pending rows match the manifest")
    return 0


def command_verdict(arguments, places):
    recorded = entry(arguments.manifest, arguments.layout)
    print(f"manifest: {arguments.layout}: {recorded['verdict']}, as recorded "
          f"(report {recorded['report_sha256'][:12]}, {recorded['signoff']})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    for name in ("manifest", "layout", "run_dir", "run_log", "config"):
        write.add_argument(name)
    for name in ("def", "gds", "netlist", "synth"):
        write.add_argument(f"--{name}", required=True)
    write.add_argument("-D", dest="define", action="append", default=[])
    for name in ("outputs", "inputs", "verdict"):
        command = commands.add_parser(name)
        command.add_argument("manifest")
        command.add_argument("layout")
    arguments = parser.parse_args()
    handlers = {"write": command_write, "outputs": command_outputs, "inputs": command_inputs,
                "verdict": command_verdict}
    try:
        return handlers[arguments.command](arguments, Places(os.getcwd()))
    except (ManifestError, OSError, ValueError, KeyError) as error:
        print(f"manifest: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
