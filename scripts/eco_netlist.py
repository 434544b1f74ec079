"""Gate-level netlists of the kit's cells, read for the ECO: structure, cell
functions from Liberty, and simulation of many random patterns at once."""

import random
import re
import sys

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"eco: FAIL, {message}")
    sys.exit(1)


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}     # pin: function or None
        self.next_state = None
        self.clear = None
        self.preset = None
        self.clock = None
        self.clock_gate = False
        self.gate_pins = []   # enable and test pins of a clock gate
        self.directions = {}  # pin or bus: input or output
        self.area = 0.0

    @property
    def sequential(self):
        return self.next_state is not None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            cell = Cell(match.group(1))
            body = block(text, match.end() - 1)
            area = re.search(r"\barea\s*:\s*([0-9.]+)", body)
            cell.area = float(area.group(1)) if area else 0.0
            cell.clock_gate = "clock_gating_integrated_cell" in body
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            internal = {}
            if ff:
                ff_body = block(body, ff.end() - 1)
                cell.next_state = attribute(ff_body, "next_state")
                cell.clock = attribute(ff_body, "clocked_on")
                cell.clear = attribute(ff_body, "clear")
                cell.preset = attribute(ff_body, "preset")
                internal = {ff.group(1): "state", ff.group(2): "state_n"}
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                direction = attribute(block(body, bus.end() - 1), "direction")
                if direction:
                    cell.directions[bus.group(1)] = direction
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                direction = attribute(pin_body, "direction")
                name = pin.group(1)
                if direction:
                    cell.directions[name] = direction
                if direction == "input":
                    cell.inputs.append(name)
                    if "clock_gate_enable_pin" in pin_body or "clock_gate_test_pin" in pin_body:
                        cell.gate_pins.append(name)
                elif direction == "output":
                    function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
                    if function in internal:
                        function = internal[function]
                    cell.outputs[name] = function
            cells.setdefault(cell.name, cell)
    if not cells:
        fail(f"no cell read from {' '.join(paths)}")
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    fail("unbalanced braces in Liberty")


def attribute(text, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";\n]+)\"?\s*;", text)
    return match.group(1).strip() if match else None


def compile_function(function, pins):
    """Liberty function to a Python expression over integer bit vectors."""
    function = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)'", r"!\1", function)
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|']|\s+|[01]", function)
    if "".join(tokens) != function:
        fail(f"cannot read the function {function!r}")
    out = []
    previous = None
    for token in tokens:
        if token.isspace():
            continue
        operand = re.match(r"[A-Za-z_0-9]", token) or token in "!("
        if operand and previous is not None and (re.match(r"[A-Za-z_0-9)]", previous) or previous == "'"):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in "()":
            out.append(token)
        elif token == "'":
            fail(f"postfix negation in {function!r}")
        elif token == "1":
            out.append("ONES")
        elif token == "0":
            out.append("0")
        else:
            if token not in pins:
                fail(f"function {function!r} names unknown pin {token}")
            out.append(f"v[{token!r}]")
        previous = token
    return "(" + " ".join(out) + ")"


# NETLIST
class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}        # pin: list of net bits (one for a scalar pin)


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}     # net bit: net bit it equals (assign)
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+" + re.escape(self.top) + r"\b(.*?)\bendmodule", text, re.S)
        if not module:
            fail(f"no module {self.top} in {path}")
        body = module.group(1)
        header_end = body.index(";")
        self.widths = {}
        statements = split_statements(body[header_end + 1:])
        for statement in statements:
            keyword = statement.split(None, 1)[0] if statement.strip() else ""
            if keyword in ("input", "output", "wire", "inout"):
                rest = statement.split(None, 1)[1]
                width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                names = width.group(3) if width else rest
                for name in re.split(r"\s*,\s*", names.strip()):
                    name = name.strip()
                    if not name:
                        continue
                    name = name[1:] if name.startswith("\\") else name
                    bits = [f"{name}[{b}]" for b in bit_range(width)] if width else [name]
                    if width:
                        self.widths[name] = (int(width.group(1)), int(width.group(2)))
                    if keyword == "input":
                        self.inputs.extend(bits)
                    elif keyword == "output":
                        self.outputs.extend(bits)
                    elif keyword == "inout":
                        fail(f"inout port {name} in {path}")
            elif keyword == "assign":
                left, right = statement.split(None, 1)[1].split("=", 1)
                left_bits = self.bits(left.strip())
                right_bits = self.bits(right.strip())
                if len(left_bits) != len(right_bits):
                    fail(f"assign of unequal widths in {path}: {statement.strip()}")
                for a, b in zip(left_bits, right_bits):
                    self.aliases[a] = b
            elif statement.strip():
                match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    fail(f"cannot read the statement {statement.strip()[:80]!r} in {path}")
                name = match.group(2)
                name = name[1:] if name.startswith("\\") else name
                instance = Instance(name, match.group(1))
                for pin in re.finditer(r"\.\s*([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S):
                    if pin.group(2):
                        instance.pins[pin.group(1)] = self.bits(pin.group(2))
                self.instances[name] = instance

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = split_concat(expression[1:-1])
            result = []
            for part in parts:
                result.extend(self.bits(part))
            return result
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
            return [f"1'b{(value >> b) & 1}" for b in range(width - 1, -1, -1)]
        select = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$.]*)\s*\[(\d+)(?::(\d+))?\]$", expression)
        if select:
            name = select.group(1).lstrip("\\")
            if select.group(3) is None:
                return [f"{name}[{select.group(2)}]"]
            high, low = int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{b}]" for b in range(high, low + step, step)]
        name = expression.lstrip("\\").strip()
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{b}]" for b in range(high, low + step, step)]
        return [name]

    def resolve(self, bit):
        seen = 0
        while bit in self.aliases:
            bit = self.aliases[bit]
            seen += 1
            if seen > 1000:
                fail(f"assign loop at {bit}")
        return bit


def bit_range(width):
    high, low = int(width.group(1)), int(width.group(2))
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def split_statements(text):
    return [s for s in text.split(";")]


def split_concat(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    parts.append(current)
    return [p for p in parts if p.strip()]


# CONNECTIVITY
class Design:
    """A netlist with its cells: drivers, loads, and the cut points of
    simulation (ports, register outputs, macro outputs)."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}      # net bit: (instance, pin) or ("port", name) or ("const", value)
        self.loads = {}       # net bit: list of (instance, pin)
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                fail(f"no Liberty view of {instance.master} ({instance.name})")
            for pin, nets in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction not in ("input", "output"):
                    fail(f"pin {pin} of {instance.master} has direction {direction}")
                for index, net in enumerate(nets):
                    net = netlist.resolve(net)
                    pin_name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if direction == "output":
                        if net in self.driver:
                            fail(f"net {net} has two drivers")
                        self.driver[net] = (instance.name, pin_name)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin_name))
        for net in list(self.loads) + list(self.driver):
            if net.startswith("1'b"):
                self.driver[net] = ("const", net[-1])

    def kind(self, instance):
        cell = self.cells[instance.master]
        if "output" not in cell.directions.values():
            return "passive"
        if cell.clock_gate:
            return "clock_gate"
        if cell.sequential:
            return "register"
        if not cell.outputs or any(f is None for f in cell.outputs.values()):
            return "macro"
        return "logic"

    def net_of(self, instance, pin):
        nets = instance.pins.get(pin)
        if not nets or len(nets) != 1:
            return None
        return self.netlist.resolve(nets[0])


# SIMULATION
def pattern(name, width, seed):
    """The same random pattern for a source of the same name in any netlist."""
    return random.Random(f"{seed}:{name}").getrandbits(width)


class Simulator:
    """Values of every net under random patterns at the cut points: ports,
    register outputs by register name, macro outputs and held inputs."""

    def __init__(self, design, width=2048, seed=1, held=None):
        self.design = design
        self.width = width
        self.ones = (1 << width) - 1
        self.seed = seed
        self.held = held or {}
        self.values = {}
        self.functions = {}
        self.extra = []

    def source(self, name):
        value = pattern(name, self.width, self.seed)
        if self.extra:
            symbol = smt_symbol("source", name)
            for index, assignment in enumerate(self.extra):
                bit = assignment.get(symbol)
                if bit is None:
                    bit = pattern(name, 1, f"{self.seed}:extra:{index}")
                value |= int(bit) << (self.width + index)
        return value

    def add_pattern(self, assignment):
        """One more pattern above the random ones: the sources named in the
        assignment (by their SMT symbols) take its values, the others random
        ones. Every value is computed again."""
        self.extra.append(assignment)
        self.ones = (1 << (self.width + len(self.extra))) - 1
        self.values = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.design.cells[master]
            text = cell.outputs[pin]
            pins = set(cell.inputs)
            self.functions[key] = eval("lambda v, ONES: " + compile_function(text, pins))
        return self.functions[key]

    def cut_point(self, net):
        """The source name of a net that simulation does not look through."""
        driver = self.design.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "const":
            return ("const", driver[1])
        if driver[0] == "port":
            return ("port", driver[1])
        instance = self.design.netlist.instances[driver[0]]
        kind = self.design.kind(instance)
        if kind == "register":
            cell = self.design.cells[instance.master]
            state = cell.outputs[driver[1]]
            name = "reg:" + register_name(instance.name)
            return ("register", name, state == "state_n")
        if kind in ("macro", "clock_gate"):
            return ("macro", f"{kind}:{instance.name}/{driver[1]}")
        return None

    def value(self, net):
        stack = [net]
        values = self.values
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            cut = self.cut_point(current)
            if cut is not None:
                if cut[0] == "const":
                    values[current] = self.ones if cut[1] == "1" else 0
                elif cut[0] == "port":
                    held = self.held.get(cut[1])
                    values[current] = (self.ones if held else 0) if held is not None else self.source("port:" + cut[1])
                elif cut[0] == "register":
                    value = self.source(cut[1])
                    values[current] = (~value & self.ones) if cut[2] else value
                elif cut[0] == "undriven":
                    fail(f"net {current} has no driver in {self.design.netlist.path}")
                else:
                    values[current] = self.source(cut[1])
                stack.pop()
                continue
            name, pin = self.design.driver[current]
            instance = self.design.netlist.instances[name]
            inputs = {p: self.design.net_of(instance, p) for p in self.design.cells[instance.master].inputs}
            missing = [n for n in inputs.values() if n is not None and n not in values]
            if missing:
                if len(stack) > 200000:
                    fail(f"combinational loop near {current}")
                stack.extend(missing)
                continue
            v = {p: (values[n] if n is not None else 0) for p, n in inputs.items()}
            values[current] = self.function(instance.master, pin)(v, self.ones) & self.ones
            stack.pop()
        return values[net]

    def pin_value(self, instance, pin):
        net = self.design.net_of(instance, pin)
        if net is None:
            return 0
        return self.value(net)

    def state_function(self, instance, expression):
        cell = self.design.cells[instance.master]
        v = {p: self.pin_value(instance, p) for p in cell.inputs}
        return eval(compile_function(expression, set(cell.inputs)), {"v": v, "ONES": self.ones}) & self.ones


# SOLVER
def smt_cone(design, root, held, tag, lines, seen):
    """SMT definitions of a net's cone up to the cut points, whose names are
    shared by both designs."""
    simulator = Simulator(design)
    stack = [root]
    while stack:
        net = stack[-1]
        if (tag, net) in seen:
            stack.pop()
            continue
        cut = simulator.cut_point(net)
        symbol = smt_symbol(tag, net)
        if cut is not None:
            if cut[0] == "const":
                lines.append(f"(define-fun {symbol} () Bool {'true' if cut[1] == '1' else 'false'})")
            elif cut[0] == "port" and cut[1] in held:
                lines.append(f"(define-fun {symbol} () Bool {'true' if held[cut[1]] else 'false'})")
            elif cut[0] == "undriven":
                fail(f"undriven net {net} in a cone")
            else:
                source = {"port": lambda c: "port:" + c[1], "register": lambda c: c[1], "macro": lambda c: c[1]}[cut[0]](cut)
                name = smt_symbol("source", source)
                if ("source", source) not in seen:
                    lines.append(f"(declare-const {name} Bool)")
                    seen.add(("source", source))
                value = f"(not {name})" if cut[0] == "register" and cut[2] else name
                lines.append(f"(define-fun {symbol} () Bool {value})")
            seen.add((tag, net))
            stack.pop()
            continue
        instance_name, pin = design.driver[net]
        instance = design.netlist.instances[instance_name]
        cell = design.cells[instance.master]
        inputs = {p: design.net_of(instance, p) for p in cell.inputs}
        missing = [n for n in inputs.values() if n is not None and (tag, n) not in seen]
        if missing:
            stack.extend(missing)
            continue
        expression = smt_function(cell.outputs[pin], {p: (smt_symbol(tag, n) if n else "false") for p, n in inputs.items()})
        lines.append(f"(define-fun {symbol} () Bool {expression})")
        seen.add((tag, net))
        stack.pop()


def smt_model(text):
    """The sources' values in the solver's model after a sat answer, by SMT
    symbol."""
    model = {}
    for symbol, value in re.findall(r"\(define-fun (\|source:[^|]*\|) \(\) Bool\s+(true|false)\)", text):
        model[symbol] = value == "true"
    return model


def smt_symbol(tag, name):
    return "|" + tag + ":" + name.replace("|", "_").replace("\\", "_") + "|"


def smt_function(function, operands):
    python = compile_function(function, set(operands))
    python = python.replace("ONES", "true")
    tokens = re.findall(r"v\['[^']+'\]|[~&|^()]|true|0", python)
    # Shunting-yard to prefix form: ~ binds tightest, then &, ^, |.
    precedence = {"|": 1, "^": 2, "&": 3}
    output, stack = [], []
    for token in tokens:
        if token.startswith("v["):
            output.append(operands[token[3:-2]])
            while stack and stack[-1] == "~":
                stack.pop()
                output.append(f"(not {output.pop()})")
        elif token in ("true", "0"):
            output.append("true" if token == "true" else "false")
            while stack and stack[-1] == "~":
                stack.pop()
                output.append(f"(not {output.pop()})")
        elif token == "~":
            stack.append(token)
        elif token == "(":
            stack.append(token)
        elif token == ")":
            while stack[-1] != "(":
                reduce(output, stack.pop())
            stack.pop()
            while stack and stack[-1] == "~":
                stack.pop()
                output.append(f"(not {output.pop()})")
        else:
            while stack and stack[-1] in precedence and precedence[stack[-1]] >= precedence[token]:
                reduce(output, stack.pop())
            stack.append(token)
    while stack:
        reduce(output, stack.pop())
    if len(output) != 1:
        fail(f"cannot translate the function {function!r}")
    return output[0]


def reduce(output, operator):
    right, left = output.pop(), output.pop()
    name = {"&": "and", "|": "or", "^": "xor"}[operator]
    output.append(f"({name} {left} {right})")
