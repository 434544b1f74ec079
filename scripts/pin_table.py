#!/usr/bin/env python3
import argparse
import re
import sys

EDGE_ORDER = ["west", "north", "east", "south"]


def fail(message):
    sys.exit(f"pin_table: {message}")


def microns(value, units):
    return int(value) / units


def number(value):
    return f"{value:,.2f}"


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        fail(f"{path} has no UNITS, rectangular DIEAREA or PINS section")
    units = int(units.group(1))
    die = [microns(value, units) for value in die.groups()]
    return units, die, int(pins.group(1)), pins.group(2)


# PIN STATEMENTS
# Each pin is one statement up to its semicolon, with one PORT, its shapes
# relative to the placement point, and an unrotated placement.
PIN_HEAD = re.compile(r"^- (\S+) \+ NET (\S+)((?: \+ (?:SPECIAL|DIRECTION \w+|USE \w+))*)$")
SHAPE = re.compile(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PLACEMENT = re.compile(r"^\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N$")


def parse_pins(body, units):
    pins = []
    for statement in body.split(";"):
        lines = [line.strip() for line in statement.strip().splitlines()]
        if not lines or lines == [""]:
            continue
        head = PIN_HEAD.match(lines[0])
        if not head:
            fail(f"pin statement not understood: {lines[0]}")
        name, _, flags = head.groups()
        use = re.search(r"USE (\w+)", flags)
        direction = re.search(r"DIRECTION (\w+)", flags)
        shapes = []
        place = None
        for line in lines[1:]:
            if line == "+ PORT":
                if shapes or place:
                    fail(f"{name} has more than one PORT")
                continue
            shape = SHAPE.match(line)
            if shape:
                shapes.append((shape.group(1), *(int(value) for value in shape.groups()[1:])))
                continue
            placement = PLACEMENT.match(line)
            if placement and place is None:
                place = tuple(int(value) for value in placement.groups())
                continue
            fail(f"line of pin {name} not understood: {line}")
        if not shapes or place is None:
            fail(f"{name} has no shape or no placement")
        rectangles = []
        for layer, x0, y0, x1, y1 in shapes:
            rectangles.append((layer, microns(place[0] + x0, units), microns(place[1] + y0, units),
                               microns(place[0] + x1, units), microns(place[1] + y1, units)))
        pins.append({
            "name": name,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1).lower() if direction else "",
            "shapes": rectangles,
        })
    return pins


# SIGNAL PINS
def edge_of(name, shape, die):
    _, x0, y0, x1, y1 = shape
    edges = []
    if x0 == die[0]:
        edges.append("west")
    if x1 == die[2]:
        edges.append("east")
    if y0 == die[1]:
        edges.append("south")
    if y1 == die[3]:
        edges.append("north")
    if len(edges) != 1:
        fail(f"{name} touches {len(edges)} die edges ({', '.join(edges) or 'none'})")
    return edges[0]


def signal_rows(pins, die):
    ports = {}
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            fail(f"{pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(pin["name"], shape, die)
        along = round((shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2, 3)
        size = (round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3))
        bus = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        ports.setdefault(base, []).append({
            "bit": bit, "edge": edge, "layer": shape[0], "along": along, "size": size,
            "direction": pin["direction"]})

    rows = []
    for base, bits in ports.items():
        bits.sort(key=lambda item: -1 if item["bit"] is None else item["bit"])
        for key in ("edge", "layer", "size", "direction"):
            if len({str(item[key]) for item in bits}) != 1:
                fail(f"the bits of {base} differ in {key}")
        numbers = [item["bit"] for item in bits]
        if numbers != [None] and numbers != list(range(len(bits))):
            fail(f"{base} is not a bus of bits 0 upward")
        first = bits[0]
        name = base if numbers == [None] else f"{base}[{len(bits) - 1}:0]"
        steps = {round(bits[index + 1]["along"] - bits[index]["along"], 3) for index in range(len(bits) - 1)}
        if len(steps) > 1:
            fail(f"the bits of {base} are not evenly spaced ({sorted(steps)})")
        rows.append({
            "edge": first["edge"], "name": name, "direction": first["direction"], "layer": first["layer"],
            "size": first["size"], "start": first["along"], "end": bits[-1]["along"],
            "pitch": abs(steps.pop()) if steps else None})
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), min(row["start"], row["end"])))
    return rows


def signal_table(rows):
    lines = [".. list-table:: Signal pins", "   :header-rows: 1", "",
             "   * - edge", "     - port", "     - direction", "     - layer",
             "     - bit 0 to top bit (um)", "     - pitch (um)"]
    for row in rows:
        axis = "x" if row["edge"] in ("north", "south") else "y"
        span = f"{axis} = {number(row['start'])}"
        if row["end"] != row["start"]:
            span += f" to {number(row['end'])}"
        lines += [f"   * - {row['edge']}", f"     - ``{row['name']}``", f"     - {row['direction']}",
                  f"     - {row['layer']}", f"     - {span}",
                  f"     - {number(row['pitch']) if row['pitch'] is not None else ''}"]
    return lines


# SUPPLY PINS
# Straps that run at least nine tenths of the die's height are given as one
# row per net on their pitch, shorter ones a row each.
def pitch_text(centres):
    if len(centres) == 1:
        return f"x = {number(centres[0])}"
    pitch = min(centres[index + 1] - centres[index] for index in range(len(centres) - 1))
    steps = [(centre - centres[0]) / pitch for centre in centres]
    if any(abs(step - round(step)) > 0.001 for step in steps):
        return "x = " + ", ".join(number(centre) for centre in centres)
    missing = sorted(set(range(round(steps[-1]) + 1)) - {round(step) for step in steps})
    text = f"x = {number(centres[0])} + {number(pitch)} k, k = 0 to {round(steps[-1])}"
    if missing:
        text += ", except " + ", ".join(str(step) for step in missing)
    return text


def supply_table(pins, die):
    lines = [".. list-table:: Supply pins", "   :header-rows: 1", "",
             "   * - net", "     - layer", "     - straps", "     - width (um)",
             "     - centres (um)", "     - extent (um)"]
    found = 0
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        found += 1
        groups = {}
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if y1 - y0 <= x1 - x0:
                fail(f"{pin['name']} has a shape that is not a vertical strap")
            full = y1 - y0 >= 0.9 * (die[3] - die[1])
            key = (layer, round(x1 - x0, 3), full, None if full else (x0 + x1) / 2)
            groups.setdefault(key, []).append(((x0 + x1) / 2, y0, y1))
        for (layer, width, full, _), straps in sorted(groups.items(), key=lambda item: (not item[0][2], item[0][3] or 0)):
            straps.sort()
            bottom = min(strap[1] for strap in straps)
            top = max(strap[2] for strap in straps)
            lines += [f"   * - ``{pin['name']}``", f"     - {layer}", f"     - {len(straps)}",
                      f"     - {number(width)}", f"     - {pitch_text([strap[0] for strap in straps])}",
                      f"     - y = {number(bottom)} to {number(top)}"]
    if not found:
        fail("no supply pins")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    units, die, count, body = read_def(args.def_file)
    pins = parse_pins(body, units)
    if len(pins) != count:
        fail(f"PINS declares {count} pins and holds {len(pins)}")
    rows = signal_rows(pins, die)

    print(f"Die {number(die[2] - die[0])} by {number(die[3] - die[1])} um, "
          f"{len(rows)} signal ports, from {args.def_file}")
    print()
    print("\n".join(signal_table(rows)))
    print()
    print("\n".join(supply_table(pins, die)))


if __name__ == "__main__":
    main()
