#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TITLE = re.compile(r"^(lane|top|flat) (setup|hold) at (SS|FF), func mode: (\d+) worst paths, "
                   r"worst slack (-?\d+\.\d) ps$")
HEADER = "Rank  Slack ps  Arrival ps  Launch ps  Depth  Cell %  Wire %  Start point  End point"
NUMBER = r"(-?\d+\.\d)"
ROW = re.compile(rf"^ *(\d+) +{NUMBER} +{NUMBER} +{NUMBER} +(\d+) +{NUMBER} +{NUMBER}  (\S+)  (\S+)$")
LANE = re.compile(r"^(u_lane\d+)/")


class TableError(Exception):
    pass


def read_table(path, count):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TableError(f"cannot read it ({error.strerror})")
    if len(lines) < 2:
        raise TableError("no title or header")
    title = TITLE.match(lines[0])
    if not title:
        raise TableError(f"cannot parse the title: {lines[0]!r}")
    if lines[1] != HEADER:
        raise TableError(f"cannot parse the header: {lines[1]!r}")
    asked = int(title.group(4))
    if asked != count:
        raise TableError(f"holds {asked} paths where {count} were asked for")

    rows = []
    for line in lines[2:]:
        row = ROW.match(line)
        if not row:
            raise TableError(f"cannot parse the row {line!r}")
        rank, slack, arrival, launch, depth, cell, wire, start, end = row.groups()
        if int(rank) != len(rows) + 1:
            raise TableError(f"rank {rank} out of order")
        rows.append({"slack": float(slack), "depth": int(depth), "cell": float(cell), "wire": float(wire),
                     "start": start, "end": end})
    if len(rows) != count:
        raise TableError(f"has {len(rows)} paths of {count}")
    if any(later["slack"] < earlier["slack"] for earlier, later in zip(rows, rows[1:])):
        raise TableError("the slacks are not in rising order")
    if abs(rows[0]["slack"] - float(title.group(5))) > 0.05:
        raise TableError(f"the first path has {rows[0]['slack']} ps, the title {title.group(5)} ps")
    return rows


def place(row):
    """Where a flat path runs: inside one lane, inside the top, or across the boundary."""
    start, end = LANE.match(row["start"]), LANE.match(row["end"])
    if start and end and start.group(1) == end.group(1):
        return "lane"
    if not start and not end:
        return "top"
    return "across"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="tables written by scripts/worst_paths.tcl")
    parser.add_argument("--paths", type=int, default=10, help="paths that every table must hold")
    args = parser.parse_args()

    results = {}
    for table in args.tables:
        try:
            results[Path(table).stem] = read_table(table, args.paths)
        except TableError as error:
            print(f"worst_paths: {table}: {error}", file=sys.stderr)
            return 1

    print(f"Worst paths, {args.paths} a table")
    print(f"{'Table':<15} {'Worst ps':>8} {'Last ps':>8} {'Depth':>7} {'Cell %':>7} {'Wire %':>7}  Worst path")
    for name, rows in results.items():
        depths = sorted({row["depth"] for row in rows})
        depth = f"{depths[0]}" if len(depths) == 1 else f"{depths[0]}-{depths[-1]}"
        cell = sum(row["cell"] for row in rows) / len(rows)
        wire = sum(row["wire"] for row in rows) / len(rows)
        print(f"{name:<15} {rows[0]['slack']:8.1f} {rows[-1]['slack']:8.1f} {depth:>7} {cell:7.1f} {wire:7.1f}  "
              f"{rows[0]['start']} to {rows[0]['end']}")

    for name, rows in results.items():
        if name.startswith("flat_"):
            places = [place(row) for row in rows]
            print(f"{name}: {places.count('lane')} paths inside a lane, {places.count('top')} inside the top, "
                  f"{places.count('across')} across the lane boundary")
    return 0


if __name__ == "__main__":
    sys.exit(main())
