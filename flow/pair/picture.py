#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# picture.py : image of the pair's merged GDS
# ---------------------------------------------------------------------------
import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--area", help="x0,y0,x1,y1 in um; the whole layout if left out")
    parser.add_argument("--show", nargs="*", default=[], help="LAYER/DATATYPE:RRGGBB[/PATTERN] to draw, lowest first")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-flag", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.load_layout(args.gds, False)
    view.max_hier()

    # Each layer named gets a colour of its own, drawn in the order given;
    # with none named, the kit's layer properties are used.
    if args.show:
        view.clear_layers()
        for spec in args.show:
            source, style = spec.split(":")
            colour, _, pattern = style.partition("/")
            node = lay.LayerPropertiesNode()
            node.source = f"{source}@1"
            node.fill_color = int(colour, 16)
            node.frame_color = int(colour, 16)
            node.dither_pattern = int(pattern or 0)
            node.transparent = True
            view.insert_layer(view.end_layers(), node)
    else:
        view.load_layer_props(args.layers)

    if args.area:
        x0, y0, x1, y1 = (float(value) for value in args.area.split(","))
        box = db.DBox(x0, y0, x1, y1)
    else:
        box = view.cellview(index).layout().top_cell().dbbox()
    view.zoom_box(box)
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, box, False)
    print(f"picture: {args.out}, {args.width} x {height} px of {box}")


if __name__ == "__main__":
    main()
