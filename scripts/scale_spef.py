#!/usr/bin/env python3
import argparse
import os
import re
import sys

HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
               "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
               "*T_UNIT", "*R_UNIT", "*L_UNIT")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
GROUND_CAP = re.compile(rf"^(\d+ \S+ )({NUMBER})$")
COUPLING_CAP = re.compile(rf"^(\d+ \S+ \S+ )({NUMBER})$")
RESISTOR = re.compile(rf"^\d+ \S+ \S+ {NUMBER}$")
NET = re.compile(rf"^(\*D_NET \S+ )({NUMBER})$")


def scaled(text, factor):
    return "%.6g" % (float(text) * factor)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if args.scale <= 0:
        sys.exit("scale_spef: the factor must be positive")

    # Any line outside the sections that the flow's extraction writes stops
    # the script, so that a changed format is never scaled in part.
    section = "header"
    nets = 0
    with open(args.source) as source, open(args.target + ".part", "w") as target:
        for number, line in enumerate(source, 1):
            text = line.rstrip("\n")

            def fail(reason):
                sys.exit(f"scale_spef: {args.source}:{number}: {reason}: {text[:80]}")

            if text == "":
                target.write(line)
                continue

            # HEADER AND TABLES
            if section in ("header", "name_map", "ports"):
                if text.startswith("*C_UNIT"):
                    if text != "*C_UNIT 1 PF":
                        fail("capacitance unit other than 1 PF")
                elif text == "*NAME_MAP":
                    section = "name_map"
                elif text == "*PORTS":
                    section = "ports"
                elif text.startswith("*D_NET"):
                    section = "net"
                elif section == "header" and not text.startswith(HEADER_KEYS):
                    fail("unknown header line")
                elif section == "name_map" and not re.match(r"^\*\d+ \S+$", text):
                    fail("name map line not understood")
                elif section == "ports" and not re.match(r"^\S+ [IOB]( .*)?$", text):
                    fail("port line not understood")
                if section != "net":
                    target.write(line)
                    continue

            # NETS
            if text.startswith("*D_NET"):
                match = NET.match(text)
                if not match or section not in ("net", "end"):
                    fail("net header out of place")
                target.write(match.group(1) + scaled(match.group(2), args.scale) + "\n")
                section = "net_open"
                nets += 1
            elif text == "*CONN":
                if section != "net_open":
                    fail("*CONN out of place")
                section = "conn"
                target.write(line)
            elif text == "*CAP":
                if section != "conn":
                    fail("*CAP out of place")
                section = "cap"
                target.write(line)
            elif text == "*RES":
                if section != "cap":
                    fail("*RES out of place")
                section = "res"
                target.write(line)
            elif text == "*END":
                if section not in ("cap", "res"):
                    fail("*END out of place")
                section = "end"
                target.write(line)
            elif section == "conn":
                if not text.startswith(("*I ", "*P ")):
                    fail("connection line not understood")
                target.write(line)
            elif section == "cap":
                match = COUPLING_CAP.match(text) or GROUND_CAP.match(text)
                if not match:
                    fail("capacitance line not understood")
                target.write(match.group(1) + scaled(match.group(2), args.scale) + "\n")
            elif section == "res":
                if not RESISTOR.match(text):
                    fail("resistance line not understood")
                target.write(line)
            else:
                fail("line outside a net")

    if section != "end" or nets == 0:
        sys.exit(f"scale_spef: {args.source} ends inside a net or holds no net")
    os.replace(args.target + ".part", args.target)
    print(f"scale_spef: {nets} nets, capacitance times {args.scale:g}, in {args.target}")


if __name__ == "__main__":
    main()
