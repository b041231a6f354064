"""Streams for the GDS layer comparison."""
from pathlib import Path

import klayout.db as db

HERE = Path(__file__).parent


def draw(name, change=None):
    """Two placed inverters with fill and a Metal2 wire; change edits the layout before it is written."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chip")
    cell = layout.create_cell("inverter")

    # Draw the cell on the front-end layers and Metal1
    drawing = [
        ((31, 0), (0.0, 1.8, 2.0, 3.8)),
        ((14, 0), (0.2, 2.2, 1.8, 3.4)),
        ((7, 0), (0.2, 0.2, 1.8, 1.4)),
        ((1, 0), (0.4, 0.4, 1.6, 1.2)),
        ((1, 0), (0.4, 2.4, 1.6, 3.2)),
        ((5, 0), (0.9, 0.2, 1.1, 3.4)),
        ((6, 0), (0.5, 0.7, 0.66, 0.86)),
        ((6, 0), (0.5, 2.7, 0.66, 2.86)),
        ((8, 0), (0.4, 0.6, 0.8, 3.0)),
    ]
    for (layer, datatype), box in drawing:
        cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    cell.shapes(layout.layer(8, 25)).insert(db.DText("Y", db.DTrans(db.DVector(0.6, 1.8))))

    # Place two copies and draw the fill and one wire in the top cell
    for x in (0.0, 4.0):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, 0.0))))
    for x in (10.0, 16.0):
        top.shapes(layout.layer(1, 22)).insert(db.DBox(x + 0.2, 0.0, x + 4.8, 5.0))
        top.shapes(layout.layer(5, 22)).insert(db.DBox(x, 0.2, x + 5.0, 4.8))
        top.shapes(layout.layer(8, 22)).insert(db.DBox(x, 6.0, x + 5.0, 11.0))
    top.shapes(layout.layer(10, 0)).insert(db.DBox(0.4, 4.2, 5.0, 4.4))
    top.shapes(layout.layer(19, 0)).insert(db.DBox(0.5, 4.23, 0.69, 4.42))

    if change:
        change(layout, top, cell)
    path = HERE / name
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(path), options)
    print(f"wrote {path}")


def metal_change(layout, top, cell):
    """Add a labelled Metal2 wire with its via and move one Metal1 fill box."""
    top.shapes(layout.layer(10, 0)).insert(db.DBox(4.4, 3.0, 4.6, 8.0))
    top.shapes(layout.layer(10, 25)).insert(db.DText("irq", db.DTrans(db.DVector(4.5, 7.5))))
    top.shapes(layout.layer(19, 0)).insert(db.DBox(4.41, 3.01, 4.59, 3.19))
    fill = list(top.shapes(layout.layer(8, 22)).each())
    fill[0].transform(db.Trans(db.Vector(0, 500)))


def activ_moved(layout, top, cell):
    """Move one Activ shape of the cell by 10 nm, which moves it in both copies."""
    shapes = list(cell.shapes(layout.layer(1, 0)).each())
    shapes[0].transform(db.Trans(db.Vector(10, 0)))


def poly_fill_moved(layout, top, cell):
    """Move one GatPoly fill box by 10 nm."""
    shapes = list(top.shapes(layout.layer(5, 22)).each())
    shapes[0].transform(db.Trans(db.Vector(0, 10)))


if __name__ == "__main__":
    draw("start.gds")
    draw("metal_change.gds", metal_change)
    draw("activ_moved.gds", activ_moved)
    draw("poly_fill_moved.gds", poly_fill_moved)
