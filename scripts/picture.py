import argparse
import re

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def sections(path):
    """Yields (section, statement) for the COMPONENTS and PINS of a DEF."""
    section = None
    statement = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section:
                statement += words
                if words[-1] == ";":
                    yield section, statement
                    statement = []


def read_def(path):
    units = 1000
    die = None
    with open(path) as design:
        for line in design:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
                break
    components = []
    pins = []
    for section, words in sections(path):
        if section == "COMPONENTS":
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                components.append((words[1], words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
        elif "POWER" not in words and "GROUND" not in words:
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                pins.append((words[1], int(words[at + 2]), int(words[at + 3])))
    return units, die, components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixels", type=int, default=800, help="pixels along the longer side of the die")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units, die, components, pins = read_def(args.design)
    span = max(die[2] - die[0], die[3] - die[1])
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placed")
    cells_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    pin_layer = layout.layer(3, 0)
    die_layer = layout.layer(4, 0)
    name_layer = layout.layer(5, 0)
    spare_layer = layout.layer(6, 0)

    # CELLS AND MACROS
    # Standard cells are merged into one region, so that the picture shows where cells stand rather
    # than their outlines. Spare cells (spare_*) are drawn in green.
    cells = db.Region()
    spares = db.Region()
    for name, master, x, y, orientation in components:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if height > 2.0:
            top.shapes(macro_layer).insert(box)
            label = name.replace("\\", "")
            across = min(box.width(), box.height())
            along = max(box.width(), box.height())
            rotation = db.Trans.R90 if box.height() > box.width() else db.Trans.R0
            text = db.Text(label, db.Trans(rotation, box.center().x, box.center().y))
            text.size = round(min(0.5 * across, 0.9 * along / len(label), span / 30))
            text.halign = db.Text.HAlignCenter
            text.valign = db.Text.VAlignCenter
            top.shapes(name_layer).insert(text)
        elif name.startswith("spare_"):
            spares.insert(box)
        else:
            cells.insert(box)
    top.shapes(cells_layer).insert(cells.merged())
    # Spare islands, grown to a few pixels so that each shows
    grow = round(1.5 * span / args.pixels)
    top.shapes(spare_layer).insert(spares.merged().sized(grow))
    top.shapes(die_layer).insert(db.Box(*die))

    # PINS
    # Markers of a few pixels, since the pins themselves are narrower than a pixel
    half = round(1.5 * span / args.pixels)
    for name, x, y in pins:
        top.shapes(pin_layer).insert(db.Box(x - half, y - half, x + half, y + half))

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for layer, fill, frame, width in (
        (cells_layer, 0x9a9a9a, 0x9a9a9a, 1),
        (macro_layer, 0xa8c8f0, 0x204080, 2),
        (die_layer, None, 0x000000, 2),
        (pin_layer, 0xd01010, 0xd01010, 1),
        (spare_layer, 0x10a020, 0x087010, 1),
        (name_layer, None, 0x102040, 1),
    ):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.frame_color = frame
        properties.width = width
        if fill is None:
            properties.dither_pattern = 1
        else:
            properties.fill_color = fill
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    scale = args.pixels / max(box.width(), box.height())
    view.save_image_with_options(args.png, round(box.width() * scale), round(box.height() * scale),
                                 0, 1, 0, box, False)


if __name__ == "__main__":
    main()
