"""DEF reading shared by the metal change's scratch and splice steps.

A net's routing is kept as a list of elements, each one layer and either a
wire of two points, one point with a via, or one point with a patch, as
the layout tools write them. Anything else stops the step.
"""

import re
import sys

UPPER_LAYERS = {"Metal5", "TopMetal1", "TopMetal2"}
UPPER_CUTS = re.compile(r"^(Via4|TopVia)", re.IGNORECASE)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_tech(path):
    """Default wire width of each routing layer and the layers and shapes of each via, in microns."""
    widths, vias = {}, {}
    layer = via = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths and len(words) == 3:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0].upper() == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via and words[0] == "LAYER":
                vias[via].append([words[1], []])
            elif via and words[0] == "RECT":
                vias[via][-1][1].append(tuple(float(w) for w in words[1:5]))
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    return widths, vias


def split_statements(lines):
    """Statements of a DEF section, as (first line index, last line index, words)."""
    start, words = None, []
    for index, line in enumerate(lines):
        if start is None:
            if not line.strip():
                continue
            start = index
        words.extend(line.split())
        if line.rstrip().endswith(";"):
            yield start, index, words
            start, words = None, []
    if start is not None:
        fail("a DEF statement does not end")


def section(lines, name):
    """First and last line index of a DEF section's body."""
    first = last = None
    for index, line in enumerate(lines):
        if first is None and line.startswith(name + " "):
            first = index + 1
        elif first is not None and line.startswith("END " + name):
            last = index
            break
    if first is None or last is None:
        fail(f"no section {name}")
    return first, last


def parse_net(words):
    """Name, pins, other options and routing elements of a NETS statement."""
    if words[0] != "-" or words[-1] != ";":
        fail(f"net does not parse: {' '.join(words[:6])}")
    name = words[1]
    index = 2
    pins = []
    while words[index] == "(":
        if words[index + 3] != ")":
            fail(f"net {name} pin list does not parse")
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    options, elements = [], []
    body = words[index:-1]
    index = 0
    while index < len(body):
        if body[index] != "+":
            fail(f"net {name} does not parse at {' '.join(body[index:index + 6])}")
        key = body[index + 1]
        if key == "ROUTED":
            index += 2
            current = []
            while index < len(body) and body[index] != "+":
                if body[index] == "NEW":
                    elements.append(current)
                    current = []
                else:
                    current.append(body[index])
                index += 1
            elements.append(current)
        elif key in ("FIXED", "COVER", "NOSHIELD"):
            fail(f"net {name} has {key} routing")
        else:
            end = index + 2
            while end < len(body) and body[end] != "+":
                end += 1
            options.append(body[index:end])
            index = end
    return name, pins, options, [element_of(name, e) for e in elements]


def element_of(name, tokens):
    """(layer, kind, data) of one routing element."""
    layer = tokens[0]
    rest = tokens[1:]
    while rest and rest[0] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        rest = rest[1:] if rest[0] == "TAPER" else rest[2:]
    points = []
    index = 0
    while index < len(rest) and rest[index] == "(":
        close = rest.index(")", index)
        points.append(rest[index + 1:close])
        index = close + 1
    tail = rest[index:]
    if len(points) == 2 and not tail:
        return (layer, "wire", points)
    if len(points) == 1 and len(tail) == 1:
        return (layer, "via", (points[0], tail[0]))
    if len(points) == 1 and tail and tail[0] == "RECT" and len(tail) == 7:
        return (layer, "rect", (points[0], [int(w) for w in tail[2:6]]))
    fail(f"net {name} has a routing element that does not parse: {' '.join(tokens)}")


def resolve(points):
    """Points with '*' taken from the point before, as integers, and each extension or None."""
    out, last = [], None
    for point in points:
        x = last[0] if point[0] == "*" else int(point[0])
        y = last[1] if point[1] == "*" else int(point[1])
        extension = int(point[2]) if len(point) > 2 else None
        out.append((x, y, extension))
        last = (x, y)
    return out


def is_upper(element):
    layer, kind, data = element
    if layer in UPPER_LAYERS:
        return True
    return kind == "via" and bool(UPPER_CUTS.match(data[1]))


def element_text(element):
    layer, kind, data = element
    if kind == "wire":
        return f"{layer} " + " ".join("( " + " ".join(p) + " )" for p in data)
    if kind == "via":
        return f"{layer} ( {' '.join(data[0])} ) {data[1]}"
    return f"{layer} ( {' '.join(data[0])} ) RECT ( {' '.join(str(v) for v in data[1])} )"


def routed_text(elements):
    if not elements:
        return ""
    return "\n      + ROUTED " + "\n      NEW ".join(element_text(e) for e in elements)


def tcl_list(text):
    """Words of a Tcl list, braces taken off, nested lists as Python lists."""
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth, end = 1, index + 1
            while depth:
                if end >= len(text):
                    fail(f"list does not parse: {text}")
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_changes(path):
    """Each changed net's kind (new or rebuilt) and the pins that it loses."""
    changes = {}
    with open(path) as stream:
        for line in stream:
            if not line.strip():
                continue
            words = tcl_list(line)
            if len(words) != 3 or words[1] not in ("new", "rebuilt"):
                fail(f"nets line does not parse: {line.strip()}")
            taken = [tuple(tcl_list(pin)) for pin in tcl_list(words[2])]
            if any(len(pin) != 2 for pin in taken):
                fail(f"nets line does not parse: {line.strip()}")
            changes[words[0]] = (words[1], taken)
    if not changes:
        fail(f"{path} lists no net")
    return changes


class Wiring:
    """What the change keeps of each changed net's wiring."""

    def __init__(self, changes):
        self.changes = changes

    def kept(self, name, pins, elements):
        """Kept elements of a changed net, and how many were cut."""
        kind, _taken = self.changes[name]
        if kind == "new":
            if elements:
                fail(f"new net {name} already has wires")
            return [], 0
        kept = [e for e in elements if is_upper(e)]
        return kept, len(elements) - len(kept)
