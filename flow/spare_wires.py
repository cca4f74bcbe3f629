#!/usr/bin/env python3
import bisect
import re
import sys

# Writes "y x ..." for each row: the x of every Metal2 wire that crosses or
# ends in the row and of every Via1 in it, in DEF units.
def main(def_path, out_path):
    rows = set()
    points = {}
    in_nets = False
    coordinate = re.compile(r'\( (\S+) (\S+)(?: \S+)? \)')
    with open(def_path) as stream:
        for line in stream:
            if line.startswith('ROW '):
                rows.add(int(line.split()[4]))
                continue
            if line.startswith('NETS '):
                in_nets = True
                rows = sorted(rows)
                height = min(b - a for a, b in zip(rows, rows[1:]))
                continue
            if line.startswith('END NETS'):
                break
            if not in_nets:
                continue
            text = line.strip()
            match = re.match(r'(?:\+ ROUTED|\+ FIXED|NEW) (\S+)', text)
            if not match:
                continue
            layer = match.group(1)
            wire = []
            last = None
            for x, y in coordinate.findall(text):
                x = last[0] if x == '*' else int(x)
                y = last[1] if y == '*' else int(y)
                wire.append((x, y))
                last = (x, y)
            tail = text.rsplit(')', 1)[-1].split()
            if layer == 'Metal2' and len(wire) == 2:
                (x0, y0), (x1, y1) = wire
                mark(points, rows, height, min(y0, y1), max(y0, y1), (x0, x1))
            if tail and tail[0].lower().startswith('via1') and wire:
                x, y = wire[-1]
                mark(points, rows, height, y, y, (x,))

    with open(out_path, 'w') as out:
        for y in sorted(points):
            out.write(' '.join(str(value) for value in [y] + sorted(points[y])) + '\n')

def mark(points, rows, height, low, high, xs):
    index = max(0, bisect.bisect_right(rows, low - height))
    while index < len(rows) and rows[index] <= high:
        if rows[index] + height >= low:
            points.setdefault(rows[index], set()).update(xs)
        index += 1

if __name__ == '__main__':
    main(sys.argv[1], sys.argv[2])
