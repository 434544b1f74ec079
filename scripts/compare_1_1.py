#!/usr/bin/env python3
import argparse
import concurrent.futures
import io
import json
import os
import re
import shutil
import subprocess
import sys
import tarfile
import time
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATION = ROOT / "tools" / "compare_sim.sh"
RELEASE_COMMIT = "d515000"
RELEASE_PATCHES = ["eco/eco1/rtl.patch", "eco/eco1/bench.patch", "eco/eco1/model.patch"]
LEVELS = [("puffin_tile", "designs/puffin_tile.json"), ("puffin_dts", "design.json")]
SIDES = ["1.1", "2.0"]


class CompareError(Exception):
    pass


def run(command, cwd=None):
    return subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)


def patched_paths(patch_file):
    paths = []
    for line in Path(patch_file).read_text().splitlines():
        match = re.match(r"\+\+\+ b/(\S+)", line)
        if match:
            paths.append(match.group(1))
    if not paths:
        raise CompareError(f"{patch_file} patches no file")
    return paths


def apply_patch(directory, patch_file):
    result = run(["patch", "-p1", "--fuzz=0", "--batch", "--forward", "--no-backup-if-mismatch", "-r", "-",
                  "-i", str(Path(patch_file).resolve())], cwd=directory)
    if result.returncode != 0:
        text = result.stdout.decode(errors="replace").strip()
        raise CompareError(f"{patch_file} does not apply with no fuzz in {directory}:\n{text}")


# RELEASE 1.1 COPY
# The RTL is the release commit's rtl/ with that commit's ECO patch. Its bench
# and model are the locked files of today, which must equal the commit's own
# with their ECO patches.
def prepare_release(out, commit, designs):
    history = out / "history"
    shutil.rmtree(out, ignore_errors=True)
    history.mkdir(parents=True)

    verify = run(["git", "-C", str(ROOT), "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"])
    if verify.returncode != 0:
        raise CompareError(f"release 1.1's commit {commit} is not in the repository")
    archive = run(["git", "-C", str(ROOT), "archive", "--format=tar", commit,
                   "rtl", "tb", "model", "eco/eco1", "design.json", "designs"])
    if archive.returncode != 0:
        text = archive.stdout.decode(errors="replace").strip()
        raise CompareError(f"cannot take release 1.1's files from {commit}: {text}")
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(history, filter="data")

    for patch in RELEASE_PATCHES:
        apply_patch(history, history / patch)

    tile_files = set(json.loads((history / "designs/puffin_tile.json").read_text())["files"])
    touched = tile_files & set(patched_paths(history / RELEASE_PATCHES[0]))
    if touched:
        raise CompareError(f"release 1.1's RTL patch changes tile files: {', '.join(sorted(touched))}")

    locked = set()
    for _, design in designs:
        locked.update(design["bench"]["files"])
        locked.add(design["model"])
    for name in sorted(locked):
        release_file = history / name
        if not release_file.is_file() or release_file.read_bytes() != (ROOT / name).read_bytes():
            raise CompareError(f"{name} of {commit} with its ECO patch differs from the locked {name}")

    shutil.copytree(history / "rtl", out / "rtl")
    shutil.copytree(history / "designs", out / "designs")
    shutil.copy2(history / "design.json", out / "design.json")
    shutil.copytree(ROOT / "tb", out / "tb")
    shutil.copytree(ROOT / "model", out / "model")


# RELEASE 2.0 COPY
def prepare_current(out, case):
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    for folder in ["rtl", "tb", "model", "designs"]:
        shutil.copytree(ROOT / folder, out / folder)
    shutil.copy2(ROOT / "design.json", out / "design.json")
    if case:
        outside = [path for path in patched_paths(case) if not path.startswith("rtl/")]
        if outside:
            raise CompareError(f"{case} patches files outside rtl/: {', '.join(outside)}")
        apply_patch(out, case)


# PORT LISTS
# The trace module of each level must declare every port of the design under
# test with the same range text, in both copies, so that no port goes
# unrecorded.
def module_ports(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+" + module + r"\b", text)
    if not match:
        return None
    position = match.end()

    def balanced(start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    return index
        raise CompareError(f"cannot read the ports of {module} in {path}")

    rest = text[position:].lstrip()
    position = len(text) - len(rest)
    if rest.startswith("#"):
        position = balanced(text.index("(", position)) + 1
    start = text.index("(", position)
    header = text[start + 1:balanced(start)]
    ports = []
    for item in header.split(","):
        words = re.match(r"\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*((?:\[[^\]]*\]\s*)*)(\w+)\s*$", item)
        if not words:
            raise CompareError(f"cannot read the port '{item.strip()}' of {module} in {path}")
        ports.append((words.group(3), re.sub(r"\s+", "", words.group(2))))
    return ports


def check_ports(copy, level, design):
    dut = None
    for name in design["files"]:
        dut = module_ports(copy / name, level)
        if dut is not None:
            break
    if not dut:
        raise CompareError(f"no module {level} in the files of {copy}")
    trace = module_ports(copy / "tb" / f"{level}_port_trace.sv", f"{level}_port_trace")
    if trace != dut:
        missing = sorted(set(dut) - set(trace or []))
        extra = sorted(set(trace or []) - set(dut))
        raise CompareError(f"the trace of {level} does not match its ports in {copy}: "
                           f"missing {missing}, extra {extra}")
    return [name for name, _ in dut]


# TRACES
class Trace:
    def __init__(self, path, ports):
        self.path = path
        self.ports = ports
        self.end_time = None
        self.last_time = None
        self.samples = 0

    def __iter__(self):
        if not self.path.is_file():
            return
        with open(self.path) as lines:
            header = lines.readline().split()
            if not header:
                return
            if header != ["ports"] + self.ports:
                raise CompareError(f"{self.path}: the port line does not list the ports of the design")
            group = []
            for number, line in enumerate(lines, start=2):
                fields = line.split()
                if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit():
                    self.end_time = int(fields[1])
                    yield from sorted(group)
                    if lines.readline():
                        raise CompareError(f"{self.path}:{number + 1}: lines after the end of the run")
                    return
                if len(fields) != len(self.ports) + 2 or not fields[0].isdigit():
                    raise CompareError(f"{self.path}:{number}: unparsed line")
                sample = (int(fields[0]), fields[1], fields[2:])
                # Edges of both clocks at one time are put in a fixed order.
                if group and group[0][0] != sample[0]:
                    yield from sorted(group)
                    group = []
                group.append(sample)
                self.last_time = sample[0]
                self.samples += 1
            yield from sorted(group)


def show_value(value):
    return "0b" + value[1:] if value.startswith("b") else "0x" + value


def nanoseconds(time_ps):
    return f"{time_ps / 1000:.3f} ns"


def first_difference(old_samples, new_samples, ports):
    cycles = Counter()
    while True:
        old = next(old_samples, None)
        new = next(new_samples, None)
        if old is None and new is None:
            return None, None, cycles
        if old is None or new is None:
            going = new if old is None else old
            side = SIDES[0] if old is None else SIDES[1]
            return (f"first difference at time {nanoseconds(going[0])} ({going[1]} cycle {cycles[going[1]] + 1}): "
                    f"the {side} run has no more edges"), side, cycles
        if old[:2] != new[:2]:
            return (f"first difference at time {nanoseconds(min(old[0], new[0]))}: 1.1 has a {old[1]} edge "
                    f"at {nanoseconds(old[0])}, 2.0 a {new[1]} edge at {nanoseconds(new[0])}"), None, cycles
        cycles[old[1]] += 1
        if old[2] != new[2]:
            differing = [index for index, (a, b) in enumerate(zip(old[2], new[2])) if a != b]
            index = differing[0]
            message = (f"first difference at time {nanoseconds(old[0])} ({old[1]} cycle {cycles[old[1]]}) "
                       f"port {ports[index]}: 1.1={show_value(old[2][index])} 2.0={show_value(new[2][index])}")
            if len(differing) > 1:
                message += f" (also {', '.join(ports[other] for other in differing[1:])})"
            return message, None, cycles


# Both traces are read to their ends after a difference too, so that a run
# that stopped early is reported as well. A trace that stops without the end
# of its run is a broken run, not a difference.
def compare_traces(first, second):
    problems = []
    old_samples = iter(first)
    new_samples = iter(second)
    try:
        difference, ended, cycles = first_difference(old_samples, new_samples, first.ports)
    except CompareError as error:
        difference, ended, cycles = None, None, Counter()
        problems.append(str(error))
    for samples in (old_samples, new_samples):
        try:
            for _ in samples:
                pass
        except CompareError as error:
            problems.append(str(error))
    for side, trace in zip(SIDES, (first, second)):
        if trace.samples == 0:
            problems.append(f"the {side} trace is empty or missing")
        elif trace.end_time is None:
            problems.append(f"the {side} trace stops at {nanoseconds(trace.last_time)} before the end of the run")
        if side == ended and trace.end_time is None:
            difference = None
    return difference, cycles, problems


# RUNS
def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")


def simulate(job):
    side, copy, level, plusargs, period, out, timeout = job
    seed = re.search(r"\+seed=(\d+)", plusargs)
    command = [str(SIMULATION), "--level", level, "--copy", str(copy), "--out", str(out),
               "--seed", seed.group(1) if seed else "1", "--timeout", str(timeout)]
    command += plusargs.split() + [f"+period_ns={period}"]
    start = time.monotonic()
    result = run(command)
    lines = result.stdout.decode(errors="replace").strip().splitlines()
    return result.returncode, lines[-1] if lines else "no output", time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description="Compare every port in every cycle of the locked bench runs "
                                                 "on release 1.1's RTL and on the current RTL.")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("NUM_CORES", "4")))
    parser.add_argument("--case", type=Path, help="patch on rtl/ applied to the current RTL copy")
    parser.add_argument("--release-commit", default=RELEASE_COMMIT)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "compare")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a simulation")
    args = parser.parse_args()
    start = time.monotonic()

    designs = [(level, json.loads((ROOT / path).read_text())) for level, path in LEVELS]
    copies = {SIDES[0]: args.out / "r1_1", SIDES[1]: args.out / "r2_0"}
    if args.case:
        args.case = args.case.resolve()
        copies[SIDES[1]] = args.out / f"r2_0_{args.case.stem}"
    try:
        prepare_release(copies[SIDES[0]], args.release_commit, designs)
        prepare_current(copies[SIDES[1]], args.case)
        ports = {}
        for level, path in LEVELS:
            for side in SIDES:
                design = json.loads((copies[side] / path).read_text())
                names = check_ports(copies[side], level, design)
                if ports.setdefault(level, names) != names:
                    raise CompareError(f"the ports of {level} differ between release 1.1 and the current RTL")
    except (CompareError, OSError) as error:
        print(f"compare: FAIL, {error}")
        return 1
    print(f"compare: release 1.1 is {args.release_commit} with its ECO patch in {copies[SIDES[0]]}")
    print(f"compare: the current RTL{' with ' + str(args.case) if args.case else ''} is in {copies[SIDES[1]]}")

    # SIMULATIONS
    runs = []
    jobs = []
    for level, design in designs:
        period = design["clocks"][0]["period_ns"]
        for plusargs in design["bench"]["plusargs"]:
            runs.append((level, plusargs))
            for side in SIDES:
                out = copies[side] / "runs" / f"{level}_{run_name(plusargs)}"
                jobs.append((side, copies[side], level, plusargs, period, out, args.timeout))
    if not runs:
        print("compare: FAIL, the design files list no bench run")
        return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = dict(zip([(job[0], job[2], job[3]) for job in jobs], pool.map(simulate, jobs)))
    simulation_seconds = sum(result[2] for result in results.values())

    # COMPARISON
    failed = 0
    for level, plusargs in runs:
        label = f"{level} {plusargs}"
        problems = []
        traces = {}
        for side in SIDES:
            status, line, _ = results[(side, level, plusargs)]
            if status != 0:
                problems.append(f"the {side} run did not pass ({line})")
            traces[side] = Trace(copies[side] / "runs" / f"{level}_{run_name(plusargs)}" / "trace.txt", ports[level])
        difference, cycles, trace_problems = compare_traces(traces[SIDES[0]], traces[SIDES[1]])
        problems += trace_problems
        if difference:
            failed += 1
            print(f"compare: FAIL {label}: {difference}")
            for problem in problems:
                print(f"compare:   {problem}")
        elif problems:
            failed += 1
            print(f"compare: FAIL {label}: {problems[0]}")
            for problem in problems[1:]:
                print(f"compare:   {problem}")
        else:
            counted = " and ".join(f"{count} {clock}" for clock, count in sorted(cycles.items()))
            print(f"compare: PASS {label}: {counted} cycles, {len(ports[level])} ports")

    seconds = time.monotonic() - start
    if failed:
        print(f"compare: FAIL, {failed} of {len(runs)} runs differ or did not finish "
              f"({seconds:.0f} s, {simulation_seconds:.0f} s of simulation)")
        return 1
    print(f"compare: PASS, {len(runs)} runs equal at every port in every cycle "
          f"({seconds:.0f} s, {simulation_seconds:.0f} s of simulation)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
