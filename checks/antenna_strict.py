#!/usr/bin/env python3
"""Antenna ratios of a GDS with each diffusion counted only from the metal that joins it.

The kit's antenna deck counts a net as protected at every layer once any
diffusion (a driver's drain or a diode) joins it anywhere, and signoff's
antenna check reads the flow's database, which holds none of the metal and
gates inside the SRAMs. This check runs a copy of the kit's deck, made at run
time with three edits, in which a layer's ratio counts only where no
diffusion is joined through that layer and those below it, and the net then
never takes the larger limit of a protected net:

    put('has_diode', area(d) > 0.16 ? 1 : 0)   ->  put('has_diode', 0)
    { var => LAYER }                           ->  { "d" => diode, var => LAYER }
    area(var) / area                           ->  area(d) > 0.16 ? 0 : area(var) / area

Each Ant.b item is a gate whose cumulative metal ratio reaches the limit of
200 at that layer; a ratio up to 220 may stand and is listed. Any other
antenna item, a ratio over 220, an unread value or a failed run fails.

  run       --gds GDS --top CELL --work DIR [--odb ODB --openroad CMD] [--threads N]
  locate    --odb ODB --points FILE   (inside openroad -python: names the cells at points)
  selftest  --work DIR                (two small layouts, one that must fail, one that must pass)
"""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

CHECK = "check-antenna-strict"
LIMIT = 200.0
STAND = 220.0
METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
METAL_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)", 1),
    ("{ var => eval(layer.to_s) }", '{ "d" => diode, var => eval(layer.to_s) }', 1),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area", 1),
]


class CheckError(Exception):
    pass


def deck_dir():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")


def write_deck(path):
    source = os.path.join(deck_dir(), "antenna.drc")
    if not os.path.isfile(source):
        raise CheckError(f"missing the kit's deck {source}")
    with open(source) as stream:
        text = stream.read()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            raise CheckError(f"the kit's deck holds {found} of '{old}', expected {count}")
        text = text.replace(old, new)
    text, found = re.subn(r"(?m)^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{deck_dir()}'", text)
    if found != 1:
        raise CheckError(f"the kit's deck sets script_dir {found} times, expected once")
    with open(path, "w") as stream:
        stream.write(text)


def parse_polygon(text):
    points = []
    for pair in text.strip()[1:-1].split(";"):
        x, y = pair.split(",")
        points.append((float(x), float(y)))
    return points


def read_report(path):
    """Items of the report: (category, cell, polygon, {property: value})."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            found = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if found:
                values[found.group(1)] = float(found.group(2))
            elif text.startswith("polygon: "):
                polygon = parse_polygon(text[len("polygon: "):])
            else:
                raise CheckError(f"unparsed value '{text}' in {category}")
        if polygon is None:
            raise CheckError(f"an item of {category} has no polygon")
        items.append((category, cell, polygon, values, int(item.findtext("multiplicity") or 1)))
    if root.find("items") is None:
        raise CheckError(f"{path} has no items section")
    return items


def cumulative(values, layer):
    index = METAL_NAMES.index(layer)
    total = 0.0
    for name in METALS[:index + 1]:
        key = f"{name}_ratio"
        if key not in values:
            raise CheckError(f"no {key} in an item of Ant.b_{layer}")
        total += values[key]
    return total


def locate(odb_path, openroad, points):
    """Names of the instances at each point of the top cell, from the database."""
    work = os.path.dirname(points)
    out = os.path.join(work, "located.txt")
    command = shlex.split(openroad) + [os.path.abspath(__file__), "locate", "--odb", odb_path,
                                       "--points", points, "--out", out]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(out):
        raise CheckError(f"locating the items failed: {result.stdout[-400:]} {result.stderr[-400:]}")
    names = {}
    with open(out) as stream:
        for line in stream:
            index, text = line.rstrip("\n").split(" ", 1)
            names[int(index)] = text
    return names


def locate_in_odb(args):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None:
        raise CheckError(f"cannot read {args.odb}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    insts = [(inst, inst.getBBox()) for inst in block.getInsts()]
    rows = []
    with open(args.points) as stream:
        for line in stream:
            index, x, y = line.split()
            px, py = round(float(x) * dbu), round(float(y) * dbu)
            found = []
            for inst, box in insts:
                if box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax():
                    master = inst.getMaster()
                    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("sg13g2_fill"):
                        continue
                    text = f"{inst.getName()} ({master.getName()})"
                    if master.isBlock():
                        # the input pin nearest the point, and its net
                        best = None
                        for iterm in inst.getITerms():
                            if not iterm.isInputSignal() or iterm.getNet() is None:
                                continue
                            pin = iterm.getBBox()
                            distance = abs(pin.xCenter() - px) + abs(pin.yCenter() - py)
                            if best is None or distance < best[0]:
                                best = (distance, iterm)
                        if best:
                            iterm = best[1]
                            text += f" nearest input {iterm.getMTerm().getName()} on net {iterm.getNet().getName()}"
                    else:
                        nets = sorted({i.getNet().getName() for i in inst.getITerms()
                                       if i.isInputSignal() and i.getNet() is not None})
                        text += " inputs on " + ", ".join(nets)
                    found.append(text)
            rows.append(f"{index} {'; '.join(found) or 'no cell'}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(rows) + "\n")


def run(args):
    # KLayout takes a relative report path from the layout's folder
    args.work = os.path.abspath(args.work)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict.drc")
    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "klayout.log")
    if not os.path.isfile(args.gds):
        raise CheckError(f"missing input {args.gds}")
    write_deck(deck)
    if os.path.exists(report):
        os.remove(report)
    start = time.time()
    command = [args.klayout, "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", f"log={log}.deck"]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        raise CheckError(f"klayout exited {result.returncode} after {minutes:.1f} min, see {log}")
    if not os.path.isfile(report):
        raise CheckError(f"klayout wrote no report, see {log}")
    with open(log) as stream:
        if "Executing rule Ant.i" not in stream.read():
            raise CheckError(f"the deck did not reach its last rule, see {log}")

    items = read_report(report)
    failures = []
    standing = []
    worst = 0.0
    points = []
    listed = []
    for category, cell, polygon, values, multiplicity in items:
        found = re.match(r"Ant\.b_(\w+)$", category)
        xs = [x for x, _ in polygon]
        ys = [y for _, y in polygon]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        if found:
            ratio = cumulative(values, found.group(1))
            worst = max(worst, ratio)
            kind = standing if ratio <= STAND else failures
        else:
            ratio = None
            kind = failures
        index = len(listed)
        kind.append(index)
        listed.append((kind is failures, category, cell, centre, ratio, multiplicity))
        if cell == args.top:
            points.append(f"{index} {centre[0]} {centre[1]}")

    names = {}
    if points and args.odb:
        point_file = os.path.join(args.work, "points.txt")
        with open(point_file, "w") as stream:
            stream.write("\n".join(points) + "\n")
        names = locate(args.odb, args.openroad, point_file)

    print(f"{CHECK}: {args.gds} ({args.top}), deck run {minutes:.1f} min, {len(items)} items")
    for index, (failed, category, cell, centre, ratio, multiplicity) in enumerate(listed):
        figure = f"ratio {ratio:.1f} against {LIMIT:.0f}" if ratio is not None else "rule item"
        where = names.get(index, f"in cell {cell}" + (f" x{multiplicity}" if multiplicity > 1 else ""))
        state = "FAIL" if failed else "stands"
        print(f"  {state} {category} gate at ({centre[0]:.3f}, {centre[1]:.3f}) {figure}: {where}")
    if worst:
        print(f"{CHECK}: worst cumulative metal ratio {worst:.1f}; {len(standing)} items from {LIMIT:.0f} "
              f"to {STAND:.0f}, {len(failures)} over {STAND:.0f} or of other rules")
    else:
        print(f"{CHECK}: no gate's cumulative metal ratio reaches {LIMIT:.0f}; {len(failures)} items of other rules")
    if failures:
        print(f"{CHECK}: FAIL {len(failures)} items in {args.gds}")
        return 1
    print(f"{CHECK}: PASS {args.gds}")
    return 0


def selftest(args):
    import klayout.db as db

    os.makedirs(args.work, exist_ok=True)
    cases = {}
    for name, joined in (("bad", False), ("good", True), ("standing", False)):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell(f"antenna_{name}")

        def box(layer, x1, y1, x2, y2):
            top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))

        # a gate of 0.13 x 0.5 um, its poly contact and a Metal1 plate of about
        # 380 um2; in the good case an n+ diffusion joins the plate by Metal1,
        # and the standing case has a smaller plate
        box(1, 0, 0, 2, 0.5)
        box(5, 0.9, -0.5, 1.03, 1.5)
        box(5, 0.8, 1.5, 1.2, 1.9)
        box(6, 0.92, 1.62, 1.08, 1.78)
        if name == "standing":
            # 13.65 um2 of Metal1 over 0.065 um2 of gate: a ratio of 210
            box(8, 0.5, 1.5, 14.15, 2.5)
        else:
            box(8, 0.5, 1.5, 20, 21)
        if joined:
            box(1, 5, 25, 6, 26)
            box(6, 5.42, 25.42, 5.58, 25.58)
            box(8, 5, 20, 6, 26)
        path = os.path.join(args.work, f"{name}.gds")
        layout.write(path)
        cases[name] = path

    status = 0
    expected = {"bad": 1, "good": 0, "standing": 0}
    for name, path in cases.items():
        work = os.path.join(args.work, name)
        command = [sys.executable, os.path.abspath(__file__), "run", "--gds", path, "--top", f"antenna_{name}",
                   "--work", work, "--threads", "1"]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(args.work, f"{name}.log"), "w") as stream:
            stream.write(result.stdout + result.stderr)
        ok = result.returncode == expected[name]
        if name == "bad":
            ok = ok and "FAIL Ant.b_Metal1" in result.stdout and "ratio 5850.0" in result.stdout
        if name == "good":
            ok = ok and "reaches 200; 0 items" in result.stdout and ", 0 items" in result.stdout
        if name == "standing":
            ok = ok and "stands Ant.b_Metal1" in result.stdout and "ratio 210.0" in result.stdout
        print(f"{CHECK}-selftest: {name} exited {result.returncode}, expected {expected[name]}: "
              f"{'as expected' if ok else 'NOT as expected'}")
        if not ok:
            print(result.stdout[-2000:] + result.stderr[-2000:])
            status = 1
    missing = subprocess.run([sys.executable, os.path.abspath(__file__), "run", "--gds",
                              os.path.join(args.work, "absent.gds"), "--top", "x", "--work",
                              os.path.join(args.work, "absent")], capture_output=True, text=True)
    if missing.returncode == 0:
        print(f"{CHECK}-selftest: a missing GDS passed")
        status = 1
    print(f"{CHECK}-selftest: {'PASS' if status == 0 else 'FAIL'}")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["run", "locate", "selftest"])
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--work")
    parser.add_argument("--odb")
    parser.add_argument("--points")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--openroad", default="openroad -python -no_splash -exit")
    args = parser.parse_args()
    try:
        if args.mode == "run":
            return run(args)
        if args.mode == "locate":
            locate_in_odb(args)
            return 0
        return selftest(args)
    except CheckError as error:
        print(f"{CHECK}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
