"""Floorplan picture of a placed or routed chip."""
import argparse
import os
import struct
import subprocess
import sys
import time
import zlib
from pathlib import Path

import klayout.db as db
import numpy

# Colours by object, drawn bottom first
BACKGROUND = 0xffffff
DIE = 0xe4e4e4
PAD_FILLER = 0xc9ced4
PAD = 0x8c96a3
BOND = 0x3a4048
CORE = 0xffffff
SRAM = 0x9fb4d6
CELL = 0x3f8080
CLOCK_NET = 0xe8007a
CLOCK_CELL = 0x9b0050
HIGHLIGHT = 0xff1a00
NET_HIGHLIGHT = 0x0047ff

# Supply layers with their power and ground colours
SUPPLY_LAYERS = {
    "Metal5": (0x137a2e, 0x72c97f),
    "TopMetal1": (0xd06a00, 0xf6b45c),
    "TopMetal2": (0x6a2c96, 0xb48ad8),
}

# Layout objects from OpenROAD. Tree cells are those reached from the clock
# pad through cells with one signal input and one signal output (buffers and
# inverters) or through the kit's clock gates, which drive GCLK.
QUERY = r"""
# Read the design
set design $::env(PICTURE_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
proc rect {shape} {
  return "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
}

# List the wire shapes of a net, vias aside, each after a label
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
proc list_wire {net label} {
  global path piece iterator
  if {[$net getWire] eq "NULL"} {
    return
  }
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        puts "$label [rect $shape]"
      }
    }
  }
}
puts "UNITS [$block getDbUnitsPerMicron]"
puts "DIE [rect [$block getDieArea]]"
puts "CORE [rect [$block getCoreArea]]"
puts "INSTANCES [llength [$block getInsts]]"

# List the instances by master class
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getType] {
    CORE_SPACER { continue }
    BLOCK* { set kind sram }
    PAD_SPACER { set kind pad_filler }
    PAD* { set kind pad }
    COVER* { set kind bond }
    default { set kind cell }
  }
  puts "INST $kind [rect [$inst getBBox]] [$inst getName]"
}

# List the supply straps and rings
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] in {STRIPE RING}} {
        set layer [[$wire getTechLayer] getName]
        puts "SUPPLY [$net getName] [$net getSigType] $layer [$wire getWireShapeType] [rect $wire]"
      }
    }
  }
}

# List the wires of the nets named in a file
if {$::env(PICTURE_NETS) ne ""} {
  set file [open $::env(PICTURE_NETS)]
  foreach name [split [read $file] "\n"] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL"} {
      continue
    }
    puts "NET [$net getName]"
    list_wire $net NET_WIRE
  }
  close $file
}

# Start the clock tree at the outputs of the clock pad
proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}
set clock $::env(PICTURE_CLOCK)
set port [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "NO_CLOCK $clock"
  exit
}
set queue {}
foreach iterm [[$port getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    foreach output [signal_pins [$iterm getInst] OUTPUT] {
      lappend queue [$output getNet]
    }
  }
}

# Follow the tree to the clock pins
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  set level leaf
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isPad]} {
      continue
    }
    set outputs [signal_pins $inst OUTPUT]
    set gate [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
    if {$gate || ([llength $outputs] == 1 && [llength [signal_pins $inst INPUT]] == 1)} {
      puts "CLOCK_CELL [rect [$inst getBBox]] [$inst getName]"
      set level trunk
      foreach output $outputs {
        lappend queue [$output getNet]
      }
    }
  }

  # List the net's routing, trunk when it drives tree cells
  puts "CLOCK_NET $level [$net getName]"
  list_wire $net "CLOCK_WIRE $level"
}
"""


def give_up(message):
    print(f"cannot draw: {message}")
    sys.exit(1)


def plain(name):
    """An instance name without the escapes that DEF and OpenROAD put before brackets."""
    return name.replace("\\", "")


def read_layout(design, lefs, clock, nets=None):
    """Boxes of every object to draw, in database units, from an .odb or a DEF with its LEF views."""
    if not design.is_file():
        give_up(f"no design {design}")
    if design.suffix != ".odb" and not lefs:
        give_up(f"{design} needs its LEF views, technology first")
    print(f"reading {design} in OpenROAD")
    settings = dict(os.environ, PICTURE_DESIGN=str(design), PICTURE_LEFS=" ".join(lefs), PICTURE_CLOCK=clock,
                    PICTURE_NETS=str(nets) if nets else "")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2"], input=QUERY, env=settings,
                            capture_output=True, text=True)
    layout = {"instances": {}, "supplies": [], "clock_nets": {"trunk": 0, "leaf": 0},
              "clock_wires": {"trunk": [], "leaf": []}, "clock_cells": [], "nets": 0, "net_wires": []}
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            layout["units"] = int(words[1])
        elif words[0] == "INSTANCES":
            layout["count"] = int(words[1])
        elif words[0] in ("DIE", "CORE"):
            layout[words[0].lower()] = [int(value) for value in words[1:5]]
        elif words[0] == "INST":
            layout["instances"].setdefault(words[1], []).append(([int(value) for value in words[2:6]], plain(words[6])))
        elif words[0] == "SUPPLY":
            layout["supplies"].append((words[1], words[2], words[3], words[4], [int(value) for value in words[5:9]]))
        elif words[0] == "CLOCK_NET":
            layout["clock_nets"][words[1]] += 1
        elif words[0] == "CLOCK_WIRE":
            layout["clock_wires"][words[1]].append([int(value) for value in words[2:6]])
        elif words[0] == "CLOCK_CELL":
            layout["clock_cells"].append([int(value) for value in words[1:5]])
        elif words[0] == "NET":
            layout["nets"] += 1
        elif words[0] == "NET_WIRE":
            layout["net_wires"].append([int(value) for value in words[1:5]])
        elif words[0] == "NO_CLOCK":
            print(f"no clock port {words[1]}, so no clock tree is drawn")
    if result.returncode != 0 or "die" not in layout:
        give_up(f"OpenROAD could not read {design}: {result.stderr.strip()[-400:]}")

    # Check that every component found its LEF view, since OpenROAD only warns
    if design.suffix != ".odb":
        with open(design) as stream:
            components = next((int(line.split()[1]) for line in stream if line.startswith("COMPONENTS ")), 0)
        if layout["count"] < components:
            give_up(f"{components - layout['count']} of the {components} components of {design} have no LEF view")
    return layout


class Canvas:
    """An RGB picture of the die, with boxes drawn by the share of each pixel that they cover."""

    def __init__(self, die, width, legend_height):
        self.die = die
        self.scale = width / (die[2] - die[0])
        self.width = width
        self.height = round((die[3] - die[1]) * self.scale)
        self.pixels = numpy.empty((self.height + legend_height, width, 3))
        self.pixels[:] = rgb(BACKGROUND)
        self.used = {BACKGROUND}

    def coverage(self, boxes, minimum=0.0, oversample=4):
        """Share of each die pixel covered by the boxes; no box is drawn under minimum pixels across."""
        mask = numpy.zeros((self.height * oversample, self.width * oversample), dtype=bool)
        step = self.scale * oversample
        least = minimum * oversample
        for x_low, y_low, x_high, y_high in boxes:
            left, right = (x_low - self.die[0]) * step, (x_high - self.die[0]) * step
            top, bottom = (self.die[3] - y_high) * step, (self.die[3] - y_low) * step
            if right - left < least:
                left, right = (left + right - least) / 2, (left + right + least) / 2
            if bottom - top < least:
                top, bottom = (top + bottom - least) / 2, (top + bottom + least) / 2
            column, row = max(0, round(left)), max(0, round(top))
            mask[row:max(row + 1, round(bottom)), column:max(column + 1, round(right))] = True
        return mask.reshape(self.height, oversample, self.width, oversample).mean(axis=(1, 3))

    def paint(self, share, colour, opacity=1.0, top=0, left=0):
        """Blend a colour into the picture by a share per pixel."""
        rows, columns = share.shape
        self.used.add(colour)
        alpha = (share * opacity)[:, :, None]
        area = self.pixels[top:top + rows, left:left + columns]
        area[:] = area * (1 - alpha) + rgb(colour) * alpha

    def draw(self, boxes, colour, minimum=0.0, opacity=1.0):
        if boxes:
            self.paint(self.coverage(boxes, minimum), colour, opacity)

    def write(self, path):
        """Write a PNG of 256 colours. The cell area's fine texture makes a full-colour file twice as large."""
        data = numpy.clip(numpy.round(self.pixels), 0, 255).astype(numpy.int64).reshape(-1, 3)
        codes = (data[:, 0] << 16) | (data[:, 1] << 8) | data[:, 2]
        colours, where, counts = numpy.unique(codes, return_inverse=True, return_counts=True)
        colours = numpy.stack([colours >> 16, (colours >> 8) & 0xff, colours & 0xff], axis=1).astype(float)

        # Keep the drawing colours exact and fill the palette with the most common blends
        fixed = numpy.array([rgb(colour) for colour in sorted(self.used)])
        common = colours[numpy.argsort(-counts)]
        common = common[((common[:, None, :] - fixed[None, :, :]) ** 2).sum(axis=2).min(axis=1) > 0]
        palette = numpy.vstack([fixed, common[:256 - len(fixed)]])

        # Move the blends to the mean of the colours nearest them, weighted by pixels
        for _ in range(4):
            nearest = nearest_colour(colours, palette)
            weights = numpy.bincount(nearest, weights=counts, minlength=len(palette))
            for channel in range(3):
                sums = numpy.bincount(nearest, weights=counts * colours[:, channel], minlength=len(palette))
                moved = numpy.where(weights > 0, sums / numpy.maximum(weights, 1), palette[:, channel])
                palette[len(fixed):, channel] = moved[len(fixed):]
        indices = nearest_colour(colours, palette)[where].astype(numpy.uint8).reshape(self.pixels.shape[:2])
        raw = numpy.hstack([numpy.zeros((indices.shape[0], 1), dtype=numpy.uint8), indices]).tobytes()

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

        header = struct.pack(">IIBBBBB", indices.shape[1], indices.shape[0], 8, 3, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"PLTE", numpy.round(palette).astype(numpy.uint8).tobytes())
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def nearest_colour(colours, palette):
    """Index of the nearest palette entry to each colour, a block of colours at a time."""
    found = []
    for start in range(0, len(colours), 4096):
        block = colours[start:start + 4096]
        found.append(((block[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2).argmin(axis=1))
    return numpy.concatenate(found)


def rgb(colour):
    return numpy.array([(colour >> 16) & 0xff, (colour >> 8) & 0xff, colour & 0xff], dtype=float)


def muted(colour, amount):
    """A colour moved towards light grey, to set off the highlighted cells."""
    mixed = rgb(colour) * (1 - amount) + rgb(0xf0f0f0) * amount
    return (int(mixed[0]) << 16) | (int(mixed[1]) << 8) | int(mixed[2])


def lettering(text, pixels_per_grid):
    """Share of each pixel covered by the text in KLayout's standard font."""
    region = db.TextGenerator.default_generator().text(text, 0.001, 1.0)
    grid = 100
    step = grid / pixels_per_grid
    columns = int(region.bbox().width() / step) + 2
    rows = int(9 * pixels_per_grid)
    origin = db.Point(-step, -2 * grid)
    areas = region.rasterize(origin, db.Vector(step, step), db.Vector(step, step), columns, rows)
    return numpy.array(areas)[::-1] / (step * step)


def ring_boxes(box, radius, thickness, scale):
    """Four sides of a square ring about a box's centre, sized in pixels."""
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    outer, inner = radius / scale, (radius - thickness) / scale
    return [[x - outer, y - outer, x + outer, y - inner], [x - outer, y + inner, x + outer, y + outer],
            [x - outer, y - outer, x - inner, y + outer], [x + inner, y - outer, x + outer, y + outer]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="a DEF, with the LEF views after the picture, or an .odb")
    parser.add_argument("picture", type=Path, help="PNG to write")
    parser.add_argument("lefs", nargs="*", help="LEF views for a DEF, technology first")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--clock", default="clk", help="port whose pad drives the clock tree")
    parser.add_argument("--highlight", type=Path,
                        help="file of instance names, one a line, to draw on top of a muted chip")
    parser.add_argument("--label", default="ECO cells", help="legend entry for the highlighted cells")
    parser.add_argument("--nets", type=Path, help="file of net names, one a line, whose wires to draw on top")
    parser.add_argument("--net-label", default="nets", help="legend entry for the drawn nets")
    arguments = parser.parse_args()
    start = time.time()

    # Read the highlight list
    wanted = []
    if arguments.highlight:
        if not arguments.highlight.is_file():
            give_up(f"no instance list {arguments.highlight}")
        wanted = [plain(line.strip()) for line in arguments.highlight.read_text().splitlines() if line.strip()]
        print(f"{len(wanted)} instances to highlight from {arguments.highlight}")

    # Read the layout
    if arguments.nets and not arguments.nets.is_file():
        give_up(f"no net list {arguments.nets}")
    layout = read_layout(arguments.design, arguments.lefs, arguments.clock, arguments.nets)
    units = layout["units"]
    instances = layout["instances"]
    die = layout["die"]
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    kinds = {"pad": "pads", "pad_filler": "pad fillers", "bond": "bond pads", "sram": "SRAMs", "cell": "cells"}
    print(f"read in {time.time() - start:.0f} s: die {width:.0f} x {height:.0f} um, "
          + ", ".join(f"{len(instances.get(kind, []))} {name}" for kind, name in kinds.items())
          + f", {len(layout['supplies'])} supply shapes")
    nets, wires = layout["clock_nets"], layout["clock_wires"]
    print(f"clock tree from {arguments.clock}: {len(layout['clock_cells'])} cells, {nets['trunk']} trunk nets "
          f"and {nets['leaf']} leaf nets with {len(wires['trunk'])} and {len(wires['leaf'])} wire shapes")
    if nets["trunk"] + nets["leaf"] and not wires["trunk"] + wires["leaf"]:
        print("the clock nets hold no routing, so only the tree cells are drawn")

    # Find the highlighted cells
    highlighted = []
    if wanted:
        boxes = {name: box for kind in instances for box, name in instances[kind]}
        missing = [name for name in wanted if name not in boxes]
        for name in missing[:10]:
            print(f"not in the layout: {name}")
        if missing:
            print(f"{len(missing)} of {len(wanted)} names are not in the layout")
        highlighted = [boxes[name] for name in wanted if name in boxes]
        if not highlighted:
            give_up(f"no name of {arguments.highlight} is in the layout")

    # Size the picture and its legend
    font = max(1, round(arguments.width / 400))
    line_height = 11 * font
    columns = 3
    legend = [("pads", [PAD]), ("bond pads", [BOND]), ("SRAM macros", [SRAM]), ("standard cells", [CELL])]
    if layout["clock_cells"]:
        legend.append(("clock tree cells", [CLOCK_CELL]))
    if wires["trunk"] + wires["leaf"]:
        legend.append(("clock tree nets", [CLOCK_NET]))
    power, ground = {}, {}
    for net, kind, layer, _, _ in layout["supplies"]:
        (power if kind == "POWER" else ground)[layer] = net
    for layer, colours in SUPPLY_LAYERS.items():
        if layer in power or layer in ground:
            legend.append((f"{layer} {power.get(layer, '-')}, {ground.get(layer, '-')}", list(colours)))
    if highlighted:
        legend.append((f"{arguments.label} ({len(highlighted)})", [HIGHLIGHT]))
    if arguments.nets:
        if not layout["net_wires"]:
            give_up(f"no net of {arguments.nets} has wires in the layout")
        print(f"{layout['nets']} nets with {len(layout['net_wires'])} wire shapes to draw")
        legend.append((f"{arguments.net_label} ({layout['nets']})", [NET_HIGHLIGHT]))
    legend_rows = -(-len(legend) // columns)
    canvas = Canvas(layout["die"], arguments.width, legend_rows * line_height + 2 * font * 5)

    # Mute the chip under highlighted cells
    fade = 0.75 if highlighted or arguments.nets else 0.0

    def shade(colour):
        return colour if colour in (HIGHLIGHT, NET_HIGHLIGHT) else muted(colour, fade)

    # Draw the die, the pad ring and the core
    canvas.draw([layout["die"]], shade(DIE))
    canvas.draw([box for box, _ in instances.get("pad_filler", [])], shade(PAD_FILLER))
    canvas.draw([box for box, _ in instances.get("pad", [])], shade(PAD))
    canvas.draw([box for box, _ in instances.get("bond", [])], shade(BOND))
    canvas.draw([layout["core"]], shade(CORE))
    canvas.draw([box for box, _ in instances.get("sram", [])], shade(SRAM))
    canvas.draw([box for box, _ in instances.get("cell", [])], shade(CELL))

    # Draw the supply straps, see-through over the cells, and the rings
    for shape, opacity in (("STRIPE", 0.6), ("RING", 1.0)):
        for layer, (power_colour, ground_colour) in SUPPLY_LAYERS.items():
            for kind, colour in (("GROUND", ground_colour), ("POWER", power_colour)):
                canvas.draw([box for _, net_kind, net_layer, net_shape, box in layout["supplies"]
                             if (net_layer, net_kind, net_shape) == (layer, kind, shape)],
                            shade(colour), minimum=1.0, opacity=opacity)

    # Draw the clock tree. Leaf nets are faint, since they cover the cell area.
    canvas.draw(wires["leaf"], shade(CLOCK_NET), minimum=1.0, opacity=0.35)
    canvas.draw(wires["trunk"], shade(CLOCK_NET), minimum=1.0)
    canvas.draw(layout["clock_cells"], shade(CLOCK_CELL), minimum=2.5)

    # Draw the named nets, then the highlighted cells large enough to see, each in a ring
    if layout["net_wires"]:
        canvas.draw(layout["net_wires"], NET_HIGHLIGHT, minimum=1.5)
    if highlighted:
        scale = canvas.scale
        rings = [side for box in highlighted for side in ring_boxes(box, 7.0, 1.5, scale)]
        canvas.draw(rings, HIGHLIGHT)
        canvas.draw(highlighted, HIGHLIGHT, minimum=4.0)

    # Write the legend under the die
    swatch = 8 * font
    column_width = arguments.width // columns
    for index, (text, colours) in enumerate(legend):
        top = canvas.height + font * 5 + (index // columns) * line_height
        left = (index % columns) * column_width + 2 * font
        for number, colour in enumerate(colours):
            canvas.paint(numpy.ones((7 * font, swatch // len(colours))), shade(colour), top=top + font,
                         left=left + number * swatch // len(colours))
        share = lettering(text, font)
        share = share[:, :column_width - swatch - 4 * font]
        canvas.paint(share, 0x202020, top=top + font, left=left + swatch + 2 * font)

    arguments.picture.parent.mkdir(parents=True, exist_ok=True)
    canvas.write(arguments.picture)
    print(f"wrote {arguments.picture}, {canvas.pixels.shape[1]} x {canvas.pixels.shape[0]} pixels, "
          f"{arguments.picture.stat().st_size // 1024} kB, in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
