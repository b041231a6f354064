# Change list and spare cell list of a change in metal
import argparse
import json
import sys
from pathlib import Path


def say(message):
    print(message, flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the change list (each spare cell used, its new function and "
                                                 "nets) and the spare cell list with each cell used or free")
    parser.add_argument("--map", required=True, help="the mapped patch of flow/spare_map.py")
    parser.add_argument("--spares", required=True, help="spare cell list of the start database")
    parser.add_argument("--chains", required=True, help="scan chain list after the change")
    parser.add_argument("--hookup", required=True, help="hookup report of the rewiring: each new register's clock leaf, "
                                                        "reset, scan enable and chain link")
    parser.add_argument("--out", required=True, help="folder for change_list.txt and spare_cells.txt")
    arguments = parser.parse_args()
    spare_map = json.loads(Path(arguments.map).read_text())
    out = Path(arguments.out)

    # Read the start's spare cells
    spares = {}
    for line in Path(arguments.spares).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            say(f"unread spare cell line: {line}")
            sys.exit(1)
        spares[fields[0]] = fields[1:]

    # Read each new register's clock leaf, scan enable and chain link
    hookups = {}
    for line in Path(arguments.hookup).read_text().splitlines():
        words = line.split()
        if "clock leaf" in line:
            leaf = line.split("clock leaf ")[1].split(",")[0]
            enable = line.split("scan enable ")[1].strip()
            hookups.setdefault(words[0], {}).update({"CLK": leaf, "SCE": enable})
        elif " follows " in line:
            hookups.setdefault(words[0], {})["after"] = words[2]
    # Find each new register's chain and position
    places = {}
    for line in Path(arguments.chains).read_text().splitlines():
        chain, position, name, master = line.split()
        places[name] = (chain, position)

    # List each used spare with its function and nets
    lines = ["# spare master function pins"]
    used = {}
    for flop in spare_map["flops"]:
        spare = flop["spare"]
        if spare not in places:
            say(f"{spare} is on no scan chain")
            sys.exit(1)
        chain, position = places[spare]
        register = flop["name"].replace("\\", "")
        pins = " ".join(f"{pin}={net}" for pin, net in sorted(flop["pins"].items()))
        used[spare] = f"register {register}, chain {chain} position {position}"
        hookup = hookups.get(spare)
        if not hookup or "CLK" not in hookup or "after" not in hookup:
            say(f"the hookup report names no clock leaf or chain link of {spare}")
            sys.exit(1)
        lines.append(f"{spare} {flop['master']} register:{register} {pins} CLK={hookup['CLK']} SCE={hookup['SCE']} "
                     f"chain {chain} after {hookup['after']}")
    for cell in spare_map["cells"]:
        pins = " ".join(f"{pin}={net}" for pin, net in sorted(cell["pins"].items()))
        used[cell["spare"]] = "gate of the patch"
        lines.append(f"{cell['spare']} {cell['master']} gate {pins}")
    missing = sorted(name for name in used if name not in spares)
    if missing:
        say(f"used cells missing from the spare list: {missing[:5]}")
        sys.exit(1)
    (out / "change_list.txt").write_text("\n".join(lines) + "\n")

    # Mark every spare cell used or free; tie cells are listed as they are
    rows = []
    for name, (master, x, y) in spares.items():
        state = "tie" if master.startswith("sg13g2_tie") else ("used" if name in used else "free")
        rows.append(f"{name} {master} {x} {y} {state}")
    (out / "spare_cells.txt").write_text("\n".join(rows) + "\n")
    counts = {}
    for row in rows:
        counts[row.split()[-1]] = counts.get(row.split()[-1], 0) + 1
    say(f"change list: {len(used)} spare cells used; spare list: "
        + ", ".join(f"{count} {state}" for state, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
