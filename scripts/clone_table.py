#!/usr/bin/env python3
import argparse
import re
import sys

WORST = re.compile(r"^worst setup slack, slow: (-?\d+\.\d+) ns$")


def fail(message):
    sys.exit(f"clone_table: {message}")


def plain(name):
    return name.split("$", 1)[0]


# FANOUT REPORTS
# A report of the fanout script: a header, one row per register (name, leaves,
# slack at Q and, for copies, the original), the worst slack, then paths.
def read_report(path, with_originals):
    columns = 4 if with_originals else 3
    rows = {}
    worst = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("register"):
        fail(f"{path} has no header")
    for line in lines[1:]:
        match = WORST.match(line)
        if match:
            worst = float(match.group(1))
            break
        fields = line.split()
        if len(fields) != columns:
            fail(f"{path}: row not understood: {line}")
        try:
            rows[fields[0]] = (int(fields[1]), float(fields[2]), fields[3] if with_originals else "-")
        except ValueError:
            fail(f"{path}: row not understood: {line}")
    if worst is None:
        fail(f"{path} has no worst slack")
    if not rows:
        fail(f"{path} has no register")
    return rows, worst


def figures(values, form):
    return ", ".join(form.format(value) for value in values)


def main():
    parser = argparse.ArgumentParser(description="Loads and slack at Q of each register copied in the RTL, "
                                                 "before and after the copies.")
    parser.add_argument("--before", required=True, help="fanout report of the originals without copies")
    parser.add_argument("--after", required=True, help="fanout report of the copies and their originals")
    parser.add_argument("--format", choices=["text", "rst"], default="text")
    arguments = parser.parse_args()

    before, worst_before = read_report(arguments.before, False)
    after, worst_after = read_report(arguments.after, True)

    # ORIGINALS AND THEIR COPIES
    copies = {}
    for name, (_, _, original) in after.items():
        if original != "-":
            if original not in after:
                fail(f"the original {original} of {name} is not in {arguments.after}")
            copies.setdefault(original, []).append(name)
    if not copies:
        fail(f"{arguments.after} lists no copy")
    for original in copies:
        if original not in before:
            fail(f"{original} is not in {arguments.before}")

    rows = []
    for original in sorted(copies, key=lambda name: [int(part) if part.isdigit() else part
                                                      for part in re.split(r"(\d+)", name)]):
        registers = [original] + sorted(copies[original])
        loads_before, slack_before, _ = before[original]
        loads_after = [after[name][0] for name in registers]
        slack_after = [after[name][1] for name in registers]
        rows.append([plain(original), str(loads_before), figures(loads_after, "{}"),
                     f"{slack_before:+.3f}", figures(slack_after, "{:+.3f}"),
                     f"{min(slack_after) - slack_before:+.3f}"])

    header = ["register", "loads before", "loads after", "slack at Q before (ns)",
              "slack at Q after (ns)", "gain (ns)"]
    if arguments.format == "rst":
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        for row in [header] + rows:
            cells = [f"``{row[0]}``" if row is not header else row[0]] + row[1:]
            print(f"   * - {cells[0]}")
            for cell in cells[1:]:
                print(f"     - {cell}")
    else:
        widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    print("Loads and slack after: the original first, then its copies by name.")
    print(f"worst setup slack, slow: {worst_before:+.3f} ns before, {worst_after:+.3f} ns after")


if __name__ == "__main__":
    main()
