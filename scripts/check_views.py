#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

LEVELS = ("lmap_part", "lmap_top")


def lef_pins(path):
    text = path.read_text()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    pins = {}
    for name, body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\s)", text, re.S):
        use = re.search(r"USE (\w+)", body)
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)]
        pins[name] = (use.group(1) if use else "SIGNAL", rects)
    return width, height, pins


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    for edge, touches in (("west", x1 <= 0.01), ("east", x2 >= width - 0.01),
                          ("south", y1 <= 0.01), ("north", y2 >= height - 0.01)):
        if touches:
            return edge
    return "inside"


def check_lef(path, edges, errors):
    width, height, pins = lef_pins(path)
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins or pins[net][0] != use or not pins[net][1]:
            errors.append(f"{path.name}: no {use} pin {net} with shapes")
    south_x = {}
    for name, (use, rects) in pins.items():
        if use != "SIGNAL":
            continue
        bit = name.split("[")[0]
        wanted = [edge for edge, patterns in edges.items() if any(fnmatch.fnmatch(bit, p) for p in patterns)]
        found = edge_of(rects[0], width, height) if rects else "missing"
        expected = "south" if wanted and wanted[0] == "corner" else (wanted[0] if wanted else None)
        if found != expected:
            errors.append(f"{path.name}: pin {name} on {found}, expected {expected or 'no such pin'}")
        if found == "south":
            south_x.setdefault(wanted[0] if wanted else "", []).append(rects[0][0])
    if "corner" in edges and south_x.get("corner") and south_x.get("south"):
        if max(south_x["corner"]) >= min(south_x["south"]):
            errors.append(f"{path.name}: clock and reset pins are not west of the other south pins")


def clock_to_output(path):
    arcs = {}
    pin = related = kind = table = None
    for line in path.read_text().splitlines():
        if m := re.match(r'\s*(?:pin|bus)\("?([^")]+)"?\)', line):
            pin = m.group(1)
        elif re.match(r"\s*timing\(\)", line):
            related = kind = None
        elif m := re.match(r'\s*related_pin\s*:\s*"?([^";]+)', line):
            related = m.group(1)
        elif m := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
            kind = m.group(1)
        elif m := re.match(r"\s*(\w+)\(\w+\)\s*\{", line):
            table = m.group(1)
        elif m := re.match(r'\s*values\("([^)]*)"\)', line):
            if kind in ("rising_edge", "falling_edge") and table in ("cell_rise", "cell_fall"):
                arcs[(pin, related, kind, table)] = max(float(v) for v in re.findall(r"[-\d.]+", m.group(1)))
    return arcs


def check_liberty(level, corners, views, errors):
    arcs = {corner: clock_to_output(views / f"{level}_{corner}.lib") for corner in corners}
    common = set.intersection(*(set(a) for a in arcs.values()))
    if not common:
        errors.append(f"{level}: no clock-to-output arc common to {' '.join(corners)}")
    ranked = sorted(corners, key=lambda corner: ("fast", "typ", "slow").index(corner))
    for key in sorted(common):
        delays = [arcs[corner][key] for corner in ranked]
        if any(a >= b for a, b in zip(delays, delays[1:])):
            errors.append(f"{level}: {key[0]} from {key[1]} {key[3]} is {delays} at {' '.join(ranked)}")
    return len(common)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--edges", nargs="+", default=[], help="EDGE=PATTERNS for the top's pins")
    args = parser.parse_args()
    edges = {item.split("=", 1)[0]: item.split("=", 1)[1].split() for item in args.edges}

    errors = []
    arcs = {}
    for level in LEVELS:
        views = args.views / level
        names = [f"{level}{suffix}" for suffix in (".gds", ".lef", ".v", ".pg.v")]
        names += [f"{level}_{corner}{ext}" for corner in args.corners for ext in (".lib", ".spef")]
        names += [f"{level}_{mode}.sdc" for mode in args.modes]
        missing = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
        errors += [f"{level}: missing or empty {name}" for name in missing]
        if missing:
            continue

        check_lef(views / f"{level}.lef", edges if level == "lmap_top" else {"south": ["*"]}, errors)
        lef = set(lef_pins(views / f"{level}.lef")[2])
        for corner in args.corners:
            liberty = set(re.findall(r'pin\("([^"]+)"\)', (views / f"{level}_{corner}.lib").read_text()))
            if liberty != lef:
                errors.append(f"{level}_{corner}.lib: pins differ from the LEF's ({len(liberty ^ lef)})")
        arcs[level] = check_liberty(level, args.corners, views, errors)
        if not re.search(rf"^module {level}\b", (views / f"{level}.v").read_text(), re.M):
            errors.append(f"{level}.v: no module {level}")
        if not re.search(r"^\s*inout VDD;", (views / f"{level}.pg.v").read_text(), re.M):
            errors.append(f"{level}.pg.v: no VDD port")
        for corner in args.corners:
            with open(views / f"{level}_{corner}.spef") as spef:
                if f'*DESIGN "{level}"' not in spef.read(2000):
                    errors.append(f"{level}_{corner}.spef: not an extraction of {level}")
        for mode in args.modes:
            sdc = (views / f"{level}_{mode}.sdc").read_text()
            if "create_clock" not in sdc or re.search(r"^\s*source\b", sdc, re.M):
                errors.append(f"{level}_{mode}.sdc: not a self-contained constraint file")

    for error in errors:
        print(f"check-views: FAIL {error}")
    if errors:
        return 1
    counts = ", ".join(f"{level} {count}" for level, count in arcs.items())
    print(f"check-views: PASS every view of {' and '.join(LEVELS)}, pins on their edges, "
          f"clock-to-output arcs fast < typ < slow ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
