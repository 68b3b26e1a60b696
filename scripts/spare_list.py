#!/usr/bin/env python3
"""The spare cells of a finished level, from its DEF, for the chip's metal-only changes: one row a cell with its
island, kind, master and lower-left corner in um, whether a change list uses it and what it serves. The list is
written only when every spare is connected as the change list has it (or, without one, every spare is held)."""
import argparse
import csv
import re
import sys
from collections import defaultdict

from spare_changes import Changes, spare_faults

COMPONENT = re.compile(r"^\s*-\s+(spare_(\d+)_(\w+))\s+(\S+)\s+\+\s+(FIXED|PLACED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")
CELL = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--changes", help="the change list of a metal-only change of the level")
    args = parser.parse_args()

    changes = Changes(args.changes, "spare list") if args.changes else None
    units = None
    rows = []
    cells = {}
    users = defaultdict(list)
    output_ports = set()
    outputs = set()
    section = None
    net = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("COMPONENTS", "END COMPONENTS", "PINS", "END PINS", "NETS", "END NETS")):
                section = line.split()[0]
            elif section == "COMPONENTS" and re.match(r"^\s*-\s+spare_", line):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"spare list: unread component line: {line.strip()}")
                name, island, kind, master, status, x, y, orient = match.groups()
                rows.append((name, master, f"spare_{island}", kind, int(x), int(y), orient, status))
                cells[name] = (master, {})
            elif section == "COMPONENTS" and CELL.match(line):
                name, master = CELL.match(line).groups()
                cells[name] = (master, {})
            elif section == "PINS":
                if CELL.match(line):
                    port = CELL.match(line).group(1)
                if "+ DIRECTION OUTPUT" in line:
                    output_ports.add(port)

            # Connections of a net come before its first + or ;
            elif section == "NETS":
                if re.match(r"^\s*-\s", line):
                    net = line.split()[1]
                    line = line.split(None, 2)[2] if len(line.split()) > 2 else ""
                if net is None:
                    continue
                text = re.split(r"[+;]", line, maxsplit=1)
                for instance, pin in CONNECTION.findall(text[0]):
                    if instance == "PIN":
                        if pin in output_ports:
                            outputs.add(net)
                    elif instance in cells:
                        cells[instance][1][pin] = net
                        users[net].append((instance, pin))
                    else:
                        sys.exit(f"spare list: net {net} connects {instance}, which is no component")
                if len(text) > 1:
                    net = None
    if units is None:
        sys.exit(f"spare list: no UNITS in {args.def_file}")
    if not rows:
        sys.exit(f"spare list: no spare cell in {args.def_file}")
    if not users:
        sys.exit(f"spare list: no net in {args.def_file}")

    faults = spare_faults(cells, users, outputs, changes)
    for fault in faults[:20]:
        print(f"spare list: {fault}")
    if faults:
        sys.exit(f"spare list: {len(faults)} spare connections of {args.def_file} differ from "
                 + (f"the change list {args.changes}" if args.changes else "a layout without a change"))

    serves = changes.serves if changes else {}
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "island", "kind", "x_um", "y_um", "orientation", "placement", "used",
                         "serves"])
        for name, master, island, kind, x, y, orient, status in rows:
            writer.writerow([name, master, island, kind, f"{x / units:.3f}", f"{y / units:.3f}", orient, status,
                             "yes" if name in serves else "no", "; ".join(serves.get(name, []))])
    islands = len({row[2] for row in rows})
    print(f"spare list: {len(rows)} cells in {islands} islands, {len(serves)} used, {args.out}")


if __name__ == "__main__":
    sys.exit(main())
