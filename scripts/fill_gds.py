#!/usr/bin/env python3
# Fill of the routed block

import argparse
import json
import multiprocessing
import os
import sys
import time

import klayout.db as db

DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
ACTIV, GATPOLY, CONT, NSD, PSD, SRAM, TRANS, SALBLOCK, NWELL, NBULAY, PWELL = 1, 5, 6, 7, 14, 25, 26, 28, 31, 32, 46
NO_METAL_FILL = 160
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
CUTS = {19, 29, 49, 66, 125, 133}
LAYERS = {"Activ": ACTIV, "GatPoly": GATPOLY} | METALS
VERTICAL = {"Metal2", "Metal4"}
# The SRAMs draw Metal1 to Metal4 and leave the layers above free, as their LEF does.
OVER_MEMORIES = {"Metal5", "TopMetal1", "TopMetal2"}

# GatPoly bar across each Activ fill square, from the kit's Activ and GatPoly fill, in um from the square's corner
POLY_BAR = (-0.8, 1.0, 4.2, 2.4)
SMALL_SQUARE = 1.0
# The kit steps TopMetal fill 3.05 um apart, since exactly the rule's 3.0 gave false markers.
TOP_GAP = 3.05

# Band along a tile's edges whose fill the tiles filled after it keep their gap from
NEAR_UM = 20.0


def kit_rules():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "python", "sg13g2_pycell_lib",
                        "sg13g2_tech_mod.json")
    with open(path) as file:
        return json.load(file)["drc_rules"]


def patterns(rules):
    """For each layer, its fill shapes in turn: (width, height, gap, stagger in x, stagger in y, phases in x, phases in y).
    A row of shapes is staggered from the one below by the stagger in x, a column by the stagger in y."""
    activ = (rules["AFil_size_x"], rules["AFil_size_y"], rules["AFil_space"], 0.0, rules["AFil_offset"], 4, 4)
    found = {"Activ": [activ]}
    for name in METALS:
        if name.startswith("Top"):
            top = "TM1Fil" if name == "TopMetal1" else "TM2Fil"
            found[name] = [(rules[f"{top}_size_x"], rules[f"{top}_size_y"], TOP_GAP, 0.0, 0.0, 2, 2)]
            continue
        # Bricks along the layer's direction, in many phases across it to meet the gaps between rails and wires.
        long, short, space, offset = rules["MFil_size_x"], rules["MFil_size_y"], rules["MFil_space"], rules["MFil_offset"]
        brick = (short, long, space, 0.0, offset, 8, 2) if name in VERTICAL else (long, short, space, offset, 0.0, 2, 8)
        found[name] = [brick, (SMALL_SQUARE, SMALL_SQUARE, space, 0.0, 0.0, 2, 2)]
    return found


def keepouts(rules):
    """For each fill layer, [(layer, datatypes, distance in um)] of the shapes that it keeps away from.
    The first entry sets the distance from the die's edge as well."""
    device = [(ACTIV, (DRAWING, 20)), (GATPOLY, (DRAWING,)), (CONT, (DRAWING,)), (PSD, (DRAWING,)), (NSD, (21,)), (SALBLOCK, (DRAWING,))]
    table = {
        "Activ": [(ACTIV, (DRAWING, 20), rules["AFil_c1"]), (GATPOLY, (DRAWING,), rules["AFil_c"]), (CONT, (DRAWING,), rules["AFil_c"]),
                  (NWELL, (DRAWING,), rules["AFil_d"]), (NBULAY, (DRAWING,), rules["AFil_d"]), (TRANS, (DRAWING,), rules["AFil_e"]),
                  (PWELL, (21,), rules["AFil_i"]), (ACTIV, (NOFILL,), 0.0), (ACTIV, (FILLER,), rules["AFil_space"])],
        "GatPoly": [(layer, datatypes, rules["GFil_d"]) for layer, datatypes in device]
                   + [(NWELL, (DRAWING,), rules["GFil_e"]), (NBULAY, (DRAWING,), rules["GFil_e"]), (TRANS, (DRAWING,), rules["GFil_f"]),
                      (GATPOLY, (NOFILL,), 0.0), (GATPOLY, (FILLER,), rules["GFil_c"])],
    }
    for name, layer in METALS.items():
        rule = {"TopMetal1": "TM1Fil", "TopMetal2": "TM2Fil"}.get(name, "MFil")
        gap = TOP_GAP if name.startswith("Top") else rules["MFil_space"]
        table[name] = [(layer, (DRAWING, PIN), rules[f"{rule}_c"]), (layer, (NOFILL, SLIT), 0.0), (layer, (FILLER,), gap),
                       (TRANS, (DRAWING,), rules[f"{rule}_d"]), (NO_METAL_FILL, (DRAWING,), 0.0)]
    return table


# state of each worker process
LAYOUT = TOP = SCRATCH = TARGET = None
PLACED, MEMORIES, KEEP, EDGE, SHAPES, PATTERNS, GAPS = set(), set(), {}, {}, {}, {}, {}


def start_worker(path, top_name, table, shapes, gaps):
    global LAYOUT, TOP, SCRATCH, TARGET
    LAYOUT = db.Layout()
    LAYOUT.read(path)
    TOP = LAYOUT.cell(top_name)
    PATTERNS.update(shapes)
    GAPS.update({name: round(gap / LAYOUT.dbu) for name, gap in gaps.items()})

    # sort the top's children: vias draw only metal and cuts
    wiring = set(METALS.values()) | CUTS
    for index in {instance.cell_index for instance in TOP.each_inst()}:
        cell = LAYOUT.cell(index)
        drawn = {LAYOUT.get_info(layer).layer for layer in LAYOUT.layer_indexes() if not cell.bbox(layer).empty()}
        if drawn - wiring:
            PLACED.add(index)
        if SRAM in drawn:
            MEMORIES.add(index)

    # take the distances to database units
    for name, entries in table.items():
        KEEP[name] = []
        for layer, datatypes, distance in entries:
            indexes = [LAYOUT.find_layer(layer, datatype) for datatype in datatypes]
            KEEP[name].append(([index for index in indexes if index is not None], to_dbu(distance)))
        EDGE[name] = to_dbu(entries[0][2])

    SCRATCH = db.Layout()
    SCRATCH.dbu = LAYOUT.dbu
    TARGET = SCRATCH.create_cell("fill")


def to_dbu(value):
    return round(value / LAYOUT.dbu)


def free(name, area):
    """The area less the keep-out of every shape near it."""
    for layers, distance in KEEP[name]:
        if not layers or area.is_empty():
            continue
        # Reading only the shapes within reach of the area spares merging every cell's device layers.
        reach = area.sized(distance) if distance else area
        shapes = db.Region()
        for layer in layers:
            shapes.insert(db.RecursiveShapeIterator(LAYOUT, TOP, layer, reach, False))
        area -= shapes.sized(distance) if distance else shapes
    return area


def raster(region, box, row_step, column_step, origin, gap):
    """Boxes that fit the region on one raster, and the region that is left at the gap from them."""
    if box.p2 not in SHAPES:
        SHAPES[box.p2] = SCRATCH.create_cell(f"shape{len(SHAPES)}").cell_index()
    TARGET.fill_region(region, SHAPES[box.p2], box, row_step, column_step, origin)
    placed = [box.moved(place.disp) for instance in TARGET.each_inst() for place in instance.cell_inst.each_trans()]
    TARGET.clear_insts()
    # The fill's own remainder keeps the gap only inside each polygon that it filled, so take it here.
    return placed, region - db.Region(placed).sized(gap) if placed else region


def fill(name, region):
    """Every shape of the layer's pattern in turn, each on rasters at several phases, in what the ones before left."""
    boxes = []
    for width, height, gap, stagger_x, stagger_y, phases_x, phases_y in PATTERNS[name]:
        box = db.Box(0, 0, to_dbu(width), to_dbu(height))
        step_x, step_y = to_dbu(width + gap), to_dbu(height + gap)
        row_step, column_step = db.Vector(step_x, to_dbu(stagger_y)), db.Vector(to_dbu(stagger_x), step_y)
        for x in range(phases_x):
            for y in range(phases_y):
                # keep every raster on the 5 nm grid
                origin = db.Point(step_x * x // phases_x // 5 * 5, step_y * y // phases_y // 5 * 5)
                placed, region = raster(region, box, row_step, column_step, origin, to_dbu(gap))
                boxes += placed
    return boxes


def apart(boxes, gap):
    """The boxes in turn, each kept only if it stays the gap from those kept before.
    Bars across squares of different rasters can come closer than the squares do."""
    kept, buckets, size = [], {}, 10 * gap

    def cells(box):
        return [(x, y) for x in range((box.left - gap) // size, (box.right + gap) // size + 1)
                for y in range((box.bottom - gap) // size, (box.top + gap) // size + 1)]

    for box in boxes:
        reach = box.enlarged(gap, gap)
        if not any(reach.overlaps(other) for cell in cells(box) for other in buckets.get(cell, ())):
            kept.append(box)
            for cell in cells(box):
                buckets.setdefault(cell, []).append(box)
    return kept


def fill_tile(job):
    tile, die, nearby = job

    # collect the outlines of cells and memories in the tile
    outlines, memories = db.Region(), db.Region()
    for instance in TOP.each_touching_inst(tile):
        if instance.cell_index in PLACED:
            outlines.insert(instance.bbox())
        if instance.cell_index in MEMORIES:
            memories.insert(instance.bbox())

    # Fill stays inside its tile, and apart from the fill that the neighbours placed before.
    def frame(name):
        inside = db.Region(die.enlarged(-EDGE[name], -EDGE[name]) & tile)
        if name not in OVER_MEMORIES:
            inside -= memories
        return inside - db.Region([db.Box(*box) for box in nearby[name]]).sized(GAPS[name])

    found = {}

    # place Activ squares outside the cells, and a GatPoly bar across each where it fits
    squares = fill("Activ", free("Activ", frame("Activ") - outlines))
    poly = free("GatPoly", frame("GatPoly") - outlines)
    bar = db.Box(*(to_dbu(value) for value in POLY_BAR))
    bars = db.Region([bar.moved(square.p1 - db.Point(0, 0)) for square in squares])
    bars.merged_semantics = False
    found["Activ"] = squares
    found["GatPoly"] = apart([polygon.bbox() for polygon in bars.inside(poly).each()], GAPS["GatPoly"])

    # fill the metals over the cells and between the wires
    for name in METALS:
        found[name] = fill(name, free(name, frame(name)))
    return {name: [(box.left, box.bottom, box.right, box.top) for box in boxes] for name, boxes in found.items()}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a routed GDS with the kit's fill in its top cell.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=400.0, help="tile size in um")
    args = parser.parse_args()
    started = time.time()

    # read the routed layout
    layout = db.Layout()
    layout.read(args.input)
    tops = [layout.cell(args.top)] if args.top and layout.has_cell(args.top) else layout.top_cells()
    if len(tops) != 1 or tops[0].caller_cells() or (args.top and tops[0].name != args.top):
        sys.exit(f"fill_gds: no single top cell in {args.input}: {', '.join(cell.name for cell in tops)}")
    top = tops[0]
    die, dbu = top.bbox(), layout.dbu
    if abs(dbu - 0.001) > 1e-9:
        sys.exit(f"fill_gds: expected a database unit of 1 nm, found {dbu} um")
    print(f"fill_gds: {args.input}, top cell {top.name}, {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um", flush=True)

    # cut the die into tiles in four colours, so that no two tiles of a colour touch
    step = round(args.tile / dbu)
    columns, rows = range(die.left, die.right, step), range(die.bottom, die.top, step)
    tiles = [(column % 2 + 2 * (row % 2), db.Box(x, y, min(x + step, die.right), min(y + step, die.top)))
             for row, y in enumerate(rows) for column, x in enumerate(columns)]
    print(f"fill_gds: {len(tiles)} tiles of {args.tile:g} um on {args.threads} threads", flush=True)

    # fill the tiles a colour at a time, each apart from the fill that the colours before placed near its edges
    rules = kit_rules()
    table, shapes = keepouts(rules), patterns(rules)
    gaps = {name: pattern[-1][2] for name, pattern in shapes.items()} | {"GatPoly": rules["GFil_c"]}
    found, edges = {name: [] for name in LAYERS}, []
    near, done = round(NEAR_UM / dbu), 0
    context = multiprocessing.get_context("fork")
    with context.Pool(args.threads, start_worker, (args.input, top.name, table, shapes, gaps)) as pool:
        for colour in range(4):
            jobs = []
            for tile in (tile for tile_colour, tile in tiles if tile_colour == colour):
                left, bottom, right, top_edge = tile.left - near, tile.bottom - near, tile.right + near, tile.top + near
                nearby = {name: [] for name in LAYERS}
                for neighbour, band in edges:
                    if neighbour.touches(tile):
                        for name, boxes in band.items():
                            nearby[name] += [box for box in boxes if box[0] < right and box[2] > left and box[1] < top_edge and box[3] > bottom]
                jobs.append((tile, die, nearby))
            for tile, result in zip((job[0] for job in jobs), pool.imap(fill_tile, jobs)):
                left, bottom, right, top_edge = tile.left + near, tile.bottom + near, tile.right - near, tile.top - near
                band = {name: [box for box in boxes if box[0] < left or box[1] < bottom or box[2] > right or box[3] > top_edge]
                        for name, boxes in result.items()}
                edges.append((tile, band))
                for name, boxes in result.items():
                    found[name] += boxes
                done += 1
                print(f"fill_gds: tile {done} of {len(tiles)}, {time.time() - started:.0f} s", flush=True)

    # add the fill to the top cell, after checking its own spacing
    die_um2 = die.width() * die.height() * dbu * dbu
    print(f"fill_gds: {'layer':10s} {'shapes':>9s} {'um2':>10s} {'of die':>7s}", flush=True)
    for name, boxes in found.items():
        if not boxes:
            sys.exit(f"fill_gds: no {name} fill was placed")
        region = db.Region([db.Box(*box) for box in boxes])
        if region.merged().count() != len(boxes):
            sys.exit(f"fill_gds: {name} fill shapes overlap or touch")
        close = region.space_check(round(gaps[name] / dbu))
        if not close.is_empty():
            sys.exit(f"fill_gds: {close.count()} pairs of {name} fill are closer than {gaps[name]} um, one at {close[0].bbox()}")
        top.shapes(layout.layer(LAYERS[name], FILLER)).insert(region)
        area = region.area() * dbu * dbu
        print(f"fill_gds: {name:10s} {len(boxes):9d} {area:10.0f} {100 * area / die_um2:6.2f}%", flush=True)

    # write the copy
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    partial = f"{args.output}.partial"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(partial, options)
    os.replace(partial, args.output)
    print(f"fill_gds: wrote {args.output} in {time.time() - started:.0f} s", flush=True)


if __name__ == "__main__":
    main()
