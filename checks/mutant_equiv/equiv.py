#!/usr/bin/env python3
import argparse
import concurrent.futures
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

SOURCES = ["rtl/common", "rtl/part", "rtl/top", "checks/mutant_equiv"]
RESET_MODEL = "async2sync"
SEARCH_ENGINE = "smtbmc z3"
PROOF_ENGINE = "abc scorr; pdr"


class CheckError(Exception):
    pass


def source_files(root):
    files = []
    for folder in SOURCES:
        files += sorted(str(path) for path in (root / folder).glob("*.sv"))
    return files


def make_copy(mutant, work):
    copy = work / "source"
    if copy.exists():
        shutil.rmtree(copy)
    for folder in SOURCES:
        (copy / folder).mkdir(parents=True)
        for path in Path(folder).glob("*.sv"):
            shutil.copy(path, copy / folder)
    for edit in mutant["edit"]:
        path = copy / edit["file"]
        if not path.exists():
            raise CheckError(f"{mutant['name']}: no file {edit['file']}")
        text = path.read_text()
        count = text.count(edit["find"])
        if count != 1:
            raise CheckError(f"{mutant['name']}: edit of {edit['file']} matches {count} times")
        path.write_text(text.replace(edit["find"], edit["replace"]))
    return copy


def read_design(root, level, name):
    parameters = " ".join(f"-G {value}" for value in level.get("parameters", []))
    return "\n".join([
        f"read_slang -j 1 --top {level['top']} {parameters} --ignore-assertions {' '.join(source_files(root))}",
        f"hierarchy -top {level['top']}",
        "proc",
        "flatten",
        "memory",
        "opt_clean",
        RESET_MODEL,
        f"rename {level['top']} {name}",
        f"design -stash {name}",
        "",
    ])


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def build_miter(copy, level, work):
    script = work / "miter.ys"
    script.write_text(
        read_design(Path.cwd(), level, "gold")
        + read_design(copy, level, "gate")
        + "\n".join([
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            "miter -equiv -flatten -make_outputs -make_assert gold gate miter",
            "hierarchy -top miter",
            "techmap",
            "opt -fast",
            "setundef -undriven -zero",
            "setundef -zero",
            "setundef -zero -init",
            "stat",
            "write_rtlil miter.il",
            "",
        ]))
    if run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"], work / "miter.out", cwd=work) != 0:
        raise CheckError(f"yosys failed, see {work}/miter.log")


def read_vcd(path):
    names = {}
    scope = []
    values = {}
    steps = []
    time_now = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and len(scope) == 1:
                names[words[3]] = words[4]
            elif words[0].startswith("#"):
                if time_now is not None:
                    steps.append((time_now, dict(values)))
                time_now = int(words[0][1:])
            elif words[0][0] in "bB" and len(words) == 2:
                if words[1] in names:
                    values[names[words[1]]] = words[0][1:]
            elif words[0][0] in "01xz" and words[0][1:] in names:
                values[names[words[0][1:]]] = words[0][0]
    if time_now is not None:
        steps.append((time_now, dict(values)))
    return steps


def first_difference(trace):
    # sample each cycle where the clock is high
    cycles = [values for _, values in trace if values.get("in_clk", "1") == "1"]
    for cycle, values in enumerate(cycles):
        differing = sorted(name[5:] for name in values if name.startswith("gold_")
                           and values.get("gate_" + name[5:]) is not None
                           and int(values[name], 2) != int(values["gate_" + name[5:]], 2))
        if differing:
            return cycle, len(cycles), differing
    return None, len(cycles), []


def run_sby(work, name, mode, engine, depth, timeout):
    (work / f"{name}.sby").write_text("\n".join([
        "[options]",
        f"mode {mode}",
        f"depth {depth}",
        f"timeout {timeout}",
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        "read_rtlil miter.il",
        "hierarchy -top miter",
        "",
        "[files]",
        "miter.il",
        "",
    ]))
    run(["sby", "-f", f"{name}.sby"], work / f"{name}.out", cwd=work, timeout=timeout + 120)
    status_file = work / name / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    if status not in ("PASS", "FAIL", "TIMEOUT", "UNKNOWN"):
        raise CheckError(f"sby ended with {status}, see {work}/{name}.out")
    return status


def difference(work, name):
    traces = sorted((work / name).glob("engine_*/trace*.vcd"))
    if not traces:
        raise CheckError(f"counterexample without a trace in {work}/{name}")
    cycle, length, outputs = first_difference(read_vcd(traces[0]))
    where = ", ".join(outputs[:4]) + (" ..." if len(outputs) > 4 else "")
    return f"{name} trace of {length} cycles, first difference in cycle {cycle}: {where}"


# a mutant whose difference stays in a pipeline that a valid bit gates
# needs its register correspondence proved over more than one frame
def proof_engine(frames):
    return PROOF_ENGINE if frames == 1 else PROOF_ENGINE.replace("scorr;", f"scorr -F {frames};")


# a short search for a difference, then the proof
def prove(work, depth, search, timeout, frames):
    start = time.monotonic()
    status = run_sby(work, "search", "bmc", SEARCH_ENGINE, depth, search)
    if status == "FAIL":
        return "DIFFERENT", time.monotonic() - start, difference(work, "search")
    searched = status
    status = run_sby(work, "proof", "prove", proof_engine(frames), depth, timeout)
    seconds = time.monotonic() - start
    if status == "PASS":
        return "EQUIVALENT", seconds, "pdr proof" if frames == 1 else f"pdr proof after scorr -F {frames}"
    if status == "FAIL":
        return "DIFFERENT", seconds, difference(work, "proof")
    searched = f"no difference in {depth} cycles" if searched == "PASS" else f"search {searched.lower()} after {search} s"
    return "UNDECIDED", seconds, f"{searched}, pdr {status.lower()} after {timeout} s"


def check_mutant(mutant, build, depth, search, timeout):
    rows = []
    for level in mutant["levels"]:
        work = (build / mutant["name"] / level["top"]).resolve()
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        copy = make_copy(mutant, work)
        build_miter(copy, level, work)
        verdict, seconds, detail = prove(work, depth, search, timeout, level.get("scorr_frames", 1))
        rows.append((mutant["name"], level["top"], verdict, seconds, detail))
        if verdict == "EQUIVALENT":
            break
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="checks/mutant_equiv/mutants.toml")
    parser.add_argument("--build", default="build/mutant-equiv")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--depth", type=int, default=40)
    parser.add_argument("--search", type=int, default=120)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    with open(arguments.table, "rb") as stream:
        mutants = tomllib.load(stream)["mutant"]
    if arguments.only:
        mutants = [mutant for mutant in mutants if mutant["name"] in arguments.only]
        if not mutants:
            print("mutant_equiv: no mutant selected", file=sys.stderr)
            return 1
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    print(f"mutant_equiv: asynchronous resets modelled with {RESET_MODEL}, zero start, "
          f"search {SEARCH_ENGINE} to {arguments.depth} cycles in {arguments.search} s, "
          f"proof {PROOF_ENGINE} in {arguments.timeout} s")

    failed = False
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {pool.submit(check_mutant, mutant, build, arguments.depth, arguments.search, arguments.timeout): mutant for mutant in mutants}
        for job in concurrent.futures.as_completed(jobs):
            mutant = jobs[job]
            try:
                results[mutant["name"]] = job.result()
            except (CheckError, subprocess.TimeoutExpired) as error:
                print(f"mutant_equiv: {mutant['name']} could not run: {error}", file=sys.stderr)
                failed = True

    lines = ["mutant,change,module,verdict,seconds,detail"]
    print(f"{'mutant':8} {'module':22} {'verdict':11} {'time':>6}  detail")
    for mutant in mutants:
        rows = results.get(mutant["name"], [])
        for name, module, verdict, seconds, detail in rows:
            print(f"{name:8} {module:22} {verdict:11} {seconds:5.0f}s  {detail}")
            lines.append(f'{name},"{mutant["change"]}",{module},{verdict},{seconds:.0f},"{detail}"')
        if rows and "expect" in mutant and rows[-1][2] != mutant["expect"]:
            print(f"mutant_equiv: {mutant['name']} is {rows[-1][2]}, expected {mutant['expect']}", file=sys.stderr)
            failed = True
    (build / "results.csv").write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
