#!/usr/bin/env python3
"""DRC markers of signoff's drc per rule, for one top or the trunk against the baseline.

    markers.py VIOLATIONS                           counts per rule
    markers.py BASELINE TRUNK [RULE ...]            counts side by side; fails where the trunk has more in a rule,
                                                    and lists each RULE given even where neither has a marker
    markers.py --windows GDS BASELINE_DRC TRUNK_DRC the same on the windows that both drc folders checked

VIOLATIONS is a drc/violations.txt, a rule and a box in um a line, or a KLayout
report database (.lyrdb) of a deck run over the whole die.
"""

import bisect
import collections
import glob
import math
import re
import sys

import klayout.db as db


def read_report(path):
    import klayout.rdb as rdb

    report = rdb.ReportDatabase()
    try:
        report.load(path)
    except RuntimeError as error:
        sys.exit(f"markers: {path} is not readable: {error}")
    markers = collections.defaultdict(set)
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        boxes = []
        for value in item.each_value():
            if value.is_box():
                boxes.append(value.box())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
        if not boxes:
            sys.exit(f"markers: {path}: a {rule} marker has no shape")
        box = boxes[0]
        for other in boxes[1:]:
            box += other
        markers[rule].add(("", (round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4))))
    return markers


def read(path):
    if path.endswith(".lyrdb"):
        return read_report(path)
    markers = collections.defaultdict(set)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"markers: {path} is not readable: {error}")
    for line in lines:
        words = line.split()
        try:
            rule, box = words[0], tuple(round(float(word), 4) for word in words[1:])
        except (IndexError, ValueError):
            box = ()
        if len(box) != 4:
            sys.exit(f"markers: {path}: unparsed line {line!r}")
        markers[rule].add(("", box))
    return markers


def grid(gds, top="imgchip"):
    """signoff's 10 um windows of the die, as their x and y edges."""
    layout = db.Layout()
    layout.read(gds)
    if not layout.has_cell(top):
        sys.exit(f"markers: {gds} has no cell {top}")
    box = layout.cell(top).dbbox()
    columns, lines = math.ceil(box.width() / 10), math.ceil(box.height() / 10)
    xs = [box.left + box.width() * i / columns for i in range(columns + 1)]
    ys = [box.bottom + box.height() * j / lines for j in range(lines + 1)]
    return xs, ys


def square(xs, ys, x, y):
    return (min(max(bisect.bisect_right(xs, x) - 1, 0), len(xs) - 2), min(max(bisect.bisect_right(ys, y) - 1, 0), len(ys) - 2))


def checked(folder, xs, ys):
    """The windows that a signoff drc run cut. Shapes are cut whole around each window, so the
    window is taken as the square that holds most of the small shapes' centres."""
    found = set()
    paths = glob.glob(f"{folder}/window*.gds")
    if not paths:
        sys.exit(f"markers: {folder} holds no windows")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        counts = collections.Counter()
        for index in layout.layer_indexes():
            for shape in top.each_shape(index):
                box = shape.dbbox()
                if box.width() < 1 and box.height() < 1:
                    counts[square(xs, ys, box.center().x, box.center().y)] += 1
        if not counts:
            sys.exit(f"markers: {path} holds no small shapes")
        (best, count), total = counts.most_common(1)[0], sum(counts.values())
        if count < total / 3:
            sys.exit(f"markers: {path} lies on no one window")
        found.add(best)
    if len(found) != len(paths):
        sys.exit(f"markers: {folder} has {len(paths)} windows on {len(found)} squares")
    return found


def in_windows(markers, windows, xs, ys):
    kept = collections.defaultdict(set)
    for rule, entries in markers.items():
        for cell, box in entries:
            if square(xs, ys, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2) in windows:
                kept[rule].add((cell, box))
    return kept


def main(paths):
    if paths[:1] == ["--windows"] and len(paths) == 4:
        gds, base_folder, trunk_folder = paths[1:]
        xs, ys = grid(gds)
        both = checked(base_folder, xs, ys) & checked(trunk_folder, xs, ys)
        print(f"windows checked in both runs: {len(both)}")
        base, trunk = read(f"{base_folder}/violations.txt"), read(f"{trunk_folder}/violations.txt")
        return compare(in_windows(base, both, xs, ys), in_windows(trunk, both, xs, ys))
    if len(paths) == 1:
        markers = read(paths[0])
        print(f"{'rule':24} {'markers':>8}")
        for rule in sorted(markers):
            print(f"{rule:24} {len(markers[rule]):8}")
        print(f"{'total':24} {sum(map(len, markers.values())):8}")
        return 0
    if len(paths) < 2:
        sys.exit(__doc__)
    return compare(read(paths[0]), read(paths[1]), paths[2:])


def compare(base, trunk, rules=()):
    # A marker moves with any wire that was routed again, so the verdict is
    # taken on the counts per rule; the markers at new places are shown beside.
    print(f"{'rule':24} {'baseline':>9} {'trunk':>9} {'new places':>11}")
    risen = []
    for rule in sorted(base.keys() | trunk.keys() | set(rules)):
        print(f"{rule:24} {len(base[rule]):9} {len(trunk[rule]):9} {len(trunk[rule] - base[rule]):11}")
        if len(trunk[rule]) > len(base[rule]):
            risen.append(f"{rule} +{len(trunk[rule]) - len(base[rule])}")
    print(f"{'total':24} {sum(map(len, base.values())):9} {sum(map(len, trunk.values())):9}")
    if risen:
        print(f"markers: the trunk has more markers than the baseline in {', '.join(risen)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
