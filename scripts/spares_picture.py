"""Picture of the layout with a frame round each spare group"""

import argparse
import re
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# layers shown for orientation: the macros' outlines come from their cells, Metal2 and Metal3 show
# the wiring
SHOWN = {(10, 0): 0x3060c0, (30, 0): 0x30a060}
MARKER = (1000, 0)


def group_boxes(def_path):
    """Bounding box of each spare group's cells, in DEF units, from the COMPONENTS section."""
    boxes = defaultdict(lambda: [None, None, None, None])
    pattern = re.compile(r"-\s+(spare_g\d+)_\S+\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.search(line)
                if match:
                    box = boxes[match.group(1)]
                    x, y = int(match.group(2)), int(match.group(3))
                    box[0] = x if box[0] is None else min(box[0], x)
                    box[1] = y if box[1] is None else min(box[1], y)
                    box[2] = x if box[2] is None else max(box[2], x)
                    box[3] = y if box[3] is None else max(box[3], y)
    return boxes, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_path")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    # load the layout and frame each group, 8 um beyond its cells
    view = lay.LayoutView()
    view.load_layout(arguments.gds)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    boxes, units = group_boxes(arguments.def_path)
    if not boxes:
        raise SystemExit(f"spares_picture: FAIL {arguments.def_path} holds no spare group")
    marker = layout.layer(*MARKER)
    margin = 8.0
    for x0, y0, x1, y1 in boxes.values():
        box = db.DBox(x0 / units - margin, y0 / units - margin, x1 / units + 5 + margin, y1 / units + 4 + margin)
        for edge in db.DPolygon(box).each_edge():
            top.shapes(marker).insert(db.DPath([edge.p1, edge.p2], 4.0))
    print(f"spares_picture: {len(boxes)} groups framed")

    # show the macros, two wiring layers and the frames
    view.clear_layers()
    for (layer, datatype), color in SHOWN.items():
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerProperties()
    properties.source = f"{MARKER[0]}/{MARKER[1]}@1"
    properties.fill_color = 0xff2020
    properties.frame_color = 0xff2020
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * top.dbbox().height() / top.dbbox().width())
    view.save_image(arguments.image, arguments.width, height)
    print(f"spares_picture: wrote {arguments.image}")


if __name__ == "__main__":
    main()
