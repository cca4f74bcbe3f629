#!/usr/bin/env python3
"""Flat XOR of GDS pairs, layer by layer, with their cells and labels compared.

usage: gds_xor.py [--top NAME] [--threads N] [--tile UM] A B [A B ...]
"""

import argparse
import collections
import sys
import time

try:
    import klayout.db as kdb
except ImportError as error:
    print(f"gds xor: FAIL, the klayout module cannot be loaded ({error})")
    sys.exit(1)

GDS_HEADER = bytes.fromhex("00060002")
LISTED = 5


class XorError(Exception):
    pass


class Side:
    def __init__(self, path, top_name):
        self.path = path
        with open(path, "rb") as stream:
            if stream.read(4) != GDS_HEADER:
                raise XorError(f"{path} does not begin with a GDS header record")
        self.layout = kdb.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise XorError(f"{path} cannot be read: {error}")

        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise XorError(f"{path} has no cell {top_name}")
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                names = ", ".join(cell.name for cell in tops) or "none"
                raise XorError(f"{path} has {len(tops)} top cells ({names}), name one with --top")
            self.top = tops[0]

        self.count_instances()
        self.count_shapes()

    def count_instances(self):
        # flat copies of each cell below the top, and each cell's children
        self.copies = collections.Counter({self.top.cell_index(): 1})
        self.children = {}
        for index in self.layout.each_cell_top_down():
            if not self.copies[index]:
                continue
            cell = self.layout.cell(index)
            children = collections.Counter()
            for instance in cell.each_inst():
                size = instance.cell_inst.size()
                children[self.layout.cell(instance.cell_index).name] += size
                self.copies[instance.cell_index] += self.copies[index] * size
            self.children[cell.name] = children
        self.cells = {self.layout.cell(index).name: count for index, count in self.copies.items() if count}

    def count_shapes(self):
        self.layers = {}
        self.shapes = collections.Counter()
        self.texts = collections.Counter()
        for layer in self.layout.layer_indexes():
            info = self.layout.get_info(layer)
            key = (info.layer, info.datatype)
            for index, copies in self.copies.items():
                if not copies:
                    continue
                shapes = self.layout.cell(index).shapes(layer)
                texts = sum(1 for _ in shapes.each(kdb.Shapes.STexts))
                self.texts[key] += copies * texts
                self.shapes[key] += copies * (shapes.size() - texts)
            if self.shapes[key] or self.texts[key]:
                self.layers[key] = layer

    def layer(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(kdb.LayerInfo(*key))
        return self.layers[key]

    def labels(self, key):
        iterator = self.top.begin_shapes_rec(self.layer(key))
        iterator.shape_flags = kdb.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            yield text.string, text.x, text.y
            iterator.next()


class Difference(kdb.TileOutputReceiver):
    def __init__(self):
        self.pieces = 0
        self.area = 0
        self.boxes = []

    def put(self, ix, iy, tile, region, dbu, clip):
        count = region.count()
        if count:
            self.pieces += count
            self.area += region.area()
            if len(self.boxes) < LISTED:
                self.boxes.append(region.bbox())


def xor_layers(first, second, keys, threads, tile_um):
    dbu = first.layout.dbu
    processor = kdb.TilingProcessor()
    processor.frame = (first.top.dbbox() + second.top.dbbox())
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    results = {}
    for number, key in enumerate(keys):
        processor.input(f"a{number}", first.layout, first.top.cell_index(), first.layer(key))
        processor.input(f"b{number}", second.layout, second.top.cell_index(), second.layer(key))
        results[key] = Difference()
        processor.output(f"o{number}", results[key])
        processor.queue(f"_output(o{number}, _tile & (a{number} ^ b{number}))")
    processor.execute("gds xor")
    return results


def compare_labels(first, second, key):
    balance = collections.Counter()
    for label in first.labels(key):
        balance[label] += 1
    for label in second.labels(key):
        balance[label] -= 1
    return {label: count for label, count in balance.items() if count}


def compare_cells(first, second):
    problems = []
    only_first = sorted(set(first.cells) - set(second.cells))
    only_second = sorted(set(second.cells) - set(first.cells))
    if first.top.name != second.top.name:
        problems.append(f"top cell {first.top.name} against {second.top.name}")
    if only_first:
        problems.append(f"{len(only_first)} cells only in the first: {', '.join(only_first[:LISTED])}")
    if only_second:
        problems.append(f"{len(only_second)} cells only in the second: {', '.join(only_second[:LISTED])}")
    for name in sorted(set(first.cells) & set(second.cells)):
        if first.cells[name] != second.cells[name]:
            problems.append(f"cell {name} placed {first.cells[name]} against {second.cells[name]} times")
        elif first.children[name] != second.children[name]:
            problems.append(f"cell {name} has other instances")
    return problems


def layer_name(key):
    return f"{key[0]}/{key[1]}"


def compare(first_path, second_path, args):
    start = time.time()
    first = Side(first_path, args.top)
    second = Side(second_path, args.top)
    read_s = time.time() - start
    problems = []

    if abs(first.layout.dbu - second.layout.dbu) > 1e-12:
        raise XorError(f"database units {first.layout.dbu} and {second.layout.dbu} differ")

    problems += compare_cells(first, second)

    keys = sorted(set(first.layers) | set(second.layers))
    failed = []
    for key in keys:
        if key not in first.layers or key not in second.layers:
            failed.append(key)
    xor = xor_layers(first, second, keys, args.threads, args.tile)
    xor_s = time.time() - start - read_s

    labels = {}
    for key in keys:
        if first.texts[key] or second.texts[key]:
            labels[key] = compare_labels(first, second, key)
    labels_s = time.time() - start - read_s - xor_s

    print(f"gds xor: {first_path} against {second_path}")
    print(f"{'layer':>8} {'shapes':>10} {'shapes':>10} {'labels':>9} {'labels':>9} {'xor':>7} {'xor area':>12}  result")
    print(f"{'':>8} {'first':>10} {'second':>10} {'first':>9} {'second':>9} {'pieces':>7} {'(um2)':>12}")
    dbu_area = first.layout.dbu ** 2
    for key in keys:
        notes = []
        if key not in first.layers:
            notes.append("only in the second")
        if key not in second.layers:
            notes.append("only in the first")
        if first.shapes[key] != second.shapes[key]:
            notes.append("shape count")
        if first.texts[key] != second.texts[key]:
            notes.append("label count")
        if xor[key].pieces:
            boxes = " ".join(str(box.to_dtype(first.layout.dbu)) for box in xor[key].boxes)
            notes.append(f"xor at {boxes}")
        moved = labels.get(key, {})
        if moved:
            for side, sign in (("first", 1), ("second", -1)):
                only = [(text, x, y) for (text, x, y), count in moved.items() if count * sign > 0]
                if only:
                    listed = ", ".join(f"{text!r} at ({x * first.layout.dbu:g}, {y * first.layout.dbu:g})"
                                       for text, x, y in only[:LISTED])
                    notes.append(f"{len(only)} labels only in the {side}: {listed}")
        if notes and key not in failed:
            failed.append(key)
        print(f"{layer_name(key):>8} {first.shapes[key]:>10} {second.shapes[key]:>10} "
              f"{first.texts[key]:>9} {second.texts[key]:>9} {xor[key].pieces:>7} "
              f"{xor[key].area * dbu_area:>12.6f}  {'; '.join(notes) or 'equal'}")

    for problem in problems:
        print(f"cells: {problem}")
    print(f"cells: {len(first.cells)} and {len(second.cells)} under {first.top.name} and {second.top.name}")
    seconds = time.time() - start
    print(f"time: read {read_s:.0f} s, xor {xor_s:.0f} s on {args.threads} threads, "
          f"labels {labels_s:.0f} s, {seconds:.0f} s in all")

    if failed or problems:
        what = []
        if failed:
            what.append("layers " + " ".join(layer_name(key) for key in sorted(failed)) + " differ")
        if problems:
            what.append("cell hierarchy differs")
        print(f"gds xor: FAIL {first_path} {second_path}: {', '.join(what)}")
        return False
    print(f"gds xor: PASS {first_path} {second_path}: {len(keys)} layers, {len(first.cells)} cells, "
          f"{sum(first.texts.values())} labels equal, no XOR difference, {seconds:.0f} s")
    return True


def main():
    parser = argparse.ArgumentParser(description="flat XOR of GDS pairs with cell and label comparison")
    parser.add_argument("--top", help="top cell of both files (default: the single top cell)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    parser.add_argument("files", nargs="+", metavar="GDS")
    args = parser.parse_args()
    if len(args.files) % 2:
        parser.error("files come in pairs")
    if args.threads < 1 or args.tile <= 0:
        parser.error("threads and tile must be positive")

    status = 0
    for first, second in zip(args.files[0::2], args.files[1::2]):
        try:
            if not compare(first, second, args):
                status = 1
        except (XorError, OSError, RuntimeError) as error:
            print(f"gds xor: FAIL {first} {second}: {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
