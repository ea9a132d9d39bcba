import argparse
import re
import sys

SEQUENTIAL = re.compile(r"\$_(S?DFFS?E?|DFFSRE?|ALDFFE?|SDFFC?E|DLATCH)\w*_$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\]\.\$]+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);")
WINDOW = re.compile(r"^WINDOW (\d+) (\d+) (\S+) cycles (\d+) (\d+)")


class ActivityError(Exception):
    pass


def read_window(path):
    try:
        with open(path) as stream:
            for line in stream:
                found = WINDOW.match(line)
                if found:
                    start, stop, unit, first, last = found.groups()
                    if unit != "1ps":
                        raise ActivityError("%s: window in %s, not 1ps" % (path, unit))
                    return int(start), int(stop), int(last) - int(first)
    except OSError as error:
        raise ActivityError("missing input %s (%s)" % (path, error))
    raise ActivityError("%s has no WINDOW line, so the bench never reached its measurement window" % path)


def read_saif(path, scope):
    # (path below the scope, net) -> (high time, transitions), names unescaped
    nets = {}
    stack = []
    kinds = []
    prefix = scope.strip("/").split("/")
    try:
        stream = open(path)
    except OSError as error:
        raise ActivityError("missing input %s (%s)" % (path, error))
    with stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split(None, 1)[1].replace("\\", ""))
                kinds.append("instance")
            elif text == "(NET":
                kinds.append("net")
            elif text == ")":
                if kinds and kinds.pop() == "instance":
                    stack.pop()
            elif text.startswith("(") and kinds and kinds[-1] == "net":
                if stack[:len(prefix)] != prefix:
                    continue
                name = text[1:].split(None, 1)[0].replace("\\", "")
                high = re.search(r"\(T1 (\d+)\)", text)
                count = re.search(r"\(TC (\d+)\)", text)
                if not high or not count:
                    raise ActivityError("%s: unparsed net line %s" % (path, text))
                nets[("/".join(stack[len(prefix):]), name)] = (int(high.group(1)), int(count.group(1)))
    if not nets:
        raise ActivityError("%s holds no net below %s" % (path, scope))
    return nets


def read_netlist(path, module):
    inputs = []
    instances = []
    inside = False
    statement = ""
    try:
        stream = open(path)
    except OSError as error:
        raise ActivityError("missing input %s (%s)" % (path, error))
    with stream:
        for line in stream:
            if not inside:
                if re.match(r"^\s*module\s+%s\b" % re.escape(module), line):
                    inside = True
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            port = PORT.match(line)
            if port and port.group(1) == "input":
                for name in port.group(4).split(","):
                    name = name.strip().lstrip("\\").strip()
                    if port.group(2) is None:
                        inputs.append(name)
                    else:
                        high, low = int(port.group(2)), int(port.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.append("%s[%d]" % (name, bit))
                continue
            if statement or INSTANCE.match(line):
                statement += line
                if ";" in line:
                    found = INSTANCE.match(statement)
                    if found and found.group(1) not in ("wire", "assign", "input", "output", "inout"):
                        pins = CONNECTION.findall(statement[found.end():])
                        instances.append((found.group(1), found.group(2).lstrip("\\"), pins))
                    statement = ""
    if not inside:
        raise ActivityError("%s has no module %s" % (path, module))
    return inputs, instances


def split_name(name):
    parts = name.split(".")
    return "/".join(parts[:-1]), parts[-1]


def array_shapes(nets):
    # (scope, base) -> (elements, width) of each unpacked array in the SAIF
    shapes = {}
    for scope, net in nets:
        found = re.match(r"^(\w+)\[(\d+)\]\[(\d+)\]$", net)
        if found:
            key = (scope, found.group(1))
            elements, width = shapes.get(key, (0, 0))
            shapes[key] = (max(elements, int(found.group(2)) + 1), max(width, int(found.group(3)) + 1))
    return shapes


def vector_widths(nets, shapes):
    # (scope, base) -> bits of each vector and unpacked array in the SAIF
    widths = {}
    for scope, net in nets:
        found = re.match(r"^(\w+)\[(\d+)\]$", net)
        if found:
            key = (scope, found.group(1))
            widths[key] = max(widths.get(key, 0), int(found.group(2)) + 1)
    for key, (elements, width) in shapes.items():
        widths[key] = elements * width
    return widths


def recoded(instances, widths):
    # A register that has more flops in the netlist than bits in the RTL was
    # re-encoded by synthesis (a state machine), so none of its bits is
    # annotated from the RTL's names.
    counts = {}
    for _, name, _ in instances:
        if SEQUENTIAL.search(name):
            scope, net = split_name(SEQUENTIAL.sub("", name))
            found = re.match(r"^(\w+)\[(\d+)\]$", net)
            if found:
                key = (scope, found.group(1))
                counts[key] = max(counts.get(key, 0), int(found.group(2)) + 1)
    return {key for key, count in counts.items() if key in widths and count > widths[key]}


def find_net(nets, shapes, scope, net):
    if (scope, net) in nets:
        return nets[(scope, net)]

    # Synthesis packs an unpacked array [N] of W bits into one vector with
    # element 0 in its top bits, as for [0:N-1], so bit k of the vector is
    # bit k % W of element N-1-k/W.
    found = re.match(r"^(\w+)\[(\d+)\]$", net)
    if not found or (scope, found.group(1)) not in shapes:
        return None
    elements, width = shapes[(scope, found.group(1))]
    index = int(found.group(2))
    element = elements - 1 - index // width
    if element < 0:
        return None
    return nets.get((scope, "%s[%d][%d]" % (found.group(1), element, index % width)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--window", required=True, help="the bench's log with its WINDOW line")
    parser.add_argument("--scope", required=True, help="the level's instance in the SAIF, / between names")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clocks", nargs="*", default=["clk", "aclk", "tck"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--show", type=int, default=20, help="flops and inputs not found to list")
    parser.add_argument("--min-flops", type=float, default=0.95,
                        help="share of the flops that must be found in the SAIF")
    arguments = parser.parse_args()
    label = "workload-activity %s" % arguments.scope.split("/")[-1]

    try:
        start, stop, cycles = read_window(arguments.window)
        duration = stop - start
        nets = read_saif(arguments.saif, arguments.scope)
        shapes = array_shapes(nets)
        inputs, instances = read_netlist(arguments.netlist, arguments.module)
        skipped = recoded(instances, vector_widths(nets, shapes))
        if cycles <= 0:
            raise ActivityError("window of %d cycles" % cycles)

        lines = []
        counts = {"flops": 0, "flops found": 0, "cell pins": 0, "inputs": 0, "inputs found": 0}
        missing = []
        toggles = 0

        def annotate(kind, target, entry, invert=False):
            high, count = entry
            duty = min(1.0, high / duration)
            if invert:
                duty = 1.0 - duty
            lines.append("set_power_activity %s {%s} -activity %.6g -duty %.6g -clock %s" % (
                kind, target, count / cycles, duty, arguments.clock))

        for cell, name, pins in instances:
            if SEQUENTIAL.search(name):
                counts["flops"] += 1
                scope, net = split_name(SEQUENTIAL.sub("", name))
                base = re.match(r"^(\w+)", net).group(1)
                entry = None if (scope, base) in skipped else find_net(nets, shapes, scope, net)
                if entry is None:
                    missing.append(name)
                    continue
                counts["flops found"] += 1
                toggles += entry[1]
                for pin in pins:
                    if pin == "Q":
                        annotate("-pins", "%s/Q" % name, entry)
                    elif pin == "Q_N":
                        annotate("-pins", "%s/Q_N" % name, entry, invert=True)
                continue

            # cells that the RTL places itself (macros, clock gates) keep their
            # instance path, and the SAIF has their pins under it
            scope = name.replace(".", "/")
            if cell.startswith("sg13g2_slgcp") and (scope, "GCLK") in nets:
                annotate("-pins", "%s/GCLK" % name, nets[(scope, "GCLK")])
                counts["cell pins"] += 1
            elif cell.startswith("RM_"):
                for pin in pins:
                    if (scope, pin) in nets:
                        annotate("-pins", "%s/%s" % (name, pin), nets[(scope, pin)])
                        counts["cell pins"] += 1
                        continue
                    index = 0
                    while (scope, "%s[%d]" % (pin, index)) in nets:
                        annotate("-pins", "%s/%s[%d]" % (name, pin, index), nets[(scope, "%s[%d]" % (pin, index))])
                        counts["cell pins"] += 1
                        index += 1

        for port in inputs:
            if port in arguments.clocks:
                continue
            counts["inputs"] += 1
            entry = nets.get(("", port))
            if entry is None:
                missing.append(port)
                continue
            counts["inputs found"] += 1
            annotate("-input_ports", port, entry)
    except ActivityError as error:
        print("%s: FAIL %s" % (label, error))
        sys.exit(1)

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    share = counts["flops found"] / counts["flops"] if counts["flops"] else 0.0
    print("window %d to %d ps, %d clk cycles" % (start, stop, cycles))
    print("flops %d, found in the SAIF %d (%.2f%%), mean toggle rate %.4f a cycle" % (
        counts["flops"], counts["flops found"], 100 * share,
        toggles / cycles / max(1, counts["flops found"])))
    print("macro and clock gate pins %d" % counts["cell pins"])
    for scope, base in sorted(skipped):
        print("re-encoded in the netlist, propagated: %s" % ".".join(filter(None, (scope.replace("/", "."), base))))
    print("inputs %d, found %d" % (counts["inputs"], counts["inputs found"]))
    for name in missing[:arguments.show]:
        print("  not in the SAIF: %s" % name)
    if share < arguments.min_flops:
        print("%s: FAIL only %.2f%% of the flops found in the SAIF" % (label, 100 * share))
        sys.exit(1)
    print("%s: PASS %d annotations written to %s" % (label, len(lines), arguments.out))


if __name__ == "__main__":
    main()
