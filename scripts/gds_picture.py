"""Picture of a finished layout: every drawn layer of a GDS, seen from above, as a PNG."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Layers drawn, bottom up, with a colour each (ASAP7 GDS numbers: M1 to M9 and the via layers between)
LAYERS = [
    ("M1", 19, "#4f81bd"), ("M2", 20, "#c0504d"), ("M3", 30, "#9bbb59"), ("M4", 40, "#8064a2"),
    ("M5", 50, "#4bacc6"), ("M6", 60, "#f79646"), ("M7", 70, "#2c4d75"), ("M8", 80, "#772c2a"),
    ("M9", 90, "#5f7530"),
]
BOUNDARY = (100, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--top-layer", default="M9", help="the highest metal drawn")
    parser.add_argument("--depth", type=int, default=-1,
                        help="levels of cells drawn below the top cell (default all); below it cells show as frames")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_picture: no top cell in {args.gds}")
    box = top.dbbox()
    if box.width() <= 0 or box.height() <= 0:
        sys.exit(f"gds_picture: {args.gds} has an empty top cell")

    view = lay.LayoutView()
    index = view.load_layout(args.gds, True)
    if args.depth < 0:
        view.max_hier()
    else:
        view.min_hier_levels = 0
        view.max_hier_levels = args.depth
    view.clear_layers()
    drawn = 0
    names = [name for name, _, _ in LAYERS]
    if args.top_layer not in names:
        sys.exit(f"gds_picture: unknown layer {args.top_layer}")
    for name, number, colour in LAYERS[: names.index(args.top_layer) + 1]:
        if layout.find_layer(number, 0) is None:
            continue
        props = lay.LayerProperties()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 1
        props.name = name
        view.insert_layer(view.end_layers(), props)
        drawn += 1
    if drawn == 0:
        sys.exit(f"gds_picture: none of the metal layers is in {args.gds}")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_box(box)
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"gds_picture: {args.out}, {drawn} layers, {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main()
