"""Pin shapes of the top cell on the drawing datatype."""

import sys

import klayout.db as db

# metal layers of the kit, drawing and pin datatypes
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2


def main():
    source, target = sys.argv[1], sys.argv[2]
    print(f"gds_pins: reading {source}")
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()
    if len(top) != 1:
        print(f"gds_pins: FAIL {len(top)} top cells")
        return 1
    top = top[0]

    # Copy each part of a pin that no drawn metal covers onto the drawing datatype, since the
    # kit's DRC wants every pin shape inside drawn metal of its layer (rules Pin.a to Pin.h).
    copied = 0
    pins = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        pin_region = db.Region(top.shapes(pin_layer))
        pins += pin_region.count()
        drawn = db.Region(top.begin_shapes_rec(drawing_layer))
        bare = pin_region - drawn
        if not bare.is_empty():
            top.shapes(drawing_layer).insert(bare)
            copied += bare.count()
            print(f"gds_pins: {name}: {bare.count()} pin parts copied to datatype {DRAWING}")

    # the same check again on the result
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawn = db.Region(top.begin_shapes_rec(layout.layer(number, DRAWING)))
        if not (db.Region(top.shapes(pin_layer)) - drawn).is_empty():
            print(f"gds_pins: FAIL {name} pins still stand outside drawn metal")
            return 1

    print(f"gds_pins: {pins} pin shapes, {copied} parts copied, writing {target}")
    layout.write(target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
