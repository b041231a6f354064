"""GDS layer comparison."""
import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

start = time.time()


def report(message):
    print(f"[{time.time() - start:6.1f} s] {message}", flush=True)


def fail(message):
    report(f"FAIL {message}")
    sys.exit(1)


# Base layers, by the kit's layer names. They are the layers drawn for the
# front-end steps of the kit's process, from shallow trench isolation up to
# contact definition, which all come before Metal1: the CMOS layers, the
# bipolar windows and polys, the extra implants and wells of the LDMOS and
# varicap devices, the flash layers, and the substrate and poly resistor
# recognition layers that the kit lists among them. Their GDS numbers are read
# from the kit at run time, and every datatype on those numbers counts, so the
# filler, nofill, pin, block and OPC shapes of a base layer are base shapes too.
BASE_LAYERS = [
    "Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "nBuLay", "PWell", "pSD", "nSD", "SalBlock",
    "ThickGateOx", "Cont",
    "BiWind", "BasPoly", "DeepCo", "EmWind", "EmPoly", "EmWind3", "EmWiHV3", "EmWiHV", "ColOpen", "ColWind",
    "NLDB", "PLDB", "RedBuLay", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL", "nBuLayCut",
    "isoNWell", "Varicap", "EXTBlock", "FGEtch", "CtrGat", "FGImp",
]


def kit_layers():
    """Layer names of the kit's layer properties, by (layer, datatype), in the kit's order."""
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.exists(path):
        fail(f"no layer properties at {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    report(f"read {len(names)} layer names from {path}")
    return names


def base_numbers(names):
    """GDS layer numbers of the base layers, checked against the kit's own stack."""
    numbers = collections.defaultdict(set)
    for (layer, _), name in names.items():
        numbers[name.split(".")[0]].add(layer)
    unknown = [name for name in BASE_LAYERS if name not in numbers]
    if unknown:
        fail(f"base layers not in the kit: {' '.join(unknown)}")

    # The kit's layer properties begin with its front-end layers and go on
    # with Metal1 and the layers above it, so every layer ahead of Metal1 there
    # must be a base layer
    stack = []
    for name in names.values():
        layer_name = name.split(".")[0]
        if layer_name == "Metal1":
            break
        if layer_name not in stack:
            stack.append(layer_name)
    missed = [name for name in stack if name not in BASE_LAYERS]
    if not stack or missed:
        fail(f"the kit's layers below Metal1 are not all base layers: {' '.join(missed) or 'none found'}")

    base = {layer: name for name in BASE_LAYERS for layer in numbers[name]}
    report(f"{len(base)} base layer numbers: {', '.join(f'{name} {layer}' for layer, name in sorted(base.items()))}")
    return base


def layer_name(names, layer, datatype):
    if (layer, datatype) in names:
        return names[(layer, datatype)]
    for (number, _), name in names.items():
        if number == layer:
            return f"{name.split('.')[0]}.{datatype}"
    return f"Layer{layer}.{datatype}"


def read(path):
    if not os.path.exists(path):
        fail(f"no stream at {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    report(f"read {path}: top cell {tops[0].name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers")
    return layout, tops[0]


def polygon_difference(first, second, key, threads):
    """XOR of the flattened polygons of one layer, computed in tiles."""
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.dbu = first[0].dbu
    processor.threads = threads
    processor.tile_size(250.0, 250.0)
    for name, (layout, top) in (("a", first), ("b", second)):
        index = layout.find_layer(*key)
        if index is None:
            processor.input(name, db.Region())
        else:
            processor.input(name, top.begin_shapes_rec(index))
    processor.output("difference", difference)
    processor.queue("_output(difference, a ^ b, true)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return difference.merged()


def text_difference(first, second, key):
    """Labels of one layer that are in one stream only, as (string, x, y)."""
    counts = []
    for layout, top in (first, second):
        labels = collections.Counter()
        index = layout.find_layer(*key)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.shape_flags = db.Shapes.STexts
            for shape in shapes.each():
                text = shape.shape().text.transformed(shape.trans())
                labels[(text.string, text.x, text.y)] += 1
        counts.append(labels)
    return (counts[0] - counts[1]) + (counts[1] - counts[0])


def make_bad(source, output):
    """Copy a stream with one Activ or GatPoly shape of the top cell moved by 10 nm."""
    layout, top = read(source)
    for key in ((1, 0), (5, 0), (1, 22), (5, 22)):
        index = layout.find_layer(*key)
        if index is None:
            continue
        shapes = list(top.shapes(index).each(db.Shapes.SPolygons | db.Shapes.SBoxes))
        if not shapes:
            continue
        before = shapes[0].bbox()
        shapes[0].transform(db.Trans(db.Vector(10, 0)))
        report(f"moved the shape at {before.to_dtype(layout.dbu)} on {key[0]}/{key[1]} by 0.010 um in x")
        options = db.SaveLayoutOptions()
        options.write_context_info = False
        options.gds2_write_timestamps = False
        layout.write(output, options)
        report(f"wrote {output}")
        return
    fail(f"no Activ or GatPoly shape in the top cell of {source}")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS streams layer by layer on the flattened top cell.")
    parser.add_argument("start", help="stream before the change")
    parser.add_argument("changed", help="stream after the change, or the output of --make-bad")
    parser.add_argument("--changed-masks", help="file to write the changed layers to")
    parser.add_argument("--threads", type=int, default=4, help="threads for the XOR, at most 4")
    parser.add_argument("--make-bad", action="store_true", help="write CHANGED as START with one base-layer shape moved")
    arguments = parser.parse_args()

    if arguments.make_bad:
        make_bad(arguments.start, arguments.changed)
        return
    threads = max(1, min(arguments.threads, 4))

    # Remove an old list, so that a failed run leaves none
    if arguments.changed_masks and os.path.exists(arguments.changed_masks):
        os.remove(arguments.changed_masks)

    names = kit_layers()
    base = base_numbers(names)
    first = read(arguments.start)
    second = read(arguments.changed)
    if first[0].dbu != second[0].dbu:
        fail(f"database units differ: {first[0].dbu} and {second[0].dbu}")
    if first[1].name != second[1].name:
        report(f"note: top cells differ in name, {first[1].name} and {second[1].name}")

    # Collect the layers of both streams
    keys = set()
    for layout, _ in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)
    known = {number for number, _ in names}
    report(f"{len(keys)} layers in the two streams, comparing with {threads} threads")

    # Compare the polygons and the labels of each layer
    rows, base_changes, unknown, changed = [], [], [], collections.OrderedDict()
    for key in keys:
        name = layer_name(names, *key)
        region = polygon_difference(first, second, key, threads)
        labels = text_difference(first, second, key)
        equal = region.is_empty() and not labels
        kind = "base" if key[0] in base else ""
        if equal:
            status = "equal"
        else:
            area = region.area() * first[0].dbu ** 2
            status = f"CHANGED: XOR of {area:.3f} um2 in {region.count()} polygons, {sum(labels.values())} labels differ"
            if key[0] in base:
                base_changes.append(f"{name} {key[0]}/{key[1]}")
            if key[0] not in known:
                unknown.append(f"{key[0]}/{key[1]}")
            changed.setdefault(name.split(".")[0], []).append(f"{name.split('.', 1)[1]} ({key[0]}/{key[1]})")
        rows.append(f"  {key[0]:3d}/{key[1]:<3d} {name:22s} {kind:4s} {status}")
        report(f"{key[0]}/{key[1]} {name} {status}")

    print("layer    name                   base status")
    print("\n".join(rows))
    masks = [f"{mask}: {', '.join(parts)}" for mask, parts in changed.items()]
    print("Layers that change:" + ("".join(f"\n  {line}" for line in masks) if masks else " none"))

    # Judge the base layers. A changed layer that the kit does not define
    # could be a base layer, so it fails the comparison too.
    if unknown:
        fail(f"changed layers not in the kit, so not classed: {' '.join(unknown)}")
    if base_changes:
        fail(f"base layers differ: {', '.join(base_changes)}")
    if arguments.changed_masks:
        with open(arguments.changed_masks, "w") as listing:
            listing.write("".join(f"{line}\n" for line in masks))
        report(f"wrote {arguments.changed_masks}")
    report(f"PASS base layers identical, {len(masks)} masks change")


if __name__ == "__main__":
    main()
