#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

# NETLISTS
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\((.*?)\)\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")
PARAMETER = re.compile(r"\.(\w+)\((?:\d+'s?([bodh])([0-9a-fA-F_]+)|(\d+))\)")
RADIX = {"b": 2, "o": 8, "d": 10, "h": 16}
SYNTHESIZED = re.compile(r"_\d+_$")

# CLASSES
# Cells that the layout adds have plain names that begin with these prefixes. Synthesis gives numbered
# names (_123_) to logic, and registers and the cells that the RTL instantiates keep their RTL names.
CLASSES = (
    ("synthesis", "synthesized logic and registers", ()),
    ("setup", "setup repair", ("rebuffer", "split", "remap")),
    ("hold", "hold repair", ("hold",)),
    ("slew", "slew, capacitance and wire-length repair", ("load_slew", "max_length", "wire")),
    ("tie", "tie cells added by repair", ()),
    ("clock", "clock tree", ("clkbuf", "clkload", "cts", "clk_memory")),
    ("port", "port buffers", ("input", "output")),
    ("scan", "scan-enable tree and chain-end inverters", ("scan_en_leaf", "scan_en_branch", "scan_en_root",
                                                           "scan_out_invert")),
)


def fail(message):
    sys.exit(f"size_report: {message}")


def instances(netlist):
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    with open(netlist) as handle:
        text = handle.read()
    found = [match for match in INSTANCE.findall(text) if match[0] != "module"]
    if not found:
        fail(f"no instance in {netlist}")
    lines = len(re.findall(r"^\s*\w+_ASAP7_75t_(?:R|L|SL)\s", text, re.MULTILINE))
    read = sum(1 for master, _, _ in found if STANDARD.search(master))
    if read != lines:
        fail(f"{lines - read} standard-cell instances of {netlist} could not be read")
    return found


def standard_cells(netlist):
    cells = [(master, name) for master, _, name in instances(netlist)
             if STANDARD.search(master) and not master.startswith(NOT_LOGIC)]
    if not cells:
        fail(f"no standard cell in {netlist}")
    return cells


def prefix(name):
    return re.sub(r"_?\d.*$", "", name.lstrip("\\")) or name


def classify(master, name):
    """The class and the prefix that placed it there, or None and the name's own prefix."""
    if SYNTHESIZED.fullmatch(name):
        return "synthesis", None
    if master.startswith("TIE"):
        return "tie", None
    if name.startswith("\\") or "$" in name:
        return "synthesis", None
    for label, _, prefixes in CLASSES:
        for start in prefixes:
            if re.fullmatch(rf"{start}([_\d]\w*)?", name):
                return label, start
    return None, prefix(name)


def by_class(netlist):
    classes = Counter()
    prefixes = {label: set() for label, _, _ in CLASSES}
    unknown = Counter()
    for master, name in standard_cells(netlist):
        label, start = classify(master, name)
        if label is None:
            unknown[start] += 1
        else:
            classes[label] += 1
            if start:
                prefixes[label].add(start)
    return classes, prefixes, unknown


def named(cells, unit=None):
    """Registers and instantiated cells, which keep their RTL names, of one unit or of the whole netlist."""
    names = [name for _, name in cells if not SYNTHESIZED.fullmatch(name)]
    if unit is None:
        return len(names)
    return sum(1 for name in names if name.startswith(f"\\{unit}."))


def units(netlist, skip):
    found = []
    for master, parameters, name in instances(netlist):
        if STANDARD.search(master) or master in skip or master.startswith("fakeram"):
            continue
        values = [f"{key}={int(digits.replace('_', ''), RADIX[radix]) if radix else int(decimal)}"
                  for key, radix, digits, decimal in PARAMETER.findall(parameters)]
        if parameters and len(values) != parameters.count("."):
            fail(f"unreadable parameters of {name} in {netlist}: {parameters}")
        found.append((name, master, values))
    return found


# TABLES
def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def figure(count):
    return f"{count:,}"


def unit_table(level, flat, folder, skip):
    own = os.path.join(folder, f"{level}.own.v")
    flat_cells = standard_cells(flat)
    rows = []
    total = 0
    failed = []
    for instance, module, _ in sorted(units(own, skip)):
        cells = standard_cells(os.path.join(folder, f"{level}.{instance}.v"))
        alone, in_level = named(cells), named(flat_cells, instance)
        # The flat build may drop a register that nothing reads in the level, but never adds one, so more
        # named cells in the level mean that the unit was built from other RTL or parameters.
        if in_level > alone:
            failed.append(f"{instance} keeps {in_level} named cells in the level but {alone} alone")
        total += len(cells)
        rows.append([f"``{instance}``", f"``{module}``", figure(len(cells)), f"{figure(alone)} / {figure(in_level)}"])
    own_cells = standard_cells(own)
    unit_names = sum(named(flat_cells, instance) for instance, _, _ in units(own, skip))
    total += len(own_cells)
    rows.append([f"``{level}`` itself", "", figure(len(own_cells)),
                 f"{figure(named(own_cells))} / {figure(named(flat_cells) - unit_names)}"])
    rows.append(["sum of the above", "", figure(total), ""])
    rows.append(["synthesized flat", "", figure(len(flat_cells)), figure(named(flat_cells))])
    difference = len(flat_cells) - total
    rows.append(["flat less the sum", "", f"{difference:+,} ({100.0 * difference / total:+.1f}%)", ""])
    header = ["Unit", "Module", "Cells alone", "Named cells alone / flat"]
    return table(f"Synthesized cells of ``{level}`` by unit", header, rows), len(flat_cells), failed


def class_table(lane, top, lanes):
    header = ["Cells", "Instance names", "``vls_lane``", "``vls_top``", f"Block ({lanes} lanes and top)"]
    rows = []
    for label, title, _ in CLASSES:
        prefixes = sorted(lane[1][label] | top[1][label])
        lane_count, top_count = lane[0][label], top[0][label]
        rows.append([title, ", ".join(f"``{name}*``" for name in prefixes),
                     figure(lane_count), figure(top_count), figure(lanes * lane_count + top_count)])
    lane_total, top_total = sum(lane[0].values()), sum(top[0].values())
    rows.append(["placed in all", "", figure(lane_total), figure(top_total), figure(lanes * lane_total + top_total)])
    return table("Placed cells by class", header, rows)


def report(args):
    failed = []
    tables = []
    flat = {}
    for level, netlist, skip in (("vls_lane", args.lane_synth, set()), ("vls_top", args.top_synth, {"vls_lane"})):
        text, flat[level], problems = unit_table(level, netlist, args.units, skip)
        tables.append(text)
        failed.extend(problems)

    placed = {}
    for level, netlist in (("vls_lane", args.lane), ("vls_top", args.top)):
        placed[level] = by_class(netlist)
        unknown = placed[level][2]
        if unknown:
            listed = ", ".join(f"{name} {count}" for name, count in unknown.most_common())
            print(f"unclassified in {level}: {listed}")
            if sum(unknown.values()) > args.unclassified_limit:
                failed.append(f"{sum(unknown.values())} cells of {level} in no class "
                              f"(at most {args.unclassified_limit})")
        else:
            print(f"unclassified in {level}: none")
    tables.append(class_table(placed["vls_lane"], placed["vls_top"], args.lanes))

    synthesized = args.lanes * flat["vls_lane"] + flat["vls_top"]
    print(f"synthesized {synthesized:,} = {args.lanes} x {flat['vls_lane']:,} + {flat['vls_top']:,}")
    print()
    print("\n".join(tables))
    for problem in failed:
        print(f"FAIL {problem}")
    print("SIZE REPORT", "FAIL" if failed else "PASS")
    return 1 if failed else 0


def list_units(args):
    for instance, module, values in units(args.netlist, set(args.skip)):
        print(instance, module, " ".join(values))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("units", help="the units under a level, from its netlist with the units as boxes")
    listing.add_argument("netlist")
    listing.add_argument("--skip", action="append", default=[], help="a module that is no unit")
    listing.set_defaults(run=list_units)
    full = commands.add_parser("report", help="placed cells by class and synthesized cells by unit")
    full.add_argument("--lane", required=True, help="the lane's final netlist")
    full.add_argument("--top", required=True, help="the top's final netlist")
    full.add_argument("--lane-synth", required=True, help="the lane's synthesized netlist")
    full.add_argument("--top-synth", required=True, help="the top's synthesized netlist")
    full.add_argument("--units", required=True, help="folder of the units synthesized alone")
    full.add_argument("--lanes", type=int, default=4)
    full.add_argument("--unclassified-limit", type=int, default=40)
    full.set_defaults(run=report)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
