#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHECK = "check-tm2-spacing-selftest"
PITCH = 300.0

# rectangles in um, each case placed at its own row of the test layout
FAILING = [
    ("wide pair 3 um apart", [(0, 0, 200, 10), (0, 13, 200, 23)]),
    ("wide line 3 um from a narrow one", [(0, 0, 200, 10), (0, 13, 200, 15)]),
    ("wide pair with a 51 um run", [(0, 0, 200, 10), (149, 14, 349, 24)]),
    ("vertical wide pair 4.99 um apart", [(0, 0, 10, 200), (14.99, 0, 24.99, 200)]),
    ("folded wide line", [(0, 0, 23, 10), (0, 10, 10, 120), (13, 10, 23, 120)]),
    ("jogged wide line in 40 um steps", [(0, 0, 40, 10), (40, 0, 80, 10.2), (80, 0, 120, 10),
                                         (0, 13, 120, 23)]),
]
PASSING = [
    ("wide pair 6 um apart", [(0, 0, 200, 10), (0, 16, 200, 26)]),
    ("narrow pair 3 um apart", [(0, 0, 200, 4), (0, 7, 200, 11)]),
    ("5.0 um pair 3 um apart", [(0, 0, 200, 5), (0, 8, 200, 13)]),
    ("wide pair exactly 5 um apart", [(0, 0, 200, 10), (0, 15, 200, 25)]),
    ("wide pair with a 50 um run", [(0, 0, 200, 10), (150, 13, 350, 23)]),
    ("wide pair meeting at a corner", [(0, 0, 200, 10), (203, 13, 403, 23)]),
]
INDUCTOR_CASE = ("wide pair 3 um apart inside IND", [(0, 0, 200, 10), (0, 13, 200, 23)])


def cases(kind):
    chosen = (FAILING + PASSING) if kind == "bad" else list(PASSING)
    placed = []
    for row, (name, rects) in enumerate(chosen):
        y = row * PITCH
        placed.append((name, [(x0, y0 + y, x1, y1 + y) for x0, y0, x1, y1 in rects]))
    return placed


def inductor_row(kind):
    return len(cases(kind)) * PITCH


# layouts for the gds reader

def write_gds(folder):
    import klayout.db as db

    for kind in ("bad", "good"):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell(f"tm2_{kind}")
        metal = layout.layer(134, 0)
        filler = layout.layer(134, 22)
        inductor = layout.layer(27, 0)
        for _, rects in cases(kind):
            for rect in rects:
                top.shapes(metal).insert(db.DBox(*rect))
        y = inductor_row(kind)
        for x0, y0, x1, y1 in INDUCTOR_CASE[1]:
            top.shapes(metal).insert(db.DBox(x0, y0 + y, x1, y1 + y))
        top.shapes(inductor).insert(db.DBox(-10, y - 10, 210, y + 33))

        # filler is another layer, so it must not count
        top.shapes(filler).insert(db.DBox(0, y + 60, 200, y + 70))
        top.shapes(filler).insert(db.DBox(0, y + 73, 200, y + 83))
        layout.write(os.path.join(folder, f"{kind}.gds"))


# databases for the odb reader, run inside openroad -python

def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def write_odb(folder, tech_lef):
    import odb

    for kind in ("bad", "good"):
        database = odb.dbDatabase.create()
        odb.read_lef(database, tech_lef)
        tech = database.getTech()
        chip = odb.dbChip.create(database, tech)
        block = odb.dbBlock.create(chip, f"tm2_{kind}")
        block.setDieArea(odb.Rect(0, 0, 500000, int((len(cases(kind)) + 1) * PITCH * 1000)))
        layer = tech.findLayer("TopMetal2")
        power = odb.dbNet.create(block, "VDD")
        ground = odb.dbNet.create(block, "VSS")
        power.setSpecial()
        ground.setSpecial()
        power_wire = odb.dbSWire.create(power, "ROUTED")
        ground_wire = odb.dbSWire.create(ground, "ROUTED")

        def um(value):
            return int(round(value * 1000))

        # rectangles that touch the first one of a case are ground, the others power
        for row, (name, rects) in enumerate(cases(kind)):
            grounded = [rects[0]]
            for rect in rects[1:]:
                if any(touching(rect, other) for other in grounded):
                    grounded.append(rect)
            for rect in rects:
                swire = ground_wire if rect in grounded else power_wire
                odb.dbSBox.create(swire, layer, *(um(value) for value in rect), "STRIPE")

        # a narrow routed wire ending in a via, 2 um from a wide pin in the bad case
        y = inductor_row(kind)
        pin_bottom = y + 13 if kind == "bad" else y + 17
        signal = odb.dbNet.create(block, "sig")
        wire = odb.dbWire.create(signal)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(0, um(y + 10))
        encoder.addPoint(um(200), um(y + 10))
        encoder.addTechVia(tech.findVia("TopVia2EWNS"))
        encoder.end()
        bterm = odb.dbBTerm.create(signal, "sig")
        bpin = odb.dbBPin.create(bterm)
        odb.dbBox.create(bpin, layer, 0, um(pin_bottom), um(200), um(pin_bottom + 10))
        odb.write_db(database, os.path.join(folder, f"{kind}.odb"))


# comparison of the check's output with the cases

def check_result(problems, name, text, want):
    final = [line for line in text.splitlines() if line.startswith("check-tm2-spacing: ")]
    status = re.findall(r"^exit (\d+)$", text, re.M)
    if len(final) != 1 or not final[0].startswith(f"check-tm2-spacing: {want}"):
        problems.append(f"{name}: result line is {final[-1] if final else 'missing'}, {want} expected")
    if not status or (status[-1] == "0") != (want == "PASS"):
        problems.append(f"{name}: exit {status[-1] if status else 'missing'} with {want} expected")


def verify(folder):
    problems = []
    lines = []
    for source in ("gds", "odb"):
        for kind in ("bad", "good"):
            log = os.path.join(folder, f"{kind}_{source}.log")
            if not os.path.isfile(log):
                problems.append(f"{kind}_{source}: no log")
                continue
            text = open(log).read()
            final = [line for line in text.splitlines() if line.startswith("check-tm2-spacing: ")]
            found = []
            for line in text.splitlines():
                match = re.match(r"TM2\.bR .* at \(([-0-9.]+),([-0-9.]+)\)$", line)
                if match:
                    found.append((float(match.group(1)), float(match.group(2))))
            rows = {}
            for x, y in found:
                rows.setdefault(int((y + PITCH / 2) // PITCH), []).append((x, y))

            expected = cases(kind)
            inductor = len(expected)
            for row, (name, _) in enumerate(expected):
                should_fail = kind == "bad" and row < len(FAILING)
                count = len(rows.pop(row, []))
                if should_fail and count != 1:
                    problems.append(f"{kind}_{source}: {name}: {count} runs reported, 1 expected")
                if not should_fail and count:
                    problems.append(f"{kind}_{source}: {name}: {count} runs reported, none expected")

            # the gds has the inductor row, the odb the wire and pin row at the same place
            count = len(rows.pop(inductor, []))
            expect_row = 1 if source == "odb" and kind == "bad" else 0
            if count != expect_row:
                problems.append(f"{kind}_{source}: row {inductor}: {count} runs reported, {expect_row} expected")
            for row, items in rows.items():
                problems.append(f"{kind}_{source}: {len(items)} runs reported at row {row} outside the cases")

            want = "FAIL" if kind == "bad" else "PASS"
            check_result(problems, f"{kind}_{source}", text, want)
            lines.append(f"{kind}_{source}: {len(found)} runs, {final[0] if final else 'no result'}")

    # inputs that can't be measured
    for name in ("missing", "unreadable"):
        log = os.path.join(folder, f"{name}.log")
        text = open(log).read() if os.path.isfile(log) else ""
        check_result(problems, name, text, "FAIL")
        final = [line for line in text.splitlines() if line.startswith("check-tm2-spacing: ")]
        lines.append(f"{name}: {final[0] if final else 'no result'}")

    for line in lines:
        print(line)
    for problem in problems:
        print(f"{CHECK}: miss {problem}")
    if problems:
        print(f"{CHECK}: FAIL {len(problems)} differences from the cases")
        sys.exit(1)
    print(f"{CHECK}: PASS every failing case reported once, no passing case reported")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["gds", "odb", "verify"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.step == "gds":
        write_gds(args.out)
    elif args.step == "odb":
        write_odb(args.out, args.tech_lef)
    else:
        verify(args.out)


if __name__ == "__main__":
    main()
