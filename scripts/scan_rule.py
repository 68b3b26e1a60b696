#!/usr/bin/env python3
"""The scan rule on a final netlist: every flop whose output has a load is on a scan chain, and a flop
without a load (an unused spare) is on none, with D, SI and SE tied low. After a metal-only change, a spare flop
that the change list uses is on a chain with D, SI and SE off its tie and its output loaded."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from spare_changes import SPARE, Changes

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_\w+$")
TIE_LOW = re.compile(r"^TIELO\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Q", "QN", "L", "H", "Y", "CON", "SN"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        sys.exit(f"scan rule: no module {top} in {path}")
    body = match.group(1)
    outputs = set()
    for names in re.findall(r"^\s*output\s*(?:\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        outputs.update(plain(name) for name in names.split(","))
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", body, re.M):
        outputs.add(plain(right))
    cells = {}
    users = defaultdict(list)
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(connections) if net.strip()}
        cells[plain(name)] = (master, pins)
        for pin, net in pins.items():
            users[net].append((plain(name), pin))
    if not cells:
        sys.exit(f"scan rule: no cell read from {path}")
    return cells, users, outputs


def read_chains(path):
    members = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not (fields[1].isdigit() or fields[1] == "end"):
            sys.exit(f"scan rule: unread line in {path}: {line}")
        if fields[1] == "end":
            continue
        if "/" not in fields[2]:
            members.add(fields[2])
    if not members:
        sys.exit(f"scan rule: no chain member in {path}")
    return members


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="the level's chain order; members inside blocks are left out")
    parser.add_argument("--changes", help="the change list of a metal-only change")
    args = parser.parse_args()

    cells, users, outputs = read_netlist(args.netlist, args.top)
    chained = read_chains(args.chains)
    used = Changes(args.changes, "scan rule").used if args.changes else set()
    failures = [f"{name}: in the change list, and not in the netlist" for name in sorted(used - set(cells))]
    loaded = idle = used_flops = 0
    for name, (master, pins) in sorted(cells.items()):
        if not FLOP.match(master):
            continue
        has_load = False
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and (net in outputs or len(users[net]) > 1):
                has_load = True
        tied = {}
        for pin in ("D", "SI", "SE"):
            net = pins.get(pin)
            drivers = [cells[user][0] for user, user_pin in users.get(net, []) if user_pin in OUTPUT_PINS]
            tied[pin] = bool(drivers) and all(TIE_LOW.match(driver) for driver in drivers)

        # Used spares
        if name in used:
            loaded += 1
            used_flops += 1
            if name not in chained:
                failures.append(f"{name}: a used spare, and it is on no chain")
            if not has_load:
                failures.append(f"{name}: a used spare, and its output has no load")
            for pin in ("D", "SI", "SE"):
                if pins.get(pin) is None or tied[pin]:
                    failures.append(f"{name}: a used spare, and {pin} is still tied low or open ({pins.get(pin)})")
            continue

        if has_load:
            loaded += 1
            if args.changes and SPARE.match(name):
                failures.append(f"{name}: an unused spare, and its output has a load")
            if name not in chained:
                failures.append(f"{name}: its output has a load, and it is on no chain")
            continue
        idle += 1
        if name in chained:
            failures.append(f"{name}: on a chain, and its output has no load")
        for pin in ("D", "SI", "SE"):
            if not tied[pin]:
                failures.append(f"{name}: {pin} is not tied low ({pins.get(pin)})")
    missing = sorted(chained - set(cells))
    for name in missing:
        failures.append(f"{name}: on a chain, and not in the netlist")
    for failure in failures[:20]:
        print("FAIL", failure)
    print(f"{args.top}: {loaded} flops with a load, {idle} without, {len(chained)} chain members at this level"
          + (f", {used_flops} of them spares that {args.changes} uses" if args.changes else ""))
    print("SCAN RULE", "FAIL" if failures else "PASS")
    return 1 if failures or loaded == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
