"""Bad layout inputs for the measurement scripts."""
import math
from pathlib import Path

import klayout.db as db

HERE = Path(__file__).parent


def topmetal2_case():
    """TopMetal2 lines drawn to break the wide-line spacing rule twice and pass it three times."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_close")
    layer = layout.layer(134, 0)
    boxes = [
        # 6 um lines 3 um apart for 60 um: breaks the rule
        (0, 0, 60, 6), (0, 9, 60, 15),
        # the same lines side by side for only 40 um: passes
        (100, 0, 160, 6), (120, 9, 180, 15),
        # 4 um lines 3 um apart for 60 um, neither wide: passes
        (200, 0, 260, 4), (200, 7, 260, 11),
        # a 10 um line beside a jogged 2.5 um line, 4.0 and 4.2 um apart for 40 um each: breaks the rule
        (300, 0, 380, 10), (300, 14, 340, 16.5), (340, 14.2, 380, 16.5),
        # 10 um lines exactly 5 um apart for 100 um: passes
        (400, 0, 500, 10), (400, 15, 500, 25),
    ]
    for box in boxes:
        top.shapes(layer).insert(db.DBox(*box))
    path = HERE / "topmetal2_close.gds"
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(path), options)
    print(f"wrote {path}")


def ir_case():
    """Voltage files on a 40 um grid over the core, with one hot spot planted on VDD."""
    folder = HERE / "ir_hot_spot" / "ir"
    folder.mkdir(parents=True, exist_ok=True)
    supply = 1.2
    for net in ("VDD", "VSS"):
        lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        for column in range(28):
            for row in range(46):
                x = 400.0 + 40 * column
                y = 400.0 + 40 * row
                # a smooth drop of at most 6 mV towards the middle of the core
                drop = 0.006 * math.exp(-((x - 950) ** 2 + (y - 1300) ** 2) / 400.0 ** 2)
                if net == "VDD" and (column, row) == (15, 20):
                    drop = 0.030
                voltage = supply - drop if net == "VDD" else drop / 2
                lines.append(f"cell_{column}_{row},{net},Metal1,{x:.4f},{y:.4f},{voltage:.6f}")
        path = folder / f"{net}.voltage.csv"
        path.write_text("\n".join(lines) + "\n")
        print(f"wrote {path}")


if __name__ == "__main__":
    topmetal2_case()
    ir_case()
