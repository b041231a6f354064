"""Static IR drop maps per rail."""
import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Colours over the map's range, and over the limit
SCALE = [0x2b3a9e, 0x2f6fd0, 0x35a6d8, 0x4cc08a, 0x9ccf45, 0xe6d33a, 0xf09a2e, 0xe0452a]
OVER = 0xb0129a

# Layout facts from OpenROAD
FACTS = """
read_db {database}
set block [ord::get_db_block]
set units [expr {{double([$block getDbUnitsPerMicron])}}]
proc box {{shape}} {{
  return [list [expr {{[$shape xMin] / $::units}}] [expr {{[$shape yMin] / $::units}}] \\
    [expr {{[$shape xMax] / $::units}}] [expr {{[$shape yMax] / $::units}}]]
}}
puts "FACT die [box [$block getDieArea]]"
puts "FACT core [box [$block getCoreArea]]"
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] isBlock]}} {{
    puts "FACT macro [$inst getName] [box [$inst getBBox]]"
  }}
}}
foreach net [$block getNets] {{
  if {{[$net getSigType] in {{POWER GROUND}}}} {{
    puts "FACT supply [$net getName] [$net getSigType]"
  }}
}}
exit
"""


def give_up(message):
    print(f"cannot map: {message}")
    print("IR drop maps: FAIL")
    sys.exit(1)


def layout_facts(database):
    """Die and core boxes, SRAM boxes and supply net types from the database, in um."""
    if not database.is_file():
        give_up(f"no database {database}")
    print(f"reading the die, the SRAMs and the supply nets from {database}")
    result = subprocess.run(["openroad", "-no_init", "-threads", "4"], input=FACTS.format(database=database),
                            capture_output=True, text=True)
    facts = {"macros": [], "supplies": {}}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] != ["FACT"]:
            continue
        if words[1] in ("die", "core"):
            facts[words[1]] = [float(value) for value in words[2:6]]
        elif words[1] == "macro":
            facts["macros"].append([float(value) for value in words[3:7]])
        elif words[1] == "supply":
            facts["supplies"][words[2]] = words[3]
    if result.returncode != 0 or "die" not in facts:
        give_up(f"OpenROAD could not read {database}: {result.stderr.strip()[-300:]}")
    print(f"die {facts['die'][2]:.0f} x {facts['die'][3]:.0f} um, {len(facts['macros'])} SRAMs, "
          f"supplies {', '.join(f'{net} ({kind.lower()})' for net, kind in facts['supplies'].items())}")
    return facts


def supply_volts(run, net, given):
    """The voltage that the run held the power nets at, from its script for the net."""
    script = run / "ir" / f"{net}.tcl"
    if script.is_file():
        found = re.search(r'^set ::so::volts "?([0-9.]+)"?$', script.read_text(), re.M)
        if found:
            return float(found[1]), str(script)
    if given:
        return given, "--volts"
    give_up(f"no supply voltage in {script}; give --volts")


def read_voltages(path):
    """Rows of (instance, x, y, volts) from OpenROAD's voltage file."""
    if not path.is_file():
        give_up(f"no voltage file {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            give_up(f"{path} does not start with the columns {','.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                give_up(f"{path} line {number} cannot be read: {','.join(row)}")
    if not rows:
        give_up(f"{path} holds no voltages")
    return rows


def draw(picture, facts, drops, worst, limit_mv, scale_mv, title, bin_um):
    """Draw the largest drop in each square bin over the die, with the SRAM outlines."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    levels = [layout.layer(index + 1, 0) for index in range(len(SCALE) + 1)]
    outline = layout.layer(100, 0)
    marker = layout.layer(101, 0)
    words = layout.layer(102, 0)

    # Colour each bin by its largest drop
    bins = {}
    for x, y, drop in drops:
        key = (int(x // bin_um), int(y // bin_um))
        bins[key] = max(bins.get(key, 0.0), drop)
    scale_low, scale_high = scale_mv
    step = (scale_high - scale_low) / len(SCALE)
    for (column, row), drop in bins.items():
        level = len(SCALE) if drop > limit_mv else max(0, min(len(SCALE) - 1, int((drop - scale_low) / step)))
        top.shapes(levels[level]).insert(db.DBox(column * bin_um, row * bin_um, (column + 1) * bin_um, (row + 1) * bin_um))

    # Outline die, core and SRAMs
    left, bottom, right, high = facts["die"]
    for box in [facts["die"], facts["core"]] + facts["macros"]:
        top.shapes(outline).insert(db.DBox(*box))

    # Mark the worst drop
    x, y = worst[1], worst[2]
    top.shapes(marker).insert(db.DBox(x - 25, y - 25, x + 25, y + 25))
    top.shapes(words).insert(db.DText("worst", db.DTrans(db.DVector(x + 30, y - 10))))

    # Write the title and legend
    size = (high - bottom) / 60
    for line, text in enumerate(title):
        top.shapes(words).insert(db.DText(text, db.DTrans(db.DVector(left, high + size * (1.5 * (len(title) - line) - 0.5)))))
    key_left = right + size * 2
    for index in range(len(SCALE) + 1):
        key_low = high - size * 2 * (index + 1)
        top.shapes(levels[index]).insert(db.DBox(key_left, key_low, key_left + size * 2, key_low + size * 1.6))
        start = scale_low + index * step
        if index == len(SCALE):
            text = f"over the limit, {limit_mv:.1f} mV"
        elif index == 0 and scale_low > 0:
            text = f"up to {start + step:.2f} mV"
        elif index == len(SCALE) - 1 and start + step < limit_mv:
            text = f"{start:.2f} mV and over"
        else:
            text = f"{start:.2f} to {start + step:.2f} mV"
        top.shapes(words).insert(db.DText(text, db.DTrans(db.DVector(key_left + size * 2.6, key_low + size * 0.4))))

    # Render the picture
    view = lay.LayoutView()
    for name, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                        ("text-color", "#000000"), ("text-font", "0"), ("apply-text-trans", "true"),
                        ("default-text-size", f"{size:.1f}")]:
        view.set_config(name, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for index, colour in enumerate(SCALE + [OVER]):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for source, width in [("100/0@1", 1), ("101/0@1", 3), ("102/0@1", 1)]:
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.frame_color = 0x000000
        properties.fill_color = 0x000000
        properties.dither_pattern = 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(left - size, bottom - size, right + size * 16, high + size * (1.5 * len(title) + 1)))
    picture.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(picture), 1100, 1300)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", default="build/signoff_ir", help="folder of the sign-off run with --only power,ir")
    design = Path(os.environ.get("DESIGN_DIR", "build/barbacena"))
    parser.add_argument("--database", default=str(design / "final.odb"))
    parser.add_argument("--limits", default="signoff/barbacena.limits.toml")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", default=str(design / "ir"), help="folder for the pictures")
    parser.add_argument("--name", default="", help="word added to each picture's name, such as before")
    parser.add_argument("--volts", type=float, help="supply voltage, where the run's script does not give it")
    parser.add_argument("--bin", type=float, default=10.0, help="side of a map square in um")
    parser.add_argument("--scale", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="colour range in mV, the same for maps that are compared; default 0 to the limit")
    parser.add_argument("--at-most", nargs=2, action="append", default=[], metavar=("NET", "PCT"),
                        help="a rail's own bound in %% of the supply, below the limit")
    arguments = parser.parse_args()

    # Read the locked limit
    limits = Path(arguments.limits)
    if not limits.is_file():
        give_up(f"no limits file {limits}")
    limit_pct = tomllib.loads(limits.read_text()).get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit_pct, (int, float)):
        give_up(f"no [limits] ir_drop_pct in {limits}")
    print(f"limit {limit_pct}% of the supply on each rail, from {limits}")
    if arguments.scale and arguments.scale[1] <= arguments.scale[0]:
        give_up(f"colour range {arguments.scale[0]:g} to {arguments.scale[1]:g} mV is empty")

    bounds = {}
    for net, pct in arguments.at_most:
        if net not in arguments.nets:
            give_up(f"bound on {net}, which is not among the nets {' '.join(arguments.nets)}")
        bounds[net] = float(pct)
        print(f"{net}: bound {bounds[net]}% of the supply")

    facts = layout_facts(Path(arguments.database))
    run = Path(arguments.run)
    misses = []
    for net in arguments.nets:
        kind = facts["supplies"].get(net)
        if kind is None:
            give_up(f"{net} is no supply net of the database")

        # Read the rail's voltages
        path = run / "ir" / f"{net}.voltage.csv"
        print(f"reading {path}")
        rows = read_voltages(path)
        volts, source = supply_volts(run, net, arguments.volts)
        print(f"{net}: {len(rows)} pins, supply {volts:g} V (from {source})")

        # Find the worst drop. A ground net drops by rising above 0 V.
        drops = [(x, y, 1e3 * (volts - voltage if kind == "POWER" else voltage)) for _, x, y, voltage in rows]
        index = max(range(len(rows)), key=lambda number: drops[number][2])
        worst = rows[index]
        worst_mv = drops[index][2]
        worst_pct = 100 * worst_mv / 1e3 / volts
        limit_mv = limit_pct / 100 * volts * 1e3
        scale_mv = arguments.scale or [0.0, limit_mv]
        print(f"{net}: worst drop {worst_mv:.2f} mV ({worst_pct:.3f}% of {volts:g} V) at {worst[0]} "
              f"({worst[1]:.1f}, {worst[2]:.1f}) um; limit {limit_mv:.2f} mV")
        print(f"FIGURE ir_drop_{net.lower()}_mv {worst_mv:.3f}")
        print(f"FIGURE ir_drop_{net.lower()}_pct {worst_pct:.4f}")
        if worst_pct > limit_pct:
            misses.append(f"{net} {worst_pct:.3f}% over {limit_pct}%")
        if net in bounds and worst_pct > bounds[net]:
            misses.append(f"{net} {worst_pct:.4f}% over its bound {bounds[net]}%")

        # Draw the map
        suffix = f"_{arguments.name}" if arguments.name else ""
        picture = Path(arguments.out) / f"ir_{net.lower()}{suffix}.png"
        title = [f"{net} static drop at the virus current, {volts:g} V supply, {arguments.bin:g} um squares",
                 f"colours from {scale_mv[0]:g} to {scale_mv[1]:g} mV, database {Path(arguments.database).name}",
                 f"worst {worst_mv:.2f} mV ({worst_pct:.3f}%) at ({worst[1]:.0f}, {worst[2]:.0f}) um, limit {limit_mv:.2f} mV ({limit_pct}%)"]
        draw(picture, facts, drops, worst, limit_mv, scale_mv, title, arguments.bin)
        print(f"wrote {picture}")

    # Judge every rail
    if misses:
        print(f"IR drop maps: FAIL ({', '.join(misses)})")
        sys.exit(1)
    within = "".join(f", {net} within its bound {pct}%" for net, pct in bounds.items())
    print(f"IR drop maps: PASS (every rail within {limit_pct}%{within})")


if __name__ == "__main__":
    main()
