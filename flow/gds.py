"""GDS stream and seal ring."""
import collections
import os
import re
import subprocess
import sys
import time

import klayout.db as db

design_dir = sys.argv[1] if len(sys.argv) > 1 else "build/barbacena"
definition = os.path.join(design_dir, "final.def")
output = os.path.join(design_dir, "final_nofill.gds")
platform = "/opt/orfs/flow/platforms/ihp-sg13g2"
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
start = time.time()


def report(message):
    print(f"[{time.time() - start:6.1f} s] {message}", flush=True)


def fail(message):
    report(f"FAIL {message}")
    sys.exit(1)


# Views listed by the final stage
with open(os.path.join(design_dir, "final_views.txt")) as views:
    paths = views.read().split()
lefs = [path for path in paths if path.endswith(".lef")]
layouts = [path for path in paths if path.endswith(".gds")]

# Read the DEF with the platform's layer map. The LEF files are given with full
# paths and the .lyt's own LEF search is off: it looks in the DEF's folder, and
# a via that it cannot find is dropped with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
report(f"read {definition}: top cell {top.name}")

# Count the vias that the DEF's wiring places, from the DEF text alone: in a
# route, a name that follows a point is a via. Hold the layout to that count.
expected = collections.Counter()
section = None
with open(definition) as text:
    for line in text:
        words = line.split()
        if words and words[0] in ("NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if words and words[0] == "END":
            section = None
        if section is None:
            continue
        for index, word in enumerate(words[1:], 1):
            if words[index - 1] == ")" and word not in ("(", "NEW", "+", ";", "MASK", "RECT", "VIRTUAL"):
                count = 1
                if index + 4 < len(words) and words[index + 1] == "DO":
                    count = int(words[index + 2]) * int(words[index + 4])
                expected[word] += count
placed = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        placed[name[4:]] += instance.size()
missing = {name: count - placed[name] for name, count in expected.items() if placed[name] != count}
report(f"{sum(expected.values())} vias of {len(expected)} kinds in the DEF, {sum(placed.values())} in the layout")
if missing:
    fail(f"vias lost in streaming: {missing}")

# Fill the masters with the kit's layouts, read where they lie
placed_masters = {instance.cell.name for instance in top.each_inst()}
placed_instances = top.child_instances()
for path in layouts:
    layout.read(path)
    report(f"read {path}")

# Drop the libraries' unused cells. Pruning keeps a cell that the design
# places, where deleting a library's top cell with its tree would not.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Check that the design kept every instance and every master has a layout.
# The SRAM has a few empty bit-cell frames of its own, which are not placed.
masters = {instance.cell.name for instance in top.each_inst()}
empty = sorted(name for name in masters if layout.cell(name).is_empty())
report(f"{len(masters)} masters placed, {top.child_instances()} instances")
if masters != placed_masters or top.child_instances() != placed_instances:
    fail(f"the kit's layouts changed the design: {len(placed_masters)} masters and {placed_instances} instances before")
if empty:
    fail(f"masters without a layout: {' '.join(empty)}")

# Check that every port of the DEF has its label on the kit's text datatype,
# which the decks read with the pin shapes on datatype 2
with open(definition) as text:
    ports = set(re.findall(r"^\s*- (\S+) \+ NET", text.read().split("\nPINS ", 1)[1].split("\nEND PINS", 1)[0], re.MULTILINE))
labels = set()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == 25:
        labels.update(shape.text_string for shape in top.shapes(index).each(db.Shapes.STexts))
unlabelled = sorted(ports - labels)
report(f"{len(ports)} ports, {len(ports & labels)} labelled")
if unlabelled:
    fail(f"ports without a label: {' '.join(unlabelled[:10])}")

# Make the seal ring with the kit's script. Its "width" is the ring's height
# and its "height" the width, because it passes them to the PCell's w (y) and
# l (x). The ring fills the die from its edge, and its metal ends 36.4 um
# inside (53.2 um at the corners), well clear of the bond pads at 70 um.
die = top.bbox_per_layer(layout.find_layer(189, 4))
if die.empty():
    fail("no die area (189/4) in the DEF")
die = die.to_dtype(layout.dbu)
sealring = os.path.join(design_dir, "sealring.gds")
if os.path.exists(sealring):
    os.remove(sealring)
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit)
command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit, "tech", "scripts", "sealring.py"),
           "-rd", f"width={die.height()}", "-rd", f"height={die.width()}",
           "-rd", f"offset_x={die.left}", "-rd", f"offset_y={die.bottom}", "-rd", f"output={sealring}"]
result = subprocess.run(command, env=environment, capture_output=True, text=True)
if result.returncode != 0 or not os.path.exists(sealring):
    fail(f"sealring.py: {result.stdout}{result.stderr}")

# Copy the ring's shapes flat into the top cell, with no cell of its own
ring = db.Layout()
ring.read(sealring)
ring_top = ring.top_cell()
for index in ring.layer_indexes():
    target = layout.layer(ring.get_info(index))
    top.shapes(target).insert(ring_top.begin_shapes_rec(index))
edge_seal = top.bbox_per_layer(layout.find_layer(39, 4))
report(f"seal ring boundary {edge_seal.to_dtype(layout.dbu)}, die {die}")
if edge_seal.to_dtype(layout.dbu) != die:
    fail("seal ring boundary differs from the die")

# Write the unfilled GDS
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
report(f"wrote {output}")
