import argparse
import json
import math
import os
import sys

import odb

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# plan figures
PART_UTILIZATION = 0.52
PART_UTILIZATION_BAND = 0.015
TOP_STRIP_UTILIZATION = 0.55
GROWTH_PLANNED = (0.15, 0.20)
TOP_GROWTH_PLANNED = 0.35
STORE_CHANNEL = 40.0
PART_MARGIN_X = 5 * SITE_WIDTH
PART_MARGIN_Y = ROW_HEIGHT
TOP_MARGIN = 30.0
TOP_CHANNEL = 30.0
TOP_CORE_MARGIN_X = 5 * SITE_WIDTH
TOP_CORE_MARGIN_Y = ROW_HEIGHT

# frozen outlines; the census below only has to confirm them
PART_DIE = (1450.56, 831.60)
TOP_DIE = (2991.36, 2048.76)
TOP_STRIP = 325.08
TOP_STRIP_BAND = 0.05

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def round_down(value, step):
    return math.floor(value / step + 1e-9) * step


def read_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    return db, db.getChip().getBlock()


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def census(db, block):
    """Cell area without abc buffers, the scan increment and the macros."""
    dbu = block.getDbUnitsPerMicron()
    cells = buffers = macros = scan = 0.0
    count = flops = 0
    macro_sizes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = area_um2(master, dbu)
        if master.isBlock():
            macros += area
            macro_sizes[inst.getName()] = (master.getWidth() / dbu, master.getHeight() / dbu)
            continue
        if name.startswith("sg13g2_buf_"):
            buffers += area
            continue
        cells += area
        count += 1
        if name in SCAN_TWINS:
            flops += 1
            scan += area_um2(db.findMaster(SCAN_TWINS[name]), dbu) - area
    return {
        "cells": count,
        "cell_area": cells,
        "abc_buffer_area": buffers,
        "flops": flops,
        "scan_area": scan,
        "macro_area": macros,
        "macros": macro_sizes,
    }


def measured_growth(floorplan_odb, routed_odb):
    """Growth of cell area from the scan-inserted floorplan to a routed run."""
    if not (floorplan_odb and routed_odb):
        return None
    if not (os.path.exists(floorplan_odb) and os.path.exists(routed_odb)):
        return None
    # the pair must come from one run
    if os.path.getmtime(routed_odb) < os.path.getmtime(floorplan_odb):
        return None
    areas = []
    for path in (floorplan_odb, routed_odb):
        _, block = read_block(path)
        dbu = block.getDbUnitsPerMicron()
        total = 0.0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.isFiller() or master.getName().startswith("sg13g2_fill"):
                continue
            total += area_um2(master, dbu)
        areas.append(total)
    return areas[1] / areas[0] - 1.0


def write_outputs(args, record, die, core):
    with open(args.json, "w") as stream:
        json.dump(record, stream, indent=2)
        stream.write("\n")
    with open(args.make, "w") as stream:
        stream.write("export DIE_AREA = %.3f %.3f %.3f %.3f\n" % die)
        stream.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n" % core)
        for key, value in record.get("make", {}).items():
            stream.write("export %s = %s\n" % (key, value))


def partition(args):
    db, block = read_block(args.synth)
    count = census(db, block)
    if len(count["macros"]) != 2:
        sys.exit("floorplan: expected two stores in %s, found %d" % (args.synth, len(count["macros"])))

    scan_cells = count["cell_area"] + count["scan_area"]
    growth = measured_growth(args.measured_floorplan, args.measured_routed)
    growth_source = "measured"
    if growth is None:
        growth = sum(GROWTH_PLANNED) / 2
        growth_source = "planned"
    routed_cells = scan_cells * (1 + growth)
    core_area = (routed_cells + count["macro_area"]) / PART_UTILIZATION

    store_width = max(width for width, _ in count["macros"].values())
    store_height = max(height for _, height in count["macros"].values())
    plan_width = round_up(2 * store_width + STORE_CHANNEL, SITE_WIDTH)
    plan_height = round_up(max(core_area / plan_width, store_height + 10 * ROW_HEIGHT), ROW_HEIGHT)

    width = PART_DIE[0] - 2 * PART_MARGIN_X
    height = PART_DIE[1] - 2 * PART_MARGIN_Y
    core = (PART_MARGIN_X, PART_MARGIN_Y, PART_MARGIN_X + width, PART_MARGIN_Y + height)
    die = (0.0, 0.0, PART_DIE[0], PART_DIE[1])
    routed_utilization = (routed_cells + count["macro_area"]) / (width * height)
    placed_utilization = (scan_cells + count["macro_area"]) / (width * height)

    lines = [
        "lmap_part floorplan from %s" % args.synth,
        "  synthesized cells          %8d  %10.0f um2 (abc buffers %.0f um2 left out)"
        % (count["cells"], count["cell_area"], count["abc_buffer_area"]),
        "  scan flops                 %8d  %+10.0f um2 (%.1f%% of cell area)"
        % (count["flops"], count["scan_area"], 100 * count["scan_area"] / count["cell_area"]),
        "  tree and repairs           %7.1f%%  %+10.0f um2 (%s)"
        % (100 * growth, routed_cells - scan_cells, growth_source),
        "  stores                     %8d  %10.0f um2" % (len(count["macros"]), count["macro_area"]),
        "  core for %.0f%% when routed            %10.0f um2" % (100 * PART_UTILIZATION, core_area),
        "  width: 2 x %.2f store + %.0f channel  %10.2f um" % (store_width, STORE_CHANNEL, plan_width),
        "  height: area / width, whole rows     %10.2f um (%d rows)" % (plan_height, round(plan_height / ROW_HEIGHT)),
        "  frozen core %.2f x %.2f um (%d rows), die %.2f x %.2f um"
        % (width, height, round(height / ROW_HEIGHT), die[2], die[3]),
        "  utilization of the frozen core: %.1f%% placed, %.1f%% routed (%.1f%% +- %.1f%%)"
        % (100 * placed_utilization, 100 * routed_utilization, 100 * PART_UTILIZATION,
           100 * PART_UTILIZATION_BAND),
    ]
    print("\n".join(lines))
    if abs(routed_utilization - PART_UTILIZATION) > PART_UTILIZATION_BAND + 1e-9:
        sys.exit("floorplan: the frozen partition outline gives %.1f%% routed, outside %.1f%% +- %.1f%%"
                 % (100 * routed_utilization, 100 * PART_UTILIZATION, 100 * PART_UTILIZATION_BAND))

    record = {
        "level": "lmap_part",
        "synth": os.path.abspath(args.synth),
        "census": count,
        "growth": growth,
        "growth_source": growth_source,
        "growth_planned": GROWTH_PLANNED,
        "target_utilization": PART_UTILIZATION,
        "core": core,
        "die": die,
        "placed_utilization": placed_utilization,
        "routed_utilization": routed_utilization,
        "derivation": lines,
    }
    write_outputs(args, record, die, core)


def top(args):
    db, block = read_block(args.synth)
    count = census(db, block)
    outlines = set(count["macros"].values())
    if len(count["macros"]) != 4 or len(outlines) != 1:
        sys.exit("floorplan: expected four partitions of one outline in %s" % args.synth)
    part_width, part_height = outlines.pop()

    scan_cells = count["cell_area"] + count["scan_area"]
    growth = measured_growth(args.measured_floorplan, args.measured_routed)
    growth_source = "measured"
    if growth is None:
        # the top's trunk, reset trees, hold and port buffers grew the first routed top by 35%
        growth = TOP_GROWTH_PLANNED
        growth_source = "planned"
    routed_cells = scan_cells * (1 + growth)

    if abs(part_width - PART_DIE[0]) > 1e-3 or abs(part_height - PART_DIE[1]) > 1e-3:
        sys.exit("floorplan: partition outline %.2f x %.2f um is not the frozen %.2f x %.2f um"
                 % (part_width, part_height, PART_DIE[0], PART_DIE[1]))

    # the partitions sit on the row grid of the top, so their tracks line up
    width, height = TOP_DIE
    strip = TOP_STRIP
    core_width = width - 2 * TOP_CORE_MARGIN_X
    plan_strip = round_up(max(routed_cells / TOP_STRIP_UTILIZATION / core_width, 10 * ROW_HEIGHT)
                          + TOP_CORE_MARGIN_Y, ROW_HEIGHT)
    plan_height = round_up(strip + 2 * part_height + TOP_CHANNEL + TOP_MARGIN, ROW_HEIGHT)
    plan_width = round_up(3 * TOP_MARGIN + 2 * part_width, SITE_WIDTH)
    if abs(plan_width - width) > 1e-3 or abs(plan_height - height) > 1e-3:
        sys.exit("floorplan: frozen top die %.2f x %.2f um does not hold the frozen strip and partitions (%.2f x %.2f)"
                 % (width, height, plan_width, plan_height))

    die = (0.0, 0.0, width, height)
    core = (TOP_CORE_MARGIN_X, TOP_CORE_MARGIN_Y, width - TOP_CORE_MARGIN_X, height - TOP_CORE_MARGIN_Y)
    west = round_up(TOP_MARGIN, SITE_WIDTH)
    east = round_up(TOP_MARGIN + part_width + TOP_CHANNEL, SITE_WIDTH)
    # whole rows, and no wider than the channel limit
    north_row = strip + part_height + round_down(TOP_CHANNEL, ROW_HEIGHT)
    places = {
        "u_part0": (west, strip),
        "u_part1": (east, strip),
        "u_part2": (west, north_row),
        "u_part3": (east, north_row),
    }
    strip_utilization = routed_cells / (core_width * (strip - TOP_CORE_MARGIN_Y))

    lines = [
        "lmap_top floorplan from %s" % args.synth,
        "  partition outline          %.2f x %.2f um" % (part_width, part_height),
        "  own cells                  %8d  %10.0f um2 (abc buffers %.0f um2 left out)"
        % (count["cells"], count["cell_area"], count["abc_buffer_area"]),
        "  scan flops                 %8d  %+10.0f um2" % (count["flops"], count["scan_area"]),
        "  tree and repairs           %7.1f%%  %+10.0f um2 (%s)"
        % (100 * growth, routed_cells - scan_cells, growth_source),
        "  width: 3 x %.0f + 2 x %.2f            %10.2f um" % (TOP_MARGIN, part_width, width),
        "  strip: area / %.0f%% / %.2f row width %10.2f um (frozen at %.2f)"
        % (100 * TOP_STRIP_UTILIZATION, core_width, plan_strip, strip),
        "  height: strip + 2 partitions + %.0f + %.0f %8.2f um" % (TOP_CHANNEL, TOP_MARGIN, height),
        "  strip rows at %.1f%% when routed (%.0f%% +- %.0f%%)"
        % (100 * strip_utilization, 100 * TOP_STRIP_UTILIZATION, 100 * TOP_STRIP_BAND),
    ] + ["  %s at (%.2f %.2f) R0" % (name, x, y) for name, (x, y) in places.items()]
    print("\n".join(lines))
    if abs(strip_utilization - TOP_STRIP_UTILIZATION) > TOP_STRIP_BAND + 1e-9:
        sys.exit("floorplan: the frozen strip gives %.1f%% routed, outside %.0f%% +- %.0f%%"
                 % (100 * strip_utilization, 100 * TOP_STRIP_UTILIZATION, 100 * TOP_STRIP_BAND))

    make = {"LMAP_PARTITION_PLACES": " ".join(
        "%s %.3f %.3f" % (name, x, y) for name, (x, y) in places.items())}
    record = {
        "level": "lmap_top",
        "synth": os.path.abspath(args.synth),
        "census": count,
        "growth": growth,
        "growth_source": growth_source,
        "partition_outline": (part_width, part_height),
        "strip_height": strip,
        "strip_utilization": strip_utilization,
        "places": places,
        "core": core,
        "die": die,
        "derivation": lines,
        "make": make,
    }
    write_outputs(args, record, die, core)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["part", "top"])
    parser.add_argument("--synth", required=True, help="1_synth.odb of the level")
    parser.add_argument("--make", required=True, help="make fragment to write")
    parser.add_argument("--json", required=True, help="derivation record to write")
    parser.add_argument("--measured-floorplan", help="2_1_floorplan.odb of an earlier routed run")
    parser.add_argument("--measured-routed", help="routed odb of that run")
    args = parser.parse_args()
    if args.level == "part":
        partition(args)
    else:
        top(args)


if __name__ == "__main__":
    main()
