#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
import tempfile

CHECK = "check-tm2-spacing"

# SG13G2 Layout Rules, TM2.bR: TopMetal2 lines keep 5.0 um apart where at
# least one of them is wider than 5.0 um and they run side by side for more
# than 50.0 um. The rule is not checked inside IND.
SPACING = 5.0
WIDTH = 5.0
RUN = 50.0

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


class CheckError(Exception):
    pass


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


# database export, run inside openroad -python

def export_odb(path, out_path):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise CheckError(f"cannot read {path}")
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise CheckError(f"{path} holds no block")
    layer = database.getTech().findLayer("TopMetal2")
    if layer is None:
        raise CheckError("the technology has no TopMetal2 layer")

    rows = [f"dbu {block.getDbUnitsPerMicron()}", f"design {block.getName()}"]

    def add(kind, owner, box):
        rows.append(f"rect {kind} {owner} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")

    def unparsed(what):
        rows.append(f"unparsed {what}")

    # special wires and their vias
    for net in block.getNets():
        name = net.getName()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    x, y = box.getViaXY()
                    for via_box in via.getBoxes():
                        if via_box.getTechLayer() == layer:
                            rect = odb.Rect(via_box.xMin(), via_box.yMin(), via_box.xMax(), via_box.yMax())
                            rect.moveDelta(x, y)
                            add("via", name, rect)
                elif box.getTechLayer() == layer:
                    if box.getDirection() == odb.dbSBox.OCTILINEAR:
                        unparsed(f"octilinear special wire of {name} at {box.xMin()} {box.yMin()}")
                    else:
                        add(box.getWireShapeType().lower() or "swire", name, box)

        # routed wires
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path_item = odb.dbWirePath()
        while paths.getNextPath(path_item):
            shape_item = odb.dbWirePathShape()
            while paths.getNextShape(shape_item):
                shape = shape_item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    origin = shape_item.point
                    for via_box in via.getBoxes():
                        if via_box.getTechLayer() == layer:
                            rect = odb.Rect(via_box.xMin(), via_box.yMin(), via_box.xMax(), via_box.yMax())
                            rect.moveDelta(origin.x(), origin.y())
                            add("wire_via", name, rect)
                elif shape.getTechLayer() == layer:
                    add("wire", name, shape.getBox())

    # top pins
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    add("pin", bterm.getName(), box)

    # fill is left out because it streams to its own datatype, which the rule
    # does not cover

    # instances: pins are placed as metal, obstructions hide metal that can't be measured
    def on_layer(box):
        if box.isVia():
            via = box.getTechVia() or box.getBlockVia()
            return via is None or any(via_box.getTechLayer() == layer for via_box in via.getBoxes())
        return box.getTechLayer() == layer

    for inst in block.getInsts():
        master = inst.getMaster()
        transform = inst.getTransform()
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.isVia() and on_layer(box):
                        unparsed(f"via in pin {mterm.getName()} of {master.getName()} ({inst.getName()})")
                    elif on_layer(box):
                        rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        transform.apply(rect)
                        add("instance_pin", f"{inst.getName()}/{mterm.getName()}", rect)
        for box in master.getObstructions():
            if on_layer(box):
                unparsed(f"TopMetal2 obstruction in {master.getName()} ({inst.getName()})")

    with open(out_path, "w") as out:
        out.write("\n".join(rows) + "\n")


# layout readers

class Shapes:
    def __init__(self):
        self.dbu = None
        self.design = None
        self.rects = []
        self.inductor = None
        self.unparsed = []


def read_export(path):
    import klayout.db as db

    shapes = Shapes()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "dbu":
                shapes.dbu = 1.0 / int(fields[1])
            elif fields[0] == "design":
                shapes.design = fields[1]
            elif fields[0] == "rect" and len(fields) == 7:
                x0, y0, x1, y1 = (int(value) for value in fields[3:])
                shapes.rects.append((db.Box(x0, y0, x1, y1), f"{fields[2]} {fields[1]}"))
            elif fields[0] == "unparsed":
                shapes.unparsed.append(" ".join(fields[1:]))
            else:
                shapes.unparsed.append(f"line {number} of the export: {line.strip()}")
    if shapes.dbu is None:
        raise CheckError("the export gives no database unit")
    return shapes


def read_gds(path, top_name):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = list(layout.top_cells())
    named = [cell for cell in tops if cell.name == top_name]
    if named:
        top = named[0]
    elif len(tops) == 1:
        top = tops[0]
    else:
        raise CheckError(f"{path} has {len(tops)} top cells and none is {top_name}")

    shapes = Shapes()
    shapes.dbu = layout.dbu
    shapes.design = top.name
    metal = layout.find_layer(*TOPMETAL2)
    if metal is None:
        return shapes
    iterator = top.begin_shapes_rec(metal)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
            polygon = shape.polygon.transformed(iterator.trans())
            shapes.rects.append((polygon, f"{shape.cell.name}"))
        elif not shape.is_text():
            shapes.unparsed.append(f"{shape} in {shape.cell.name}")
        iterator.next()
    inductor = layout.find_layer(*INDUCTOR)
    # merge here because a region made from a shape iterator reads the layout
    # lazily, and the layout is released on return
    if inductor is not None:
        shapes.inductor = db.Region(top.begin_shapes_rec(inductor)).merged()
    return shapes


def export_through_openroad(odb_path, openroad, work):
    out_path = os.path.join(work, "tm2_shapes.txt")
    command = shlex.split(openroad) + [os.path.abspath(__file__), "--export-odb", odb_path, "--out", out_path]
    result = subprocess.run(command, capture_output=True, text=True)
    log = [line for line in (result.stdout + result.stderr).splitlines() if "ORD-0039" not in line]
    if result.returncode != 0 or not os.path.isfile(out_path):
        tail = " | ".join(log[-3:]) if log else "no output"
        raise CheckError(f"export of {odb_path} stopped (exit {result.returncode}): {tail}")
    return read_export(out_path)


# measurement

class Polygon:
    def __init__(self, index, polygon, wide):
        self.index = index
        self.polygon = polygon
        self.box = polygon.bbox()
        self.wide = wide
        self.owners = set()


def name_polygons(polygons, rects, dbu):
    bucket = max(1, int(round(100.0 / dbu)))
    grid = {}
    for item in polygons:
        for gx in range(item.box.left // bucket, item.box.right // bucket + 1):
            for gy in range(item.box.bottom // bucket, item.box.top // bucket + 1):
                grid.setdefault((gx, gy), []).append(item)
    for shape, owner in rects:
        box = shape.bbox()
        centre = box.center()
        for item in grid.get((centre.x // bucket, centre.y // bucket), []):
            if item.box.overlaps(box) and item.polygon.touches(box):
                item.owners.add(owner)
                break


def describe(item, dbu):
    box = item.box
    owners = sorted(item.owners)
    label = ",".join(owners[:3]) + (f",+{len(owners) - 3}" if len(owners) > 3 else "")
    return (f"[{label or 'shape'} ({box.left * dbu:.3f},{box.bottom * dbu:.3f})"
            f"-({box.right * dbu:.3f},{box.top * dbu:.3f})]")


def candidate_pairs(polygons, reach):
    ordered = sorted(polygons, key=lambda item: item.box.left)
    active = []
    for item in ordered:
        active = [other for other in active if other.box.right + reach >= item.box.left]
        for other in active:
            if not (item.wide.is_empty() and other.wide.is_empty()):
                if other.box.bottom - reach <= item.box.top and item.box.bottom - reach <= other.box.top:
                    yield (other, item) if other.index < item.index else (item, other)
        active.append(item)


def facing(edge_pair):
    first, second = edge_pair.first, edge_pair.second
    dx, dy = first.dx(), first.dy()
    length = (dx * dx + dy * dy) ** 0.5
    ux, uy = dx / length, dy / length
    if ux < 0 or (ux == 0 and uy < 0):
        ux, uy = -ux, -uy
    a = sorted((first.p1.x * ux + first.p1.y * uy, first.p2.x * ux + first.p2.y * uy))
    b = sorted((second.p1.x * ux + second.p1.y * uy, second.p2.x * ux + second.p2.y * uy))
    start, end = max(a[0], b[0]), min(a[1], b[1])
    side = (second.p1.x - first.p1.x) * -uy + (second.p1.y - first.p1.y) * ux
    return (round(ux, 6), round(uy, 6)), side > 0, start, end


def runs(edge_pairs):
    groups = {}
    for key, edge_pair, flip in edge_pairs:
        direction, side, start, end = facing(edge_pair)
        if end <= start:
            continue
        groups.setdefault((key, direction, side != flip), []).append((start, end, edge_pair))
    for (key, direction, side), items in groups.items():
        items.sort(key=lambda item: item[0])
        current = None
        for start, end, edge_pair in items:
            if current and start <= current[1]:
                current[1] = max(current[1], end)
                current[2].append(edge_pair)
            else:
                if current:
                    yield key, current
                current = [start, end, [edge_pair]]
        if current:
            yield key, current


def measure(shapes):
    import klayout.db as db

    dbu = shapes.dbu
    spacing = int(round(SPACING / dbu))
    half_width = int(round(WIDTH / dbu / 2))
    run_limit = RUN / dbu

    region = db.Region()
    for shape, _ in shapes.rects:
        region.insert(shape)
    region.merge()

    polygons = []
    for index, polygon in enumerate(region.each()):
        wide = db.Region(polygon).sized(-half_width).sized(half_width)
        if shapes.inductor is not None:
            wide -= shapes.inductor
        polygons.append(Polygon(index, polygon, wide))
    name_polygons(polygons, shapes.rects, dbu)

    # facing edges closer than the spacing, from the wide side of every pair
    edge_pairs = []
    pairs = 0
    for first, second in candidate_pairs(polygons, spacing):
        pairs += 1
        if not first.wide.is_empty():
            for edge_pair in first.wide.separation_check(db.Region(second.polygon), spacing, False,
                                                         db.Metrics.Projection).each():
                edge_pairs.append(((first.index, second.index), edge_pair, False))
        if not second.wide.is_empty():
            for edge_pair in second.wide.separation_check(db.Region(first.polygon), spacing, False,
                                                          db.Metrics.Projection).each():
                edge_pairs.append(((first.index, second.index), edge_pair, True))

    # wide parts of one shape that face each other, as in a folded line
    for item in polygons:
        if not item.wide.is_empty():
            for edge_pair in item.wide.space_check(spacing, False, db.Metrics.Projection).each():
                edge_pairs.append(((item.index, item.index), edge_pair, False))

    violations = []
    for (first, second), (start, end, group) in runs(edge_pairs):
        if end - start <= run_limit:
            continue
        distance = min(edge_pair.distance() for edge_pair in group)
        box = db.Box()
        for edge_pair in group:
            box += edge_pair.bbox()
        violations.append((polygons[first], polygons[second], distance * dbu, (end - start) * dbu, box))
    violations.sort(key=lambda item: (item[4].bottom, item[4].left))

    wide_count = sum(1 for item in polygons if not item.wide.is_empty())
    return polygons, wide_count, pairs, violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--odb")
    parser.add_argument("--top", default="lmap_top")
    parser.add_argument("--openroad", default="openroad -python -no_splash -exit")
    parser.add_argument("--work", default=None)
    parser.add_argument("--export-odb")
    parser.add_argument("--out")
    args = parser.parse_args()

    if args.export_odb:
        try:
            export_odb(args.export_odb, args.out)
        except CheckError as error:
            print(f"{CHECK}: FAIL {error}")
            sys.exit(1)
        return

    try:
        if args.gds:
            if not os.path.isfile(args.gds):
                fail(f"missing input {args.gds}")
            shapes = read_gds(args.gds, args.top)
            source = args.gds
        elif args.odb:
            if not os.path.isfile(args.odb):
                fail(f"missing input {args.odb}")
            work = args.work or tempfile.mkdtemp(prefix="tm2_")
            os.makedirs(work, exist_ok=True)
            shapes = export_through_openroad(args.odb, args.openroad, work)
            source = args.odb
        else:
            fail("missing input (give --gds or --odb)")

        for what in shapes.unparsed:
            print(f"unparsed {what}")
        if shapes.unparsed:
            fail(f"{len(shapes.unparsed)} TopMetal2 shapes could not be measured in {source}")
        if not shapes.rects:
            fail(f"no TopMetal2 shapes in {source}")

        polygons, wide_count, pairs, violations = measure(shapes)
    except CheckError as error:
        fail(str(error))

    dbu = shapes.dbu
    for first, second, distance, run, box in violations:
        centre = box.center()
        print(f"TM2.bR {describe(first, dbu)} to {describe(second, dbu)} spacing {distance:.3f} um "
              f"run {run:.3f} um at ({centre.x * dbu:.3f},{centre.y * dbu:.3f})")

    summary = (f"{len(shapes.rects)} shapes in {len(polygons)} polygons, {wide_count} wider than {WIDTH} um, "
               f"{pairs} pairs with boxes closer than {SPACING} um, design {shapes.design} from {source}")
    if violations:
        print(f"{CHECK}: FAIL {len(violations)} runs over {RUN} um closer than {SPACING} um; {summary}")
        sys.exit(1)
    print(f"{CHECK}: PASS {summary}")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:
        print(f"{CHECK}: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
