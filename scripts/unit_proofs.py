#!/usr/bin/env python3
import argparse
import concurrent.futures
import io
import re
import shutil
import subprocess
import sys
import tarfile
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RELEASE_COMMIT = "d515000"
RELEASE_PATCH = "eco/eco1/rtl.patch"

# Exit codes of the equivalence script and of the unit run.
PROVED, NOT_EQUAL, UNDECIDED, NOT_RUN = 0, 1, 2, 3
RUN_PASSED, RUN_FAILED = 0, 1


class UnitError(Exception):
    pass


@dataclass
class Unit:
    name: str
    module: str
    multiplier: bool
    ticks: int
    reset: str
    tie: str
    proved_modules: list
    parameters: dict
    proof: int = NOT_RUN
    proof_seconds: int = 0
    run: int = None
    run_seconds: int = 0
    notes: list = field(default_factory=list)
    failed: bool = False


def read_list(path):
    units = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) < 6:
            raise UnitError(f"{path}:{number}: too few fields")
        name, module, multiplier, ticks, tie, proved = words[:6]
        reset = ""
        if ticks.startswith("reset="):
            reset = ticks[len("reset="):]
            ticks = "0"
            if not re.fullmatch(r"\w+", reset):
                raise UnitError(f"{path}:{number}: the reset is reset=PIN")
        if multiplier not in ("yes", "no") or not ticks.isdigit() or (int(ticks) < 1 and not reset):
            raise UnitError(f"{path}:{number}: the multiplier field is yes or no, and ticks a number from 1 "
                            f"or reset=PIN")
        if tie != "-" and not re.fullmatch(r"\w+=\w+", tie):
            raise UnitError(f"{path}:{number}: the tie is PIN=PIN or -")
        parameters = {}
        for item in words[6:]:
            match = re.fullmatch(r"(\w+)=(\d+)", item)
            if not match:
                raise UnitError(f"{path}:{number}: unread parameter {item}")
            parameters[match.group(1)] = int(match.group(2))
        if any(unit.name == name for unit in units):
            raise UnitError(f"{path}:{number}: the name {name} is taken")
        units.append(Unit(name, module, multiplier == "yes", int(ticks), reset, "" if tie == "-" else tie,
                          [] if proved == "-" else proved.split(","), parameters))
    if not units:
        raise UnitError(f"{path} lists no unit")
    return units


def run(command, cwd=None):
    try:
        return subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    except OSError as error:
        return subprocess.CompletedProcess(command, 127, f"{command[0]}: {error}\n".encode())


def apply_patch(directory, patch_file):
    result = run(["patch", "-p1", "--fuzz=0", "--batch", "--forward", "--no-backup-if-mismatch", "-r", "-",
                  "-i", str(Path(patch_file).resolve())], cwd=directory)
    if result.returncode != 0:
        text = result.stdout.decode(errors="replace").strip()
        raise UnitError(f"{patch_file} does not apply with no fuzz in {directory}:\n{text}")


# RELEASE 1.1 RTL
# The release commit's rtl/ with that commit's ECO patch. A unit that the
# patch does not touch is the commit's own file.
def prepare_release(out):
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    archive = run(["git", "-C", str(ROOT), "archive", "--format=tar", RELEASE_COMMIT, "rtl", RELEASE_PATCH])
    if archive.returncode != 0:
        raise UnitError(f"no rtl/ or {RELEASE_PATCH} at {RELEASE_COMMIT}: {archive.stdout.decode(errors='replace')}")
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(out, filter="data")
    apply_patch(out, out / RELEASE_PATCH)
    return out / "rtl"


def prepare_case(out, rtl, patch_file):
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    shutil.copytree(rtl, out / "rtl")
    apply_patch(out, patch_file)
    return out / "rtl"


def parameter_options(unit):
    options = []
    for name, value in unit.parameters.items():
        options += ["--parameter", f"{name}={value}"]
    return options


def log_tail(text, count=6):
    return [line for line in text.splitlines() if line.strip()][-count:]


def prove(unit, arguments, release_rtl, rtl, out):
    # A unit with a reset is compared after it, the others once their
    # pipelines have flushed.
    flush = ["--reset", unit.reset] if unit.reset else ["--settle", str(unit.ticks)]
    command = [arguments.equiv_cmd, "--name", unit.name, "--top", unit.module, "--release-rtl", str(release_rtl),
               "--rtl", str(rtl), "--out", str(out / unit.name), *flush,
               "--threads", str(arguments.threads), "--wall", str(arguments.wall)] + parameter_options(unit)
    if unit.tie:
        command += ["--tie", unit.tie]
    for module in unit.proved_modules:
        command += ["--proved", module]
    start = time.time()
    result = run(command)
    unit.proof_seconds = round(time.time() - start)
    text = result.stdout.decode(errors="replace")
    (out / f"{unit.name}.log").write_text(text)
    unit.proof = result.returncode if result.returncode in (PROVED, NOT_EQUAL, UNDECIDED) else NOT_RUN
    return text


def unit_run(unit, arguments, rtl, out):
    command = [arguments.run_cmd, "--name", unit.name, "--rtl", str(rtl), "--out", str(out / f"{unit.name}_run"),
               "--seed", str(arguments.seed)] + parameter_options(unit)
    start = time.time()
    result = run(command)
    unit.run_seconds = round(time.time() - start)
    text = result.stdout.decode(errors="replace")
    (out / f"{unit.name}_run.log").write_text(text)
    unit.run = result.returncode if result.returncode in (RUN_PASSED, RUN_FAILED) else NOT_RUN
    return text


def in_lanes(work, units, lanes):
    with concurrent.futures.ThreadPoolExecutor(max_workers=lanes) as pool:
        futures = [pool.submit(work, unit) for unit in units]
        for future in concurrent.futures.as_completed(futures):
            for line in log_tail(future.result(), 8):
                print(f"  {line}", flush=True)


def passed(unit):
    return unit.proof == PROVED or (unit.proof == UNDECIDED and unit.multiplier and unit.run == RUN_PASSED)


# MODULES PROVED ON THEIR OWN
# A unit that names such a module was compared with its release 1.1
# instances replaced by the current text, so each instance must be a unit of
# the list that passed, with the same parameters and with the tie that its
# proof assumed among the pins that share a net.
def check_instances(unit, units, out):
    listing = out / unit.name / "instances.txt"
    if not listing.is_file():
        unit.notes.append("no list of instances")
        return False
    good = True
    used = {}
    for line in listing.read_text().splitlines():
        words = line.split()
        if len(words) < 3 or not words[-1].startswith("ties="):
            unit.notes.append(f"unread instance line: {line}")
            return False
        instance, module = words[0], words[1]
        parameters = dict((item.split("=")[0], int(item.split("=")[1])) for item in words[2:-1])
        ties = [set(group.split("+")) for group in words[-1][len("ties="):].split(",") if group != "-"]
        matches = [other for other in units if other.module == module and other.parameters == parameters]
        if not matches:
            unit.notes.append(f"{instance} has no unit in the list ({module} "
                              + " ".join(f"{name}={value}" for name, value in parameters.items()) + ")")
            good = False
            continue
        other = next((candidate for candidate in matches if passed(candidate)), matches[0])
        if other.tie and not any(set(other.tie.split("=")) <= group for group in ties):
            unit.notes.append(f"{instance} does not tie {other.tie}, which {other.name} assumes")
            good = False
            continue
        if not passed(other):
            unit.notes.append(f"{instance} rests on {other.name}, which did not pass")
            good = False
            continue
        used.setdefault(other.name, []).append(instance)
    if good:
        for name, instances in used.items():
            other = next(candidate for candidate in units if candidate.name == name)
            how = "proved" if other.proof == PROVED else "unit run"
            unit.notes.append(f"{name} ({how}): " + ", ".join(instances))
    return good


def proof_line(unit):
    if unit.proof == PROVED:
        text = f"proved ({unit.proof_seconds} s)"
    elif unit.proof == NOT_EQUAL:
        text = f"not equal (FAIL, {unit.proof_seconds} s)"
    elif unit.proof == UNDECIDED and not unit.multiplier:
        text = f"undecided (FAIL, {unit.proof_seconds} s), no unit run for a unit that is no multiplier"
    elif unit.proof == UNDECIDED:
        result = {RUN_PASSED: f"passed ({unit.run_seconds} s)", RUN_FAILED: f"failed (FAIL, {unit.run_seconds} s)",
                  NOT_RUN: "could not run (FAIL)", None: "not run (FAIL)"}[unit.run]
        text = f"undecided ({unit.proof_seconds} s) -> unit run {result}"
    else:
        text = f"could not run (FAIL, {unit.proof_seconds} s)"
    if unit.proof == PROVED and unit.failed:
        text = (f"not proved (FAIL, {unit.proof_seconds} s), its job passed but not every instance of "
                + ", ".join(unit.proved_modules) + " rests on a unit that passed")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default=str(ROOT / "scripts" / "unit_proofs.txt"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--case", help="a patch applied to a copy of the RTL")
    parser.add_argument("--out", default=str(ROOT / "build" / "units" / "proofs"))
    parser.add_argument("--equiv-cmd", required=True)
    parser.add_argument("--run-cmd", required=True)
    parser.add_argument("--runs", action="store_true", help="unit runs of every multiplier, no proofs")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--wall", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    try:
        units = read_list(arguments.list)
        out.mkdir(parents=True, exist_ok=True)
        rtl = Path(arguments.rtl).resolve()
        if arguments.case:
            rtl = prepare_case(out / "case", rtl, arguments.case)
            print(f"units: current RTL from {rtl} with {arguments.case}")
        release_rtl = None if arguments.runs else prepare_release(out / "release")
    except UnitError as error:
        print(f"unit proofs: FAIL, {error}")
        return 1

    # UNIT RUNS ALONE
    if arguments.runs:
        multipliers = [unit for unit in units if unit.multiplier]
        if not multipliers:
            print("unit runs: FAIL, the list has no multiplier")
            return 1
        in_lanes(lambda unit: unit_run(unit, arguments, rtl, out), multipliers, arguments.lanes)
        print()
        for unit in multipliers:
            result = {RUN_PASSED: "passed (", RUN_FAILED: "failed (FAIL, ", NOT_RUN: "no verdict (FAIL, "}[unit.run]
            print(f"{unit.name:<14} unit run {result}{unit.run_seconds} s)")
        count = sum(unit.run == RUN_PASSED for unit in multipliers)
        print(f"unit runs: {count} passed, {len(multipliers) - count} failed")
        return 0 if count == len(multipliers) else 1

    # PROOFS
    in_lanes(lambda unit: prove(unit, arguments, release_rtl, rtl, out), units, arguments.lanes)

    # A multiplier that the checker left open gets the unit run.
    undecided = [unit for unit in units if unit.multiplier and unit.proof == UNDECIDED]
    if undecided:
        in_lanes(lambda unit: unit_run(unit, arguments, rtl, out), undecided, arguments.lanes)

    for unit in units:
        if unit.proved_modules and unit.proof in (PROVED, UNDECIDED):
            unit.failed = not check_instances(unit, units, out)
    print()
    for unit in units:
        print(f"{unit.name:<14} {proof_line(unit)}")
        for note in unit.notes:
            print(f"{'':<16}{note}")
    count = sum(passed(unit) and not unit.failed for unit in units)
    print(f"unit proofs: {count} passed, {len(units) - count} failed")
    return 0 if count == len(units) else 1


if __name__ == "__main__":
    sys.exit(main())
