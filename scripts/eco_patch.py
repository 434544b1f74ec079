#!/usr/bin/env python3
"""Writes the functional patch of an ECO as a layout script: the new
synthesized cones of the ECO points, copied into the routed level's netlist,
and the cells that then drive nothing."""

import argparse
import json
import re
import os
import subprocess
import sys
import tempfile

from eco_netlist import Design, Netlist, Simulator, fail, read_liberty, register_name, smt_cone, smt_model, smt_symbol


def register_index(design):
    index = {}
    for instance in design.netlist.instances.values():
        if design.kind(instance) == "register":
            index[register_name(instance.name)] = instance
    return index


def port_net(design, port):
    return design.netlist.resolve(port)


class Patch:
    def __init__(self, args):
        self.cells = read_liberty(args.lib)
        held = dict(item.split("=") for item in args.hold)
        held = {name: int(value) for name, value in held.items()}
        self.new = Design(Netlist(args.new, args.top), self.cells)
        self.old = Design(Netlist(args.layout, args.top), self.cells)
        self.new_sim = Simulator(self.new, args.patterns, args.seed)
        self.old_sim = Simulator(self.old, args.patterns, args.seed, held)
        self.new_registers = register_index(self.new)
        self.old_registers = register_index(self.old)
        self.prefix = args.prefix
        self.scan_master = dict(item.split("=") for item in args.scan_master)
        self.refused = set()  # new nets whose match the solver refused
        self.signatures = None
        self.held = {name: int(value) for name, value in (item.split("=") for item in args.hold)}
        self.solver = args.solver
        self.decompose_points = not args.no_decompose
        self.counterexamples = args.counterexamples
        self.patterns_added = 0
        self.reset()

    def reset(self):
        self.instances = []   # (name, master, {pin: net})
        self.nets = []        # new nets
        self.rewired = []     # (instance, pin, old net, new net)
        self.reused = []      # (new net, layout net)
        self.memo = {}
        self.counter = 0
        self.cost_memo = {}
        self.decomposed = []  # (new net, layout net, operator, term shape, term nets)

    # LAYOUT SIGNATURES
    def index_layout(self):
        """Layout nets by simulated value, for reuse of logic that the layout
        already has. Clock nets and constants are left out."""
        self.signatures = {}
        ones = self.old_sim.ones
        for net, driver in self.old.driver.items():
            if driver[0] == "const":
                continue
            if driver[0] != "port":
                instance = self.old.netlist.instances[driver[0]]
                if self.old.kind(instance) in ("clock_gate", "passive"):
                    continue
            value = self.old_sim.value(net)
            if value in (0, ones):
                continue
            current = self.signatures.get(value)
            # Prefer a net that a cell drives over an input port, so that new
            # loads sit behind the port buffers.
            if current is None or (self.old.driver[current][0] == "port" and driver[0] != "port"):
                self.signatures[value] = net

    # CONES
    def new_name(self, kind):
        self.counter += 1
        return f"{self.prefix}{kind}_{self.counter}"

    def layout_net(self, net):
        """The layout net that carries the new netlist's net, copying logic
        where the layout has none."""
        if net in self.memo:
            return self.memo[net]
        driver = self.new.driver.get(net)
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        if driver[0] == "const":
            result = self.constant(driver[1])
        elif driver[0] == "port":
            result = self.match(net) or port_net(self.old, driver[1])
        else:
            instance = self.new.netlist.instances[driver[0]]
            kind = self.new.kind(instance)
            if kind == "register":
                result = self.register_output(instance, driver[1])
            elif kind in ("macro", "clock_gate"):
                layout = self.old.netlist.instances.get(instance.name)
                if layout is None:
                    fail(f"{kind} {instance.name} is not in the layout")
                result = self.old.net_of(layout, driver[1])
            else:
                result = self.match(net) or self.copy(instance, driver[1])
        self.memo[net] = result
        return result

    def match(self, net):
        if net in self.refused:
            return None
        value = self.new_sim.value(net)
        if value in (0, self.new_sim.ones):
            return None
        layout = self.signatures.get(value)
        if layout is not None:
            self.reused.append((net, layout))
        return layout

    def constant(self, value):
        key = f"const:{value}"
        if key not in self.memo:
            name = self.new_name("tie")
            net = self.new_name("net")
            master = "sg13g2_tiehi" if value == "1" else "sg13g2_tielo"
            pin = "L_HI" if value == "1" else "L_LO"
            self.instances.append((name, master, {pin: net}))
            self.nets.append(net)
            self.memo[key] = net
        return self.memo[key]

    def copy(self, instance, output):
        cell = self.cells[instance.master]
        if len(cell.outputs) != 1:
            fail(f"cell {instance.master} of {instance.name} has several outputs")
        net = self.new_name("net")
        self.nets.append(net)
        pins = {output: net}
        self.memo[self.new.net_of(instance, output)] = net
        for pin in cell.inputs:
            source = self.new.net_of(instance, pin)
            pins[pin] = self.layout_net(source) if source is not None else None
        self.instances.append((self.new_name("cell"), instance.master, pins))
        return net

    def register_output(self, instance, pin):
        name = register_name(instance.name)
        layout = self.old_registers.get(name)
        if layout is not None:
            net = self.old.net_of(layout, pin)
            if net is None:
                fail(f"register {name} has no net on {pin} in the layout")
            return net
        return self.add_register(instance)[pin]

    def add_register(self, instance):
        name = register_name(instance.name)
        key = f"register:{name}"
        if key in self.memo:
            return self.memo[key]
        cell = self.cells[instance.master]
        outputs = {}
        pins = {}
        for pin in cell.outputs:
            if self.new.net_of(instance, pin) is not None:
                outputs[pin] = self.new_name("net")
                self.nets.append(outputs[pin])
                pins[pin] = outputs[pin]
        self.memo[key] = outputs
        master = self.scan_master.get(instance.master, instance.master)
        self.instances.append((instance.name, master, pins))
        for pin in cell.inputs:
            source = self.new.net_of(instance, pin)
            if pin == cell.clock.lstrip("!"):
                pins[pin] = self.clock_net(source)
            elif source is not None:
                pins[pin] = self.layout_net(source)
        if master != instance.master:
            pins["SCE"] = port_net(self.old, "scan_en")
            pins["SCD"] = port_net(self.old, "scan_en")
        return outputs

    def clock_net(self, net):
        """A new register's clock: the layout's net at the same clock gate
        output or clock port. The clock step moves it to a leaf later."""
        driver = self.new.driver[net]
        if driver[0] == "port":
            return port_net(self.old, driver[1])
        instance = self.new.netlist.instances[driver[0]]
        if self.new.kind(instance) != "clock_gate":
            fail(f"clock of a new register comes from {instance.name}, not a clock gate or port")
        layout = self.old.netlist.instances.get(instance.name)
        if layout is None:
            return self.add_gate(instance)[driver[1]]
        return self.old.net_of(layout, driver[1])

    def add_gate(self, instance):
        """A new clock gate, on its clock's root net until the clock step
        taps it beside its peers."""
        key = f"gate:{instance.name}"
        if key in self.memo:
            return self.memo[key]
        cell = self.cells[instance.master]
        outputs = {}
        pins = {}
        for pin in cell.outputs:
            if self.new.net_of(instance, pin) is not None:
                outputs[pin] = self.new_name("net")
                self.nets.append(outputs[pin])
                pins[pin] = outputs[pin]
        self.memo[key] = outputs
        self.instances.append((instance.name, instance.master, pins))
        for pin in cell.inputs:
            source = self.new.net_of(instance, pin)
            if source is None:
                continue
            pins[pin] = self.layout_net(source) if pin in cell.gate_pins else self.clock_net(source)
        return outputs

    # ECO POINTS
    def apply(self, point):
        kind, rest = point.split(":", 1)
        name, what = rest.rsplit("/", 1)
        if kind == "reg":
            new = self.new_registers[name]
            cell = self.cells[new.master]
            if name not in self.old_registers:
                self.add_register(new)
                return
            if what == "next":
                pins = [p for p in cell.inputs if p != cell.clock.lstrip("!") and re.search(r"\b" + p + r"\b", cell.next_state)]
            elif what == "clear":
                pins = [p for p in cell.inputs if cell.clear and re.search(r"\b" + p + r"\b", cell.clear)]
            else:
                fail(f"the ECO does not change a register's {what} ({name})")
            layout = self.old_registers[name]
            for pin in pins:
                self.patch_pin(layout, pin, self.new.net_of(new, pin))
        elif kind == "gate":
            new = self.new.netlist.instances[name]
            layout = self.old.netlist.instances.get(name)
            if layout is None:
                self.add_gate(new)
                return
            if what not in self.cells[new.master].gate_pins:
                fail(f"the ECO does not move a clock gate to another clock ({point})")
            self.patch_pin(layout, what, self.new.net_of(new, what))
        elif kind == "macro":
            new = self.new.netlist.instances[name]
            pin, bit = re.match(r"([^\[]+)(?:\[(\d+)\])?$", what).groups()
            nets = new.pins[pin]
            index = len(nets) - 1 - int(bit) if bit is not None else 0
            self.rewire(self.old.netlist.instances[name], what, self.layout_net(self.new.netlist.resolve(nets[index])))
        else:
            fail(f"the ECO does not handle the compare point {point}")

    # DECOMPOSITION
    # Where the new function only adds ones to the layout's (an address that
    # now reads a register) or only takes ones away (a new condition on an
    # enable), the pin keeps its old net behind one OR or AND gate with a
    # small term, in place of the whole new cone.
    def patch_pin(self, instance, pin, new_net):
        old_net = self.old.net_of(instance, pin)
        if old_net is not None and self.decompose_points:
            built = self.cube_patch(old_net, new_net)
            if built is None:
                built = self.decompose(old_net, new_net)
            if built is not None:
                self.rewire(instance, pin, built)
                return
        self.rewire(instance, pin, self.layout_net(new_net))

    # CUBES
    # Where a point differs from the layout only on inputs that one product
    # of ports and register states holds (a read or a write of one new
    # address, a pair outside the window), the pin keeps its old net and the
    # product selects the new value there:
    #   new only adds ones:     old | (product & new')
    #   new only removes ones:  old & ~(product & ~new')
    #   both:                   product ? new' : old
    # new' is the new cone with the product's sources set to their values in
    # it, evaluated cell by cell, which leaves little of it. The solver finds
    # the product: a source is in it when the difference is unsatisfiable with
    # the source at the other value.
    def cube_patch(self, old_net, new_net):
        lines, seen = [], set()
        smt_cone(self.new, new_net, {}, "new", lines, seen)
        smt_cone(self.old, old_net, self.held, "layout", lines, seen)
        sources = [line.split()[1] for line in lines if line.startswith("(declare-const ")]
        new, old = smt_symbol("new", new_net), smt_symbol("layout", old_net)
        answers = self.solve(lines, [f"(and {new} (not {old}))", f"(and {old} (not {new}))"])
        if answers == ["sat", "unsat"]:
            operator, difference = "or", f"(and {new} (not {old}))"
        elif answers == ["unsat", "sat"]:
            operator, difference = "and", f"(and {old} (not {new}))"
        elif answers == ["sat", "sat"]:
            operator, difference = "mux", f"(not (= {new} {old}))"
        else:
            return None
        queries = []
        for symbol in sources:
            queries += [f"(and {difference} {symbol})", f"(and {difference} (not {symbol}))"]
        answers = self.solve(lines, queries)
        cube = []
        for index, symbol in enumerate(sources):
            high, low = answers[2 * index], answers[2 * index + 1]
            if high == "unsat" and low == "unsat":
                fail(f"the difference at {new_net} is sat and unsat at once")
            if high == "unsat":
                cube.append((symbol, False))
            elif low == "unsat":
                cube.append((symbol, True))
        if not cube:
            return None
        literals, ports = [], []
        for symbol, value in cube:
            literal = self.source_net(symbol[len("|source:"):-1])
            if literal is None:
                return None
            net, inverted = literal
            literals.append((net, value != inverted))
            if symbol.startswith("|source:port:"):
                ports.append(literals[-1])
        fixed = {symbol: value for symbol, value in cube}
        # Built once on trial, and kept only if it takes fewer cells than the
        # copy of the whole cone (parts shared with earlier points are free).
        saved = (self.instances, self.nets, self.memo, self.counter, self.reused, self.cost_memo)
        self.instances, self.nets, self.memo = list(self.instances), list(self.nets), dict(self.memo)
        self.reused = list(self.reused)
        before = len(self.instances)
        self.build_cube(old_net, new_net, operator, literals, ports, fixed)
        cells = len(self.instances) - before
        self.instances, self.nets, self.memo, self.counter, self.reused, self.cost_memo = saved
        if cells >= self.cost(new_net) + 1:
            return None
        result = self.build_cube(old_net, new_net, operator, literals, ports, fixed)
        self.decomposed.append((new_net, old_net, operator, "product",
                                [f"{symbol[len('|source:'):-1]}={int(value)}" for symbol, value in cube]))
        return result

    def build_cube(self, old_net, new_net, operator, literals, ports, fixed):
        restricted = self.evaluate(new_net, fixed)
        others = sorted(item for item in literals if item not in ports)
        parts = [self.product(sorted(ports)), self.product(others)]
        select = self.product([(net, True) for net in parts if net is not None])
        result = self.new_name("net")
        self.nets.append(result)
        cell = self.new_name("cell")
        if operator == "mux":
            value = self.net_of_value(restricted)
            self.instances.append((cell, "sg13g2_mux2_1", {"A0": old_net, "A1": value, "S": select, "X": result}))
        elif operator == "or":
            term = select if restricted == ("const", 1) else self.product([(select, True), (self.net_of_value(restricted), True)])
            self.instances.append((cell, "sg13g2_or2_1", {"A": old_net, "B": term, "X": result}))
        else:
            term = select if restricted == ("const", 0) else self.product([(select, True), (self.net_of_value(restricted), False)])
            self.instances.append((cell, "sg13g2_nor2b_1", {"A": term, "B_N": old_net, "Y": result}))
        return result

    def net_of_value(self, value):
        if value[0] == "const":
            return self.constant(str(value[1]))
        return value[1]

    def evaluate(self, net, fixed):
        """The new netlist's net with the sources in fixed (SMT symbol: value)
        held: ("const", 0 or 1) or ("net", layout net). Cells whose inputs
        change are copied, or left out where the held inputs decide them."""
        return self.evaluate_affected(net, fixed)[0]

    def evaluate_affected(self, net, fixed):
        key = ("evaluate", net, tuple(sorted(fixed.items())))
        if key in self.memo:
            return self.memo[key]
        simulator = self.new_sim
        cut = simulator.cut_point(net)
        if cut is not None:
            source = {"port": lambda c: "port:" + c[1], "register": lambda c: c[1]}.get(cut[0], lambda c: None)(cut)
            symbol = smt_symbol("source", source) if source else None
            if cut[0] == "const":
                result = (("const", int(cut[1])), False)
            elif symbol in fixed:
                value = fixed[symbol]
                if cut[0] == "register" and cut[2]:
                    value = not value
                result = (("const", int(value)), True)
            else:
                result = (("net", self.layout_net(net)), False)
            self.memo[key] = result
            return result
        instance = self.new.netlist.instances[self.new.driver[net][0]]
        pin = self.new.driver[net][1]
        cell = self.cells[instance.master]
        inputs = {p: self.new.net_of(instance, p) for p in cell.inputs}
        evaluated = {p: self.evaluate_affected(n, fixed) for p, n in inputs.items() if n is not None}
        if not any(affected for _, affected in evaluated.values()):
            result = (("net", self.layout_net(net)), False)
            self.memo[key] = result
            return result
        values = {p: (evaluated[p][0] if p in evaluated else ("const", 0)) for p in inputs}
        free = sorted({v[1] for v in values.values() if v[0] == "net"})
        width = 1 << len(free)
        ones = (1 << width) - 1
        columns = {}
        for index, name in enumerate(free):
            columns[name] = sum(1 << row for row in range(width) if row >> index & 1)
        operands = {p: (columns[v[1]] if v[0] == "net" else (ones if v[1] else 0)) for p, v in values.items()}
        output = simulator.function(instance.master, pin)(operands, ones) & ones
        if output in (0, ones):
            result = ("const", int(output == ones))
        elif output in columns.values():
            result = ("net", next(name for name, column in columns.items() if column == output))
        elif (~output & ones) in columns.values():
            name = next(name for name, column in columns.items() if column == ~output & ones)
            result = ("net", self.product([(name, False)]))
        else:
            out = self.new_name("net")
            self.nets.append(out)
            pins = {pin: out}
            for p, v in values.items():
                pins[p] = v[1] if v[0] == "net" else self.constant(str(v[1]))
            self.instances.append((self.new_name("cell"), instance.master, pins))
            result = ("net", out)
        self.memo[key] = (result, True)
        return self.memo[key]

    def solve(self, lines, queries):
        text = list(lines)
        for query in queries:
            text += ["(push 1)", f"(assert {query})", "(check-sat)", "(pop 1)"]
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(text) + "\n")
            path = handle.name
        try:
            result = subprocess.run([self.solver, path], capture_output=True, text=True, timeout=600)
        finally:
            os.unlink(path)
        answers = result.stdout.split()
        if len(answers) != len(queries) or any(a not in ("sat", "unsat") for a in answers):
            fail(f"the solver gave {len(answers)} answers for {len(queries)} queries: {result.stdout[:200]} {result.stderr[:200]}")
        return answers

    def source_net(self, source):
        """The layout net of a port or a register's state, and whether it is
        inverted; None for other sources."""
        kind, name = source.split(":", 1)
        if kind == "port":
            if name in self.held:
                return None
            net = self.buffered_port(name)
            return (net, False) if net is not None else None
        if kind != "reg":
            return None
        layout = self.old_registers.get(name)
        if layout is not None:
            cell = self.cells[layout.master]
            for pin, function in sorted(cell.outputs.items(), key=lambda item: item[1] != "state"):
                net = self.old.net_of(layout, pin)
                if net is not None and function in ("state", "state_n"):
                    return net, function == "state_n"
            return None
        new = self.new_registers.get(name)
        if new is None:
            return None
        outputs = self.add_register(new)
        cell = self.cells[new.master]
        for pin in sorted(outputs, key=lambda p: cell.outputs[p] != "state"):
            if cell.outputs[pin] in ("state", "state_n"):
                return outputs[pin], cell.outputs[pin] == "state_n"
        return None

    def buffered_port(self, name):
        """The output of an input port's buffer in the layout, so that new
        loads sit behind it; None if the port has no buffer."""
        net = port_net(self.old, name)
        for instance_name, _ in sorted(self.old.loads.get(net, [])):
            instance = self.old.netlist.instances[instance_name]
            cell = self.cells[instance.master]
            if self.old.kind(instance) != "logic" or len(cell.inputs) != 1:
                continue
            for pin, function in cell.outputs.items():
                if function == cell.inputs[0] and self.old.net_of(instance, pin) is not None:
                    return self.old.net_of(instance, pin)
        return None

    def product(self, literals):
        """One net that is the AND of the literals (net, value), built from
        inverters and AND gates of up to four inputs, shared between points."""
        if not literals:
            return None
        key = ("product", frozenset(literals))
        if key in self.memo:
            return self.memo[key]
        # A product already built from some of the literals is reused.
        built = [k for k in self.memo.get(("products",), ()) if len(k[1]) >= 2 and k[1] < key[1]]
        if built:
            largest = max(built, key=lambda k: (len(k[1]), sorted(k[1])))
            rest = sorted(key[1] - largest[1])
            result = self.product([(self.memo[largest], True), (self.product(rest), True)])
            self.memo[key] = result
            self.memo[("products",)] = self.memo.get(("products",), ()) + (key,)
            return result
        nets = []
        for net, value in literals:
            if value:
                nets.append(net)
            else:
                inverse = ("inverse", net)
                if inverse not in self.memo:
                    out = self.new_name("net")
                    self.nets.append(out)
                    self.instances.append((self.new_name("cell"), "sg13g2_inv_1", {"A": net, "Y": out}))
                    self.memo[inverse] = out
                nets.append(self.memo[inverse])
        while len(nets) > 1:
            merged = []
            for start in range(0, len(nets), 4):
                group = nets[start:start + 4]
                if len(group) == 1:
                    merged.append(group[0])
                    continue
                out = self.new_name("net")
                self.nets.append(out)
                master = {2: "sg13g2_and2_1", 3: "sg13g2_and3_1", 4: "sg13g2_and4_1"}[len(group)]
                self.instances.append((self.new_name("cell"), master, dict(zip("ABCD", group), X=out)))
                merged.append(out)
            nets = merged
        self.memo[key] = nets[0]
        self.memo[("products",)] = self.memo.get(("products",), ()) + (key,)
        return nets[0]

    def cone_nets(self, root, limit=600):
        nets, queue, seen = [], [root], {root}
        while queue and len(nets) < limit:
            net = queue.pop(0)
            nets.append(net)
            driver = self.new.driver.get(net)
            if driver is None or driver[0] in ("port", "const"):
                continue
            instance = self.new.netlist.instances[driver[0]]
            if self.new.kind(instance) != "logic":
                continue
            for input_pin in self.cells[instance.master].inputs:
                source = self.new.net_of(instance, input_pin)
                if source is not None and source not in seen:
                    seen.add(source)
                    queue.append(source)
        return nets

    def cost(self, net, depth=0):
        """Cells that copying a net of the new netlist would take, roughly."""
        if net in self.cost_memo:
            return self.cost_memo[net]
        driver = self.new.driver.get(net)
        value = self.new_sim.value(net)
        if driver is None or driver[0] in ("port", "const") or depth > 30:
            result = 0
        elif self.new.kind(self.new.netlist.instances[driver[0]]) != "logic":
            result = 0
        elif net not in self.refused and value in self.signatures:
            result = 0
        else:
            instance = self.new.netlist.instances[driver[0]]
            result = 1 + sum(self.cost(self.new.net_of(instance, p), depth + 1)
                             for p in self.cells[instance.master].inputs if self.new.net_of(instance, p) is not None)
        self.cost_memo[net] = result
        return result

    # Random patterns seldom reach the few inputs where a point changes (a
    # read of one new address), and then no small term shows. Each term that
    # the solver refuses gives its counterexample as one more pattern to both
    # simulations, and the search runs again, up to --counterexamples times a
    # point.
    def decompose(self, old_net, new_net):
        for _ in range(self.counterexamples + 1):
            found = self.find_term(old_net, new_net)
            if found is None:
                return None
            operator, nets, shape = found
            model = self.prove_decomposition(old_net, new_net, operator, nets, shape)
            if model is None:
                return self.build_term(old_net, new_net, operator, nets, shape)
            self.add_pattern(model)
        return None

    def add_pattern(self, model):
        self.new_sim.add_pattern(model)
        self.old_sim.add_pattern(model)
        self.patterns_added += 1
        self.cost_memo = {}
        self.index_layout()

    def find_term(self, old_net, new_net):
        ones = self.new_sim.ones
        old = self.old_sim.value(old_net)
        new = self.new_sim.value(new_net)
        if new & ~old & ones == 0:
            operator, care = "and", old
        elif old & ~new & ones == 0:
            operator, care = "or", ~old & ones
        else:
            return None
        target = new & care
        cone = [n for n in self.cone_nets(new_net) if n != new_net]
        values = {n: self.new_sim.value(n) for n in cone}
        terms = []
        for net in cone:
            if values[net] & care == target:
                terms.append((self.cost(net), (net,), "buf"))
            if ~values[net] & care == target:
                terms.append((self.cost(net) + 1, (net,), "inv"))
        if not terms:
            cheap = sorted((n for n in cone if self.cost(n) <= 8), key=self.cost)[:400]
            for index, a in enumerate(cheap):
                for b in cheap[index + 1:]:
                    if values[a] & values[b] & care == target:
                        terms.append((self.cost(a) + self.cost(b) + 1, (a, b), "and"))
        if not terms:
            return None
        term_cost, nets, shape = min(terms, key=lambda item: (item[0], item[1]))
        if term_cost + 1 >= self.cost(new_net):
            return None
        return operator, nets, shape

    def build_term(self, old_net, new_net, operator, nets, shape):
        sources = [self.layout_net(n) for n in nets]
        if shape == "buf":
            term = sources[0]
        else:
            term = self.new_name("net")
            self.nets.append(term)
            if shape == "inv":
                self.instances.append((self.new_name("cell"), "sg13g2_inv_1", {"A": sources[0], "Y": term}))
            else:
                self.instances.append((self.new_name("cell"), "sg13g2_and2_1", {"A": sources[0], "B": sources[1], "X": term}))
        result = self.new_name("net")
        self.nets.append(result)
        master = "sg13g2_and2_1" if operator == "and" else "sg13g2_or2_1"
        self.instances.append((self.new_name("cell"), master, {"A": old_net, "B": term, "X": result}))
        self.decomposed.append((new_net, old_net, operator, shape, list(nets)))
        return result

    def prove_decomposition(self, old_net, new_net, operator, nets, shape):
        """None when the solver proves the decomposition; otherwise the
        sources' values of its counterexample."""
        lines, seen = [], set()
        smt_cone(self.new, new_net, {}, "new", lines, seen)
        smt_cone(self.old, old_net, self.held, "layout", lines, seen)
        for net in nets:
            smt_cone(self.new, net, {}, "new", lines, seen)
        symbols = [smt_symbol("new", n) for n in nets]
        term = {"buf": symbols[0], "inv": f"(not {symbols[0]})", "and": f"(and {' '.join(symbols)})"}[shape]
        lines.append(f"(assert (not (= {smt_symbol('new', new_net)} ({operator} {smt_symbol('layout', old_net)} {term}))))")
        lines.append("(check-sat)")
        lines.append("(get-model)")
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(lines) + "\n")
            path = handle.name
        try:
            result = subprocess.run([self.solver, path], capture_output=True, text=True, timeout=600)
        finally:
            os.unlink(path)
        answer = result.stdout.split()[:1]
        if answer == ["unsat"]:
            return None
        if answer != ["sat"]:
            fail(f"the solver gave no answer on a decomposition of {new_net}: {result.stdout[:200]} {result.stderr[:200]}")
        model = smt_model(result.stdout)
        if not model:
            fail(f"the solver's counterexample for {new_net} names no source")
        return model

    def rewire(self, instance, pin, net):
        old = self.old.net_of(instance, pin) if "[" not in pin else None
        self.rewired.append((instance.name, pin, old, net))

    # SWEEP
    def sweep(self):
        """Layout cells left driving nothing once the rewired pins move."""
        loads = {net: list(items) for net, items in self.old.loads.items()}
        for instance, pin, old, _ in self.rewired:
            if old is not None and old in loads:
                loads[old] = [item for item in loads[old] if item != (instance, pin)]
        for _, _, pins in self.instances:
            for pin, net in pins.items():
                if net is not None:
                    loads.setdefault(net, []).append(("new", pin))
        outputs = set(port_net(self.old, port) for port in self.old.netlist.outputs)
        removed = []
        queue = [old for _, _, old, _ in self.rewired if old is not None]
        while queue:
            net = queue.pop()
            if loads.get(net) or net in outputs:
                continue
            driver = self.old.driver.get(net)
            if driver is None or driver[0] in ("port", "const"):
                continue
            instance = self.old.netlist.instances[driver[0]]
            if self.old.kind(instance) != "logic" or instance.name in removed:
                continue
            cell = self.cells[instance.master]
            if any(loads.get(self.old.net_of(instance, p)) for p in cell.outputs if self.old.net_of(instance, p)):
                continue
            removed.append(instance.name)
            for pin in cell.inputs:
                source = self.old.net_of(instance, pin)
                if source is None:
                    continue
                loads[source] = [item for item in loads.get(source, []) if item != (instance.name, pin)]
                queue.append(source)
        return removed


# PROOF OF REUSED NETS
def prove(patch, held, path, solver):
    lines, seen = [], set()
    for new, layout in patch.reused:
        smt_cone(patch.new, new, {}, "new", lines, seen)
        smt_cone(patch.old, layout, held, "layout", lines, seen)
    for index, (new, layout) in enumerate(patch.reused):
        lines.append("(push 1)")
        lines.append(f"(assert (not (= {smt_symbol('new', new)} {smt_symbol('layout', layout)})))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    open(path, "w").write("\n".join(lines) + "\n")
    result = subprocess.run([solver, path], capture_output=True, text=True, timeout=3600)
    answers = result.stdout.split()
    if len(answers) != len(patch.reused) or any(a not in ("sat", "unsat") for a in answers):
        fail(f"the solver gave {len(answers)} answers for {len(patch.reused)} reused nets: {result.stdout[:200]} {result.stderr[:200]}")
    return [patch.reused[i] for i, a in enumerate(answers) if a == "sat"]


# LAYOUT SCRIPT
def tcl_name(name):
    return "{" + name + "}"


def write_tcl(patch, removed, path):
    lines = ["# Generated by scripts/eco_patch.py: the functional patch of the ECO."]
    lines.append("set eco_block [ord::get_db_block]")
    lines.append("set eco_db [ord::get_db]")
    lines.append("eco_index_names $eco_block")
    for net in patch.nets:
        lines.append(f"eco_net_create $eco_block {tcl_name(net)}")
    for name, master, pins in patch.instances:
        lines.append(f"eco_inst_create $eco_block {master} {tcl_name(name)}")
    for name, master, pins in patch.instances:
        for pin, net in sorted(pins.items()):
            if net is not None:
                lines.append(f"eco_connect {tcl_name(name)} {pin} {tcl_name(net)}")
    for instance, pin, old, net in patch.rewired:
        lines.append(f"eco_connect {tcl_name(instance)} {pin} {tcl_name(net)}")
    for instance in removed:
        lines.append(f"eco_inst_remove {tcl_name(instance)}")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True, help="netlist written from the routed level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the layout's netlist")
    parser.add_argument("--scan-master", action="append", default=[], help="SYNTH_MASTER=SCAN_MASTER for new registers")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--no-decompose", action="store_true", help="copy every changed point's whole cone")
    parser.add_argument("--counterexamples", type=int, default=16,
                        help="patterns that a point may add from the solver's counterexamples")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--smt", required=True)
    args = parser.parse_args()

    points = json.load(open(args.points))
    patch = Patch(args)
    patch.index_layout()
    held = {name: int(value) for name, value in (item.split("=") for item in args.hold)}

    # Nets that simulation matched but the solver refused are copied in a
    # new round, until every reused net is proved.
    for round_number in range(1, 11):
        patch.reset()
        for point in points["added"] + points["changed"]:
            if point.endswith("/clock") and point in points["changed"]:
                fail(f"the ECO does not move a register to another clock ({point})")
            patch.apply(point)
        refused = prove(patch, held, args.smt, args.solver) if patch.reused else []
        print(f"round {round_number}: {len(patch.reused)} layout nets matched, {len(refused)} refused by the solver")
        if not refused:
            break
        patch.refused.update(new for new, _ in refused)
    else:
        fail("reused nets still refused after 10 rounds")
    proved = len(patch.reused)
    removed = patch.sweep()

    added = [(name, master) for name, master, _ in patch.instances]
    registers = [name for name, master, _ in patch.instances if not name.startswith(args.prefix)]
    print(f"eco points: {len(points['added'])} added, {len(points['changed'])} changed")
    print(f"cells added: {len(added)} ({len(registers)} registers), cells removed: {len(removed)}")
    print(f"layout nets reused: {len(patch.reused)}, proved equal: {proved}")
    print(f"pins rewired: {len(patch.rewired)}, {len(patch.decomposed)} of them behind one gate on the old net")
    print(f"patterns from the solver's counterexamples: {patch.patterns_added}")
    for new_net, old_net, operator, shape, nets in patch.decomposed:
        print(f"  {old_net} {operator} {shape}({', '.join(nets)})")
    masters = {}
    for _, master in added:
        masters[master] = masters.get(master, 0) + 1
    for master, count in sorted(masters.items()):
        print(f"  {master:24s} {count}")
    write_tcl(patch, removed, args.tcl)
    json.dump({"added": added, "registers": registers, "removed": removed, "decomposed": patch.decomposed,
               "rewired": patch.rewired, "reused": patch.reused, "nets": patch.nets},
              open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
