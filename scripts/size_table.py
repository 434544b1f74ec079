#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


class InputError(Exception):
    pass


# UNITS
# Each row lists path patterns. A cell belongs to the row with the longest
# matching pattern. A pattern matches the leading components of a register's
# or macro's path, with generate indices left off (g_port matches g_port[2]).
# Rows are nested by their labels.

UNITS = {
    "puffin_tile": [
        ("chi-square datapath / distance products (stages 1-2)",
         ["u_chi2.u_ex", "u_chi2.u_ey", "u_chi2.u_cx", "u_chi2.u_cy", "u_chi2.u_square_z"]),
        ("chi-square datapath / slope variance products (4-5)", ["u_chi2.u_tzx", "u_chi2.u_tzy"]),
        ("chi-square datapath / reciprocal x (7-12)", ["u_chi2.u_recip_x"]),
        ("chi-square datapath / reciprocal y (7-12)", ["u_chi2.u_recip_y"]),
        ("chi-square datapath / residual squares (11-12)", ["u_chi2.u_square_x", "u_chi2.u_square_y"]),
        ("chi-square datapath / weighted squares (13-14)", ["u_chi2.u_weighted_x", "u_chi2.u_weighted_y"]),
        ("chi-square datapath / delay lines, sums, saturation", ["u_chi2"]),
        ("track registers (next, stage 0)", ["next_track", "next_loaded", "track_s0", "loaded_s0"]),
        ("vertex and side bits (stage 0 to 15)",
         ["vertex_s0", "vertex_s0_copy_x", "vertex_s0_copy_y", "valid_s0", "first_s0", "position_s0",
          "valid_stage", "first_stage", "last_stage", "loaded_stage"]),
        ("minimum (stage 16)", ["seen", "min_chi2", "min_update", "min_done"]),
        ("clock gates", ["u_pipe_gate", "u_track_gate", "u_load_gate"]),
        ("shared by several units", [""]),
    ],
    "puffin_dts": [
        ("track feeder / intake buffer and framing", ["u_track_feeder.u_intake"]),
        ("track feeder / SRAM wrappers", ["u_track_feeder.u_track_sram_0", "u_track_feeder.u_track_sram_1",
                                           "u_track_feeder.u_track_sram_2"]),
        ("track feeder / banks, port, read register", ["u_track_feeder"]),
        ("vertex feeder / intake buffer and framing", ["u_vertex_feeder.u_intake"]),
        ("vertex feeder / event queue", ["u_vertex_feeder.g_slot"]),
        ("vertex feeder / broadcast bank", ["u_vertex_feeder.g_entry", "u_vertex_feeder.capture_data",
                                            "u_vertex_feeder.capture_index", "u_vertex_feeder.capture_copy"]),
        ("vertex feeder / SRAM wrapper", ["u_vertex_feeder.u_vertex_sram"]),
        ("vertex feeder / copy engine and port", ["u_vertex_feeder"]),
        ("loop control", ["u_loop_control"]),
        ("tile ports / broadcast and enable copies",
         ["g_port.u_port.tile_pipe_en", "g_port.u_port.tile_bc_valid", "g_port.u_port.tile_bc_first",
          "g_port.u_port.tile_bc_vertex", "g_port.u_port.u_broadcast_gate"]),
        ("tile ports / load copies", ["g_port.u_port.tile_ld_valid", "g_port.u_port.track_copy",
                                      "g_port.u_port.u_load_gate"]),
        ("tile ports / result capture", ["g_port.u_port"]),
        ("tile ports / slot tag line", ["u_tag_line"]),
        ("cut / descriptors", ["u_cut.g_entry"]),
        ("cut / SRAM wrappers", ["u_cut.u_cut_sram_0", "u_cut.u_cut_sram_1", "u_cut.u_cut_sram_2"]),
        ("cut / queue, read-back, memory port", ["u_cut"]),
        ("pair unit / pair math / chi-square datapath", ["u_pair_unit.u_pair_math.u_chi2"]),
        ("pair unit / pair math / reciprocal", ["u_pair_unit.u_pair_math.u_recip"]),
        ("pair unit / pair math / difference line (1-12)", ["u_pair_unit.u_pair_math.difference"]),
        ("pair unit / pair math / tag line (1-27)", ["u_pair_unit.u_pair_math.tag_pipe"]),
        ("pair unit / pair math / products, zs and side lines", ["u_pair_unit.u_pair_math"]),
        ("pair unit / sorter", ["u_pair_unit.u_sorter"]),
        ("pair unit / descriptor, read sequence, track i", ["u_pair_unit"]),
        ("APB registers and crossings", ["u_apb_regs"]),
        ("reset synchronizers", ["u_core_reset_sync", "u_apb_reset_sync"]),
        ("tiles", ["u_tile_0", "u_tile_1", "u_tile_2", "u_tile_3", "g_tile_4", "g_tile_5"]),
        ("shared by several units", [""]),
    ],
}

MULTIPLIER_MODULE = "puffin_multiplier"


# LIBERTY

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<open>[\w.]+\s*\((?P<args>[^()]*)\)\s*\{)
  | (?P<close>\})
  | (?P<simple>[\w.]+[ \t]*:[ \t]*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}"\n]*?)[ \t]*(?:;|(?=\n)))
  | (?P<complex>[\w.]+\s*\((?:[^()"]|"(?:[^"\\]|\\.)*")*\)[ \t]*(?:;|(?=\n)))
""", re.VERBOSE | re.DOTALL)


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)


def read_liberty(path, is_macro):
    """Cells of one Liberty file: area, pin directions and kind."""
    text = strip_comments(Path(path).read_text())
    cells = {}
    stack = []
    cell = None
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: cannot parse Liberty near {text[position:position + 40]!r}")
        position = match.end()
        if match.group("space"):
            continue
        if match.group("open"):
            group = match.group("open").split("(")[0].strip()
            name = match.group("args").strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = {"area": None, "pins": {}, "sequential": False, "clock_gate": False,
                        "tie": False, "macro": is_macro}
                cells[name] = cell
            elif cell is not None and group in ("ff", "latch", "statetable"):
                cell["sequential"] = True
            continue
        if match.group("close"):
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            group, _ = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            continue
        if match.group("simple") and cell is not None:
            attribute = match.group("simple").split(":")[0].strip()
            value = match.group("value").strip().strip('"')
            group, name = stack[-1]
            if group == "cell" and attribute == "area":
                cell["area"] = float(value)
            elif group == "cell" and attribute == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            elif group in ("pin", "bus", "bundle") and attribute == "direction":
                outer = stack[-2][0] if len(stack) >= 2 else ""
                if not (group == "pin" and outer in ("bus", "bundle")):
                    cell["pins"][name] = value
            elif group == "pin" and attribute == "function" and value in ("0", "1"):
                cell["tie"] = True
    if stack:
        raise InputError(f"{path}: unbalanced braces at the end")
    if not cells:
        raise InputError(f"{path}: no cells")
    for name, cell in cells.items():
        if cell["area"] is None:
            raise InputError(f"{path}: cell {name} has no area")
    return cells


# NETLIST

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE)


def tokenize(path, text):
    tokens = []
    position = 0
    while position < len(text):
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: cannot parse netlist near {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, match.start()))
    return tokens


class Netlist:
    def __init__(self, path, top):
        self.path = path
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        self.text = text
        self.tokens = tokenize(path, text)
        self.index = 0
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.parse(top)

    def error(self, message):
        if self.index < len(self.tokens):
            offset = self.tokens[self.index][2]
            line = self.text.count("\n", 0, offset) + 1
        else:
            line = self.text.count("\n") + 1
        raise InputError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.error("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.error(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value

    def take_name(self):
        kind, value = self.take()
        if kind != "name":
            self.error(f"expected a name, found {value!r}")
        return value

    def take_number(self):
        kind, value = self.take()
        if kind != "number":
            self.error(f"expected a number, found {value!r}")
        return int(value)

    def parse(self, top):
        found = False
        while self.index < len(self.tokens):
            self.take("module")
            name = self.take_name()
            if name != top:
                self.error(f"module {name} is not the level {top}; a flat netlist of {top} is expected")
            if found:
                self.error(f"module {top} is defined twice")
            found = True
            self.parse_module()
        if not found:
            self.error(f"no module {top}")
        if not self.instances:
            self.error(f"module {top} has no instances")

    def parse_module(self):
        self.take("(")
        while self.peek() != ")":
            self.take_name()
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif word is None:
                self.error("missing endmodule")
            else:
                kind = self.tokens[self.index][0]
                if kind != "name" or word in ("assign", "reg", "always", "module", "parameter", "supply0",
                                              "supply1", "tri", "generate"):
                    self.error(f"unsupported statement starting with {word!r}")
                self.parse_instance()

    def parse_declaration(self):
        _, direction = self.take()
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = self.take_number()
            self.take(":")
            low = self.take_number()
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take_name()
            if bits is not None:
                self.vectors[name] = bits
            if direction != "wire":
                self.ports[name] = direction
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expand(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def parse_expression(self):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.take()
        if kind == "constant":
            width, _, digits = value.partition("'")
            base = digits.lstrip("sS")[0].lower()
            if base != "b" or not width:
                self.error(f"only sized binary constants are read, found {value!r}")
            return [f"1'b{bit}" for bit in digits.lstrip("sS")[1:].replace("_", "")]
        if kind != "name":
            self.error(f"expected a net, found {value!r}")
        if self.peek() == "[":
            self.take("[")
            high = self.take_number()
            if self.peek() == ":":
                self.take(":")
                low = self.take_number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return self.expand(value)

    def parse_instance(self):
        cell = self.take_name()
        if self.peek() == "#":
            self.error(f"parameters on instance of {cell} are not supported in a mapped netlist")
        name = self.take_name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.parse_expression()
            self.take(")")
            if pin in pins:
                self.error(f"pin {pin} of {name} is connected twice")
            pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))


# PATHS

def path_of(name):
    """Components of a register, gate or macro name, bit indices left off."""
    name = name.split("$")[0]
    parts = name.split(".")
    parts[-1] = re.sub(r"(\[\d+\])+$", "", parts[-1])
    return parts


def plain(component):
    return re.sub(r"\[\d+\]$", "", component)


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


class Rows:
    def __init__(self, level):
        if level not in UNITS:
            raise InputError(f"no unit rows for level {level}")
        self.labels = [label for label, _ in UNITS[level]]
        self.patterns = []
        for number, (_, patterns) in enumerate(UNITS[level]):
            for pattern in patterns:
                parts = pattern.split(".") if pattern else []
                self.patterns.append((parts, number))
        self.patterns.sort(key=lambda item: -len(item[0]))
        self.cache = {}

    def of(self, path):
        key = tuple(path)
        if key not in self.cache:
            components = [plain(component) for component in path]
            self.cache[key] = next(number for parts, number in self.patterns
                                   if components[:len(parts)] == parts)
        return self.cache[key]


# DESIGN GRAPH

class Design:
    def __init__(self, netlist, cells, rows):
        self.rows = rows
        self.cells = cells
        self.kinds = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for cell, name, pins in netlist.instances:
            if cell not in cells:
                raise InputError(f"{netlist.path}: cell {cell} of {name} is in no Liberty file given")
            library = cells[cell]
            if name in self.instances:
                raise InputError(f"{netlist.path}: instance {name} appears twice")
            self.instances[name] = (cell, pins)
            if library["macro"]:
                kind = "macro"
            elif library["clock_gate"]:
                kind = "gate"
            elif library["sequential"]:
                kind = "flop"
            elif library["tie"]:
                kind = "tie"
            else:
                kind = "logic"
            self.kinds[name] = kind
            for pin, bits in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                direction = library["pins"].get(pin, library["pins"].get(base))
                if direction is None:
                    raise InputError(f"{netlist.path}: {cell} has no pin {pin} (instance {name})")
                for bit in bits:
                    if bit.startswith("1'b"):
                        continue
                    if direction == "output":
                        if bit in self.drivers:
                            raise InputError(f"{netlist.path}: net {bit} has two drivers")
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        self.port_loads = set()
        for port, direction in netlist.ports.items():
            for bit in netlist.expand(port):
                if direction == "output":
                    self.port_loads.add(bit)
                elif direction == "input":
                    self.drivers.setdefault(bit, ("<port>", port))

    def outputs(self, name):
        cell, pins = self.instances[name]
        library = self.cells[cell]
        for pin, bits in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if library["pins"].get(pin, library["pins"].get(base)) == "output":
                yield from (bit for bit in bits if not bit.startswith("1'b"))

    def inputs(self, name):
        cell, pins = self.instances[name]
        library = self.cells[cell]
        for pin, bits in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if library["pins"].get(pin, library["pins"].get(base)) != "output":
                for bit in bits:
                    yield pin, bit

    def attribute(self):
        """Row of every cell: named cells by their path, logic by the cone it feeds."""
        self.row = {}
        self.path = {}
        for name, kind in self.kinds.items():
            if kind in ("flop", "gate", "macro"):
                self.path[name] = path_of(name)
                self.row[name] = self.rows.of(self.path[name])
        forward = {}
        for name, kind in self.kinds.items():
            if kind in ("logic", "tie"):
                self.cone(name, forward)
        self.unfed = 0
        for name, result in forward.items():
            rows, prefix = result
            if rows is None:
                self.unfed += 1
                self.row[name] = self.rows.of([])
            elif len(rows) == 1:
                self.row[name] = next(iter(rows))
            else:
                self.row[name] = self.rows.of(prefix)

    def cone(self, start, memo):
        """Rows and common path of the registers, gates, macros and ports a logic cell feeds."""
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in memo and not expanded:
                continue
            if not expanded:
                if name in active:
                    raise InputError(f"combinational loop through {name}")
                active.add(name)
                stack.append((name, True))
                for bit in self.outputs(name):
                    for load, _ in self.loads.get(bit, ()):
                        if self.kinds[load] in ("logic", "tie") and load not in memo:
                            stack.append((load, False))
                continue
            active.discard(name)
            rows = set()
            prefix = None
            for bit in self.outputs(name):
                ends = []
                if bit in self.port_loads:
                    ends.append((None, ["<port>"]))
                for load, _ in self.loads.get(bit, ()):
                    if self.kinds[load] in ("logic", "tie"):
                        load_rows, load_prefix = memo[load]
                        if load_rows is not None:
                            ends.append((load_rows, load_prefix))
                    else:
                        ends.append(({self.row[load]}, self.path[load]))
                for end_rows, end_prefix in ends:
                    rows |= end_rows if end_rows is not None else {self.rows.of([])}
                    prefix = end_prefix if prefix is None else common_prefix(prefix, end_prefix)
            memo[name] = (rows, prefix) if prefix is not None else (None, None)
        return memo[start]

    # REVIEW
    # Registers that feed nothing that reaches a port or a macro, registers
    # loaded from a constant, and registers or gates that always hold the
    # same value as another one (same clock class, same source).

    def live_registers(self):
        live = set()
        work = []
        for bit in self.port_loads:
            work.append(bit)
        for name, kind in self.kinds.items():
            if kind == "macro":
                work.extend(bit for _, bit in self.inputs(name))
        seen_nets = set()
        while work:
            bit = work.pop()
            if bit in seen_nets:
                continue
            seen_nets.add(bit)
            driver = self.drivers.get(bit)
            if driver is None or driver[0] == "<port>":
                continue
            name = driver[0]
            if self.kinds[name] == "macro":
                continue
            if name in live:
                continue
            live.add(name)
            work.extend(bit for _, bit in self.inputs(name))
        return live

    def constant_registers(self):
        constant = set()
        changed = True
        while changed:
            changed = False
            for name, kind in self.kinds.items():
                if kind != "flop" or name in constant:
                    continue
                cell, pins = self.instances[name]
                data = pins.get("D", [])
                if not data:
                    continue
                bit = data[0]
                if bit.startswith("1'b"):
                    source_constant = True
                else:
                    driver = self.drivers.get(bit)
                    source_constant = driver is not None and driver[0] != "<port>" and (
                        self.kinds[driver[0]] == "tie" or driver[0] in constant)
                if source_constant:
                    constant.add(name)
                    changed = True
        return constant

    def duplicate_registers(self):
        members = [name for name, kind in self.kinds.items() if kind in ("flop", "gate")]
        classes = {name: 0 for name in members}
        count = 1
        while True:
            signatures = {}
            new_classes = {}
            for name in members:
                cell, _ = self.instances[name]
                signature = [cell]
                for pin, bit in sorted(self.inputs(name)):
                    driver = self.drivers.get(bit)
                    if driver is not None and driver[0] in classes:
                        signature.append((pin, "class", classes[driver[0]], driver[1]))
                    else:
                        signature.append((pin, "net", bit))
                new_classes[name] = signatures.setdefault(tuple(signature), len(signatures))
            classes = new_classes
            if len(signatures) == count:
                break
            count = len(signatures)
        groups = defaultdict(list)
        for name, number in classes.items():
            groups[number].append(name)
        return [sorted(group) for group in groups.values() if len(group) > 1]


# RTL

def labels_at(body, position):
    """Generate block labels enclosing a position of a module body."""
    stack = []
    for match in re.finditer(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b", body[:position]):
        if match.group().startswith("begin"):
            stack.append(match.group(1))
        elif stack:
            stack.pop()
    return [label for label in stack if label]


def read_rtl(files):
    """Instances per module, with parameters and generate labels, and the products written inline."""
    modules = {}
    for path in files:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.DOTALL):
            modules[match.group(1)] = match.group(2)
    if not modules:
        raise InputError("no RTL modules read")
    result = {}
    for module, body in modules.items():
        header, _, logic = body.partition(");")
        instances = []
        for other in modules:
            for match in re.finditer(rf"\b{other}\b\s*(#\s*\()?", logic):
                position = match.end()
                parameters = {}
                if match.group(1):
                    depth = 1
                    start = position
                    while depth and position < len(logic):
                        depth += {"(": 1, ")": -1}.get(logic[position], 0)
                        position += 1
                    for name, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", logic[start:position - 1]):
                        parameters[name] = value.strip()
                instance = re.match(r"\s*(\w+)\s*\(", logic[position:])
                if instance:
                    path = labels_at(logic, match.start()) + [instance.group(1)]
                    instances.append((path, other, parameters))
        products = len(re.findall(r"(?<![\w'.])(?:[A-Za-z_]\w*(?:\[[^\]]*\])?|\))\s*\*(?![*)])\s*[\w$(]",
                                  logic))
        result[module] = {"instances": instances, "products": products}
    return result


def instance_tree(rtl, top, present, macros):
    """Module instances below top that the netlist holds, as (path, module, parameters)."""
    found = []

    def walk(module, path):
        for local, child, parameters in rtl[module]["instances"]:
            full = path + local
            if tuple(full) not in present:
                continue
            found.append((full, child, parameters))
            if child not in macros:
                walk(child, full)

    walk(top, [])
    return found


# REPORT

def bank_key(path):
    """Register bank of a flop: owner path with generate indices folded, and stem."""
    owner = [plain(component) for component in path[:-1]]
    copies = tuple(component for component in path[:-1] if component != plain(component))
    stem = path[-1]
    stage = None
    match = re.match(r"^(.*?)_(s|r|stage)(\d+)$", stem)
    if match:
        stem, stage = match.group(1), match.group(2) + match.group(3)
    return ".".join(owner + [stem]), copies, stage


def banks_of(design, flops):
    banks = defaultdict(lambda: {"copies": set(), "stages": set(), "bits": defaultdict(int)})
    for name in flops:
        raw = name.split("$")[0]
        indices = re.findall(r"\[(\d+)\]", raw.split(".")[-1])
        key, copies, stage = bank_key(design.path[name])
        if stage is None and len(indices) == 2:
            stage = indices[0]
        bank = banks[key]
        bank["copies"].add(copies)
        bank["stages"].add(stage)
        bank["bits"][(copies, stage)] += 1
    summaries = []
    for key, bank in banks.items():
        total = sum(bank["bits"].values())
        stages = sorted((stage for stage in bank["stages"] if stage is not None),
                        key=lambda stage: int(re.sub(r"\D", "", stage)))
        name = key
        if stages and stages[0].isdigit():
            name = f"{key}[{stages[0]}..{stages[-1]}]" if len(stages) > 1 else f"{key}[{stages[0]}]"
        elif len(stages) > 1:
            name = f"{key}_{stages[0]}..{stages[-1]}"
        elif stages:
            name = f"{key}_{stages[0]}"
        shape = [str(count) for count in (len(bank["copies"]), len(bank["stages"])) if count > 1]
        shape.append(str(max(bank["bits"].values())))
        summaries.append((total, f"{name} {' x '.join(shape)}"))
    summaries.sort(key=lambda item: (-item[0], item[1]))
    return summaries


class Table:
    """Counts per row and per nested label."""

    def __init__(self, design):
        self.design = design
        self.labels = design.rows.labels
        self.sums = defaultdict(lambda: [0, 0, 0, 0.0, 0, 0.0])
        self.flops = defaultdict(list)
        for name, kind in design.kinds.items():
            row = design.row[name]
            cell, _ = design.instances[name]
            area = design.cells[cell]["area"]
            values = self.sums[row]
            if kind == "macro":
                values[4] += 1
                values[5] += area
                continue
            values[0] += 1
            values[3] += area
            if kind == "flop":
                values[1] += 1
                self.flops[row].append(name)
            elif kind == "gate":
                values[2] += 1
        self.total = [sum(values[index] for values in self.sums.values()) for index in range(6)]
        if self.total[0] == 0:
            raise InputError("no standard cells in the netlist")
        root = design.rows.of([])
        for number, label in enumerate(self.labels):
            if number != root and self.sums[number][0] == 0 and self.sums[number][4] == 0:
                raise InputError(f"no cell falls in the row '{label}'; the unit rows do not fit this netlist")
        self.tree = defaultdict(lambda: [0, 0, 0, 0.0, 0, 0.0])
        self.order = []
        for number, label in enumerate(self.labels):
            parts = [part.strip() for part in label.split("/")]
            for depth in range(1, len(parts) + 1):
                key = tuple(parts[:depth])
                if key not in self.order:
                    self.order.append(key)
                for index in range(6):
                    self.tree[key][index] += self.sums[number][index]


def planned(cells, ratio):
    return round(cells * ratio) if ratio is not None else None


def print_text(level, source, table, ratio):
    width = 58
    total = table.total
    print(f"Size of {level} from {source}")
    print()
    header = f"{'unit':<{width}} {'cells':>7} {'flops':>6} {'gates':>5} {'area um2':>12} {'share':>6}"
    if ratio is not None:
        header += f" {'planned':>8}"
    print(header + "  macros")
    rows = [("  " * (len(key) - 1) + key[-1], table.tree[key]) for key in table.order]
    rows.append(("level total, standard cells", total))
    for label, (cells, flops, gates, area, macros, macro_area) in rows:
        line = f"{label:<{width}} {cells:>7,} {flops:>6,} {gates:>5} {area:>12,.1f} {100.0 * cells / total[0]:>5.1f}%"
        if ratio is not None:
            line += f" {planned(cells, ratio):>8,}"
        if macros:
            line += f"  {macros} ({macro_area:,.0f} um2)"
        print(line)
    print()
    if ratio is not None:
        print(f"planned: placed cells at {ratio:.4f} placed per synthesized cell of this level")
    print(f"logic cells that feed no register, gate, macro or port: {table.design.unfed}")


def print_rst(table, ratio):
    total = table.total
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    columns = ["Unit", "Cells", "Flops", "Clock gates", "Area (um2)", "Share"]
    if ratio is not None:
        columns.append("Planned placed")
    print("\n".join(f"   {'*' if number == 0 else ' '} - {column}" for number, column in enumerate(columns)))
    rows = []
    for key in table.order:
        if len(key) == 1:
            label = f"**{key[0]}**"
        else:
            label = ": ".join(key[1:])
        rows.append((label, table.tree[key]))
    rows.append(("**level total**", total))
    for label, (cells, flops, gates, area, macros, macro_area) in rows:
        if macros:
            label += f" (+{macros} macro{'s' if macros > 1 else ''})"
        values = [label, f"{cells:,}", f"{flops:,}", f"{gates}", f"{area:,.0f}", f"{100.0 * cells / total[0]:.1f}%"]
        if ratio is not None:
            values.append(f"{planned(cells, ratio):,}")
        print("\n".join(f"   {'*' if number == 0 else ' '} - {value}" for number, value in enumerate(values)))


def print_drivers(table, rtl, top, macros):
    design = table.design
    present = set()
    for path in design.path.values():
        components = [plain(component) for component in path]
        for length in range(1, len(components) + 1):
            present.add(tuple(components[:length]))
    multipliers = defaultdict(list)
    products = defaultdict(int)
    products[design.rows.of([])] += rtl[top]["products"]
    for path, module, parameters in instance_tree(rtl, top, present, macros):
        row = design.rows.of(path + ["*"])
        if module in macros:
            continue
        if module == MULTIPLIER_MODULE:
            shape = f"{parameters.get('A_WIDTH', '?')}x{parameters.get('B_WIDTH', '?')}"
            if parameters.get("SQUARE", "").endswith("1"):
                shape += " square"
            multipliers[row].append(shape)
        else:
            products[row] += rtl[module]["products"]
    print()
    print("Drivers: multipliers and inline products from the RTL, register banks from the netlist")
    print("as bank [copies x] [stages x] bits")
    for number, label in enumerate(table.labels):
        values = table.sums[number]
        if values[0] == 0 and values[4] == 0:
            continue
        print(f"- {label}")
        if multipliers[number]:
            shapes = defaultdict(int)
            for shape in multipliers[number]:
                shapes[shape] += 1
            text = ", ".join(f"{count} x {shape}" for shape, count in sorted(shapes.items()))
            print(f"    multipliers, two stages each: {text}")
        if products[number]:
            print(f"    inline products: {products[number]}")
        banks = banks_of(design, table.flops[number])
        if banks:
            print("    registers: " + ", ".join(text for _, text in banks))


def print_review(design):
    print()
    print("Review")
    flops = [name for name, kind in design.kinds.items() if kind == "flop"]
    live = design.live_registers()
    dead = [name for name in flops if name not in live]
    constant = design.constant_registers()
    duplicates = design.duplicate_registers()

    def by_bank(names):
        counts = defaultdict(int)
        for name in names:
            counts[bank_key(design.path[name])[0]] += 1
        return ", ".join(f"{key} ({count})" for key, count in sorted(counts.items()))

    print(f"- registers that reach no port or macro pin: {len(dead)}")
    if dead:
        print(f"    {by_bank(dead)}")
    print(f"- registers loaded from a constant: {len(constant)}")
    if constant:
        print(f"    {by_bank(constant)}")
    extra = sum(len(group) - 1 for group in duplicates)
    print(f"- registers and gates that always equal another: {extra}, in {len(duplicates)} groups")
    folded = defaultdict(lambda: [0, 0])
    for group in duplicates:
        key = " = ".join(sorted({bank_key(design.path[name])[0] for name in group}))
        folded[key][0] += 1
        folded[key][1] += len(group) - 1
    for key, (groups, count) in sorted(folded.items(), key=lambda item: (-item[1][1], item[0])):
        print(f"    {key}: {count} in {groups} groups")


def ratio_value(text):
    if "/" in text:
        placed, synthesized = text.split("/")
        return float(placed) / float(synthesized)
    return float(text)


def main():
    parser = argparse.ArgumentParser(description="Cells, flops, clock gates and area per unit of a "
                                                 "synthesized level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="standard cell Liberty")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of a macro")
    parser.add_argument("--rtl", nargs="+", default=[])
    parser.add_argument("--ratio", type=ratio_value,
                        help="placed per synthesized cells of this level, as a number or PLACED/SYNTHESIZED")
    parser.add_argument("--format", choices=["text", "rst"], default="text")
    arguments = parser.parse_args()

    try:
        if not arguments.liberty:
            raise InputError("no standard cell Liberty given")
        if not arguments.rtl:
            raise InputError("no RTL given")
        cells = {}
        for path in arguments.liberty:
            cells.update(read_liberty(path, False))
        macros = set()
        for path in arguments.macro_liberty:
            library = read_liberty(path, True)
            macros.update(library)
            cells.update(library)
        netlist = Netlist(arguments.netlist, arguments.level)
        design = Design(netlist, cells, Rows(arguments.level))
        design.attribute()
        rtl = read_rtl(arguments.rtl)
        if arguments.level not in rtl:
            raise InputError(f"no RTL module {arguments.level}")
        table = Table(design)
        if arguments.format == "rst":
            print_rst(table, arguments.ratio)
        else:
            print_text(arguments.level, arguments.netlist, table, arguments.ratio)
            print_drivers(table, rtl, arguments.level, macros)
            print_review(design)
    except (InputError, OSError, ValueError) as error:
        print(f"size_table: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
