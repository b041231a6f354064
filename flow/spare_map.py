# Patch mapped onto spare cells
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from eco_cones import Design, read_liberty, read_netlist, read_places  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_")
UNITS = 1000.0


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def report(message):
    print(message, flush=True)


# Turn a Liberty function into a Verilog expression on the given nets
def verilog_function(function, nets):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!'*&+|^]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")"

    def product():
        factors = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(unary())
        return "(" + " & ".join(factors) + ")"

    def unary():
        if peek() == "!":
            take()
            return f"(~{unary()})"
        operand = primary()
        while peek() == "'":
            take()
            operand = f"(~{operand})"
        return operand

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"unread function {function}")
            return inner
        if token in ("0", "1"):
            return f"1'b{token}"
        if token not in nets:
            fail(f"function {function} names the unconnected pin {token}")
        return nets[token]

    expression = either()
    if position[0] != len(tokens):
        fail(f"unread function {function}")
    return expression


# Name nets as Verilog identifiers
def identifier(name):
    if name.startswith("1'b"):
        return name
    return "\\" + name.replace("\\", "") + " "


def output_pin(library, master):
    outputs = [pin for pin, entry in library[master]["pins"].items() if entry["direction"] == "output"]
    if len(outputs) != 1:
        fail(f"{master} has {len(outputs)} outputs")
    return outputs[0]


def main():
    parser = argparse.ArgumentParser(description="Map an ECO patch onto the cell types of a spare group, give each cell "
                                                 "a free spare cell of its type, and prove the mapped patch")
    parser.add_argument("--patch", required=True, help="patch of flow/eco_cones.py")
    parser.add_argument("--old", required=True, help="netlist of the routed chip")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="definition", required=True, help="DEF of the routed chip")
    parser.add_argument("--spares", required=True, help="spare cell list: name, master, x and y in um")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--work", required=True, help="folder for the mapping's files")
    parser.add_argument("--out", required=True, help="JSON file of the mapped patch")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    report("reading Liberty and netlists")
    library = read_liberty(args.liberty)
    patch = json.loads(Path(args.patch).read_text())
    old = Design(read_netlist(args.old), library, "old")
    new = Design(read_netlist(args.new), library, "new")
    places = read_places(args.definition)

    # Read the spare cells and keep the free ones: every input on a tie cell, no output connected
    spares = []
    for line in Path(args.spares).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            fail(f"unread spare cell line: {line}")
        spares.append((fields[0], fields[1]))
    spare_types = sorted({master for name, master in spares if not master.startswith("sg13g2_tie")})
    free = {}
    for name, master in spares:
        if master.startswith("sg13g2_tie"):
            continue
        entry = old.netlist["instances"].get(name)
        if entry is None:
            fail(f"spare cell {name} is not in {args.old}")
        cell = library[master]
        used = False
        for pin, bits in entry["pins"].items():
            direction = cell["pins"].get(pin, {}).get("direction")
            net = old.resolve(bits[0]) if bits else None
            if direction == "output" and net is not None:
                used = True
            if direction == "input":
                driver = old.driver.get(net)
                if driver is None or not old.cell_of(driver[0]) or any(
                        entry["direction"] == "input" for entry in old.cell_of(driver[0])["pins"].values()):
                    used = True
        if name not in places:
            fail(f"spare cell {name} has no place in {args.definition}")
        if not used:
            free.setdefault(master, []).append(name)
    report("free spare cells: " + ", ".join(f"{master} {len(free.get(master, []))}" for master in spare_types))
    logic_types = [master for master in spare_types if not library[master]["sequential"]]
    flop_types = [master for master in spare_types if library[master]["sequential"]]
    if len(flop_types) != 1:
        fail(f"spare groups hold {len(flop_types)} flip-flop types")

    # Write the patch's gates as one module of expressions
    patch_outputs = {}
    for cell in patch["cells"]:
        pin = output_pin(library, cell["master"])
        patch_outputs[cell["pins"][pin]] = cell
    wanted = []
    for entry in patch["rewired"]:
        wanted.append(entry["net"])
    for flop in patch["added"]:
        for pin, net in flop["pins"].items():
            if library[flop["master"]]["pins"][pin]["direction"] == "input":
                wanted.append(net)
    inputs = set()
    statements = []
    for cell in patch["cells"]:
        pins = {}
        for pin, net in cell["pins"].items():
            pins[pin] = identifier(net)
            if library[cell["master"]]["pins"][pin]["direction"] == "input" and net not in patch_outputs:
                inputs.add(net)
        pin = output_pin(library, cell["master"])
        function = library[cell["master"]]["pins"][pin]["function"]
        statements.append(f"  assign {identifier(cell['pins'][pin])} = {verilog_function(function, pins)};")
    outputs = sorted({net for net in wanted if net in patch_outputs})
    direct = sorted({net for net in wanted if net not in patch_outputs})
    wires = sorted({net for net in patch_outputs if net not in outputs})
    text = ["module eco_patch ("]
    text.append(",\n".join([f"  input {identifier(net)}" for net in sorted(inputs)]
                           + [f"  output {identifier(net)}" for net in outputs]))
    text.append(");")
    text += [f"  wire {identifier(net)};" for net in wires]
    text += statements
    text.append("endmodule")
    (work / "patch.v").write_text("\n".join(text) + "\n")
    report(f"patch: {len(patch['cells'])} gates, {len(inputs)} inputs, {len(outputs)} outputs, "
           f"{len(direct)} register inputs taken straight from nets of the routed chip")

    # Map it onto the logic types of a spare group alone
    all_cells = sorted(name for name in library if name.startswith("sg13g2_"))
    dont_use = " ".join(f"-dont_use {name}" for name in all_cells if name not in logic_types)
    script = (f"read_verilog {work / 'patch.v'}; hierarchy -top eco_patch; proc; opt; techmap; opt; "
              f"abc -liberty {args.liberty[0]} {dont_use}; opt_clean; "
              f"stat -liberty {args.liberty[0]}; write_verilog -noattr {work / 'mapped.v'}")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "map.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys stopped: {result.stderr[-2000:]}")
    mapped = read_netlist(work / "mapped.v")
    mapped_cells = []
    for name, entry in mapped["instances"].items():
        if entry["cell"] not in logic_types:
            fail(f"mapping used {entry['cell']}, which no spare group holds")
        mapped_cells.append((name, entry))
    report(f"mapped onto the spare types: {len(mapped_cells)} cells, "
           + ", ".join(f"{master} {sum(1 for name, entry in mapped_cells if entry['cell'] == master)}"
                       for master in logic_types))

    # Name the mapped nets: ports keep their names, inner nets get new ones
    alias = dict(mapped["aliases"])

    def resolve(net):
        seen = 0
        while net in alias:
            net = alias[net]
            seen += 1
            if seen > 100:
                fail(f"alias loop at {net}")
        return net

    ports = set(mapped["ports"])
    renamed = {}
    counter = [0]

    def net_name(net):
        net = resolve(net)
        if net in ports or net.startswith("1'b"):
            return net
        if net not in renamed:
            counter[0] += 1
            renamed[net] = f"{args.prefix}_map_net_{counter[0]}"
        return renamed[net]

    # An output that the mapping ties to an input or constant is a direct connection
    replace = {}
    for output in outputs:
        source = resolve(output)
        if source != output:
            if source.startswith("1'b"):
                fail(f"the mapping makes {output} a constant, which the spare ties hold only for inputs")
            replace[output] = source

    # Places: cells of the routed chip and the spare cells chosen so far
    def centre_of_net(net, chosen):
        points = []
        if net.startswith("@"):
            key = net[1:].rsplit("/", 1)[0]
            if key in chosen:
                points.append(places[chosen[key]])
            return points
        driver = old.driver.get(net.replace("\\", ""))
        if driver and driver[0] in places:
            points.append(places[driver[0]])
        return points

    # Give each new register the nearest free spare flip-flop to its sibling
    chosen = {}
    used = []
    flop_spares = free.get(flop_types[0], [])
    for flop in patch["added"]:
        sibling = flop["sibling"].replace("\\", "")
        if sibling not in places:
            fail(f"sibling {sibling} has no place")
        anchor = places[sibling]
        if not flop_spares:
            fail("no free spare flip-flop left")
        spare = min(flop_spares, key=lambda name: (abs(places[name][0] - anchor[0]) + abs(places[name][1] - anchor[1]), name))
        flop_spares.remove(spare)
        chosen[flop["name"].replace("\\", "")] = spare
        used.append(spare)
        report(f"  {flop['name']} on {spare}, {distance(places[spare], anchor):.1f} um from {sibling}")

    # Order the mapped cells inputs first
    driver_of = {}
    for name, entry in mapped_cells:
        for pin, bits in entry["pins"].items():
            if library[entry["cell"]]["pins"][pin]["direction"] == "output":
                driver_of[resolve(bits[0])] = name
    ordered = []
    done = set()

    def visit(name, depth=0):
        if name in done:
            return
        if depth > len(mapped_cells):
            fail("loop in the mapped patch")
        entry = mapped["instances"][name]
        for pin, bits in entry["pins"].items():
            if library[entry["cell"]]["pins"][pin]["direction"] == "input" and resolve(bits[0]) in driver_of:
                visit(driver_of[resolve(bits[0])], depth + 1)
        done.add(name)
        ordered.append(name)

    for name, entry in mapped_cells:
        visit(name)

    # Loads of each mapped net: mapped cells, rewired registers and new registers
    targets = {}
    for entry in patch["rewired"]:
        targets.setdefault(entry["net"], []).append(("register", entry["instance"].replace("\\", "")))
    for flop in patch["added"]:
        for pin, net in flop["pins"].items():
            if library[flop["master"]]["pins"][pin]["direction"] == "input":
                targets.setdefault(net, []).append(("new", flop["name"].replace("\\", "")))

    def anchor_of(name, spare_of):
        entry = mapped["instances"][name]
        points = []
        for pin, bits in entry["pins"].items():
            direction = library[entry["cell"]]["pins"][pin]["direction"]
            net = resolve(bits[0])
            if direction == "input":
                if net in driver_of and driver_of[net] in spare_of:
                    points.append(places[spare_of[driver_of[net]]])
                elif net not in driver_of and not net.startswith("1'b"):
                    points += centre_of_net(net, chosen)
            else:
                for kind, target in targets.get(net, []):
                    if kind == "register" and target in places:
                        points.append(places[target])
                    elif kind == "new":
                        points.append(places[chosen[target]])
                for other, other_entry in mapped_cells:
                    if other in spare_of and any(resolve(bits[0]) == net for pin_name, bits in other_entry["pins"].items()
                                                 if library[other_entry["cell"]]["pins"][pin_name]["direction"] == "input"):
                        points.append(places[spare_of[other]])
        if not points:
            fail(f"mapped cell {name} touches no placed cell")
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    # Give each cell the nearest free spare of its type, inputs first, then
    # once more with both sides placed
    spare_of = {}
    pools = {master: list(names) for master, names in free.items()}
    for round_number in (1, 2):
        for name in ordered:
            master = mapped["instances"][name]["cell"]
            if name in spare_of:
                pools[master].append(spare_of.pop(name))
            anchor = anchor_of(name, spare_of)
            if not pools.get(master):
                fail(f"no free spare {master} left")
            spare = min(pools[master], key=lambda candidate: (distance(places[candidate], anchor), candidate))
            pools[master].remove(spare)
            spare_of[name] = spare
    used += [spare_of[name] for name in ordered]

    # Write the mapped patch: each spare with its pins' nets
    def patch_net(net):
        net = resolve(net)
        if net in ports:
            return replace.get(net, net)
        return net_name(net)

    cells = []
    for name in ordered:
        entry = mapped["instances"][name]
        pins = {pin: patch_net(bits[0]) for pin, bits in entry["pins"].items() if bits}
        cells.append({"spare": spare_of[name], "master": entry["cell"], "pins": pins})
    rewired = [{"instance": entry["instance"], "pin": entry["pin"], "net": replace.get(entry["net"], entry["net"]),
                "register": entry.get("register", entry["instance"])} for entry in patch["rewired"]]
    flops = []
    for flop in patch["added"]:
        pins = {pin: replace.get(net, net) for pin, net in flop["pins"].items()}
        flops.append({"name": flop["name"], "spare": chosen[flop["name"].replace("\\", "")], "master": flops_master(flop_types),
                      "pins": pins, "sibling": flop["sibling"]})

    # Check the fanout of every net that gains loads
    loads = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if library[cell["master"]]["pins"][pin]["direction"] == "input":
                loads[net] = loads.get(net, 0) + 1
    for entry in rewired:
        loads[entry["net"]] = loads.get(entry["net"], 0) + 1
    for flop in flops:
        for pin, net in flop["pins"].items():
            if pin in ("D",) and not net.startswith("@"):
                loads[net] = loads.get(net, 0) + 1
    over = []
    for net, count in sorted(loads.items()):
        existing = 0
        plain = net.replace("\\", "")
        if not net.startswith("@") and not net.startswith(args.prefix):
            existing = len(old.loads.get(plain, []))
            for entry in rewired:
                instance = old.netlist["instances"].get(entry["instance"].replace("\\", ""))
                if instance and old.resolve(instance["pins"][entry["pin"]][0]) == plain:
                    existing -= 1
        if existing + count > args.max_fanout:
            over.append(f"{net} ({existing} + {count})")
    if over:
        fail("nets over the fanout limit: " + ", ".join(over))

    # Report the spares used by group, the estimated wire of each new net and the spares left
    groups = {}
    for spare in used:
        groups.setdefault(int(SPARE.match(spare).group(1)), []).append(spare)
    report(f"spare cells used: {len(used)} in {len(groups)} groups")
    for group in sorted(groups):
        report(f"  group {group}: " + " ".join(sorted(groups[group])))
    net_points = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            net_points.setdefault(net, []).append(places[cell["spare"]])
    for flop in flops:
        for pin, net in flop["pins"].items():
            if pin == "D":
                net_points.setdefault(net, []).append(places[flop["spare"]])
            if net.startswith("@"):
                net_points.setdefault(net, []).append(places[flop["spare"]])
    for entry in rewired:
        instance = entry["instance"].replace("\\", "")
        if instance in places:
            net_points.setdefault(entry["net"], []).append(places[instance])
    estimates = {}
    for net, points in sorted(net_points.items()):
        points = points + centre_of_net(net, chosen)
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        estimates[net] = (max(xs) - min(xs) + max(ys) - min(ys)) / UNITS
    report("estimated wire of each net that the patch creates or loads (half perimeter):")
    for net in sorted(estimates, key=lambda name: -estimates[name]):
        report(f"  {net}: {estimates[net]:.1f} um")
    left = {master: len(names) for master, names in pools.items()}
    left[flop_types[0]] = len(flop_spares)
    report("spare cells left: " + ", ".join(f"{master} {left.get(master, 0)}" for master in spare_types))

    # Count the nets that the change touches: every net on a used spare's pins,
    # before and after, the old next states of the rewired registers, and for
    # each new register its clock leaf, scan enable and scan link
    touched = set()
    for cell in cells:
        touched.update(cell["pins"].values())
    for flop in flops:
        touched.update(net for net in flop["pins"].values())
    for spare in used:
        for pin, bits in old.netlist["instances"][spare]["pins"].items():
            if bits:
                touched.add(old.resolve(bits[0]))
    for entry in rewired:
        touched.add(entry["net"])
        instance = old.netlist["instances"][entry["instance"].replace("\\", "")]
        touched.add(old.resolve(instance["pins"][entry["pin"]][0]))
    nets_touched = len(touched) + 3 * len(flops)
    report(f"nets that the change touches: {nets_touched}")

    # Prove the mapped patch against the new netlist, register input by register input
    prove(args, library, old, new, cells, rewired, flops, work)

    Path(args.out).write_text(json.dumps({"cells": cells, "flops": flops, "rewired": rewired,
                                          "spares_used": sorted(used), "spares_left": left, "nets_touched": nets_touched,
                                          "wire_um": estimates}, indent=1) + "\n")
    report(f"wrote {args.out}")


def flops_master(flop_types):
    return flop_types[0]


def distance(point, anchor):
    return (abs(point[0] - anchor[0]) + abs(point[1] - anchor[1])) / UNITS


# Prove that the patched chip gives every changed and new register the next
# state of the new netlist, with the outputs of registers, macros and ports
# of both netlists as common free inputs
def prove(args, library, old, new, cells, rewired, flops, work):
    leaves = {}
    lines = []
    declared = set()

    def leaf(key):
        if key not in leaves:
            leaves[key] = f"leaf_{len(leaves)}"
        return leaves[key]

    def emit(design, prefix, net, override=None, stack_limit=200000):
        # Give the design's net as a Verilog wire, writing its cone once. An
        # override gives one gate pin another wire.
        top = f"{prefix}{net}"
        stack = [net]
        while stack:
            current = stack[-1]
            name = f"{prefix}{current}"
            if name in declared or current.startswith("1'b"):
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None:
                lines.append(f"  wire {identifier(name)} = {leaf(('port', current))};")
                declared.add(name)
                stack.pop()
                continue
            instance, pin, bit = driver
            if not design.is_combinational(instance):
                lines.append(f"  wire {identifier(name)} = {leaf((instance, pin, bit))};")
                declared.add(name)
                stack.pop()
                continue
            cell = design.cell_of(instance)
            pins = design.netlist["instances"][instance]["pins"]
            inputs = {pin_name: design.resolve(bits[0]) for pin_name, bits in pins.items()
                      if bits and cell["pins"].get(pin_name, {}).get("direction") == "input"}
            missing = [source for source in inputs.values() if f"{prefix}{source}" not in declared and not source.startswith("1'b")]
            if missing:
                stack.extend(missing)
                if len(stack) > stack_limit:
                    fail(f"combinational loop near {current}")
                continue
            nets = {pin_name: (source if source.startswith("1'b") else identifier(f"{prefix}{source}"))
                    for pin_name, source in inputs.items()}
            if override and override[0] == instance and override[1] in nets:
                nets[override[1]] = override[2]
            lines.append(f"  wire {identifier(name)} = {verilog_function(cell['pins'][pin]['function'], nets)};")
            declared.add(name)
            stack.pop()
        return top if not net.startswith("1'b") else net

    # Nets of the patched chip: mapped cells on top of the old netlist
    patched_driver = {}
    for cell in cells:
        pin = output_pin(library, cell["master"])
        patched_driver[cell["pins"][pin]] = cell
    flop_names = {flop["name"].replace("\\", ""): flop for flop in flops}

    def patched(net):
        name = f"p:{net}"
        if name in declared:
            return name
        if net.startswith("@"):
            instance, pin = net[1:].rsplit("/", 1)
            lines.append(f"  wire {identifier(name)} = {leaf((instance.replace(chr(92), ''), pin, 0))};")
        elif net in patched_driver:
            cell = patched_driver[net]
            nets = {}
            for pin, source in cell["pins"].items():
                if library[cell["master"]]["pins"][pin]["direction"] == "input":
                    nets[pin] = identifier(patched(source)) if not source.startswith("1'b") else source
            function = library[cell["master"]]["pins"][output_pin(library, cell["master"])]["function"]
            lines.append(f"  wire {identifier(name)} = {verilog_function(function, nets)};")
        else:
            lines.append(f"  wire {identifier(name)} = {identifier(emit(old, 'o:', net.replace(chr(92), '')))};")
        declared.add(name)
        return name

    # One comparison per register input
    checks = []
    for index, entry in enumerate(rewired):
        instance = entry["instance"].replace("\\", "")
        register = entry.get("register", entry["instance"]).replace("\\", "")
        pins = new.netlist["instances"][register]["pins"]
        target = emit(new, "n:", new.resolve(pins["D"][0]))
        if register == instance:
            checks.append((f"{register}/D", identifier(patched(entry["net"])), identifier(target)))
            continue
        d_old = old.resolve(old.netlist["instances"][register]["pins"]["D"][0])
        changed = emit(old, f"r{index}:", d_old, override=(instance, entry["pin"], identifier(patched(entry["net"]))))
        checks.append((f"{register}/D through {instance}/{entry['pin']}", identifier(changed), identifier(target)))
    for flop in flops:
        name = flop["name"].replace("\\", "")
        pins = new.netlist["instances"][name]["pins"]
        for pin, net in flop["pins"].items():
            if library[flop["master"]]["pins"][pin]["direction"] != "input" or pin not in pins or pin == "CLK":
                continue
            target = emit(new, "n:", new.resolve(pins[pin][0]))
            checks.append((f"{name}/{pin}", identifier(patched(net)), identifier(target)))
    text = ["module patch_proof ("]
    text.append(",\n".join([f"  input {name}" for name in leaves.values()] + ["  output same"]) + ");")
    text += lines
    text.append("  assign same = " + " & ".join(f"({left} == {right})" for label, left, right in checks) + ";")
    text.append("endmodule")
    (work / "proof.v").write_text("\n".join(text) + "\n")
    report(f"proving {len(checks)} register inputs over {len(leaves)} free leaves")
    script = f"read_verilog {work / 'proof.v'}; hierarchy -top patch_proof; proc; opt; sat -prove same 1 -verify"
    result = subprocess.run(["yosys", "-q", "-l", str(work / "proof.log"), "-p", script], capture_output=True, text=True)
    log = (work / "proof.log").read_text() if (work / "proof.log").exists() else ""
    if result.returncode != 0 or "SAT proof finished - no model found: SUCCESS!" not in log:
        fail(f"the mapped patch is not proved equal to the new netlist; see {work / 'proof.log'}")
    for label, left, right in checks:
        report(f"  proved {label}")


if __name__ == "__main__":
    main()
