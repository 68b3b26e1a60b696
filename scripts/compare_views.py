#!/usr/bin/env python3
"""How a block's timing views moved between two releases, corner by corner."""
import argparse
import sys
from pathlib import Path

from check_abstract import model_arcs, parse_liberty, table_value

KINDS = ("setup", "hold", "clock_to_output_late", "clock_to_output_early")


def values(path, load):
    arcs = model_arcs(parse_liberty(path))
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
             "total_output_net_capacitance": load}
    return {key: table_value(table, templates, point) for key, (table, templates) in arcs.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, metavar="CORNER=OLD,NEW")
    parser.add_argument("--load-ff", type=float, default=0.0, help="output load at which arcs are read")
    parser.add_argument("--within-ps", type=float, help="largest move of an arc in ps, or --within-percent of it")
    parser.add_argument("--within-percent", type=float, default=0.0)
    args = parser.parse_args()

    failed = False
    for entry in args.corner:
        corner, _, files = entry.partition("=")
        old_path, _, new_path = files.partition(",")
        for path in (old_path, new_path):
            if not Path(path).is_file():
                print(f"FAIL {corner}: missing {path}")
                return 1
        try:
            old, new = values(old_path, args.load_ff), values(new_path, args.load_ff)
        except (IndexError, ValueError) as error:
            print(f"FAIL {corner}: cannot read a view ({error})")
            return 1
        only = sorted(set(old) ^ set(new))
        if only:
            failed = True
            print(f"FAIL {corner}: {len(only)} arcs in one view only, e.g. {' '.join(only[0])}")
        for kind in KINDS:
            moves = sorted((new[key] - old[key], key) for key in set(old) & set(new) if key[0] == kind)
            if not moves:
                failed = True
                print(f"FAIL {corner} {kind}: no arc in both views")
                continue
            low, high = moves[0], moves[-1]
            moved = sum(1 for difference, key in moves if abs(difference) >= 0.05)
            print(f"VIEWS {corner} {kind}: {len(moves)} arcs, {moved} moved by 0.05 ps or more; "
                  f"largest rise {high[0]:+.2f} ps ({high[1][1]} {high[1][2]}), "
                  f"largest fall {low[0]:+.2f} ps ({low[1][1]} {low[1][2]})")
            if args.within_ps is not None:
                beyond = [(difference, key) for difference, key in moves if abs(difference) > max(
                    args.within_ps, args.within_percent / 100 * abs(old[key]))]
                for difference, key in beyond[:5]:
                    print(f"FAIL {corner} {kind}: {key[1]} {key[2]} moved {difference:+.2f} ps from {old[key]:.2f} ps")
                if beyond:
                    failed = True
    print(f"COMPARE VIEWS {'FAIL' if failed else 'DONE'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
