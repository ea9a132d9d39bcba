import argparse
import os
import re
import sys

# Icarus splits every SDF path at each dot, escaped or not, so an instance named
# \u_tap.instruction[3]$_DFFE_NN1P_ can't be found. The timed runs therefore
# read copies of the netlists and the SDF in which such instances carry plain
# names, made the same way in both.

DECLARATIONS = {"module", "wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)\\(\S+)(\s+\()")


def fail(message):
    print("sdf-names: FAIL %s" % message)
    sys.exit(1)


def plain(name):
    return "".join(char if char.isalnum() or char == "_" else "_%02x_" % ord(char) for char in name)


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.readlines()
    except OSError as error:
        fail("missing input %s (%s)" % (path, error))


def write_lines(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".tmp", "w") as stream:
        stream.writelines(lines)
    os.replace(path + ".tmp", path)


def instances(lines):
    names = {}
    types = {}
    for line in lines:
        match = INSTANCE.match(line)
        if match and match.group(2) not in DECLARATIONS:
            names[match.group(4)] = plain(match.group(4))
            types[match.group(4)] = match.group(2)
            continue
        match = re.match(r"^\s*(\w+)\s+(\w+)\s+\(", line)
        if match and match.group(1) not in DECLARATIONS:
            types[match.group(2)] = match.group(1)
    taken = set(types) - set(names)
    if len(set(names.values())) != len(names) or taken & set(names.values()):
        fail("plain instance names collide")
    return names, types


def netlist(arguments):
    lines = read_lines(arguments.source)
    names, _ = instances(lines)
    renamed = 0
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(2) not in DECLARATIONS:
            lines[index] = "%s%s%s%s%s%s" % (match.group(1), match.group(2), match.group(3), names[match.group(4)],
                                             match.group(5), line[match.end():])
            renamed += 1
    write_lines(arguments.out, lines)
    print("wrote %s: %d instances renamed" % (arguments.out, renamed))


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


# an SDF path: instance names with escapes, then the pin after the last plain dot
def sdf_path(text, names):
    parts = re.split(r"(?<!\\)\.", text)
    if len(parts) == 1:
        return text, None
    instance = unescape(".".join(parts[:-1]))
    return "%s.%s" % (names.get(instance, instance), parts[-1]), instance


def sdf(arguments):
    names, types = instances(read_lines(arguments.netlist))
    lines = read_lines(arguments.source)
    out = []
    dropped_cells = 0
    dropped_wires = 0
    dropped_short = 0
    bus_paths = 0
    buses = {}
    clock_paths = 0
    dropped_conditions = 0
    dropped_checks = 0
    skip = 0
    block = []
    celltype = None
    for line in lines:
        # Icarus ignores COND and TIMINGCHECK, and it stops reading a file at
        # a condition with a single & in it, so both are left out
        if skip:
            skip += line.count("(") - line.count(")")
            continue
        match = re.match(r"^\s*\((COND|TIMINGCHECK)\b", line)
        if match and block:
            if match.group(1) == "COND":
                dropped_conditions += 1
            else:
                dropped_checks += 1
            skip = line.count("(") - line.count(")")
            continue

        # Icarus reads the typical value, which the header leaves out
        match = re.match(r"^(\s*\((?:VOLTAGE|PROCESS|TEMPERATURE) \"?)([-0-9.]+)::([-0-9.]+)(.*)$", line)
        if match:
            line = "%s%s:%s:%s%s\n" % (match.group(1), match.group(2), match.group(3), match.group(3), match.group(4))
        if line.startswith(" (CELL"):
            block = [line]
            celltype = None
            continue
        if block:
            match = re.match(r'^\s*\(CELLTYPE "(\S+)"\)', line)
            if match:
                celltype = match.group(1)
            match = re.match(r"^(\s*\(INSTANCE )(\S*)\)", line)
            if match:
                instance = unescape(match.group(2))
                line = "%s%s)\n" % (match.group(1), names.get(instance, instance))
            match = re.match(r"^(\s*\(INTERCONNECT )(\S+) (\S+) (.*)$", line)
            if match:
                source, _ = sdf_path(match.group(2), names)
                sink, instance = sdf_path(match.group(3), names)
                # a wire to one of the level's own output ports ends outside it
                if instance is None or types.get(instance) in arguments.drop_sinks:
                    dropped_wires += 1
                    continue

                # a wire under half a picosecond is none at the simulator's resolution
                values = [float(value) for value in re.findall(r"-?[0-9.]+", match.group(4))]
                if max(abs(value) for value in values) < 0.0005:
                    dropped_short += 1
                    continue
                line = "%s%s %s %s\n" % (match.group(1), source, sink, match.group(4))

            # Icarus reads no bit of a bus in an IOPATH, so the macro's read
            # arcs go in as one path a bus with the latest bit's delays
            match = re.match(r"^\s*\(IOPATH (\S+) (\w+)\[\d+\] \(([^)]*)\) \(([^)]*)\)\)\s*$", line)
            if match and celltype in arguments.macros:
                key = (match.group(1), match.group(2))
                edges = [[float(value) for value in match.group(number).split(":")] for number in (3, 4)]
                if key in buses:
                    edges = [[max(pair) for pair in zip(old, new)] for old, new in zip(buses[key], edges)]
                buses[key] = edges
                continue
            if line.startswith("   )") and buses:
                for (source, bus), edges in buses.items():
                    values = " ".join("(%s)" % ":".join("%.4f" % value for value in edge) for edge in edges)
                    block.append("    (IOPATH %s %s %s)\n" % (source, bus, values))

                    # the macro's bist clock pin is the functional clock's net,
                    # and its library has read arcs for the functional clock alone
                    if source in ("A_CLK", "B_CLK"):
                        block.append("    (IOPATH %s_BIST_CLK %s %s)\n" % (source[0], bus, values))
                        clock_paths += 1
                    bus_paths += 1
                buses = {}
            block.append(line)
            if line.startswith(" )"):
                if celltype in arguments.drop_cells:
                    dropped_cells += 1
                else:
                    out.extend(block)
                block = []
            continue
        out.append(line)
    if block:
        fail("%s ends inside a CELL" % arguments.source)
    write_lines(arguments.out, out)
    print("wrote %s: %d cells of %s left out, %d wires to output ports or %s left out, %d wires under 0.5 ps "
          "left out, %d conditional paths and %d timing check blocks left out, %d bus read paths, %d of them "
          "copied to the bist clocks" % (arguments.out, dropped_cells, ",".join(arguments.drop_cells) or "none",
                                         dropped_wires, ",".join(arguments.drop_sinks) or "none", dropped_short,
                                         dropped_conditions, dropped_checks, bus_paths, clock_paths))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="kind", required=True)
    one = commands.add_parser("netlist")
    one.add_argument("source")
    one.add_argument("--out", required=True)
    one.set_defaults(run=netlist)
    two = commands.add_parser("sdf")
    two.add_argument("source")
    two.add_argument("--netlist", required=True)
    two.add_argument("--out", required=True)
    two.add_argument("--drop-cells", nargs="*", default=[])
    two.add_argument("--drop-sinks", nargs="*", default=[])
    two.add_argument("--macros", nargs="*", default=[])
    two.set_defaults(run=sdf)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
