#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path


def read_chains(path):
    chains = {}
    ends = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or fields[3] not in ("true", "inverted"):
            sys.exit(f"scan chains: cannot read line {number} of {path}: {line}")
        chain, position, name, polarity = int(fields[0]), fields[1], fields[2], fields[3]
        if position == "end":
            ends[chain] = name
        elif position.isdigit():
            chains.setdefault(chain, []).append((int(position), name, polarity))
        else:
            sys.exit(f"scan chains: cannot read line {number} of {path}: {line}")
    if not chains:
        sys.exit(f"scan chains: no chain in {path}")
    for chain, entries in chains.items():
        if [position for position, _, _ in entries] != list(range(len(entries))):
            sys.exit(f"scan chains: chain {chain} of {path} skips or repeats a position")
        if chain not in ends:
            sys.exit(f"scan chains: chain {chain} of {path} has no end")
    if sorted(chains) != list(range(len(chains))) or sorted(ends) != sorted(chains):
        sys.exit(f"scan chains: the chains of {path} are not numbered 0 to {len(chains) - 1}")
    return chains, ends


def main():
    parser = argparse.ArgumentParser(
        description="Write the scan chains of a finished level as two CSV files, one row a chain and one row a register.")
    parser.add_argument("chain_file", help="chain file of the tree stage")
    parser.add_argument("--clock", required=True, help="the port that clocks the shift")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE", help="input held through the shift")
    parser.add_argument("--chains", required=True, help="CSV file written with one row a chain")
    parser.add_argument("--order", required=True, help="CSV file written with one row a register")
    args = parser.parse_args()

    chains, ends = read_chains(args.chain_file)

    # Chain c runs from scan_in[c] to scan_out[c], which is how the stitching and the shift check connect them
    with open(args.chains, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "scan_in", "scan_out", "length", "clock", "held"])
        for chain in sorted(chains):
            writer.writerow([chain, f"scan_in[{chain}]", ends[chain], len(chains[chain]), args.clock, " ".join(args.hold)])

    # The polarity is that of the bit which entered at the scan input, as the register holds it
    with open(args.order, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "position", "instance", "polarity"])
        for chain in sorted(chains):
            for position, name, polarity in chains[chain]:
                writer.writerow([chain, position, name, polarity])

    lengths = [len(chains[chain]) for chain in sorted(chains)]
    print(f"scan chains: {len(lengths)} chains of {min(lengths)} to {max(lengths)} registers, {sum(lengths)} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
