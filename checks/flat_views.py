import argparse
import gzip
import json
import re
import statistics
import sys

DIRECTIONS = ("input", "output", "supply")
SIDES = ("max", "min")
PATH_KEYS = ("slack", "source_path", "data_arrival_time", "required_time")
BREAKDOWN = ("pin_point", "pin_arrival", "pin_slew", "launch", "capture", "crpr", "margin", "arrival", "required",
             "start", "end")


def fail(text):
    print("check-flat-timing: FAIL %s" % text)
    sys.exit(1)


def nanoseconds(value):
    return None if value is None else value * 1e9


# the first point inside the partition, and the first beyond it
def boundary(points, name, instance):
    inside = [index for index, point in enumerate(points)
              if point.get("pin") == name or point.get("pin", "").startswith(instance + "/")]
    if not inside:
        return None
    return inside[0], inside[-1] + 1


def latency(points):
    if not points:
        return None
    return nanoseconds(points[-1]["arrival"] - points[0]["arrival"])


def worst_path(checks, name, instance, direction):
    path = min(checks, key=lambda check: check["slack"])
    points = path["source_path"]
    found = boundary(points, name, instance)
    point = None
    if found:
        index = found[0] if direction == "input" else found[1]
        if index < len(points):
            point = points[index]
    source = path.get("source_clock_path") or []
    target = path.get("target_clock_path") or []
    return {
        "type": path.get("type", "-"),
        "path_delay": nanoseconds(path.get("path_delay")),
        "source_reference": (source[-1]["pin"], nanoseconds(source[-1]["arrival"])) if source else None,
        "start_arrival": nanoseconds(points[0]["arrival"]) if points else None,
        "target_reference": (target[-1]["pin"], nanoseconds(target[-1]["arrival"])) if target else None,
        "start": path.get("startpoint", "-"),
        "end": path.get("endpoint", "-"),
        "arrival": nanoseconds(path["data_arrival_time"]),
        "required": nanoseconds(path["required_time"]),
        "margin": nanoseconds(path.get("margin")),
        "crpr": nanoseconds(path.get("crpr")),
        "launch": latency(path.get("source_clock_path")),
        "capture": latency(path.get("target_clock_path")),
        "pin_arrival": nanoseconds(point["arrival"]) if point else None,
        "pin_slew": nanoseconds(point.get("slew")) if point else None,
        "pin_point": point["pin"] if point else "-",
    }


# {(pin, side): record} from one session's pin report
def read_pins(path, label):
    try:
        with gzip.open(path, "rt") as stream:
            lines = stream.read().split("\n")
    except FileNotFoundError:
        fail("missing input %s" % path)
    except (OSError, EOFError) as error:
        fail("%s: cannot read %s (%s)" % (label, path, error))
    if lines and lines[-1] == "":
        lines.pop()
    records = {}
    index = 0
    while index < len(lines):
        fields = lines[index].split("\t")
        if len(fields) != 7 or fields[1] not in DIRECTIONS or fields[2] not in SIDES or "/" not in fields[0] \
                or fields[6] not in ("0", "1"):
            fail("%s: unparsed line %d in %s: %s" % (label, index + 1, path, lines[index][:200]))
        name, direction, side, slack, paths, loads, clock = fields
        body = []
        index += 1
        while index < len(lines) and lines[index] != "end":
            # the timer's warnings come out with the report
            if not lines[index].startswith("Warning "):
                body.append(lines[index])
            index += 1
        if index == len(lines):
            fail("%s: %s ends inside the block of %s %s" % (label, path, name, side))
        index += 1
        instance = name.split("/", 1)[0]
        try:
            slack = None if slack == "inf" else float(slack)
            paths, loads = int(paths), int(loads)
        except ValueError:
            fail("%s: unparsed slack or counts of %s %s in %s" % (label, name, side, path))
        record = {"name": name, "instance": instance, "pin": name.split("/", 1)[1], "direction": direction,
                  "side": side, "slack": slack, "loads": loads, "clock": clock == "1", "path": None}
        if direction == "supply":
            if body or slack is not None or paths:
                fail("%s: supply pin %s carries timing in %s" % (label, name, path))
        else:
            try:
                checks = json.loads("\n".join(body))["checks"]
            except (ValueError, KeyError, TypeError) as error:
                fail("%s: unparsed report of %s %s in %s (%s)" % (label, name, side, path, error))
            for check in checks:
                missing = [key for key in PATH_KEYS if key not in check]
                if missing:
                    fail("%s: report of %s %s in %s without %s" % (label, name, side, path, ", ".join(missing)))
            if len(checks) != paths:
                fail("%s: %d paths of %s %s in %s, %d reported" % (label, paths, name, side, path, len(checks)))
            if checks:
                record["path"] = worst_path(checks, name, instance, direction)

                # the json keeps four digits
                reported = nanoseconds(min(check["slack"] for check in checks))
                if slack is None or abs(slack - reported) > 5e-4 * abs(reported) + 1e-5:
                    fail("%s: slack %s of %s %s in %s, %.4f in its report" % (label, slack, name, side, path,
                                                                               reported))
            elif slack is not None:
                fail("%s: slack %s of %s %s in %s without a path" % (label, slack, name, side, path))
        if (name, side) in records:
            fail("%s: %s %s twice in %s" % (label, name, side, path))
        records[(name, side)] = record
    if not records:
        fail("%s: no pins in %s" % (label, path))
    return records


# the largest clock latency inside the partition, from the view's clock tree path
def view_latency(path):
    try:
        liberty = open(path).read()
    except OSError as error:
        fail("missing input %s (%s)" % (path, error))
    match = re.search(r"timing_type\s*:\s*max_clock_tree_path\s*;(.*?)\}\s*\}", liberty, re.S)
    values = re.findall(r'values\("([-0-9.eE+]+)"\)', match.group(1)) if match else []
    if not values:
        fail("%s has no max_clock_tree_path arc" % path)
    return max(float(value) for value in values)


# Differences that lie in the constraints rather than in the view. A bound set
# with -ignore_clock_latency to a view pin takes the check arc, from which the
# model has taken the partition's capture latency, so the view is credited with
# that latency; the view's largest latency is taken off again. The port budgets
# count from the register nearest the mean clock arrival, over the partitions'
# registers too in flat timing, so the two analyses can start or end a port's
# path at different reference registers; the view is moved to flat timing's.
def adjustment(view_path, flat_path, name, side, latency):
    if not view_path or not flat_path:
        return 0.0, ""
    sign = 1.0 if side == "max" else -1.0
    total = 0.0
    notes = []
    if side == "max" and view_path["type"] == "path_delay" and view_path["end"] == name \
            and view_path["path_delay"] is not None and view_path["margin"] is not None \
            and abs(view_path["required"] - (view_path["path_delay"] - view_path["margin"])) \
            < 5e-4 * abs(view_path["required"]) + 1e-3:
        total -= latency
        notes.append("bound without clock latency, view less its clock tree path %.4f" % latency)
    for key, start in (("source_reference", True), ("target_reference", False)):
        point = view_path["start"] if start else view_path["end"]
        if "/" in point or point != (flat_path["start"] if start else flat_path["end"]):
            continue
        view_reference, flat_reference = view_path[key], flat_path[key]
        if view_reference and flat_reference:
            if view_reference[0] == flat_reference[0]:
                continue
            shift = view_reference[1] - flat_reference[1]
        elif start and not view_reference and not flat_reference:
            # an input delay's report has no clock path, and the port's arrival is the
            # reference register's clock arrival plus the same delay in both analyses
            if view_path["start_arrival"] is None or flat_path["start_arrival"] is None:
                continue
            shift = view_path["start_arrival"] - flat_path["start_arrival"]
            if abs(shift) < 1e-4:
                continue
        else:
            continue
        total += sign * shift if start else -sign * shift
        notes.append("%s reference %.4f later in the view" % ("launch" if start else "capture", shift))
    return total, "; ".join(notes)


def text(value, digits=4):
    return "-" if value is None else "%.*f" % (digits, value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", nargs=4, action="append", metavar=("MODE", "CORNER", "FLAT", "VIEW"),
                        required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--listing", type=float, required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--breakdown", required=True)
    parser.add_argument("--view-lib", nargs=2, action="append", metavar=("CORNER", "LIBERTY"), required=True)
    arguments = parser.parse_args()

    latencies = {corner: view_latency(path) for corner, path in arguments.view_lib}
    rows = []
    for mode, corner, flat_path, view_path in arguments.session:
        if corner not in latencies:
            fail("no view Liberty for corner %s" % corner)
        label = "%s %s" % (mode, corner)
        flat = read_pins(flat_path, "flat " + label)
        view = read_pins(view_path, "view " + label)
        for analysis, records in (("flat", flat), ("view", view)):
            for record in records.values():
                if record["instance"] not in arguments.partitions:
                    fail("%s %s: %s is of no partition instance" % (analysis, label, record["name"]))
        for instance in arguments.partitions:
            for analysis, records in (("flat", flat), ("view", view)):
                if not any(record["instance"] == instance for record in records.values()):
                    fail("%s %s: no pins of %s" % (analysis, label, instance))

        for key in sorted(set(flat) | set(view)):
            name, side = key
            flat_record, view_record = flat.get(key), view.get(key)
            some = flat_record or view_record
            row = {"pin": some["pin"], "instance": some["instance"], "mode": mode, "corner": corner, "kind": side,
                   "direction": some["direction"], "view": None, "flat": None, "difference": None,
                   "view_path": None, "flat_path": None, "note": ""}
            if view_record and view_record["direction"] == "supply":
                if flat_record and flat_record["direction"] != "supply":
                    row["status"], row["note"] = "failed", "supply pin of the view is a signal pin in flat"
                else:
                    row["status"], row["note"] = "supply", "supply pin of the view, unconnected in the top netlist"
            elif not flat_record or not view_record:
                row["status"] = "failed"
                row["note"] = "pin only in the %s netlist" % ("flat" if flat_record else "view")
            elif flat_record["direction"] != view_record["direction"]:
                row["status"], row["note"] = "failed", "direction %s in flat, %s in the view" % (
                    flat_record["direction"], view_record["direction"])
            else:
                row["view"], row["flat"] = view_record["slack"], flat_record["slack"]
                row["view_path"], row["flat_path"] = view_record["path"], flat_record["path"]

                # the view's paths through its clock pin are those of its outputs, and flat
                # timing has no data path through the clock pin
                if flat_record["clock"] and view_record["clock"] and row["flat"] is None:
                    expected = min((record["slack"] for record in view.values()
                                    if (record["instance"], record["side"], record["direction"]) ==
                                    (view_record["instance"], side, "output") and record["slack"] is not None),
                                   default=None)
                    if row["view"] is None or expected is None:
                        same = row["view"] is expected
                    else:
                        same = abs(row["view"] - expected) < 1e-6
                    row["status"] = "clock" if same else "failed"
                    row["note"] = "clock pin, its view paths are those of the outputs" if same else \
                        "clock pin whose view paths are not those of the outputs"
                elif row["view"] is None and row["flat"] is None:
                    row["status"] = "unconstrained"
                elif row["view"] is None:
                    row["status"], row["note"] = "failed", "timed in flat only"
                elif row["flat"] is None:
                    row["status"], row["note"] = "failed", "timed in the view only"
                else:
                    shift, row["note"] = adjustment(view_record["path"], flat_record["path"], name, side,
                                                    latencies[corner])
                    row["difference"] = row["view"] + shift - row["flat"]
                    row["status"] = "optimistic" if row["difference"] > arguments.tolerance else "ok"
            rows.append(row)

    with open(arguments.table, "w") as stream:
        stream.write("pin\tinstance\tmode\tcorner\tkind\tview_slack_ns\tflat_slack_ns\tdifference_ns\tstatus\tnote\n")
        for row in rows:
            stream.write("\t".join([row["pin"], row["instance"], row["mode"], row["corner"], row["kind"],
                                    text(row["view"]), text(row["flat"]), text(row["difference"]),
                                    row["status"], row["note"]]) + "\n")

    listed = sorted((row for row in rows if row["difference"] is not None and row["difference"] > arguments.listing),
                    key=lambda row: -row["difference"])
    with open(arguments.breakdown, "w") as stream:
        stream.write("\t".join(["pin", "instance", "mode", "corner", "kind", "view_slack_ns", "flat_slack_ns",
                                "difference_ns"] + ["%s_%s" % (analysis, field) for analysis in ("view", "flat")
                                                    for field in BREAKDOWN]) + "\n")
        for row in listed:
            values = [row["pin"], row["instance"], row["mode"], row["corner"], row["kind"], text(row["view"]),
                      text(row["flat"]), text(row["difference"])]
            for analysis in ("view", "flat"):
                path = row[analysis + "_path"] or {}
                for field in BREAKDOWN:
                    value = path.get(field)
                    values.append(value if isinstance(value, str) else text(value))
            stream.write("\t".join(values) + "\n")

    # worst rows, then the spread of view minus flat
    compared = [row for row in rows if row["difference"] is not None]
    modes = list(dict.fromkeys(session[0] for session in arguments.session))
    corners = list(dict.fromkeys(session[1] for session in arguments.session))
    print("partition views against flat timing, view minus flat slack (ns), tolerance %.3f" % arguments.tolerance)
    print("%-4s %-5s %-8s %-28s %-8s %9s %9s %9s" % ("kind", "corner", "mode", "pin", "instance", "view", "flat",
                                                      "diff"))
    print("(diff is view minus flat after the constraint adjustments noted in %s)" % arguments.table)
    for kind in SIDES:
        for corner in corners:
            for mode in modes:
                group = [row for row in compared if (row["kind"], row["corner"], row["mode"]) == (kind, corner, mode)]
                if not group:
                    continue
                row = max(group, key=lambda row: row["difference"])
                print("%-4s %-5s %-8s %-28s %-8s %9.4f %9.4f %9.4f" % (kind, corner, mode, row["pin"], row["instance"],
                                                                      row["view"], row["flat"], row["difference"]))
    print("%-4s %-5s %6s %9s %9s %9s %9s %9s %6s %6s" % ("kind", "corner", "rows", "min", "p5", "median", "p95", "max",
                                                         ">list", ">tol"))
    for kind in SIDES:
        for corner in corners:
            values = sorted(row["difference"] for row in compared if (row["kind"], row["corner"]) == (kind, corner))
            if not values:
                continue
            quantiles = statistics.quantiles(values, n=20, method="inclusive") if len(values) > 1 else values * 19
            print("%-4s %-5s %6d %9.4f %9.4f %9.4f %9.4f %9.4f %6d %6d" % (
                kind, corner, len(values), values[0], quantiles[0], statistics.median(values), quantiles[-1], values[-1],
                sum(value > arguments.listing for value in values), sum(value > arguments.tolerance for value in values)))

    # pins that neither analysis times
    unconstrained = {}
    for row in rows:
        if row["status"] == "unconstrained":
            unconstrained.setdefault((row["instance"], row["pin"]), []).append(
                "%s %s %s" % (row["mode"], row["corner"], row["kind"]))
    every = 2 * len(arguments.session)
    always = sorted("%s/%s" % key for key, where in unconstrained.items() if len(where) == every)
    if always:
        print("unconstrained in every mode and corner: %s" % " ".join(always))
    for key, where in sorted(unconstrained.items()):
        if len(where) != every:
            print("unconstrained: %s/%s in %s" % (key[0], key[1], ", ".join(where)))

    failed = [row for row in rows if row["status"] == "failed"] + sorted(
        (row for row in rows if row["status"] == "optimistic"), key=lambda row: -row["difference"])
    for row in failed[:40]:
        print("%s %s/%s %s %s %s: view %s flat %s diff %s %s" % (
            row["status"], row["instance"], row["pin"], row["mode"], row["corner"], row["kind"], text(row["view"]),
            text(row["flat"]), text(row["difference"]), row["note"]))
    if len(failed) > 40:
        print("... %d more in %s" % (len(failed) - 40, arguments.table))

    counts = {status: sum(row["status"] == status for row in rows) for status in ("unconstrained", "clock", "supply")}
    summary = "%d rows over %d sessions, %d compared, %d unconstrained, %d of clock and %d of supply pins; " \
        "table %s, breakdown %s" % (len(rows), len(arguments.session), len(compared), counts["unconstrained"],
                                    counts["clock"], counts["supply"], arguments.table, arguments.breakdown)
    optimistic = sum(row["status"] == "optimistic" for row in rows)
    onesided = sum(row["status"] == "failed" for row in rows)
    if optimistic or onesided:
        worst = max(compared, key=lambda row: row["difference"]) if compared else None
        print("check-flat-timing: FAIL views: %d rows more optimistic than flat by over %.3f ns%s, %d pins timed on "
              "one side only; %s" % (
                  optimistic, arguments.tolerance,
                  " (worst %.4f at %s/%s %s %s %s)" % (worst["difference"], worst["instance"], worst["pin"],
                                                      worst["mode"], worst["corner"], worst["kind"]) if worst else "",
                  onesided, summary))
        sys.exit(1)
    print("check-flat-timing: PASS views: no pin more optimistic than flat by over %.3f ns; %s" % (
        arguments.tolerance, summary))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print("check-flat-timing: FAIL views: the comparison stopped (%s: %s)" % (type(error).__name__, error))
        raise
