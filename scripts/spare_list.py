#!/usr/bin/env python3
"""The spare cells of a finished level, from its DEF, for the chip's metal-only changes: one row a cell with its
island, kind, master and lower-left corner in um."""
import argparse
import csv
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_(\d+)_(\w+))\s+(\S+)\s+\+\s+(FIXED|PLACED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units = None
    rows = []
    section = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("COMPONENTS", "END COMPONENTS")):
                section = line.split()[0]
            elif section == "COMPONENTS" and re.match(r"^\s*-\s+spare_", line):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"spare list: unread component line: {line.strip()}")
                name, island, kind, master, status, x, y, orient = match.groups()
                rows.append((name, master, f"spare_{island}", kind, int(x), int(y), orient, status))
    if units is None:
        sys.exit(f"spare list: no UNITS in {args.def_file}")
    if not rows:
        sys.exit(f"spare list: no spare cell in {args.def_file}")
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "island", "kind", "x_um", "y_um", "orientation", "placement"])
        for name, master, island, kind, x, y, orient, status in rows:
            writer.writerow([name, master, island, kind, f"{x / units:.3f}", f"{y / units:.3f}", orient, status])
    islands = len({row[2] for row in rows})
    print(f"spare list: {len(rows)} cells in {islands} islands, {args.out}")


if __name__ == "__main__":
    sys.exit(main())
