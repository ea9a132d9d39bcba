import argparse
import collections
import csv
import math
import os
import re
import sys
import tomllib

NETS = ("VDD", "VSS")


class WorkloadError(Exception):
    pass


def need(path):
    if not path or not os.path.isfile(path):
        raise WorkloadError("missing input %s" % (path or "(none)"))
    return path


def read_instances(path):
    powers = {}
    with open(need(path)) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for row in rows:
            powers[row["instance"]] = (row["cell"], float(row["total_w"]))
    if not powers:
        raise WorkloadError("%s lists no instance" % path)
    return powers


def total(powers):
    return sum(power for _, power in powers.values())


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_powers(arguments):
    # partition: the busiest of the four; top: its own cells and each
    # partition at the power of its own run
    partitions = {}
    for spec in arguments.partition:
        name, _, path = spec.partition("=")
        partitions[name] = read_instances(path)
    if arguments.level == "part":
        name = max(partitions, key=lambda key: total(partitions[key]))
        powers = partitions[name]
        note = "partition %s at %.3f mW" % (name, 1e3 * total(powers))
    else:
        powers = dict(read_instances(arguments.instances))
        for name, table in partitions.items():
            if name not in powers:
                raise WorkloadError("the top has no instance %s" % name)
            powers[name] = (powers[name][0], total(table))
        note = "top at %.3f mW with the partitions" % (1e3 * total(powers))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("# %s, times %s\n" % (note, arguments.scale))
        for name, (_, power) in sorted(powers.items()):
            if power > 0.0:
                stream.write("set_pdnsim_inst_power -inst {%s} -power %.6e\n" % (
                    escape(name), power * arguments.scale))
    print("workload-powers %s: %s, times %s" % (arguments.level, note, arguments.scale))


def write_sources(arguments):
    with open(need(arguments.config), "rb") as stream:
        config = tomllib.load(stream)
    taps = config.get("power", {}).get("sources", {}).get(arguments.net, [])
    if not taps:
        raise WorkloadError("%s names no %s source" % (arguments.config, arguments.net))
    with open(arguments.out, "w") as stream:
        for layer, x, y in taps:
            if layer != arguments.layer:
                raise WorkloadError("%s: a tap on %s, not on %s" % (arguments.config, layer, arguments.layer))
            stream.write("%s, %s, %s, %s\n" % (x, y, arguments.size, arguments.voltage))
    print("workload-sources %s: %d taps" % (arguments.net, len(taps)))


def write_resistances(arguments):
    # the sheet resistance of each routing layer and the resistance of a cut
    values = {}
    layer = None
    with open(need(arguments.lef)) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) == 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and words[:1] == ["RESISTANCE"]:
                values[layer] = float(words[2] if words[1] == "RPERSQ" else words[1])
    for name in arguments.layers:
        if name not in values:
            raise WorkloadError("%s states no resistance of %s" % (arguments.lef, name))
    with open(arguments.out, "w") as stream:
        for name in arguments.layers:
            stream.write("[[ord::get_db_tech] findLayer %s] setResistance %s\n" % (name, values[name]))
    print("workload-resistances: %s" % ", ".join("%s %s" % (name, values[name]) for name in arguments.layers))


def read_log(path):
    text = open(need(path)).read()
    figures = {}
    for key, label in (("power", "Total power"), ("drop", "Worstcase IR drop"),
                       ("average", "Average IR drop"), ("current", "Maximum current")):
        found = re.search(r"^%s\s*:\s*(\S+)" % label, text, re.M)
        if not found:
            raise WorkloadError("%s has no %s, so the analysis did not finish" % (path, label))
        figures[key] = float(found.group(1))
    if "WORKLOAD solved" not in text:
        raise WorkloadError("%s did not finish" % path)
    return figures


def read_power(path):
    power = 0.0
    with open(need(path)) as stream:
        for line in stream:
            found = re.search(r"-power (\S+)$", line.strip())
            if found:
                power += float(found.group(1))
    if power <= 0.0:
        raise WorkloadError("%s sets no power" % path)
    return power


def read_voltages(path, supply):
    worst = None
    count = 0
    with open(need(path)) as stream:
        rows = csv.reader(stream)
        next(rows, None)
        for row in rows:
            if len(row) != 6:
                raise WorkloadError("%s: unparsed line %s" % (path, ",".join(row)))
            drop = supply - float(row[5]) if supply > 0 else float(row[5])
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], row[2], float(row[3]), float(row[4]))
    if worst is None:
        raise WorkloadError("%s holds no voltage" % path)
    return worst, count


def tap_currents(path, taps, size):
    # Every branch at a source node carries current out of it (VDD) or into
    # it (VSS), so a tap's current is the sum of its nodes' branches.
    half = size / 2
    nodes = collections.defaultdict(float)
    branches = []
    with open(need(path)) as stream:
        rows = csv.reader(stream)
        next(rows, None)
        for row in rows:
            a = (row[0], float(row[1]), float(row[2]))
            b = (row[3], float(row[4]), float(row[5]))
            branches.append((a, b, abs(float(row[6]))))
    top = {node for a, b, _ in branches for node in (a, b) if node[0] == "TopMetal2"}
    if not top:
        raise WorkloadError("%s has no TopMetal2 node" % path)
    results = []
    sources = set()
    for x, y in taps:
        inside = {node for node in top if abs(node[1] - x) <= half and abs(node[2] - y) <= half}
        if not inside:
            inside = {min(top, key=lambda node: math.hypot(node[1] - x, node[2] - y))}
        results.append(inside)
        sources |= inside
    currents = [0.0] * len(taps)
    for a, b, current in branches:
        if (a in sources) == (b in sources):
            continue
        node = a if a in sources else b
        for index, inside in enumerate(results):
            if node in inside:
                currents[index] += current
    return currents


def read_density(path):
    text = open(need(path)).read()
    layers = re.findall(r"^\s+(\S+)\s+worst ([\d.]+) of the limit at (\S+) \(([-\d.]+) ([-\d.]+)\), (.+)$", text, re.M)
    verdict = re.search(r"^check-current-density \S+: (PASS|FAIL) (.*)$", text, re.M)
    if not verdict:
        raise WorkloadError("%s has no verdict of the current density check" % path)
    return layers, verdict.group(1), verdict.group(2)


def report(arguments):
    limit = arguments.limit_mv * 1e-3
    results = []
    failures = []
    lines = []

    def row(*fields):
        lines.append("\t".join(str(field) for field in fields))

    row("table", "level", "net", "scale", "power_mw", "drop_mv", "drop_pct", "instance", "layer", "x_um", "y_um")
    drops = {}
    for level, folder in (("part", arguments.part), ("top", arguments.top)):
        for scale in (1.0, arguments.scale):
            for net in NETS:
                base = os.path.join(folder, "%.2f" % scale, net)
                figures = read_log(base + ".log")
                power = read_power(os.path.join(folder, "%.2f" % scale, "powers.tcl"))
                if abs(power - figures["power"]) > 0.01 * power:
                    raise WorkloadError("%s: the solver took %.3f mW of the %.3f mW set" % (
                        base, 1e3 * figures["power"], 1e3 * power))
                worst, count = read_voltages(base + ".voltage.csv", arguments.voltage if net == "VDD" else 0.0)
                drop, instance, layer, x, y = worst
                if drop > figures["drop"] * 1.01 + 1e-6:
                    raise WorkloadError("%s: worst terminal drops %.3f mV, more than the solver's %.3f mV" % (
                        base, 1e3 * drop, 1e3 * figures["drop"]))
                drops[(level, net, scale)] = drop
                row("drop", level, net, "%.2f" % scale, "%.3f" % (1e3 * power), "%.3f" % (1e3 * drop),
                    "%.3f" % (100 * drop / arguments.voltage), instance, layer, "%.2f" % x, "%.2f" % y)

    row("table", "net", "scale", "part_mv", "top_mv", "sum_mv", "limit_mv", "share")
    for net in NETS:
        part = drops[("part", net, arguments.scale)]
        top = drops[("top", net, arguments.scale)]
        share = (part + top) / limit
        row("sum", net, "%.2f" % arguments.scale, "%.3f" % (1e3 * part), "%.3f" % (1e3 * top),
            "%.3f" % (1e3 * (part + top)), "%.1f" % arguments.limit_mv, "%.3f" % share)
        if share > 1.0:
            failures.append("%s drops %.3f mV at %.2f times the workload, over %.1f mV" % (
                net, 1e3 * (part + top), arguments.scale, arguments.limit_mv))

    # taps of the top
    with open(need(arguments.config), "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]
    row("table", "net", "tap", "x_um", "y_um", "current_ma", "current_ma_scaled")
    for net in NETS:
        taps = [(x, y) for _, x, y in sources[net]]
        expected = read_power(os.path.join(arguments.top, "1.00", "powers.tcl")) / arguments.voltage
        currents = {}
        for scale in (1.0, arguments.scale):
            currents[scale] = tap_currents(os.path.join(arguments.top, "%.2f" % scale, net + ".current.csv"),
                                           taps, arguments.tap_size)
        if abs(sum(currents[1.0]) - expected) > 0.01 * expected:
            raise WorkloadError("%s taps carry %.3f mA, but the die draws %.3f mA" % (
                net, 1e3 * sum(currents[1.0]), 1e3 * expected))
        for index, (x, y) in enumerate(taps):
            row("tap", net, index + 1, x, y, "%.3f" % (1e3 * currents[1.0][index]),
                "%.3f" % (1e3 * currents[arguments.scale][index]))
        row("tap", net, "all", "", "", "%.3f" % (1e3 * sum(currents[1.0])),
            "%.3f" % (1e3 * sum(currents[arguments.scale])))

    # current density of both grids
    row("table", "level", "layer", "share", "net", "x_um", "y_um", "shape")
    for level, path in (("part", arguments.part_density), ("top", arguments.top_density)):
        layers, verdict, text = read_density(path)
        if not layers:
            raise WorkloadError("%s lists no layer" % path)
        for layer, share, net, x, y, shape in layers:
            row("density", level, layer, share, net, x, y, shape)
        if verdict != "PASS":
            failures.append("current density of %s: %s" % (level, text))

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    if failures:
        for failure in failures:
            print("ir-workload: FAIL %s" % failure)
        sys.exit(1)
    worst = max(NETS, key=lambda net: drops[("part", net, arguments.scale)] + drops[("top", net, arguments.scale)])
    print("ir-workload: PASS %s drops %.3f mV at %.2f times the workload (limit %.1f mV)" % (
        worst, 1e3 * (drops[("part", worst, arguments.scale)] + drops[("top", worst, arguments.scale)]),
        arguments.scale, arguments.limit_mv))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    powers = commands.add_parser("powers")
    powers.add_argument("--level", choices=("part", "top"), required=True)
    powers.add_argument("--instances")
    powers.add_argument("--partition", nargs="+", default=[], help="INSTANCE=TSV")
    powers.add_argument("--scale", type=float, default=1.0)
    powers.add_argument("--out", required=True)

    sources = commands.add_parser("sources")
    sources.add_argument("--config", required=True)
    sources.add_argument("--net", required=True)
    sources.add_argument("--layer", default="TopMetal2")
    sources.add_argument("--size", type=float, default=8.0)
    sources.add_argument("--voltage", type=float, required=True)
    sources.add_argument("--out", required=True)

    resistances = commands.add_parser("resistances")
    resistances.add_argument("--lef", required=True)
    resistances.add_argument("--layers", nargs="+", required=True)
    resistances.add_argument("--out", required=True)

    summary = commands.add_parser("report")
    summary.add_argument("--part", required=True, help="the partition's grid folder")
    summary.add_argument("--top", required=True, help="the top's grid folder")
    summary.add_argument("--part-density", required=True)
    summary.add_argument("--top-density", required=True)
    summary.add_argument("--config", required=True)
    summary.add_argument("--scale", type=float, default=1.25)
    summary.add_argument("--voltage", type=float, default=1.2)
    summary.add_argument("--limit-mv", type=float, default=24.0)
    summary.add_argument("--tap-size", type=float, default=8.0)
    summary.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "powers":
            if arguments.level == "top" and not arguments.instances:
                raise WorkloadError("the top needs --instances")
            if not arguments.partition:
                raise WorkloadError("no partition run given")
            write_powers(arguments)
        elif arguments.command == "resistances":
            write_resistances(arguments)
        elif arguments.command == "sources":
            if arguments.voltage is None:
                raise WorkloadError("no voltage")
            write_sources(arguments)
        else:
            report(arguments)
    except (WorkloadError, OSError, KeyError, ValueError) as error:
        print("ir-workload: FAIL %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
