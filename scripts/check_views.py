#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

CORNERS = ("slow", "fast", "typical")
RC_OF_CORNER = {"slow": "max", "fast": "min", "typical": "nominal"}
PARTS = ("manifest", "lef") + tuple(f"liberty_{corner}" for corner in CORNERS)

# TOLERANCE
# Derived in the integration notes, section Views. The view keeps each port's
# net only as a pin capacitance, so the edge at the pin, and the arcs that
# depend on it, can be off by up to the delay of the wire next to the port.
# On top of that come the table interpolation and the rounding of the view.
TOLERANCE_BASE = 0.010
TOLERANCE_WIRE = 1.0


class CheckFailure(Exception):
    pass


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_files(design, tile):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_power.v"]
    names += [f"{design}_{corner}.lib" for corner in CORNERS]
    names += [f"{design}_rc{rc}.spef" for rc in ("max", "nominal", "min")]
    names += [f"{design}_{mode}.sdc" for mode in ("func", "shift")]
    names += [f"tile/{tile}.lef"] + [f"tile/{tile}_{corner}.lib" for corner in CORNERS]
    return names


# MANIFEST
def read_manifest(folder):
    path = os.path.join(folder, "manifest.txt")
    if not os.path.isfile(path):
        raise CheckFailure("manifest.txt is missing")
    header = {}
    files = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if text.startswith("#") or not text:
                continue
            words = text.split(" ")
            if words[0] in ("design", "commit", "tree", "layout", "tile_views") and len(words) >= 2:
                header[words[0]] = " ".join(words[1:])
            elif words[0] == "changed" and len(words) >= 2:
                header.setdefault("changed", []).append(" ".join(words[1:]))
            elif words[0] == "file" and len(words) == 4 and words[1].isdigit() \
                    and re.fullmatch(r"[0-9a-f]{64}", words[2]):
                files[words[3]] = (int(words[1]), words[2])
            else:
                raise CheckFailure(f"manifest.txt:{number}: line not understood: {text}")
    for key in ("design", "commit", "tree", "layout", "tile_views"):
        if key not in header:
            raise CheckFailure(f"manifest.txt has no {key} line")
    if not re.fullmatch(r"[0-9a-f]{40}", header["commit"]):
        raise CheckFailure(f"manifest.txt: commit {header['commit']} is not a full hash")
    return header, files


def check_manifest(context):
    folder = context.handoff
    header, files = read_manifest(folder)
    present = set()
    for root, _, names in os.walk(folder):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), folder)
            if relative != "manifest.txt":
                present.add(relative)
    problems = []
    for name in expected_files(context.design, context.tile):
        if name not in files:
            problems.append(f"{name} not listed")
    for name, (size, digest) in sorted(files.items()):
        path = os.path.join(folder, name)
        if name not in present:
            problems.append(f"{name} is missing")
        elif os.path.getsize(path) != size:
            problems.append(f"{name} has {os.path.getsize(path)} bytes, listed {size}")
        elif size == 0:
            problems.append(f"{name} is empty")
        elif checksum(path) != digest:
            problems.append(f"{name} does not match its checksum")
    for name in sorted(present - set(files)):
        problems.append(f"{name} is not listed")
    # Two layouts of one top can share pins and outline, so a hand-off of
    # another layout would pass every other part.
    layout = os.path.join(context.root, header["layout"])
    if os.path.realpath(layout) != os.path.realpath(os.path.dirname(context.def_file)):
        problems.append(f"the layout {header['layout']} is not that of {context.def_file}")
    if problems:
        raise CheckFailure("; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else ""))
    return (f"{len(files)} files with their sizes and checksums, commit {header['commit'][:12]} "
            f"(tree {header['tree']}), layout {header['layout']}")


# NETLIST PORTS
def netlist_ports(path, design):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;\s*$")
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith(f"module {design} ") or line.startswith(f"module {design}("):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"^\s*(wire|endmodule)\b", line) or re.match(r"^\s*[A-Za-z_\\]\S*\s+\S+\s*\(", line):
                break
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckFailure(f"no ports of module {design} found in {os.path.basename(path)}")
    return ports


# LEF
def parse_lef(path, design):
    macro = {"pins": {}, "obs": {}, "size": None}
    stack = []
    pin = None
    layer = None
    number_text = r"-?\d+(?:\.\d+)?"
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = " ".join(line.split("#", 1)[0].split())
            if not text:
                continue

            def fail(reason="line not understood"):
                raise CheckFailure(f"{os.path.basename(path)}:{number}: {reason}: {text}")

            words = text.split()
            where = stack[-1] if stack else "top"
            if where == "top":
                if re.fullmatch(r'(VERSION \S+|BUSBITCHARS "\[\]"|DIVIDERCHAR "/") ;', text):
                    continue
                if text == "UNITS":
                    stack.append("units")
                elif words[0] == "MACRO" and len(words) == 2:
                    if words[1] != design:
                        fail(f"macro is not {design}")
                    stack.append("macro")
                elif text == "END LIBRARY":
                    stack.append("done")
                else:
                    fail()
            elif where == "units":
                if re.fullmatch(r"DATABASE MICRONS \d+ ;", text):
                    continue
                if text == "END UNITS":
                    stack.pop()
                else:
                    fail()
            elif where == "macro":
                if re.fullmatch(rf"(FOREIGN {design} {number_text} {number_text}|CLASS BLOCK|ORIGIN 0 0|SYMMETRY .*) ;", text):
                    continue
                match = re.fullmatch(rf"SIZE ({number_text}) BY ({number_text}) ;", text)
                if match:
                    macro["size"] = (float(match.group(1)), float(match.group(2)))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                    if pin["name"] in macro["pins"]:
                        fail("pin given twice")
                    macro["pins"][pin["name"]] = pin
                    stack.append("pin")
                elif text == "OBS":
                    stack.append("obs")
                    layer = None
                elif text == f"END {design}":
                    stack.pop()
                else:
                    fail()
            elif where == "pin":
                match = re.fullmatch(r"(DIRECTION|USE) (\S+) ;", text)
                if match:
                    pin[match.group(1).lower()] = match.group(2)
                elif re.fullmatch(rf"(ANTENNA\w+ {number_text} LAYER \S+|ANTENNAMODEL OXIDE\d) ;", text):
                    continue
                elif text == "PORT":
                    stack.append("port")
                    layer = None
                elif text == f"END {pin['name']}":
                    stack.pop()
                else:
                    fail()
            elif where in ("port", "obs"):
                match = re.fullmatch(r"LAYER (\S+) ;", text)
                rect = re.fullmatch(rf"RECT ({number_text}) ({number_text}) ({number_text}) ({number_text}) ;", text)
                if match:
                    layer = match.group(1)
                elif rect and layer:
                    box = tuple(round(float(value), 3) for value in rect.groups())
                    if where == "port":
                        pin["shapes"].append((layer, box))
                    else:
                        macro["obs"].setdefault(layer, []).append(box)
                elif text == "END":
                    stack.pop()
                else:
                    fail()
            else:
                fail("text after END LIBRARY")
    if stack != ["done"]:
        raise CheckFailure(f"{os.path.basename(path)} ends inside a block or has no END LIBRARY")
    if macro["size"] is None:
        raise CheckFailure(f"{os.path.basename(path)} has no SIZE")
    return macro


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def parse_def_pins(path):
    units = None
    die = None
    pins = {}
    pin = None
    pending = []
    inside = False
    point = r"\( (-?\d+) (-?\d+) \)"
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = " ".join(line.split())

            def fail(reason="line not understood"):
                raise CheckFailure(f"{os.path.basename(path)}:{number}: {reason}: {text}")

            if not inside:
                match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                if match:
                    units = int(match.group(1))
                match = re.fullmatch(rf"DIEAREA {point} {point} ;", text)
                if match:
                    die = tuple(int(value) for value in match.groups())
                if re.fullmatch(r"PINS \d+ ;", text):
                    inside = True
                continue
            if text == "END PINS":
                break
            match = re.fullmatch(r"- (\S+) \+ NET (\S+)( \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)", text)
            if match:
                pin = {"name": match.group(1), "direction": match.group(4), "use": match.group(5), "shapes": []}
                if pin["name"] in pins:
                    fail("pin given twice")
                pins[pin["name"]] = pin
                pending = []
                continue
            if pin is None:
                fail()
            if text == "+ PORT":
                pending = []
                continue
            match = re.fullmatch(rf"\+ LAYER (\S+) {point} {point}", text)
            if match:
                pending.append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
                continue
            match = re.fullmatch(rf"\+ (FIXED|PLACED) {point} (\S+)( ;)?", text)
            if match and match.group(4) in ORIENTATIONS:
                x, y = int(match.group(2)), int(match.group(3))
                turn = ORIENTATIONS[match.group(4)]
                for layer, (x1, y1, x2, y2) in pending:
                    corners = [turn(x1, y1), turn(x2, y2)]
                    xs = sorted(corner[0] + x for corner in corners)
                    ys = sorted(corner[1] + y for corner in corners)
                    pin["shapes"].append((layer, (xs[0], ys[0], xs[1], ys[1])))
                pending = []
                continue
            fail()
    if units is None or die is None or not pins:
        raise CheckFailure(f"{os.path.basename(path)}: units, die area or pins not found")
    scale = float(units)
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(round(value / scale, 3) for value in box)) for layer, box in pin["shapes"]]
    return tuple(round(value / scale, 3) for value in die), pins


def pin_edge(box, width, height):
    x1, y1, x2, y2 = box
    edges = []
    if x1 <= 0:
        edges.append("west")
    if x2 >= width:
        edges.append("east")
    if y1 <= 0:
        edges.append("south")
    if y2 >= height:
        edges.append("north")
    return edges


def check_lef(context):
    macro = parse_lef(os.path.join(context.handoff, f"{context.design}.lef"), context.design)
    die, def_pins = parse_def_pins(context.def_file)
    ports = netlist_ports(os.path.join(context.handoff, f"{context.design}.v"), context.design)
    power_ports = netlist_ports(os.path.join(context.handoff, f"{context.design}_power.v"), context.design)
    problems = []

    # SIZE
    width, height = macro["size"]
    if die[:2] != (0.0, 0.0) or (die[2], die[3]) != (width, height):
        problems.append(f"SIZE {width:g} BY {height:g} against the DEF's die {die}")

    # SIGNAL PINS
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for label, names in (("the DEF", set(def_signals)), ("the netlist", set(ports))):
        missing = sorted(names - set(lef_signals))
        extra = sorted(set(lef_signals) - names)
        if missing:
            problems.append(f"{len(missing)} pins of {label} not in the LEF, such as {missing[0]}")
        if extra:
            problems.append(f"{len(extra)} LEF pins not in {label}, such as {extra[0]}")
    edges = {}
    for name in sorted(set(lef_signals) & set(def_signals)):
        lef_pin, def_pin = lef_signals[name], def_signals[name]
        if sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            problems.append(f"pin {name}: LEF {lef_pin['shapes']} against DEF {def_pin['shapes']}")
            continue
        if lef_pin["direction"] != def_pin["direction"] or \
                (name in ports and ports[name].upper() != lef_pin["direction"]):
            problems.append(f"pin {name}: direction {lef_pin['direction']} against {def_pin['direction']}")
        for layer, box in lef_pin["shapes"]:
            sides = pin_edge(box, width, height)
            if len(sides) != 1:
                problems.append(f"pin {name} on {layer} is not on exactly one edge")
            else:
                edges[(sides[0], layer)] = edges.get((sides[0], layer), 0) + 1

    # SUPPLY PINS
    supplies = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lef_pin, def_pin = macro["pins"].get(name), def_pins.get(name)
        if lef_pin is None or lef_pin["use"] != use:
            problems.append(f"no {name} pin with USE {use} in the LEF")
            continue
        if power_ports.get(name) != "inout":
            problems.append(f"{name} is not an inout port of the power netlist")
        layers = {layer for layer, _ in lef_pin["shapes"]}
        if layers != {"TopMetal1"}:
            problems.append(f"{name} on {sorted(layers)}, not on TopMetal1 alone")
        if def_pin is None or sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            problems.append(f"{name} shapes differ from the DEF's")
        supplies.append(f"{name} {len(lef_pin['shapes'])}")

    # OBSTRUCTIONS
    for layer in context.blocked_layers:
        if (0.0, 0.0, width, height) not in macro["obs"].get(layer, []):
            problems.append(f"no obstruction over the whole block on {layer}")
    for layer in sorted(set(macro["obs"]) - set(context.blocked_layers)):
        problems.append(f"obstruction on {layer}, which the chip owns")
    for name, pin in macro["pins"].items():
        for layer, _ in pin["shapes"]:
            if layer not in context.blocked_layers:
                problems.append(f"pin {name} on {layer}, which the chip owns")

    if problems:
        raise CheckFailure("; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else ""))
    spread = ", ".join(f"{side} {count} on {layer}" for (side, layer), count in sorted(edges.items()))
    return (f"{width:g} x {height:g} um as the DEF, {len(lef_signals)} signal pins as the DEF and the "
            f"netlist ({spread}), shapes on TopMetal1 as the DEF ({', '.join(supplies)}), "
            f"obstructions on {context.blocked_layers[0]} to {context.blocked_layers[-1]} over the block")


# TIMER SESSIONS
KNOWN_LOG_LINES = [
    re.compile(r"^generated-by: .*$"),
    re.compile(r"^read \S+ generated-by: .*$"),
    re.compile(r"^\[INFO LPN-0001\] read_spef: .*$"),
    re.compile(r"^\[WARNING LPN-0068\] No LEF has been read\. .*$"),
]


def run_session(context, label, environment, table, strict=True):
    log = os.path.join(context.work, f"{label}.log")
    command = shlex.split(context.layout_cmd) + [os.path.join(context.root, "scripts", "check_views.tcl")]
    with open(log, "w") as stream:
        result = subprocess.run(command, env={**os.environ, **environment, "CHECK_TABLE": table},
                                stdout=stream, stderr=subprocess.STDOUT, cwd=context.work)
    lines = open(log).read().splitlines()
    unknown = [line for line in lines if line.strip() and not any(known.match(line) for known in KNOWN_LOG_LINES)]
    if result.returncode != 0:
        raise CheckFailure(f"{label} session stopped ({result.returncode}): {(unknown or lines or [''])[0]}")
    result = read_table(table)
    result["unknown"] = [f"line not understood in {os.path.basename(log)}: {line}" for line in unknown]
    if strict and unknown:
        raise CheckFailure(f"{label} session: {result['unknown'][0]}")
    return result


def read_table(path):
    ports, timing, exceptions, library = {}, {}, [], None
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if ended:
                raise CheckFailure(f"{os.path.basename(path)}:{number}: text after end")
            if words[:1] == ["port"] and len(words) == 3:
                ports[words[1]] = words[2]
            elif words[:1] == ["library"] and len(words) == 2:
                library = words[1]
            elif words[:1] == ["exception"] and len(words) >= 2:
                exceptions.append(" ".join(words[1:]))
            elif words[:1] == ["timing"] and len(words) == 8 and words[1] in ("in", "out") \
                    and words[4] in ("max", "min"):
                try:
                    slack, edge, wire = (float(value) for value in words[5:])
                except ValueError:
                    raise CheckFailure(f"{os.path.basename(path)}:{number}: numbers not understood: {line.strip()}")
                timing[tuple(words[1:5])] = (slack, edge, wire)
            elif words == ["end"]:
                ended = True
            else:
                raise CheckFailure(f"{os.path.basename(path)}:{number}: line not understood: {line.strip()}")
    if not ended:
        raise CheckFailure(f"{os.path.basename(path)} ends early")
    return {"ports": ports, "timing": timing, "exceptions": exceptions, "library": library}


def write_wrapper(path, design, netlist):
    ports = []
    declarations = []
    pattern = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;\s*$")
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if line.startswith(f"module {design} ") or line.startswith(f"module {design}("):
                inside = True
                continue
            if inside and re.match(r"^\s*(wire|endmodule)\b", line):
                break
            match = pattern.match(line) if inside else None
            if match:
                declarations.append(f" {match.group(1)} {match.group(2) or ''}{match.group(3)};")
                ports.append(match.group(3))
    with open(path, "w") as stream:
        stream.write(f"module {design}_wrapper ({', '.join(ports)});\n")
        stream.write("\n".join(declarations) + "\n")
        connections = ", ".join(f".{name}({name})" for name in ports)
        stream.write(f" {design} u_view ({connections});\nendmodule\n")


def reference_table(context, corner):
    inputs = {
        "netlist": os.path.join(context.handoff, f"{context.design}.v"),
        "spef": os.path.join(context.handoff, f"{context.design}_rc{RC_OF_CORNER[corner]}.spef"),
        "tile": os.path.join(context.handoff, "tile", f"{context.tile}_{corner}.lib"),
        "sdc": context.sdc,
        "script": os.path.join(context.root, "scripts", "check_views.tcl"),
    }
    libs = context.libs[corner] + [inputs["tile"]]
    for path in list(inputs.values()) + libs:
        if not os.path.isfile(path):
            raise CheckFailure(f"{path} is missing")
    key = json.dumps({name: checksum(path) for name, path in sorted(inputs.items())} | {"libs": libs})
    # The layout's side takes most of the time and depends only on these
    # inputs, so its table is kept under their checksums.
    digest = hashlib.sha256(key.encode()).hexdigest()[:16]
    table = os.path.join(context.reference_cache, f"reference_{corner}_{digest}.txt")
    if os.path.isfile(table):
        return read_table(table)
    os.makedirs(context.reference_cache, exist_ok=True)
    result = run_session(context, f"reference_{corner}", {
        "CHECK_SIDE": "reference", "CHECK_CORNER": corner, "CHECK_LIBS": " ".join(libs),
        "CHECK_DESIGN": context.design, "CHECK_NETLIST": inputs["netlist"], "CHECK_SPEF": inputs["spef"],
        "CHECK_SDC": context.sdc}, table + ".part")
    os.replace(table + ".part", table)
    return result


def port_figure(kind, delay, slack, edge):
    # Inputs are compared at the block's pin, so that the outside driver,
    # which sees the port's wire in the layout and a lumped load in the view,
    # drops out. Outputs see the same load on both sides.
    if kind == "out":
        return slack
    return slack + edge if delay == "max" else slack - edge


def check_liberty(context, corner):
    view = os.path.join(context.handoff, f"{context.design}_{corner}.lib")
    netlist = os.path.join(context.handoff, f"{context.design}.v")
    for path in (view, netlist):
        if not os.path.isfile(path):
            raise CheckFailure(f"{os.path.basename(path)} is missing")
    reference = reference_table(context, corner)
    wrapper = os.path.join(context.work, f"{context.design}_wrapper.v")
    write_wrapper(wrapper, context.design, netlist)
    model = run_session(context, f"model_{corner}", {
        "CHECK_SIDE": "model", "CHECK_CORNER": corner, "CHECK_LIBS": " ".join(context.libs[corner] + [view]),
        "CHECK_DESIGN": context.design, "CHECK_NETLIST": wrapper, "CHECK_SDC": context.sdc},
        os.path.join(context.work, f"model_{corner}.txt"), strict=False)
    problems = []

    # PORTS
    missing = sorted(set(reference["ports"]) - set(model["ports"]))
    extra = sorted(set(model["ports"]) - set(reference["ports"]))
    if missing:
        problems.append(f"{len(missing)} netlist ports not in the view, such as {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} view ports not in the netlist, such as {extra[0]}")
    turned = [name for name in set(model["ports"]) & set(reference["ports"])
              if model["ports"][name] != reference["ports"][name]]
    if turned:
        problems.append(f"{len(turned)} ports with another direction, such as {sorted(turned)[0]}")

    # PORT TIMING
    only_reference = sorted(set(reference["timing"]) - set(model["timing"]))
    only_model = sorted(set(model["timing"]) - set(reference["timing"]))
    if only_reference:
        problems.append(f"{len(only_reference)} port timings of the layout missing from the view, "
                        f"such as {' '.join(only_reference[0])}")
    if only_model:
        problems.append(f"{len(only_model)} port timings in the view that the layout lacks, "
                        f"such as {' '.join(only_model[0])}")
    worst = None
    outside = []
    compared = 0
    for key in sorted(set(reference["timing"]) & set(model["timing"])):
        kind, port, clock, delay = key
        slack, edge, wire = reference["timing"][key]
        model_slack, model_edge, _ = model["timing"][key]
        difference = port_figure(kind, delay, model_slack, model_edge) - port_figure(kind, delay, slack, edge)
        allowed = TOLERANCE_BASE + TOLERANCE_WIRE * abs(wire)
        compared += 1
        if worst is None or abs(difference) - allowed > abs(worst[0]) - worst[1]:
            worst = (difference, allowed, key)
        if abs(difference) > allowed:
            outside.append((difference, allowed, key))
    if compared == 0:
        problems.append("no port timing compared")
    if outside:
        outside.sort(key=lambda item: -(abs(item[0]) - item[1]))
        difference, allowed, key = outside[0]
        problems.append(f"{len(outside)} of {compared} port timings outside the tolerance, worst "
                        f"{' '.join(key)} off by {difference:+.3f} ns (allowed {allowed:.3f})")
    problems += model["unknown"][:1]
    if sorted(reference["exceptions"]) != sorted(model["exceptions"]):
        problems.append("the two sessions changed different bounds")

    if problems:
        raise CheckFailure(f"{os.path.basename(view)}: " + "; ".join(problems))
    difference, allowed, key = worst
    return (f"{os.path.basename(view)} ({model['library']}) reads, {len(model['ports'])} ports as the netlist, "
            f"{compared} port timings within tolerance (least room: {' '.join(key)} off by {difference:+.3f} ns, "
            f"allowed {allowed:.3f}), {len(reference['exceptions'])} bounds timed with the clock latency counted")


# TEST CASES
def read_case(path):
    header = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^# (file|part|remove|copy|expect): (.+)$", line.rstrip("\n"))
            if match:
                header[match.group(1)] = match.group(2).strip()
    for key in ("file", "part", "expect"):
        if key not in header:
            raise SystemExit(f"check_views: {path} has no '# {key}:' line")
    if header["part"] not in PARTS:
        raise SystemExit(f"check_views: {path} names unknown part {header['part']}")
    return header


def prepare_case(context, case):
    header = read_case(case)
    name = os.path.splitext(os.path.basename(case))[0]
    folder = os.path.join(context.work, "cases", name, "handoff")
    shutil.rmtree(os.path.dirname(folder), ignore_errors=True)
    for root, _, names in os.walk(context.handoff):
        for file_name in names:
            source = os.path.join(root, file_name)
            target = os.path.join(folder, os.path.relpath(source, context.handoff))
            os.makedirs(os.path.dirname(target), exist_ok=True)
            os.symlink(os.path.abspath(source), target)
    target = os.path.join(folder, header["file"])
    if not os.path.lexists(target):
        raise SystemExit(f"check_views: {case} edits {header['file']}, which the hand-off lacks")
    os.unlink(target)
    if header.get("remove") != "yes":
        source = os.path.join(context.handoff, header.get("copy", header["file"]))
        with open(target, "w") as stream:
            subprocess.run(["sed", "-f", case, source], stdout=stream, check=True)
    # The manifest follows an edited view, so that only the part named fails.
    if header["file"] != "manifest.txt" and header.get("remove") != "yes":
        manifest = os.path.join(folder, "manifest.txt")
        text = open(manifest).read()
        os.unlink(manifest)
        line = re.compile(rf"^file \d+ [0-9a-f]{{64}} {re.escape(header['file'])}$", re.M)
        text = line.sub(f"file {os.path.getsize(target)} {checksum(target)} {header['file']}", text)
        with open(manifest, "w") as stream:
            stream.write(text)
    return name, header["part"], header["expect"], folder


# MAIN
def run_part(context, part):
    if part == "manifest":
        return check_manifest(context)
    if part == "lef":
        return check_lef(context)
    return check_liberty(context, part.split("_", 1)[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--layout-cmd", required=True)
    parser.add_argument("--blocked-layers", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--libs-{corner}", required=True)
    parser.add_argument("--parts", default=",".join(PARTS))
    parser.add_argument("--case", action="append", default=[])
    args = parser.parse_args()

    context = argparse.Namespace(
        root=os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
        handoff=os.path.abspath(args.handoff), design=args.design, tile=args.tile,
        def_file=args.def_file, sdc=os.path.abspath(args.sdc), work=os.path.abspath(args.work),
        layout_cmd=args.layout_cmd, blocked_layers=args.blocked_layers.split(),
        libs={corner: getattr(args, f"libs_{corner}").split() for corner in CORNERS})
    context.reference_cache = context.work
    os.makedirs(context.work, exist_ok=True)

    if args.case:
        missed = 0
        for case in args.case:
            name, part, expect, folder = prepare_case(context, case)
            case_context = argparse.Namespace(**vars(context))
            case_context.handoff = folder
            case_context.work = os.path.join(os.path.dirname(folder), "work")
            os.makedirs(case_context.work, exist_ok=True)
            try:
                run_part(case_context, part)
                print(f"MISSED {name}: {part} passed")
                missed += 1
            except CheckFailure as failure:
                if expect in str(failure):
                    print(f"FAILED AS MEANT {name}: {part}: {failure}")
                else:
                    print(f"MISSED {name}: {part} failed for another reason: {failure}")
                    missed += 1
        sys.exit(1 if missed else 0)

    failed = 0
    for part in args.parts.split(","):
        if part not in PARTS:
            sys.exit(f"check_views: unknown part {part}")
        try:
            print(f"PASS {part}: {run_part(context, part)}", flush=True)
        except CheckFailure as failure:
            print(f"FAIL {part}: {failure}", flush=True)
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
