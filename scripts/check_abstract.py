#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys
from pathlib import Path

CLOSED_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
CLOCK_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
COMPARED_ARCS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}

failed = False


def verdict(passed, text):
    global failed
    failed |= not passed
    print(f"{'PASS' if passed else 'FAIL'} {text}")


def fatal(text):
    print(f"FAIL {text}")
    print("CHECK ABSTRACT FAIL")
    sys.exit(1)


# LEF
def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        fatal(f"lef: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fatal(f"lef: {macro.group(1)} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        fatal(f"lef: {macro.group(1)} has its origin away from 0 0")
    pins = {}
    for pin in re.finditer(r"^  PIN\s+(\S+)\s*$(.*?)^  END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": read_shapes(pin_body, f"pin {name}"),
        }
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.S | re.M)
    obstructions = read_shapes(obstruction.group(1), "OBS") if obstruction else {}
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "obs": obstructions}


# Rectangles in nm by layer. A line of another kind than these stops the check.
def read_shapes(text, where):
    shapes = {}
    layer = None
    for line in text.splitlines():
        fields = line.replace(";", " ; ").split()
        if not fields or fields[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
            continue
        if fields[0] == "LAYER":
            layer = fields[1]
            shapes.setdefault(layer, set())
        elif fields[0] == "RECT" and layer and len(fields) == 6:
            shapes[layer].add(tuple(round(float(value) * 1000) for value in fields[1:5]))
        else:
            fatal(f"lef: cannot read in {where}: {line.strip()}")
    return shapes


# DEF
def transform(rect, origin, orientation):
    x0, y0, x1, y1 = rect
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }
    if orientation not in turns:
        fatal(f"def: unknown orientation {orientation}")
    corners = [turns[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = sorted(point[0] + origin[0] for point in corners)
    ys = sorted(point[1] + origin[1] for point in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    pins_section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not (units and die and pins_section and special):
        fatal(f"def: {path} lacks UNITS, DIEAREA, PINS or SPECIALNETS")
    scale = 1000.0 / int(units.group(1))

    def nm(value):
        return round(int(value) * scale)

    pins = {}
    for entry in re.split(r"(?m)^\s*-\s+", pins_section.group(2))[1:]:
        name = entry.split()[0]
        if re.search(r"\+\s*SPECIAL\b", entry):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        placed = re.findall(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not direction or len(placed) != 1 or len(layers) != 1:
            fatal(f"def: cannot read the pin {name}: one port with one shape was expected")
        x, y, orientation = placed[0]
        layer, *rect = layers[0]
        shape = transform(tuple(nm(value) for value in rect), (nm(x), nm(y)), orientation)
        pins[name] = {"direction": direction.group(1), "shapes": {layer: {shape}}}
    if len(pins) + len(SUPPLY_PINS) != int(pins_section.group(1)):
        fatal(f"def: {len(pins)} signal pins read of {pins_section.group(1)} pins")

    # Straps of the supply nets, each a path of two points with a width. A special wire ends where its
    # points do.
    straps = {net: {} for net in SUPPLY_PINS}
    for net in re.split(r"(?m)^\s*-\s+", special.group(1))[1:]:
        name = net.split()[0]
        if name not in straps:
            continue
        wires = re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s*SHAPE\s+\w+\s+)?((?:\([^)]*\)\s*)+)", net)
        for layer, width, points in wires:
            coordinates = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+)?\s*\)", points)
            if layer not in SUPPLY_LAYERS or len(coordinates) != 2:
                continue
            (x0, y0), (x1, y1) = coordinates
            x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
            half = nm(width) // 2
            xs, ys = sorted((nm(x0), nm(x1))), sorted((nm(y0), nm(y1)))
            if ys[0] == ys[1]:
                rect = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            elif xs[0] == xs[1]:
                rect = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                fatal(f"def: a {name} strap on {layer} runs neither across nor up")
            straps[name].setdefault(layer, set()).add(rect)
    outline = tuple(nm(value) for value in die.groups())
    return {"outline": outline, "pins": pins, "straps": straps}


def shapes_text(pin):
    if pin is None:
        return "none"
    return "; ".join(f"{layer} " + ", ".join("(" + " ".join(f"{value / 1000:g}" for value in rect) + ")"
                                            for rect in sorted(rects))
                     for layer, rects in sorted(pin["shapes"].items()))


def check_layout(lef, layout):
    x0, y0, x1, y1 = layout["outline"]
    size = (round(lef["size"][0] * 1000), round(lef["size"][1] * 1000))
    verdict((x0, y0) == (0, 0) and size == (x1 - x0, y1 - y0),
            f"outline: LEF {size[0] / 1000:g} x {size[1] / 1000:g} um, DEF die ({x0} {y0}) ({x1} {y1}) nm")

    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(layout["pins"]) - set(signal))
    extra = sorted(set(signal) - set(layout["pins"]))
    moved = sorted(name for name in set(signal) & set(layout["pins"])
                   if signal[name]["shapes"] != layout["pins"][name]["shapes"]
                   or signal[name]["direction"] != layout["pins"][name]["direction"])
    verdict(not (missing or extra or moved),
            f"pins: {len(layout['pins'])} signal pins in the DEF, {len(signal)} in the LEF; "
            f"missing {len(missing)}, extra {len(extra)}, other layer, place or direction {len(moved)}")
    for name in (missing + extra + moved)[:20]:
        print(f"  pin {name}: LEF {shapes_text(signal.get(name))}, DEF {shapes_text(layout['pins'].get(name))}")

    whole = (x0, y0, x1, y1)
    open_layers = [layer for layer in CLOSED_LAYERS if whole not in lef["obs"].get(layer, set())]
    verdict(not open_layers, f"obstructions: {', '.join(CLOSED_LAYERS)} closed over the whole outline"
            + (f"; open: {', '.join(open_layers)}" if open_layers else ""))
    above = sorted(set(lef["obs"]) & set(SUPPLY_LAYERS))
    verdict(not above, "obstructions: none on the supply layers" + (f"; found on {', '.join(above)}" if above else ""))

    for net, use in SUPPLY_PINS.items():
        pin = lef["pins"].get(net)
        if not pin or pin["use"] != use:
            verdict(False, f"supply: no {use} pin {net} in the LEF")
            continue
        for layer in SUPPLY_LAYERS:
            drawn = layout["straps"][net].get(layer, set())
            given = pin["shapes"].get(layer, set())
            verdict(bool(drawn) and given == drawn,
                    f"supply: {net} on {layer}, {len(given)} shapes in the LEF, {len(drawn)} straps in the DEF")


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group_body():
        nonlocal position
        node = {"attrs": {}, "groups": []}
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                end = tokens.index(";", position)
                node["attrs"][name] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            elif tokens[position + 1] == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    child = group_body()
                    position += 1
                    child.update(kind=name, args=arguments)
                    node["groups"].append(child)
                else:
                    node["attrs"][name] = arguments
                    if tokens[position] == ";":
                        position += 1
            else:
                fatal(f"liberty: cannot read {path} at '{' '.join(tokens[position:position + 5])}'")
        return node

    if tokens[:1] != ["library"] or tokens[4] != "{":
        fatal(f"liberty: {path} does not begin with a library group")
    position = 5
    library = group_body()
    library.update(kind="library", args=[tokens[2].strip('"')])
    return library


def numbers(arguments):
    return [[float(value) for value in argument.split(",")] for argument in arguments]


def table_value(table, templates, point):
    template = templates.get(table["args"][0]) if table["args"] else None
    if table["args"] and table["args"][0] == "scalar":
        return numbers(table["attrs"]["values"])[0][0]
    if template is None:
        fatal(f"liberty: no template {table['args']}")
    axes = []
    for index in (1, 2, 3):
        variable = template["attrs"].get(f"variable_{index}")
        if variable is None:
            break
        values = table["attrs"].get(f"index_{index}") or template["attrs"].get(f"index_{index}")
        if variable not in point or not values:
            fatal(f"liberty: no operating point for {variable}")
        axes.append((numbers(values)[0], point[variable]))
    grid = numbers(table["attrs"]["values"])
    if len(axes) == 1:
        row = grid[0] if len(grid) == 1 else [values[0] for values in grid]
        return interpolate(axes[0][0], row, axes[0][1])
    if len(axes) == 2:
        rows = [interpolate(axes[1][0], row, axes[1][1]) for row in grid]
        return interpolate(axes[0][0], rows, axes[0][1])
    fatal("liberty: a table of three dimensions is not compared")


def interpolate(axis, values, where):
    if len(axis) != len(values):
        fatal("liberty: a table and its index differ in length")
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, where), 1), len(axis) - 1)
    lower = upper - 1
    share = (where - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


# {(kind, port, edge): (value, load or None)} from the view. Each output has two clock-to-output groups,
# and the one with an sdf_cond holds the early delays.
def model_arcs(library):
    templates = {group["args"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        fatal(f"liberty: {len(cells)} cells where one was expected")
    pins = [group for group in cells[0]["groups"] if group["kind"] == "pin"]
    pins += [pin for bus in cells[0]["groups"] if bus["kind"] == "bus" for pin in bus["groups"] if pin["kind"] == "pin"]
    arcs = {}
    for pin in pins:
        name = pin["args"][0]
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                continue
            timing_type = timing["attrs"].get("timing_type", "combinational")
            if timing_type in CLOCK_ARCS:
                continue
            if timing_type not in COMPARED_ARCS or timing["attrs"].get("related_pin") != "clk":
                fatal(f"liberty: {name} has a {timing_type} arc from {timing['attrs'].get('related_pin')}, "
                      "which this check does not compare")
            kind = COMPARED_ARCS[timing_type]
            if kind == "clock_to_output":
                kind += "_early" if "sdf_cond" in timing["attrs"] else "_late"
            for table in timing["groups"]:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                        "cell_rise": "rise", "cell_fall": "fall"}.get(table["kind"])
                if edge is None:
                    continue
                key = (kind, name, edge)
                if key in arcs:
                    fatal(f"liberty: two {kind} arcs for {name} {edge}")
                arcs[key] = (table, templates)
    return arcs


def check_timing(corner, library_path, reference_path, tolerance_ps, tolerance_pct):
    arcs = model_arcs(parse_liberty(library_path))
    reference = {}
    with open(reference_path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                reference[(row["kind"], row["port"], row["edge"])] = (
                    float(row["value_ps"]), float(row["load_ff"]) if row["load_ff"] else None)
            except (KeyError, TypeError, ValueError):
                fatal(f"timing {corner}: cannot read {reference_path}: {row}")
    if not reference:
        fatal(f"timing {corner}: {reference_path} holds no arcs")

    only_model = sorted(set(arcs) - set(reference))
    only_run = sorted(set(reference) - set(arcs))
    verdict(not (only_model or only_run),
            f"timing {corner} arcs: {len(arcs)} in the view, {len(reference)} in the timing run; "
            f"{len(only_model)} only in the view, {len(only_run)} only in the run")
    for key in (only_model + only_run)[:20]:
        print(f"  {' '.join(key)}: {'view only' if key in arcs else 'run only'}")

    for kind in ("setup", "hold", "clock_to_output_late", "clock_to_output_early"):
        worst = None
        misses = []
        count = 0
        for key in sorted(set(arcs) & set(reference)):
            if key[0] != kind:
                continue
            table, templates = arcs[key]
            expected, load = reference[key]
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                     "total_output_net_capacitance": load if load is not None else 0.0}
            value = table_value(table, templates, point)
            difference = value - expected
            allowed = max(tolerance_ps, tolerance_pct / 100 * abs(expected))
            count += 1
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, key, value, expected)
            if abs(difference) > allowed:
                misses.append((difference, key, value, expected))
        if not count:
            verdict(False, f"timing {corner} {kind}: no arc compared")
            continue
        difference, key, value, expected = worst
        verdict(not misses, f"timing {corner} {kind}: {count} arcs, {len(misses)} off by more than "
                f"{tolerance_ps:g} ps or {tolerance_pct:g}%; largest difference {difference:+.2f} ps "
                f"({key[1]} {key[2]}: view {value:.2f} ps, run {expected:.2f} ps)")
        for difference, key, value, expected in sorted(misses, key=lambda miss: -abs(miss[0]))[:10]:
            print(f"  {key[1]} {key[2]}: view {value:.2f} ps, run {expected:.2f} ps ({difference:+.2f} ps)")


def main():
    parser = argparse.ArgumentParser(
        description="Hold the top's LEF abstract to its routed DEF, and its timing views to timing runs of the routed top.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corner", action="append", default=[], metavar="CORNER=LIBERTY,RUN",
                        help="a corner's view and the CSV file of its timing run")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    args = parser.parse_args()

    for path in [args.lef, args.def_file]:
        if not Path(path).is_file():
            fatal(f"missing {path}")
    check_layout(read_lef(args.lef), read_def(args.def_file))

    if not args.corner:
        fatal("no corner to compare")
    for entry in args.corner:
        corner, _, files = entry.partition("=")
        library, _, run = files.partition(",")
        for path in (library, run):
            if not Path(path).is_file():
                fatal(f"timing {corner}: missing {path}")
        check_timing(corner, library, run, args.tolerance_ps, args.tolerance_pct)

    print(f"CHECK ABSTRACT {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
