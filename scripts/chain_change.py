#!/usr/bin/env python3
"""A level's chain file after a metal-only change: each used spare flop goes in after the register that now
drives its scan input, and the polarity that each register holds is read again from the changed netlist."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
OUTPUT_PINS = {"Q", "QN", "L", "H", "Y", "CON", "SN"}
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")


def fail(message):
    sys.exit(f"chain change: {message}")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        fail(f"no module {top} in {path}")
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    for master, name, connections in INSTANCE.findall(match.group(1)):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = plain(name)
        pins = {pin: plain(net) for pin, net in PIN.findall(connections) if net.strip()}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        fail(f"no cell read from {path}")
    return cells, drivers, loads


def read_chains(path):
    chains = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or fields[3] not in ("true", "inverted") \
                or not (fields[1].isdigit() or fields[1] == "end"):
            fail(f"cannot read line {number} of {path}: {line}")
        chains[int(fields[0])].append([fields[1], fields[2], fields[3]])
    if not chains:
        fail(f"no chain in {path}")
    return chains


def read_used_flops(path):
    flops = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if re.match(r"^\s*(#|$)", line):
            continue
        fields = line.split()
        if len(fields) < 5:
            fail(f"cannot read line {number} of {path}: {line}")
        if re.match(r"^spare_\d+_flop$", fields[0]) and fields[0] not in flops:
            flops.append(fields[0])
    return flops


def backward(netlist, net):
    """The register or port that drives a net through buffers and inverters, and the inverters passed."""
    cells, drivers, loads = netlist
    inverted = 0
    for _ in range(100):
        if net not in drivers:
            return net, inverted
        name, pin = drivers[net]
        master, pins = cells[name]
        if INVERTER.match(master) or BUFFER.match(master):
            inverted += bool(INVERTER.match(master))
            net = pins["A"]
            continue
        return name, inverted
    fail(f"no register found behind {net}")


def forward(netlist, net, pin_name):
    """The loads on pin_name reached from a net through buffers and inverters, with the inverters passed."""
    cells, drivers, loads = netlist
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == pin_name and FLOP.match(master):
                found.append((name, inverted))
            elif pin == "A" and (INVERTER.match(master) or BUFFER.match(master)) and "Y" in pins:
                stack.append((pins["Y"], inverted + bool(INVERTER.match(master))))
    return found


def link(netlist, first, second):
    """The inverters on the scan link from one top register's QN to the next one's SI."""
    cells = netlist[0]
    reached = [inverted for name, inverted in forward(netlist, cells[first][1]["QN"], "SI") if name == second]
    if len(reached) != 1:
        fail(f"no single scan link from {first} to {second}")
    return reached[0]


def output_link(netlist, last, port):
    cells, drivers, loads = netlist
    source, inverted = backward(netlist, port)
    if source != last:
        fail(f"{port} is driven from {source}, not from the chain's last register {last}")
    return inverted


def flip(held, inverted):
    return held if inverted % 2 == 0 else ("inverted" if held == "true" else "true")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chain_file", help="chain file before the change")
    parser.add_argument("--netlist", required=True, help="the changed netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--changes", required=True, help="the change list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = read_netlist(args.netlist, args.top)
    cells = netlist[0]
    chains = read_chains(args.chain_file)
    used = read_used_flops(args.changes)
    if not used:
        fail(f"no spare flop is used in {args.changes}")

    # PLACE EACH USED FLOP
    # Its scan input comes, through buffers and inverters, from a top register's QN; it goes in after that register
    changed = {}
    for flop in used:
        if flop not in cells or "SI" not in cells[flop][1] or "QN" not in cells[flop][1]:
            fail(f"{flop} is not a connected scan flop in {args.netlist}")
        source, _ = backward(netlist, cells[flop][1]["SI"])
        places = [(chain, index) for chain, entries in chains.items()
                  for index, entry in enumerate(entries) if entry[1] == source and entry[0] != "end"]
        if len(places) != 1:
            fail(f"the scan input of {flop} comes from {source}, which is on no chain")
        chain, index = places[0]
        chains[chain].insert(index + 1, [None, flop, None])
        changed[chain] = index
        print(f"chain change: {flop} goes into chain {chain} after {source}")

    # POLARITY
    # Read again from the first changed link to the end; the chain must still reach its output in true polarity
    for chain, start in changed.items():
        entries = chains[chain]
        for index in range(start + 1, len(entries)):
            before, entry = entries[index - 1], entries[index]
            if entry[0] == "end":
                entry[2] = flip(before[2], 1 + output_link(netlist, before[1], entry[1]))
            elif "/" in entry[1] or "/" in before[1]:
                fail(f"chain {chain}: a change ahead of a block's registers is not supported")
            else:
                entry[2] = flip(before[2], 1 + link(netlist, before[1], entry[1]))
        if entries[-1][2] != "true":
            fail(f"chain {chain} reaches {entries[-1][1]} inverted: its polarity is not restored")
        for position, entry in enumerate(entries[:-1]):
            entry[0] = str(position)

    with open(args.out, "w") as handle:
        handle.write("# chain position instance held\n")
        for chain in sorted(chains):
            for position, name, held in chains[chain]:
                handle.write(f"{chain} {position} {name} {held}\n")
    for chain in changed:
        print(f"chain change: chain {chain} holds {len(chains[chain]) - 1} registers, "
              f"reaching {chains[chain][-1][1]} in true polarity")


if __name__ == "__main__":
    main()
