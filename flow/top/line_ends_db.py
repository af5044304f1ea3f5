# The GDS step's line-end edits, made again in the routed database (openroad -python)

import argparse
import collections
import json
import os
import sys

import odb

Decoder = odb.dbWireDecoder


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("edits")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# The reader aborts on a missing file, so that is tested first
if not os.path.isfile(arguments.odb):
    fail(f"no database {arguments.odb}")
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.odb) is None or database.getChip() is None:
    fail(f"{arguments.odb} is not readable")
block = database.getChip().getBlock()
tech = database.getTech()
units = block.getDbUnitsPerMicron()
grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1

try:
    with open(arguments.edits) as stream:
        records = json.load(stream)
except (OSError, ValueError) as error:
    fail(f"the edit list is not readable: {error}")
if not isinstance(records, list) or not all(isinstance(record, dict) for record in records):
    fail("the edit list is not a list of records")

# The DEF reader of the GDS stream drops the escapes of net names
nets = collections.defaultdict(list)
for net in block.getNets():
    nets[net.getName().replace("\\", "")].append(net)


# Wire as a list of steps, each the arguments of one encoder call
# The detailed router writes every path from its own start point, so a
# wire with a junction, short or virtual wire is refused. The Python binding
# of the decoder cannot return a patch rect, so its four offsets are read
# from the wire's data at the rect's own index.
def decode(wire):
    steps, decoder = [], Decoder()
    decoder.begin(wire)
    while (code := decoder.next()) != Decoder.END_DECODE:
        index = decoder.getJunctionId()
        if code == Decoder.PATH:
            steps.append(["path", decoder.getLayer(), decoder.getWireType()])
        elif code == Decoder.RULE:
            steps[-1].append(decoder.getRule())
        elif code == Decoder.POINT:
            steps.append(["point", *decoder.getPoint()])
        elif code == Decoder.POINT_EXT:
            steps.append(["point", *decoder.getPoint_ext()])
        elif code == Decoder.TECH_VIA:
            steps.append(["via", decoder.getTechVia()])
        elif code == Decoder.VIA:
            steps.append(["block via", decoder.getVia()])
        elif code == Decoder.RECT:
            steps.append(["rect", *(wire.getData(index + offset) for offset in range(4))])
        else:
            fail(f"the wire of {wire.getNet().getName()} has a step ({code}) that is not re-encoded")
    return steps


def encode(wire, steps):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    calls = {"path": encoder.newPath, "point": encoder.addPoint, "via": encoder.addTechVia,
             "block via": encoder.addVia, "rect": encoder.addRect}
    for kind, *values in steps:
        calls[kind](*values)
    encoder.end()


def width(layer, rule):
    layer_rule = rule.getNonDefaultRule().getLayerRule(layer) if rule else None
    return layer_rule.getWidth() if layer_rule else layer.getWidth()


# Shapes of a wire on one layer, each with the step that made it and the
# points of the wire at its low and high ends
def shapes(steps, name):
    found, layer, rule, point, last = [], None, None, None, None
    for number, (kind, *values) in enumerate(steps):
        if kind == "path":
            layer, rule, last = values[0], values[2] if len(values) > 2 else None, None
        elif kind == "point":
            half = width(layer, rule) // 2
            x, y, extension = values if len(values) > 2 else (*values, half)
            here = (x, y, extension)
            if last and layer.getName() == name and last[:2] != here[:2]:
                (x0, y0, extension0), (x1, y1, extension1) = sorted([last, here])
                if y0 == y1:
                    box = (x0 - extension0, y0 - half, x1 + extension1, y0 + half)
                else:
                    box = (x0 - half, y0 - extension0, x0 + half, y1 + extension1)
                found.append(("segment", box, number, ((x0, y0), (x1, y1))))
            point, last = (x, y), here
        elif kind in ("via", "block via"):
            via = values[0]
            for via_box in via.getBoxes():
                if via_box.getTechLayer() and via_box.getTechLayer().getName() == name:
                    box = (point[0] + via_box.xMin(), point[1] + via_box.yMin(),
                           point[0] + via_box.xMax(), point[1] + via_box.yMax())
                    found.append(("via pad", box, number, (point, point)))
            layer = via.getTopLayer() if via.getBottomLayer() == layer else via.getBottomLayer()
            last = (*point, width(layer, rule) // 2)
        elif kind == "rect" and layer.getName() == name:
            found.append(("patch", tuple(point[axis % 2] + values[axis] for axis in range(4)), number, (point, point)))
    return found


def to_units(values):
    if len(values) != 4 or not all(isinstance(value, (int, float)) for value in values):
        return None
    scaled = [value * units for value in values]
    if any(abs(value - round(value)) > 1e-6 or round(value) % grid for value in scaled):
        return None
    return [round(value) for value in scaled]


# A shape makes the old line end if one of its sides lies on that edge and
# covers it. Axis 0 is a track along x (M4), axis 1 a track along y (M5).
def makes_end(box, axis, end, low, high, forward):
    across = (box[1 - axis], box[3 - axis])
    return box[2 + axis if forward else axis] == end and across[0] <= low and across[1] >= high


def special_shapes(net, name):
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == name:
                yield "special wire", (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for term in net.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() and box.getTechLayer().getName() == name:
                    yield "pin shape", (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# Edits
# An end made by a patch rect of the same width is moved by moving that
# side of the rect. Any other end (a via pad or a segment end) gets a patch
# from the old end to the new, anchored at the via or segment point, the way
# the detailed router draws its own line-end patches.
errors, edited, counts = [], {}, collections.Counter()
for record in records:
    where = f"edit {record.get('edit')} on {record.get('layer')} at {record.get('old')}"
    try:
        name, old, new = record["layer"], to_units(record["old"]), to_units(record["new"])
        matches = nets.get(record["net"], [])
    except (KeyError, TypeError) as error:
        fail(f"{where}: the record lacks {error}")
    if tech.findLayer(name) is None:
        errors.append(f"{where}: the database has no layer {name}")
        continue
    if old is None or new is None:
        errors.append(f"{where}: an end is not four coordinates on the {grid * 1000 / units:g} nm grid")
        continue
    if len(matches) != 1:
        errors.append(f"{where}: {len(matches)} nets are named {record['net']!r}")
        continue
    net = matches[0]
    axis = 0 if old[0] == old[2] else 1
    end, moved = old[axis], new[axis]
    low, high = sorted((old[1 - axis], old[3 - axis]))
    if old[1 - axis::2] != new[1 - axis::2] or old[axis] != old[axis + 2] or end == moved:
        errors.append(f"{where}: the old and new ends are not two ends of one track")
        continue
    forward = moved > end

    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        errors.append(f"{where}: {net.getName()} is a special net, whose wiring is not edited")
        continue
    if other := [kind for kind, box in special_shapes(net, name) if makes_end(box, axis, end, low, high, forward)]:
        errors.append(f"{where}: the line end is a {other[0]} of {net.getName()}, which is not edited")
        continue
    if net.getWire() is None:
        errors.append(f"{where}: {net.getName()} has no routed wire")
        continue

    if net.getName() not in edited:
        edited[net.getName()] = (net, decode(net.getWire()))
    steps = edited[net.getName()][1]
    ends = [shape for shape in shapes(steps, name) if makes_end(shape[1], axis, end, low, high, forward)]
    if not ends:
        errors.append(f"{where}: no shape of {net.getName()} ends there")
        continue
    patch = next((shape for shape in ends if shape[0] == "patch"
                  and (shape[1][1 - axis], shape[1][3 - axis]) == (low, high)), None)
    if patch:
        offsets = steps[patch[2]]
        offsets[1 + (axis + 2 if forward else axis)] = moved - patch[3][0][axis]
        action = "patch lengthened"
    else:
        kind, _, _, points = ends[0]
        anchor = points[1 if forward else 0]
        box = [0, 0, 0, 0]
        box[axis], box[axis + 2] = min(end, moved), max(end, moved)
        box[1 - axis], box[3 - axis] = low, high
        steps += [["path", tech.findLayer(name), "ROUTED"], ["point", *anchor],
                  ["rect", *(box[index] - anchor[index % 2] for index in range(4))]]
        action = f"patch added at a {kind}"
    counts[action] += 1
    print(f"moved {name} {net.getName()} end {end / units:.3f} to {moved / units:.3f}, {action}")

for error in errors:
    print(f"[ERROR] {error}")
if errors:
    fail(f"{len(errors)} of {len(records)} line ends were not moved, no database written")

for net, steps in edited.values():
    encode(net.getWire(), steps)
odb.write_db(database, arguments.out)
summary = ", ".join(f"{action}: {count}" for action, count in sorted(counts.items()))
print(f"[INFO] {len(records)} line ends moved on {len(edited)} nets" + (f" ({summary})" if summary else "")
      + f", wrote {arguments.out}")
