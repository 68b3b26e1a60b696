import argparse
import sys

import klayout.db as db
import klayout.lay as lay

WIRE_COLOURS = {
    "M1": 0x6741d9, "M2": 0xc2255c, "M3": 0x2b8a3e, "M4": 0x0b7285,
    "M5": 0x862e9c, "M6": 0x5c940d, "M7": 0x212529,
}
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def fail(message):
    sys.exit(f"change_picture: {message}")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_changes(path):
    instances = set()
    nets = set()
    dropped = set()
    with open(path) as changes:
        for number, line in enumerate(changes, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) < 4:
                fail(f"{path}:{number}: expected INSTANCE PIN FROM_NET TO_NET, got: {line.strip()}")
            instance, _, before, after = words[:4]
            instances.add(instance)
            nets.update(net for net in (before, after) if net != "-")
            if after == "-" and before != "-":
                dropped.add(before)
    if not instances:
        fail(f"{path} names no instance")
    return instances, nets, dropped


def statements(path, wanted_nets):
    """Yields (section, words) for COMPONENTS and for the wanted nets of NETS; other nets are skipped unsplit."""
    section = None
    words = []
    skipping = False
    with open(path) as design:
        for line in design:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    yield "UNITS", line.split()
                elif line.startswith("COMPONENTS") or line.startswith("NETS"):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            if not words and section == "NETS":
                name = line.split(maxsplit=2)[1].replace("\\", "")
                if name not in wanted_nets:
                    skipping = not line.rstrip().endswith(";")
                    continue
            words += line.split()
            if words and words[-1] == ";":
                yield section, words
                words = []


def route_shapes(words):
    """Paths, patches and vias of one net's routing, as (layer, kind, data)."""
    options = " ".join(words).split(" + ")
    for option in options:
        tokens = option.split()
        if not tokens or tokens[0] not in ROUTING:
            continue
        for segment in " ".join(tokens[1:]).split(" NEW "):
            tokens = segment.replace(";", "").split()
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index)
                    left, bottom, right, top = (int(value) for value in tokens[index + 2:close])
                    x, y = points[-1]
                    yield layer, "patch", db.Box(x + left, y + bottom, x + right, y + top)
                    index = close + 1
                elif token in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif token in ("TAPER", "VIRTUAL"):
                    index += 1
                else:
                    yield token, "via", points[-1]
                    index += 1
            if len(points) > 1:
                yield layer, "wire", points


def place_labels(top, layers, labels, wires, window, pixel):
    """Puts each name beside its box, at the nearest place clear of the named cells, the names before it and, where it
    can, the wires. A name set apart from its box gets a line to it."""
    size = round(13 * pixel)
    gap = round(3 * pixel)
    taken = [box for _, box in labels]
    for name, box in labels:
        width = round(0.7 * size * len(name))
        centre = box.center()
        places = []
        for step in range(12):
            away = gap + step * size // 2
            low = box.bottom - away - size
            high = box.top + away
            for place in (
                db.Box(centre.x - width // 2, high, centre.x + width // 2, high + size),
                db.Box(centre.x - width // 2, low, centre.x + width // 2, low + size),
                db.Box(box.left - away - width, centre.y - size // 2, box.left - away, centre.y + size // 2),
                db.Box(box.right + away, centre.y - size // 2, box.right + away + width, centre.y + size // 2),
                db.Box(centre.x - width, high, centre.x, high + size), db.Box(centre.x, high, centre.x + width, high + size),
                db.Box(centre.x - width, low, centre.x, low + size), db.Box(centre.x, low, centre.x + width, low + size),
            ):
                places.append((step, place))
        places = [(step, place) for step, place in places
                  if place.inside(window) and not any(place.overlaps(other) for other in taken)]
        if not places:
            print(f"change_picture: no room for the name {name}")
            continue
        step, place = next((item for item in places if wires.interacting(db.Region(item[1])).is_empty()), places[0])
        taken.append(place)
        if step:
            end = db.Point(min(max(centre.x, place.left), place.right), min(max(centre.y, place.bottom), place.top))
            top.shapes(layers["leaders"]).insert(db.Path([centre, end], round(pixel)))
        top.shapes(layers["ground"]).insert(place.enlarged(gap // 2, gap // 2))
        text = db.Text(name, db.Trans(place.center().x, place.center().y))
        text.size = size
        text.halign = db.Text.HAlignCenter
        text.valign = db.Text.VAlignCenter
        top.shapes(layers["names"]).insert(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--changes", required=True)
    parser.add_argument("--window", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixels", type=int, default=1400, help="pixels along the longer side of the window")
    args = parser.parse_args()

    x0, y0, x1, y1 = args.window
    if x1 <= x0 or y1 <= y0:
        fail(f"the window {x0} {y0} {x1} {y1} is empty")
    sizes = macro_sizes(args.lef)
    instances, nets, dropped = read_changes(args.changes)

    # DEF
    units = 1000
    components = {}
    routes = {}
    for section, words in statements(args.design, nets):
        if section == "UNITS":
            units = int(words[3])
        elif section == "COMPONENTS":
            placement = [word for word in ("PLACED", "FIXED") if word in words]
            if placement:
                at = words.index(placement[0])
                components[words[1].replace("\\", "")] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
        else:
            routes[words[1].replace("\\", "")] = list(route_shapes(words))

    missing = sorted(instances - components.keys())
    if missing:
        fail(f"{len(missing)} instance(s) of {args.changes} not placed in {args.design}: {' '.join(missing)}")
    # The change removes a net that it leaves without pins, so a net that a pin leaves for no net may be missing
    missing = sorted(nets - routes.keys() - dropped)
    if missing:
        fail(f"{len(missing)} net(s) of {args.changes} not in {args.design}: {' '.join(missing)}")
    for net in sorted(nets - routes.keys()):
        print(f"change_picture: {net} is not in the DEF, the change removes it")

    window = db.Box(round(x0 * units), round(y0 * units), round(x1 * units), round(y1 * units))
    pixel = window.width() / args.pixels if window.width() >= window.height() else window.height() / args.pixels

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("change")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(
        ["cells", "spares", "used", "logic", "vias", "leaders", "ground", "names"] + list(WIRE_COLOURS), 1)}

    # CELLS
    # Unused spares are drawn pale, so that the used ones stand out within their island, and the cells that the
    # change list names are grown by a pixel, since a row is only a few pixels high
    drawn = 0
    outside = []
    unsized = set()
    islands = {}
    logic = []
    grow = round(pixel)
    for name, (master, x, y, orientation) in components.items():
        if master not in sizes:
            if name in instances:
                fail(f"no LEF size for {master} of {name}")
            if window.contains(db.Point(x, y)):
                unsized.add(master)
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if not box.overlaps(window):
            if name in instances:
                outside.append(name)
            continue
        if name in instances:
            kind = "used" if name.startswith("spare_") else "logic"
        else:
            kind = "spares" if name.startswith("spare_") else "cells"
        if kind in ("used", "logic"):
            box = box.enlarged(grow, grow)
        top.shapes(layers[kind]).insert(box)
        drawn += 1
        if kind == "used":
            islands[name[:9]] = islands.get(name[:9], box) + box
        elif kind == "logic":
            logic.append((name.split(".")[-1].split("$")[0], box))
    if drawn == 0:
        fail(f"the window {x0} {y0} {x1} {y1} holds no placed cell of {args.design}")
    if outside:
        print(f"change_picture: outside the window: {' '.join(sorted(outside))}")
    if unsized:
        print(f"change_picture: no LEF size, not drawn: {' '.join(sorted(unsized))}")

    # WIRES AND VIAS
    # Wires are far narrower than a pixel here, so each is drawn a few pixels wide
    wire_width = round(2 * pixel)
    via_half = round(1.2 * pixel)
    wires = db.Region()
    for net in sorted(routes):
        for layer, kind, data in routes[net]:
            if kind == "via":
                x, y = data
                shape = db.Box(x - via_half, y - via_half, x + via_half, y + via_half)
                layer = "vias"
            elif layer not in WIRE_COLOURS:
                fail(f"net {net} has a wire on {layer}, which has no colour")
            elif kind == "wire":
                shape = db.Path([db.Point(x, y) for x, y in data], wire_width, wire_width // 2, wire_width // 2)
            else:
                shape = data
            top.shapes(layers[layer]).insert(shape)
            wires.insert(shape)

    # NAMES
    labels = sorted(islands.items()) + sorted(logic, key=lambda item: (item[1].left, item[1].bottom))
    place_labels(top, layers, labels, wires, window, pixel)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    # The used cells are drawn twice, filled under the wires and framed over them, so that wires on a cell hide neither
    wire_styles = [(name, colour, colour, 1, 0) for name, colour in WIRE_COLOURS.items()]
    styles = [
        ("cells", 0xf1f3f5, 0xced4da, 1, 0), ("spares", 0xffe8cc, 0xffa94d, 1, 0),
        ("used", 0xfd7e14, 0xd9480f, 1, 0), ("logic", 0x4dabf7, 0x1864ab, 1, 0),
    ] + wire_styles + [
        ("vias", 0x000000, 0x000000, 1, 0), ("used", None, 0xd9480f, 2, 1), ("logic", None, 0x1864ab, 2, 1),
        ("leaders", 0x212529, 0x212529, 1, 0), ("ground", 0xffffff, 0xffffff, 1, 0), ("names", None, 0x212529, 1, 1),
    ]
    for name, fill, frame, width, pattern in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        if fill is not None:
            properties.fill_color = fill
        properties.frame_color = frame
        properties.width = width
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    target = db.DBox(x0, y0, x1, y1)
    view.save_image_with_options(args.png, round(window.width() / pixel), round(window.height() / pixel),
                                 0, 1, 0, target, False)
    print(f"change_picture: {args.png}, {drawn} cells, {len(routes)} nets")


if __name__ == "__main__":
    main()
