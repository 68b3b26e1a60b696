#!/usr/bin/env python3
"""Placed cells and threshold mix of the finished levels against the plan's size and SLVT share.

Spare cells (instances named spare_*) are counted apart: the plan's size and the SLVT share are the logic's. After a
metal-only change, the spares that the top's change list uses are logic."""
import argparse
import re
import sys
from collections import Counter

from scan_rule import read_netlist
from spare_changes import Changes, spare_faults

CELL = re.compile(r"^\s+(\w+_ASAP7_75t_(R|L|SL))\s+(\S+)\s*\(", re.MULTILINE)
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")


def count(netlist, used=()):
    with open(netlist) as handle:
        text = handle.read()
    flavours = Counter()
    spares = 0
    for master, flavour, name in CELL.findall(text):
        if master.startswith(NOT_LOGIC):
            continue
        if name.startswith("spare_") and name not in used:
            spares += 1
        else:
            flavours[flavour] += 1
    if not flavours:
        sys.exit(f"check_size: no standard cell found in {netlist}")
    return flavours, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="the lane's final netlist")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--changes", help="the change list of a metal-only change of the top")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--planned-lane", type=int, default=27296, help="planned placed cells of one lane")
    parser.add_argument("--planned-top", type=int, default=40120, help="planned placed cells of the top")
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--slvt-limit", type=float, default=35.0)
    args = parser.parse_args()

    failed = False
    totals = {}
    spare_totals = {}
    changes = Changes(args.changes, "check_size") if args.changes else None
    for level, netlist in (("vls_lane", args.lane), ("vls_top", args.top)):
        used = changes.used if changes and level == "vls_top" else set()
        flavours, spares = count(netlist, used)
        cells = sum(flavours.values())
        spare_totals[level] = spares
        verdict = "PASS" if spares > 0 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} spares_{level:<7} {spares} spare cells apart from the logic, {100.0 * spares / cells:.2f}% of its "
              f"{cells}")

        # Spares of the change, connected as the list has them
        if changes and level == "vls_top":
            faults = spare_faults(*read_netlist(netlist, level), changes)
            verdict = "FAIL" if faults else "PASS"
            failed |= bool(faults)
            print(f"{verdict} {'spare_use_' + level:<16} {len(used)} used by {args.changes} and counted as logic, {spares} left, "
                  f"{len(faults)} not connected as the list has them")
            for fault in faults[:10]:
                print(f"  {fault}")
        share = 100.0 * flavours["SL"] / cells
        totals[level] = cells
        verdict = "PASS" if share <= args.slvt_limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} slvt_{level:<9} {share:5.1f}% of {cells} placed cells (limit {args.slvt_limit:.0f}%), "
              f"LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")

    # PLACED CELLS
    block = args.lanes * totals["vls_lane"] + totals["vls_top"]
    planned_block = args.lanes * args.planned_lane + args.planned_top
    checks = (
        ("placed_vls_lane", totals["vls_lane"], args.planned_lane, ""),
        ("placed_vls_top", totals["vls_top"], args.planned_top, ""),
        ("placed_cells", block, planned_block, f" = {args.lanes} x {totals['vls_lane']} + {totals['vls_top']}"),
    )
    for name, cells, planned, parts in checks:
        off = cells / planned - 1.0
        verdict = "PASS" if abs(off) <= args.tolerance else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {name:<16} {cells}{parts} logic cells, {100 * off:+.1f}% against the planned {planned} "
              f"(within {100 * args.tolerance:.0f}%)")
    spares = args.lanes * spare_totals["vls_lane"] + spare_totals["vls_top"]
    print(f"INFO spare_cells      {spares} = {args.lanes} x {spare_totals['vls_lane']} + {spare_totals['vls_top']}, "
          f"{100.0 * spares / block:.2f}% of the block's logic cells")
    print("CHECK SIZE", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
