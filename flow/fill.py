"""Metal and active fill."""
import multiprocessing
import os
import sys
import time

import klayout.db as db

design_dir = sys.argv[1] if len(sys.argv) > 1 else "build/barbacena"
source = os.path.join(design_dir, "final_nofill.gds")
output = os.path.join(design_dir, "final.gds")
workers = 4
start = time.time()


def report(message):
    print(f"[{time.time() - start:6.1f} s] {message}", flush=True)


layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu
report(f"read {source}: top cell {top.name}")


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    region = db.Region()
    if index is not None:
        region.insert(top.begin_shapes_rec_touching(index, box))
    return region


# Keep 5 um inside the seal ring, which the decks require of Activ (Seal.b)
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
inside = seal.holes().sized(-um(5.0))
die = top.bbox_per_layer(layout.layer(39, 4))
if inside.is_empty() or die.empty():
    sys.exit("FAIL no seal ring in the unfilled GDS")

# Collect the keep-outs around cells on scratch layers, as separate boxes, so
# that each tile reads only those near it. Activ and GatPoly fill stay out of
# every cell, and 11.2 um from a bond pad (Pad.d1R). Metal fill keeps 3 um from
# a bond pad and stays off the SRAMs below Metal5, but goes into the I/O cells
# as the kit's own fill scripts do: the pads carry little Metal2, and the
# routed core leaves too little room to bring the die to 35% without them.
scratch = layout.create_cell("keepouts")
device_keepout = layout.insert_layer(db.LayerInfo(1000, 0))
metal_keepout = layout.insert_layer(db.LayerInfo(1000, 1))
lower_keepout = layout.insert_layer(db.LayerInfo(1000, 2))
counts = {"pad": 0, "bond": 0, "memory": 0, "other": 0}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    box = instance.bbox()
    if name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
        kind, margin, layers = "pad", 0.0, ()
    elif name.startswith("bondpad"):
        kind, margin, layers = "bond", 3.0, (metal_keepout, lower_keepout)
        scratch.shapes(device_keepout).insert(box.enlarged(um(11.2), um(11.2)))
    elif name.startswith("RM_IHPSG13"):
        kind, margin, layers = "memory", 1.0, (lower_keepout,)
    else:
        kind, margin, layers = "other", 1.1, ()
    counts[kind] += 1
    for layer in layers:
        scratch.shapes(layer).insert(box.enlarged(um(margin), um(margin)))
    if kind != "bond":
        scratch.shapes(device_keepout).insert(box.enlarged(um(1.1), um(1.1)))
report(f"{counts['pad']} pad cells, {counts['bond']} bond pads, {counts['memory']} SRAMs, {counts['other']} other cells")


def keepouts(layer, box):
    return db.Region(scratch.begin_shapes_rec_touching(layer, box))


# Fill patterns: the footprint, its pitch, and the shapes drawn in it. Activ
# fill is crossed by GatPoly fill that overhangs it by 0.2 um (GFil.j wants
# 0.18), as in the kit's own fill style, so that one footprint raises both
# densities; GatPoly is the scarcer of the two on this die.
ACTIV, POLY = (1, 22), (5, 22)
device_patterns = [
    (5.0, 7.0, [(ACTIV, (0.2, 0.0, 4.8, 5.0)), (POLY, (0.0, 0.2, 5.0, 4.8))]),
    (2.4, 3.6, [(ACTIV, (0.2, 0.0, 2.2, 2.4)), (POLY, (0.0, 0.2, 2.4, 2.2))]),
]
metal_patterns = [(5.0, 6.0), (2.0, 3.0), (1.0, 1.5)]

# Device layers that keep Activ and GatPoly fill 1.1 um away (AFil.c, AFil.d,
# GFil.d, GFil.e), and their no-fill layers
device_layers = [(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0), (31, 0), (32, 0), (26, 0), (44, 0)]
device_blocks = [(1, 23), (5, 23)]

# Metals and the density that fill brings each 200 um tile up to. The kit's
# limits are 35% to 60% over the die and 25% to 75% in any 800 um window.
# Metal1 and Metal2 aim higher, because the cells leave little room for
# Metal1 fill and the routes little for Metal2; the pad ring alone carries
# 60% to 80% of Metal5, so Metal5 aims lower.
metals = [(8, 0.65), (10, 0.65), (30, 0.50), (50, 0.50), (67, 0.40)]
tile = 200.0


def place(allowed, window, patterns, spacing):
    """Footprints of each pattern on a die-wide grid, inside the allowed region.

    Each pattern is tried on its grid and on the grid shifted by half a pitch
    in x, in y and in both, so that narrow room between wires is used too.
    """
    placed = []
    area = window.enlarged(-um(spacing / 2), -um(spacing / 2))
    for size, pitch, drawing in patterns:
        step = um(pitch)
        for shift_x, shift_y in ((0, 0), (step // 2, 0), (0, step // 2), (step // 2, step // 2)):
            origin_x, origin_y = die.left + shift_x, die.bottom + shift_y
            first_x = origin_x + -(-(area.left - origin_x) // step) * step
            first_y = origin_y + -(-(area.bottom - origin_y) // step) * step
            candidates = db.Region()
            for x in range(first_x, area.right - um(size) + 1, step):
                for y in range(first_y, area.top - um(size) + 1, step):
                    candidates.insert(db.Box(x, y, x + um(size), y + um(size)))
            chosen = candidates.inside(allowed)
            for polygon in chosen.each():
                corner = polygon.bbox().p1
                placed.append([(target, (corner.x + um(left), corner.y + um(bottom), corner.x + um(right), corner.y + um(upper)))
                               for target, (left, bottom, right, upper) in drawing])
            allowed = allowed - chosen.sized(um(spacing))
    return placed


def thin(footprints, fraction):
    """Keep an evenly spread share of the footprints."""
    if fraction >= 1.0:
        return footprints
    return [one for index, one in enumerate(footprints) if int((index + 1) * fraction) > int(index * fraction)]


def fill_column(column):
    """Fill the tiles of one column; return the boxes and the areas per layer."""
    boxes, drawn, added = {}, {}, {}
    for row in range(die.bottom, die.top, um(tile)):
        window = db.Box(column, row, min(column + um(tile), die.right), min(row + um(tile), die.top))
        context = window.enlarged(um(2.0), um(2.0))
        footprints = []

        # Activ and GatPoly, only where no cell is near
        allowed = (db.Region(window) & inside) - keepouts(device_keepout, context)
        if not allowed.is_empty():
            near = allowed.bbox().enlarged(um(2.0), um(2.0))
            keepout = db.Region()
            for layer, datatype in device_layers:
                keepout += shapes(layer, datatype, near).merged().sized(um(1.1))
            for layer, datatype in device_blocks:
                keepout += shapes(layer, datatype, near)
            keepout += shapes(46, 21, near).merged().sized(um(1.5))
            footprints += place(allowed - keepout, window, device_patterns, 1.2)
        for layer in (1, 5):
            drawn[layer] = drawn.get(layer, 0) + (shapes(layer, 0, window) & db.Region(window)).area()

        # Metal1 to Metal5, thinned to the tile's target density
        for layer, target in metals:
            metal = shapes(layer, 0, context).merged()
            keepout = keepouts(lower_keepout if layer != 67 else metal_keepout, context)
            keepout += metal.sized(um(0.5)) + shapes(layer, 2, context).sized(um(0.5))
            keepout += shapes(layer, 23, context) + shapes(layer, 24, context)
            keepout += shapes(26, 0, context).sized(um(1.0)) + shapes(160, 0, context)
            drawings = [(size, pitch, [((layer, 22), (0.0, 0.0, size, size))]) for size, pitch in metal_patterns]
            candidates = place((db.Region(window) & inside) - keepout, window, drawings, 1.0)
            present = (metal & db.Region(window)).area()
            offered = sum(db.Box(*box).area() for one in candidates for _, box in one)
            wanted = target * window.area() - present
            fraction = max(0.0, wanted) / offered if offered else 0.0
            footprints += thin(candidates, fraction)
            drawn[layer] = drawn.get(layer, 0) + present

        for one in footprints:
            for (layer, datatype), box in one:
                boxes.setdefault((layer, datatype), []).append(box)
                added[layer] = added.get(layer, 0) + db.Box(*box).area()
    return column, boxes, drawn, added


# Fill the columns in parallel; the workers share the layout read above.
# The columns are taken back in die order rather than as they finish, because
# the shapes are written in the order they are inserted.
columns = list(range(die.left, die.right, um(tile)))
drawn_total, added_total, count = {}, {}, 0
with multiprocessing.get_context("fork").Pool(workers) as pool:
    for column, boxes, drawn, added in pool.imap(fill_column, columns):
        for target, found in boxes.items():
            shapes_of_layer = top.shapes(layout.layer(*target))
            for box in found:
                shapes_of_layer.insert(db.Box(*box))
            count += len(found)
        for layer in drawn:
            drawn_total[layer] = drawn_total.get(layer, 0) + drawn[layer]
            added_total[layer] = added_total.get(layer, 0) + added.get(layer, 0)
        report(f"column at {column * dbu:.0f} um filled")
report(f"{count} fill shapes")

# Report the global densities, drawn and with fill, against the kit's limits
# over the die (AFil.g, GFil.g, Mn.j and Mn.k); the windows are the deck's
limits = {1: ("Activ", 35, 55), 5: ("GatPoly", 15, 100), 8: ("Metal1", 35, 60), 10: ("Metal2", 35, 60),
          30: ("Metal3", 35, 60), 50: ("Metal4", 35, 60), 67: ("Metal5", 35, 60)}
misses = []
for layer, (name, least, most) in limits.items():
    before = 100.0 * drawn_total[layer] / die.area()
    after = 100.0 * (drawn_total[layer] + added_total[layer]) / die.area()
    report(f"{name:8s} density {before:5.1f}% drawn, {after:5.1f}% with fill")
    if not least <= after <= most:
        misses.append(f"{name} {after:.1f}%")

# Drop the scratch layers and write the filled GDS
layout.delete_cell(scratch.cell_index())
for layer in (device_keepout, metal_keepout, lower_keepout):
    layout.delete_layer(layer)
options = db.SaveLayoutOptions()
options.write_context_info = False

# Write zero dates instead of the clock time, so that the same DEF always
# gives the same bytes
options.gds2_write_timestamps = False
layout.write(output, options)
report(f"wrote {output}")
if misses:
    report(f"FAIL density outside the kit's limits: {', '.join(misses)}")
    sys.exit(1)
