#!/usr/bin/env python3
"""ECO points: the compare points whose function differs between two
synthesized netlists of one level, or that only one of them has."""

import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

from eco_netlist import Design, Netlist, Simulator, fail, read_liberty, register_name, smt_cone, smt_function, smt_symbol


def clock_source(design, instance, pin):
    """The clock gate or port behind a clock pin, through buffers and
    inverters."""
    net = design.net_of(instance, pin)
    inverted = False
    for _ in range(200):
        driver = design.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        if driver[0] in ("port", "const"):
            return f"{driver[0]}:{driver[1]}" + ("/inverted" if inverted else "")
        source = design.netlist.instances[driver[0]]
        kind = design.kind(source)
        if kind != "logic":
            name = register_name(source.name) if kind == "register" else source.name
            return f"{kind}:{name}/{driver[1]}" + ("/inverted" if inverted else "")
        cell = design.cells[source.master]
        if len(cell.inputs) != 1:
            return f"logic:{source.name}"
        inverted ^= cell.outputs[driver[1]].startswith("!")
        net = design.net_of(source, cell.inputs[0])
    fail(f"clock path of {instance.name} too long")


def compare_points(design, simulator):
    """Every compare point of a netlist with its value: a hash of its
    simulated function, or the name of its clock source."""
    points = {}
    for instance in design.netlist.instances.values():
        kind = design.kind(instance)
        cell = design.cells[instance.master]
        if kind == "register":
            name = "reg:" + register_name(instance.name)
            points[name + "/next"] = simulator.state_function(instance, cell.next_state)
            for control, expression in (("clear", cell.clear), ("preset", cell.preset)):
                points[f"{name}/{control}"] = simulator.state_function(instance, expression) if expression else 0
            clock = cell.clock.lstrip("!")
            points[name + "/clock"] = clock_source(design, instance, clock) + ("/falling" if cell.clock.startswith("!") else "")
        elif kind == "clock_gate":
            for pin in cell.gate_pins:
                points[f"gate:{instance.name}/{pin}"] = simulator.pin_value(instance, pin)
            clock_pin = [p for p in cell.inputs if p not in cell.gate_pins]
            for pin in clock_pin:
                points[f"gate:{instance.name}/{pin}"] = clock_source(design, instance, pin)
        elif kind == "macro":
            for pin, nets in instance.pins.items():
                if cell.directions.get(pin) != "input":
                    continue
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    points[f"macro:{instance.name}/{bit}"] = simulator.value(design.netlist.resolve(net))
    for port in design.netlist.outputs:
        points["out:" + port] = simulator.value(design.netlist.resolve(port))
    return points


# STRUCTURE
class Shapes:
    """A hash of each net's cone down to the cut points, by cell function
    and source name, with buffers looked through, so that two netlists that
    build a cone alike hash it alike whatever their names and sizes."""

    def __init__(self, design, held):
        self.design = design
        self.simulator = Simulator(design, 1, 0, held)
        self.held = held
        self.memo = {}

    def net(self, root):
        stack = [root]
        memo = self.memo
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            cut = self.simulator.cut_point(net)
            if cut is not None:
                if cut[0] == "port" and cut[1] in self.held:
                    memo[net] = f"const:{self.held[cut[1]]}"
                elif cut[0] == "register":
                    memo[net] = f"{cut[1]}{'/inverted' if cut[2] else ''}"
                else:
                    memo[net] = ":".join(str(part) for part in cut)
                stack.pop()
                continue
            name, pin = self.design.driver[net]
            instance = self.design.netlist.instances[name]
            cell = self.design.cells[instance.master]
            inputs = [self.design.net_of(instance, p) for p in cell.inputs]
            missing = [n for n in inputs if n is not None and n not in memo]
            if missing:
                stack.extend(missing)
                continue
            function = cell.outputs[pin]
            children = [memo[n] if n is not None else "open" for n in inputs]
            if function == "A" and len(inputs) == 1:
                memo[net] = children[0]
            else:
                text = function + "(" + ",".join(f"{p}={c}" for p, c in zip(cell.inputs, children)) + ")"
                memo[net] = hashlib.sha256(text.encode()).hexdigest()
            stack.pop()
        return memo[root]

    def point(self, instance, what):
        cell = self.design.cells[instance.master]
        if what == "next":
            # A scan flop whose enable is held off samples D.
            if "SCE" in cell.inputs and self.net(self.design.net_of(instance, "SCE")) == "const:0":
                return self.net(self.design.net_of(instance, "D"))
            if cell.next_state.strip("() ") == "D":
                return self.net(self.design.net_of(instance, "D"))
        return None


def structural_points(design, wanted, held):
    shapes = Shapes(design, held)
    found = {}
    for instance in design.netlist.instances.values():
        kind = design.kind(instance)
        cell = design.cells[instance.master]
        if kind == "register":
            key = "reg:" + register_name(instance.name) + "/next"
            if key in wanted:
                found[key] = shapes.point(instance, "next")
        elif kind == "clock_gate":
            for pin in cell.gate_pins:
                key = f"gate:{instance.name}/{pin}"
                if key in wanted and design.net_of(instance, pin) is not None:
                    found[key] = shapes.net(design.net_of(instance, pin))
        elif kind == "macro":
            for pin, nets in instance.pins.items():
                if cell.directions.get(pin) != "input":
                    continue
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    key = f"macro:{instance.name}/{bit}"
                    if key in wanted:
                        found[key] = shapes.net(design.netlist.resolve(net))
    for port in design.netlist.outputs:
        key = "out:" + port
        if key in wanted:
            found[key] = shapes.net(design.netlist.resolve(port))
    return found


# PROOF
def point_expressions(design, wanted, held, tag, lines, seen):
    """SMT expressions of the wanted compare points of one netlist, with the
    definitions of their cones added to lines."""
    def net_symbol(net):
        smt_cone(design, net, held, tag, lines, seen)
        return smt_symbol(tag, net)

    expressions = {}
    for instance in design.netlist.instances.values():
        kind = design.kind(instance)
        cell = design.cells[instance.master]
        if kind == "register":
            name = "reg:" + register_name(instance.name)
            for what, expression in (("next", cell.next_state), ("clear", cell.clear), ("preset", cell.preset)):
                key = f"{name}/{what}"
                if key not in wanted:
                    continue
                if expression is None:
                    expressions[key] = "false"
                    continue
                used = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))
                operands = {}
                for pin in cell.inputs:
                    net = design.net_of(instance, pin)
                    operands[pin] = net_symbol(net) if net is not None and pin in used else "false"
                expressions[key] = smt_function(expression, operands)
        elif kind == "clock_gate":
            for pin in cell.gate_pins:
                key = f"gate:{instance.name}/{pin}"
                if key in wanted:
                    net = design.net_of(instance, pin)
                    expressions[key] = net_symbol(net) if net is not None else "false"
        elif kind == "macro":
            for pin, nets in instance.pins.items():
                if cell.directions.get(pin) != "input":
                    continue
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    key = f"macro:{instance.name}/{bit}"
                    if key in wanted:
                        expressions[key] = net_symbol(design.netlist.resolve(net))
    for port in design.netlist.outputs:
        key = "out:" + port
        if key in wanted:
            expressions[key] = net_symbol(design.netlist.resolve(port))
    return expressions


def prove_batch(designs, points, held, solver, timeout_ms):
    lines, seen = [f"(set-option :timeout {timeout_ms})"], set()
    wanted = set(points)
    old = point_expressions(designs["old"], wanted, held, "old", lines, seen)
    new = point_expressions(designs["new"], wanted, held, "new", lines, seen)
    for point in points:
        lines.append("(push 1)")
        lines.append(f"(assert (not (= {old[point]} {new[point]})))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    try:
        result = subprocess.run([solver, path], capture_output=True, text=True)
    finally:
        os.unlink(path)
    answers = result.stdout.split()
    if len(answers) != len(points) or any(a not in ("sat", "unsat", "unknown") for a in answers):
        fail(f"the solver gave {len(answers)} answers for {len(points)} points: {result.stdout[:200]} {result.stderr[:200]}")
    return dict(zip(points, answers))


def prove(designs, points, held, solver, jobs, timeout_ms):
    """Each compare point that simulation found equal, proved by the solver
    from the cut points. A point that the solver refuses or cannot decide is
    an ECO point."""
    batches = [points[index::jobs * 4] for index in range(jobs * 4)]
    answers = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        for result in pool.map(prove_batch, [designs] * len(batches), batches, [held] * len(batches),
                               [solver] * len(batches), [timeout_ms] * len(batches)):
            answers.update(result)
    return answers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists (scan_en)")
    parser.add_argument("--skip-output", action="append", default=[], help="output ports left out (scan_out*)")
    parser.add_argument("--json", required=True)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout-ms", type=int, default=20000)
    parser.add_argument("--no-proof", action="store_true", help="simulation only (a quick look, never for an ECO)")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    designs, points = {}, {}
    for side, path in (("old", args.old), ("new", args.new)):
        designs[side] = Design(Netlist(path, args.top), cells)
        held = {n: int(v) for n, v in (h.split("=") for h in args.hold)}
        simulator = Simulator(designs[side], args.patterns, args.seed, held)
        points[side] = {name: value for name, value in compare_points(designs[side], simulator).items()
                        if not any(fnmatch.fnmatchcase(name, "out:" + skip) for skip in args.skip_output)}
        print(f"{side}: {path}, {len(designs[side].netlist.instances)} instances, {len(points[side])} compare points")

    old, new = points["old"], points["new"]
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    changed = sorted(p for p in set(new) & set(old) if new[p] != old[p])
    # Random patterns miss a change that needs a rare input, such as one
    # address of a register file, so every point they pass goes to the solver.
    undecided = []
    proof = "not run (--no-proof)"
    if not args.no_proof:
        held = {n: int(v) for n, v in (h.split("=") for h in args.hold)}
        logic = sorted(p for p in set(new) & set(old) if new[p] == old[p] and not p.endswith("/clock")
                       and not p.endswith("/CLK"))

        # A cone built alike in both netlists is equal without the solver.
        wanted = set(logic)
        shapes = {side: structural_points(designs[side], wanted, held) for side in ("old", "new")}
        alike = [p for p in logic if shapes["old"].get(p) is not None and shapes["old"][p] == shapes["new"].get(p)]
        rest = sorted(set(logic) - set(alike))
        answers = prove(designs, rest, held, args.solver, args.jobs, args.timeout_ms) if rest else {}
        refused = sorted(p for p, a in answers.items() if a == "sat")
        undecided = sorted(p for p, a in answers.items() if a == "unknown")
        proof = f"{len(logic)} points equal in simulation: {len(alike)} built alike, " \
                f"{len(rest) - len(refused) - len(undecided)} proved by the solver, " \
                f"{len(refused)} refused, {len(undecided)} undecided"
        changed = sorted(set(changed) | set(refused))
    print(f"proof: {proof}")
    equal = len(set(new) & set(old)) - len(changed) - len(undecided)
    # An undecided point stays as the old netlist has it. The ECO copies
    # only what differs, and the equivalence of the final netlist with the
    # new RTL has to prove the undecided points.
    for title, names in (("added", added), ("removed", removed), ("changed", changed), ("undecided", undecided)):
        print(f"{title}: {len(names)}")
        for name in names:
            print(f"  {name}")
    print(f"equal: {equal} compare points")
    json.dump({"old": args.old, "new": args.new, "patterns": args.patterns, "seed": args.seed,
               "proof": proof, "undecided": undecided,
               "added": added, "removed": removed, "changed": changed, "equal": equal},
              open(args.json, "w"), indent=1)
    if removed:
        print("eco_points: compare points removed by the change, which the ECO does not handle")
        sys.exit(1)


if __name__ == "__main__":
    main()
