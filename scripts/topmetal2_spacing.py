"""TopMetal2 wide-line spacing."""
import argparse
import sys
import time
from pathlib import Path

import klayout.db as db

# The kit's rule TM2.bR, in um
LAYER = (134, 0)
WIDE = 5.0
SPACE = 5.0
RUN = 50.0


def give_up(message):
    print(f"cannot check: {message}")
    print("TopMetal2 spacing: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?", default="build/barbacena/final.gds")
    parser.add_argument("--top", help="top cell, if the file has several")
    arguments = parser.parse_args()

    # Read the layout
    path = Path(arguments.gds)
    if not path.is_file():
        give_up(f"no GDS {path}")
    started = time.time()
    print(f"reading {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        give_up(f"{path} cannot be read: {error}")
    if arguments.top:
        top = layout.cell(arguments.top)
    elif len(layout.top_cells()) == 1:
        top = layout.top_cell()
    else:
        give_up(f"{len(layout.top_cells())} top cells; name one with --top")
    if top is None:
        give_up(f"no cell {arguments.top}")
    units = layout.dbu

    def scaled(value):
        return int(round(value / units))

    # Merge TopMetal2, pads and SRAMs included
    layer = layout.find_layer(*LAYER)
    if layer is None:
        give_up(f"no layer {LAYER[0]}/{LAYER[1]} in {path}")
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        give_up(f"layer {LAYER[0]}/{LAYER[1]} is empty")
    print(f"TopMetal2 ({LAYER[0]}/{LAYER[1]}) of {top.name}: {metal.count()} merged shapes, {metal.area() * units * units:.0f} um2")

    # Find the wide parts. Shrinking by half the width and growing back removes
    # every part 5 um wide or less.
    wide = metal.sized(-scaled(WIDE / 2)).sized(scaled(WIDE / 2))
    wide_edges = wide.edges()
    print(f"{wide.count()} parts wider than {WIDE:g} um")

    # Find close edges beside wide parts
    pairs = metal.space_check(scaled(SPACE), False, db.Region.Projection)
    close = db.EdgePairs()
    for pair in pairs.each():
        if any(not (db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second)):
            close.insert(pair)
    print(f"{pairs.count()} edge pairs closer than {SPACE:g} um, {close.count()} of them beside a wide part")

    # Keep the gaps over 50 um long. Joining the gaps counts a run broken by a
    # jog whole.
    gaps = close.polygons()
    gaps.merge()
    violations = []
    for gap in gaps.each():
        box = gap.bbox()
        run = max(box.width(), box.height()) * units
        inside = db.EdgePairs([pair for pair in close.each() if gap.bbox().contains(pair.bbox().center())])
        least = min((pair.distance() for pair in inside.each()), default=0) * units
        if run > RUN:
            violations.append((box.to_dtype(units), run, least))
    for box, run, least in sorted(violations, key=lambda entry: (entry[0].left, entry[0].bottom)):
        print(f"  violation: {least:.3f} um apart for {run:.1f} um, gap from ({box.left:.2f}, {box.bottom:.2f}) "
              f"to ({box.right:.2f}, {box.top:.2f}) um")
    print(f"{gaps.count()} close gaps beside wide parts, {len(violations)} over {RUN:g} um long")
    print(f"FIGURE topmetal2_spacing_violations {len(violations)}")
    print(f"checked in {time.time() - started:.1f} s")

    # Judge
    if violations:
        print(f"TopMetal2 spacing: FAIL ({len(violations)} places where a line over {WIDE:g} um wide runs "
              f"beside another under {SPACE:g} um apart for over {RUN:g} um)")
        sys.exit(1)
    print(f"TopMetal2 spacing: PASS (no line over {WIDE:g} um wide runs beside another under {SPACE:g} um apart for over {RUN:g} um)")


if __name__ == "__main__":
    main()
