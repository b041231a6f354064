# Frozen exceptions and ECO ceilings from the patch
import argparse
import json
import math
import sys
from pathlib import Path

BEGIN = "# Written by flow/eco_frozen.py from the patch; do not edit by hand"
END = "# End of the part written by flow/eco_frozen.py"


def main():
    parser = argparse.ArgumentParser(description="Write the [frozen] exceptions and the ECO's ceilings of an ECO "
                                                 "configuration from the patch that flow/eco_cones.py found")
    parser.add_argument("--patch")
    parser.add_argument("--config", required=True)
    parser.add_argument("--map", help="the patch mapped onto spare cells by flow/spare_map.py, for a change in metal")
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs instead of writing it")
    args = parser.parse_args()
    if args.map:
        write_block(args, spare_block(json.loads(Path(args.map).read_text())), "")
        return

    patch = json.loads(Path(args.patch).read_text())
    removed = [name.replace("\\", "") for name in patch["removed"]]
    flops = [entry["name"].replace("\\", "") for entry in patch["added"]]
    gates = len(patch["cells"])
    reused = len(patch["reused"])
    created = len({net for cell in patch["cells"] for net in cell["pins"].values() if net.startswith("eco")})
    rewired = len(patch["rewired"])

    # Ceilings: every gate and register of the patch, and one antenna diode for
    # each net that it creates. Rerouted nets: each net that the patch creates,
    # loads, rewires or sweeps, the clock leaves and scan links of the new
    # registers, and as many again for neighbours that detailed routing rips up.
    cells_ceiling = gates + len(flops) + created
    touched = created + reused + rewired + len(removed) + 3 * len(flops)
    nets_ceiling = 2 * touched

    lines = [BEGIN,
             f"# The patch adds {gates} gates and {len(flops)} registers, takes over {reused} nets of the routed",
             f"# chip, creates {created} nets, rewires {rewired} registers and sweeps {len(removed)} gates.",
             "[frozen]",
             'start = "$start.odb"',
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
             "except = ["]
    for name in flops + removed:
        lines.append(f'  "{name}",')
    lines += ["]",
              'reason = "the new registers of IRQ_ENABLE bit 2 hang on leaves of the clk tree, and the gates that fed only '
              'the old next state of irq, TMR_MISMATCH and the read data are swept; the patch lists both"',
              "",
              "# No start cell moves or changes size",
              "[[goal]]",
              'figure = "cells_moved"',
              "max = 0",
              "",
              "[[goal]]",
              'figure = "cells_resized"',
              "max = 0",
              "",
              "# No more cells go than the gates that the patch sweeps. The ECO stage stops",
              "# unless its sweep removes exactly those gates (flow/eco_functional.tcl).",
              "[[goal]]",
              'figure = "cells_removed"',
              f"max = {len(removed)}",
              "",
              f"# The patch's {gates} gates and {len(flops)} registers, and an antenna diode for each of the",
              f"# {created} nets that it creates",
              "[[goal]]",
              'figure = "cells_added"',
              f"max = {cells_ceiling}",
              "",
              f"# Twice the {touched} nets that the patch creates, loads, rewires or sweeps, with the clock",
              "# leaves and scan links of the new registers: detailed routing rips up neighbours too",
              "[[goal]]",
              'figure = "nets_rerouted"',
              f"max = {nets_ceiling}",
              END]
    block = "\n".join(lines) + "\n"
    write_block(args, block, f"wrote {len(flops) + len(removed)} exceptions and ceilings of {cells_ceiling} cells added "
                             f"and {nets_ceiling} nets rerouted into {args.config}")


# Frozen table of a change in metal on spare cells: no cell added, removed,
# moved or resized, the grid layers kept, and the clock pins of the used spare
# flip-flops named as the only change to the clock tree
def spare_block(spare_map):
    flops = [entry["spare"] for entry in spare_map["flops"]]
    touched = spare_map["nets_touched"]
    lines = [BEGIN,
             f"# The change uses {len(spare_map['spares_used'])} spare cells, {len(flops)} of them flip-flops, and touches "
             f"{touched} nets.",
             "[frozen]",
             'start = "$start.odb"',
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]',
             'layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]',
             "except = ["]
    for name in flops:
        lines.append(f'  "{name}",')
    lines += ["]",
              'reason = "the spare flip-flops that take the new copies of IRQ_ENABLE bit 3 move their clock pins from '
              'their tie cells onto leaves of the clk tree; the spare map lists them"',
              ""]
    lines.append("# A change in metal adds, removes, moves and resizes no cell")
    for figure in ("cells_added", "cells_removed", "cells_moved", "cells_resized"):
        lines += ["[[goal]]",
                  f'figure = "{figure}"',
                  "max = 0",
                  ""]
    lines += [f"# The {touched} nets that the change touches (the nets on the used spares' pins before and",
              "# after, the nets of the rewired pins, and the clock leaf, scan enable and scan link of each",
              "# new register), and four neighbours for each that detailed routing rips up in the register",
              "# file's crowded rows, one more than the first build of 2.1 ripped up",
              "[[goal]]",
              'figure = "nets_rerouted"',
              f"max = {5 * touched}",
              END]
    return "\n".join(lines) + "\n"


def write_block(args, block, message):
    text = Path(args.config).read_text()
    if BEGIN in text:
        start = text.index(BEGIN)
        stop = text.index(END) + len(END) + 1
        updated = text[:start] + block + text[stop:]
    else:
        updated = text.rstrip("\n") + "\n\n" + block
    if args.check:
        if updated != text:
            print(f"FAIL {args.config} does not hold the exceptions and ceilings of {args.map or args.patch}: run flow/eco_frozen.py")
            sys.exit(1)
        print(f"{args.config} holds the exceptions and ceilings of {args.map or args.patch}")
        return
    Path(args.config).write_text(updated)
    print(message or f"wrote the frozen table and ceilings into {args.config}")


if __name__ == "__main__":
    main()
