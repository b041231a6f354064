# Functional ECO patch from two netlists
import argparse
import json
import random
import re
import sys
from pathlib import Path

WIDTH = 16384
MASK = (1 << WIDTH) - 1

# A net is taken over from the routed chip only if its function is neither
# nearly constant nor nearly always one: a rare function, such as one address
# decode, can agree with another one on every random pattern.
LEAST_ONES = 256


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def report(message):
    print(message, flush=True)


# Read cell functions and pin directions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = liberty_group(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{", body):
                pin_body = liberty_group(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pin_name = re.sub(r"\[.*", "", pin.group(2))
                if pin_name not in pins or direction:
                    pins[pin_name] = {
                        "direction": direction.group(1) if direction else pins.get(pin_name, {}).get("direction"),
                        "function": function.group(1) if function else None,
                    }
            sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def liberty_group(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    fail("unbalanced Liberty group")


# Turn a Liberty function into a Python expression on masked integers
def compile_function(function):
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
            return f"(MASK ^ {unary()})"
        operand = primary()
        while peek() == "'":
            take()
            operand = f"(MASK ^ {operand})"
        return operand

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"unread function {function}")
            return inner
        if token == "1":
            return "MASK"
        if token == "0":
            return "0"
        return f"v['{token}']"

    expression = either()
    if position[0] != len(tokens):
        fail(f"unread function {function}")
    return compile(f"{expression} & MASK", function, "eval")


# Read a flat structural netlist
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    instances = {}
    aliases = []
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            declaration = re.match(r"(?:input|output|inout)\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)", statement, flags=re.S)
            for name in declaration.group(4).split(","):
                name = unescape(name.strip())
                if declaration.group(1):
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
        elif keyword in ("wire", "reg"):
            continue
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = expression_bits(left)
            right_bits = expression_bits(right)
            if len(left_bits) != len(right_bits):
                fail(f"assign of unequal widths: {statement}")
            aliases.extend(zip(left_bits, right_bits))
        else:
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not instance:
                fail(f"unread statement: {statement[:120]}")
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(", instance.group(3)):
                inner = balanced(instance.group(3), pin.end() - 1)
                bits = expression_bits(inner) if inner.strip() else []
                connections[pin.group(1)] = bits
            instances[unescape(instance.group(2))] = {"cell": instance.group(1), "pins": connections}
    return {"ports": ports, "instances": instances, "aliases": aliases}


def split_statements(body):
    statement = []
    escaped = False
    for character in body:
        if escaped:
            statement.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            statement.append(character)
        elif character == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(character)


def balanced(text, open_paren):
    depth = 0
    index = open_paren
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return text[open_paren + 1:index]
        index += 1
    fail("unbalanced parentheses")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


# List the bits of a connection, most significant first
def expression_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:expression.rindex("}")]):
            bits.extend(expression_bits(part))
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ]+)", expression)
    if constant:
        width = int(constant.group(1))
        return [f"1'b{bit}" for bit in constant.group(2).rjust(width, "0")[-width:]]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    return [expression]


def split_concatenation(text):
    parts = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == ",":
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


# Index drivers and loads of every net
class Design:
    def __init__(self, netlist, library, label):
        self.netlist = netlist
        self.library = library
        self.label = label
        self.alias = {}
        for left, right in netlist["aliases"]:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        for name, instance in netlist["instances"].items():
            cell = library.get(instance["cell"])
            for pin, bits in instance["pins"].items():
                direction = cell["pins"].get(pin, {}).get("direction") if cell else None
                for position, bit in enumerate(bits):
                    net = self.resolve(bit)
                    key = (name, pin, len(bits) - 1 - position)
                    if direction == "output":
                        if net in self.driver and not net.startswith("1'b"):
                            fail(f"{label}: net {net} has two drivers")
                        self.driver[net] = key
                    elif direction in ("input", "inout") or direction is None:
                        self.loads.setdefault(net, []).append(key)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                fail(f"{self.label}: alias loop at {net}")
        return net

    def cell_of(self, instance):
        return self.library.get(self.netlist["instances"][instance]["cell"])

    def is_combinational(self, instance):
        cell = self.cell_of(instance)
        return cell is not None and not cell["sequential"] and all(
            pin["function"] is not None for pin in cell["pins"].values() if pin["direction"] == "output")


# Give each leaf a random pattern and evaluate every net
def evaluate(design, leaf_value, compiled):
    values = {"1'b0": 0, "1'b1": MASK, "1'bx": 0, "1'bz": 0}
    sys.setrecursionlimit(100000)

    def value_of(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None:
                values[current] = leaf_value(("port", current, 0))
                stack.pop()
                continue
            instance, pin, bit = driver
            if not design.is_combinational(instance):
                values[current] = leaf_value((instance, pin, bit))
                stack.pop()
                continue
            pins = design.netlist["instances"][instance]["pins"]
            missing = [design.resolve(bits[0]) for name, bits in pins.items()
                       if bits and design.cell_of(instance)["pins"].get(name, {}).get("direction") == "input"
                       and design.resolve(bits[0]) not in values]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    fail(f"{design.label}: combinational loop near {current}")
                continue
            inputs = {name: values[design.resolve(bits[0])] for name, bits in pins.items()
                      if bits and design.cell_of(instance)["pins"].get(name, {}).get("direction") == "input"}
            function = design.cell_of(instance)["pins"][pin]["function"]
            values[current] = eval(compiled(function), {"MASK": MASK}, {"v": inputs})
            stack.pop()
        return values[net]

    return value_of


def main():
    parser = argparse.ArgumentParser(description="Find the registers whose next state differs between the routed chip's "
                                                 "netlist and a new synthesis, and write the gates that give them the new one")
    parser.add_argument("--old", required=True, help="netlist of the routed chip")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="definition", help="DEF of the routed chip, for cell places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0 in both netlists, such as scan_en")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--max-fanout", type=int, default=8, help="the kit's fanout limit")
    parser.add_argument("--out", required=True, help="JSON file of the patch")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--difference", action="store_true",
                        help="give a changed register its old next state with a small difference where one is found, "
                             "as for a change on spare cells")
    parser.add_argument("--slacks", help="setup slack of each net of the routed chip, name and ns a line, to choose "
                                         "where a difference goes; without it, logic depth stands in")
    args = parser.parse_args()
    slacks = {}
    if args.slacks:
        for line in Path(args.slacks).read_text().splitlines():
            fields = line.split()
            if len(fields) != 2:
                fail(f"unread slack line: {line}")
            slacks[fields[0]] = float(fields[1])
        report(f"read the setup slack of {len(slacks)} nets")

    # Read both netlists and the cell library
    report("reading Liberty")
    library = read_liberty(args.liberty)
    report(f"reading {args.old} and {args.new}")
    old = Design(read_netlist(args.old), library, "old")
    new = Design(read_netlist(args.new), library, "new")
    places = read_places(args.definition)
    report(f"old: {len(old.netlist['instances'])} instances, new: {len(new.netlist['instances'])}")

    # Evaluate both on the same random leaves: outputs of registers, latches,
    # macros and pads by instance and pin, input ports by name. For a
    # difference the new registers are drawn uniformly, so that their copies
    # disagree often and a difference that rests on a disagreement is seen in
    # many patterns.
    random.seed(args.seed)
    leaves = {}
    new_registers_named = set()
    if args.difference:
        new_registers_named = {name for name, entry in new.netlist["instances"].items()
                               if library.get(entry["cell"], {}).get("sequential") and name not in old.netlist["instances"]}

    def leaf_value(key):
        if key[0] == "port" and key[1] in args.hold:
            return 0
        if key not in leaves:
            if key[0] in new_registers_named:
                leaves[key] = random.getrandbits(WIDTH)
            else:
                leaves[key] = leaf_pattern(key, leaves)
        return leaves[key]

    cache = {}

    def compiled(function):
        if function not in cache:
            cache[function] = compile_function(function)
        return cache[function]

    old_value = evaluate(old, leaf_value, compiled)
    new_value = evaluate(new, leaf_value, compiled)

    # Compare each register's inputs
    def register_inputs(design, instance):
        cell = design.cell_of(instance)
        pins = design.netlist["instances"][instance]["pins"]
        return {pin: design.resolve(bits[0]) for pin, bits in pins.items()
                if bits and cell["pins"].get(pin, {}).get("direction") == "input" and pin in ("D", "RESET_B", "SET_B")}

    changed = []
    added = []
    for instance, entry in new.netlist["instances"].items():
        cell = library.get(entry["cell"])
        if cell is None or not cell["sequential"]:
            continue
        if instance not in old.netlist["instances"]:
            added.append(instance)
            continue
        new_inputs = register_inputs(new, instance)
        old_inputs = register_inputs(old, instance)
        for pin, net in new_inputs.items():
            if pin not in old_inputs:
                fail(f"{instance}: pin {pin} missing on the routed chip")
            if new_value(net) != old_value(old_inputs[pin]):
                if pin != "D":
                    fail(f"{instance}: pin {pin} changed, which the patch does not handle")
                changed.append(instance)
    spares = [name for name, entry in old.netlist["instances"].items()
              if library.get(entry["cell"], {}).get("sequential") and tied_clock(old, name)]
    if spares:
        report(f"spare flip-flops of the routed chip, with their clock pins on tie cells: {len(spares)}")
    removed = [name for name, entry in old.netlist["instances"].items()
               if library.get(entry["cell"], {}).get("sequential") and name not in new.netlist["instances"]
               and not name.startswith("scan_lockup") and name not in spares]
    changed = sorted(set(changed))
    report(f"registers with a new next state: {len(changed)}")
    for name in changed:
        report(f"  {name}")
    report(f"registers added: {len(added)}")
    for name in added:
        report(f"  {name}")
    if removed:
        fail(f"registers of the routed chip missing from the new netlist: {removed[:10]}")

    # Index the routed chip's nets by pattern, leaving out nearly constant ones
    by_pattern = {}
    for net in list(old.driver) + [name for name, kind in old.netlist["ports"].items() if kind == "input"]:
        if net.startswith("1'b"):
            continue
        value = old_value(net)
        ones = bin(value).count("1")
        if LEAST_ONES <= ones <= WIDTH - LEAST_ONES:
            by_pattern.setdefault(value, []).append(net)

    # Place each new gate near the register that it feeds
    def place_of_net(net):
        driver = old.driver.get(net)
        if driver and driver[0] in places:
            return places[driver[0]]
        for load in old.loads.get(net, []):
            if load[0] in places:
                return places[load[0]]
        return None

    cells = []
    reused = {}
    counter = [0]

    def nearest(candidates, anchor):
        if anchor is None:
            return sorted(candidates)[0]
        def distance(net):
            place = place_of_net(net)
            if place is None:
                return float("inf")
            return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
        return min(sorted(candidates), key=distance)

    # Build the net that the routed chip must have for a net of the new
    # netlist: an existing net of the same function, a leaf of the same
    # instance and pin, or a copy of the new gate with its inputs built alike
    # Every net keeps to the kit's fanout limit. A new load goes on a net of
    # the same function with room, such as another branch of its buffer tree;
    # where none has room, the gate is copied again from the new netlist.
    realized = {}
    added_loads = {}

    def room(net):
        if net.startswith("@") or net.startswith(args.prefix):
            return added_loads.get(net, 0) < args.max_fanout
        return len(old.loads.get(net, [])) + added_loads.get(net, 0) < args.max_fanout

    def build(net, anchor):
        for choice in realized.get(net, []):
            if room(choice):
                added_loads[choice] = added_loads.get(choice, 0) + 1
                return choice
        choice = realize(net, anchor, realized.get(net, []))
        realized.setdefault(net, []).append(choice)
        added_loads[choice] = added_loads.get(choice, 0) + 1
        return choice

    def realize(net, anchor, taken):
        if net.startswith("1'b"):
            return tie(net, anchor)
        value = new_value(net)
        driver = new.driver.get(net)
        if driver is not None and not new.is_combinational(driver[0]) and driver[0] in added:
            return f"@{driver[0]}/{driver[1]}"
        candidates = [candidate for candidate in by_pattern.get(value, []) if candidate not in taken and room(candidate)]
        if driver is not None and not new.is_combinational(driver[0]):
            leaf = leaf_net(*driver)
            if leaf not in taken and room(leaf):
                candidates.append(leaf)
        if driver is None and (net in old.netlist["ports"] or net in old.driver) and net not in taken and room(net):
            candidates.append(net)
        if candidates:
            chosen = nearest(sorted(set(candidates)), anchor)
            reused[chosen] = net
            return chosen
        if driver is None or not new.is_combinational(driver[0]):
            fail(f"every net of the routed chip with the function of {net} is at the fanout limit")
        instance, pin, bit = driver
        entry = new.netlist["instances"][instance]
        cell = library[entry["cell"]]
        counter[0] += 1
        name = f"{args.prefix}_cell_{counter[0]}"
        output = f"{args.prefix}_net_{counter[0]}"
        connections = {pin: output}
        for input_pin, bits in entry["pins"].items():
            if cell["pins"].get(input_pin, {}).get("direction") == "input" and bits:
                connections[input_pin] = build(new.resolve(bits[0]), anchor)
        cells.append({"name": name, "master": entry["cell"], "pins": connections, "near": anchor, "from": instance})
        return output

    def tie(constant, anchor):
        counter[0] += 1
        name = f"{args.prefix}_tie_{counter[0]}"
        output = f"{args.prefix}_net_{counter[0]}"
        if constant == "1'b1":
            cells.append({"name": name, "master": "sg13g2_tiehi", "pins": {"L_HI": output}, "near": anchor, "from": "constant"})
        else:
            cells.append({"name": name, "master": "sg13g2_tielo", "pins": {"L_LO": output}, "near": anchor, "from": "constant"})
        return output

    def leaf_net(instance, pin, bit):
        entry = old.netlist["instances"].get(instance)
        if entry is None or pin not in entry["pins"]:
            fail(f"leaf {instance}/{pin} missing on the routed chip")
        bits = entry["pins"][pin]
        return old.resolve(bits[len(bits) - 1 - bit])

    # Combinational nets in the cone of a net, the net included
    def cone_nets(design, net):
        seen = set()
        work = [net]
        while work:
            current = work.pop()
            if current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            driver = design.driver.get(current)
            if driver is None or not design.is_combinational(driver[0]):
                continue
            cell = design.cell_of(driver[0])
            for pin, bits in design.netlist["instances"][driver[0]]["pins"].items():
                if bits and cell["pins"].get(pin, {}).get("direction") == "input":
                    work.append(design.resolve(bits[0]))
        return sorted(seen)

    # Estimate the gates that building a net of the new netlist takes
    build_costs = {}

    def build_cost(net):
        if net in build_costs:
            return build_costs[net]
        build_costs[net] = 0
        value = new_value(net)
        driver = new.driver.get(net)
        if net.startswith("1'b") or driver is None or not new.is_combinational(driver[0]) or value in by_pattern \
                or net in realized:
            return 0
        total = 1
        cell = new.cell_of(driver[0])
        for pin, bits in new.netlist["instances"][driver[0]]["pins"].items():
            if bits and cell["pins"].get(pin, {}).get("direction") == "input":
                total += build_cost(new.resolve(bits[0]))
        build_costs[net] = total
        return total

    def gate(master, pins, anchor, origin):
        counter[0] += 1
        output = f"{args.prefix}_net_{counter[0]}"
        output_pin = {"sg13g2_inv_1": "Y"}.get(master, "X")
        cells.append({"name": f"{args.prefix}_cell_{counter[0]}", "master": master,
                      "pins": {**pins, output_pin: output}, "near": anchor, "from": origin})
        return output

    # Logic depth of a net of the old netlist from the registers and ports,
    # which stands in for its arrival time
    depths = {}

    def depth(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depths:
                stack.pop()
                continue
            driver = old.driver.get(current)
            if current.startswith("1'b") or driver is None or not old.is_combinational(driver[0]):
                depths[current] = 0
                stack.pop()
                continue
            inputs = gate_inputs(old, driver[0]).values()
            missing = [source for source in inputs if source not in depths]
            if missing:
                stack.extend(missing)
                continue
            depths[current] = 1 + max([depths[source] for source in inputs], default=0)
            stack.pop()
        return depths[net]

    def gate_inputs(design, instance):
        cell = design.cell_of(instance)
        return {pin: design.resolve(bits[0]) for pin, bits in design.netlist["instances"][instance]["pins"].items()
                if bits and cell["pins"].get(pin, {}).get("direction") == "input"}

    def gate_output(design, instance):
        cell = design.cell_of(instance)
        for pin, bits in design.netlist["instances"][instance]["pins"].items():
            if bits and cell["pins"].get(pin, {}).get("direction") == "output":
                return pin, design.resolve(bits[0])
        fail(f"{instance} has no connected output")

    # Give a changed register its new next state by changing one input pin of
    # its old cone: the pin takes its old net with a difference h, as n | h or
    # n & ~h. The pin's gate must feed only this register, so no other
    # register sees the change. h is an AND of terms, each a net of the old
    # cone or a cheap net of the new one, or its complement, chosen greedily
    # on the patterns; the spare mapping proves the result. Of the pins that
    # allow it, the one whose change adds least logic depth ahead of the gate's
    # slowest other input is taken, so that the change stays off the critical
    # path where it can; the register's own D pin is one of them.
    def difference(instance, d_new, d_old, anchor):
        target = new_value(d_new)
        gates = [net for net in cone_nets(old, d_old) if old.driver.get(net)
                 and old.is_combinational(old.driver[net][0])]
        gates = [old.driver[net][0] for net in gates]
        gate_set = set(gates)
        order = []
        placed = set()

        def visit(gate_name):
            if gate_name in placed:
                return
            placed.add(gate_name)
            for source in gate_inputs(old, gate_name).values():
                driver = old.driver.get(source)
                if driver and driver[0] in gate_set:
                    visit(driver[0])
            order.append(gate_name)

        for gate_name in sorted(gates):
            visit(gate_name)

        # A gate qualifies when everything that it drives ends at this D pin
        def feeds_only_register(gate_name):
            work = [gate_output(old, gate_name)[1]]
            seen = set()
            while work:
                net = work.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin, bit in old.loads.get(net, []):
                    if load == instance and pin == "D":
                        continue
                    if load not in gate_set:
                        return False
                    work.append(gate_output(old, load)[1])
            return True

        def d_with(gate_name, pin, value):
            values = {}
            for current in order:
                inputs = {name: values.get(source, old_value(source) if not source.startswith("1'b") else
                                           (MASK if source == "1'b1" else 0))
                          for name, source in gate_inputs(old, current).items()}
                if current == gate_name:
                    inputs[pin] = value
                output_pin, output = gate_output(old, current)
                values[output] = eval(compiled(old.cell_of(current)["pins"][output_pin]["function"]), {"MASK": MASK},
                                      {"v": inputs})
            return values[d_old] if d_old in values else old_value(d_old)

        candidates = [(instance, "D", d_old, MASK & ~target, target, 0)]
        for gate_name in order:
            if not feeds_only_register(gate_name):
                continue
            inputs = gate_inputs(old, gate_name)
            for pin, net in inputs.items():
                if net.startswith("1'b"):
                    continue
                low = d_with(gate_name, pin, 0)
                high = d_with(gate_name, pin, MASK)
                if (low ^ target) & (high ^ target) & MASK:
                    continue
                must_one = ~(high ^ target) & (low ^ target) & MASK
                must_zero = ~(low ^ target) & (high ^ target) & MASK
                others = max([depth(source) for name, source in inputs.items() if name != pin], default=0)
                candidates.append((gate_name, pin, net, must_zero, must_one, others))

        # Estimated setup slack of a term. A net of the new cone is built
        # from registers and nets of the routed chip, taken as early.
        def term_slack(kind, net, cost):
            return slacks.get(net, 2.0) if kind == "old" else 2.0 - 0.3 * cost

        # Lateness of a term: its logic depth, or with slacks how far its
        # slack lies below 1.5 ns
        def lateness(kind, net, cost):
            if not slacks:
                return depth(net) if kind == "old" else cost
            return 4.0 * max(1.5 - term_slack(kind, net, cost), 0.0)

        terms = []
        for net in cone_nets(old, d_old):
            if net != d_old and room(net):
                terms.append((0, "old", net, old_value(net), lateness("old", net, 0)))
        for net in cone_nets(new, d_new):
            if net != d_new and build_cost(net) <= 4:
                terms.append((build_cost(net), "new", net, new_value(net), lateness("new", net, build_cost(net))))

        best = None
        for gate_name, pin, net, must_zero, must_one, others in candidates:
            value = old_value(net)
            if value & must_zero == 0:
                form, cover, bound = "or", must_one & ~value & MASK, ~must_zero & MASK
            elif must_one & ~value & MASK == 0:
                form, cover, bound = "and", must_zero & value & MASK, ~must_one & MASK
            else:
                continue
            if cover == 0:
                continue
            pool = []
            for cost, kind, term_net, term_value, term_depth in terms:
                for inverted in (False, True):
                    bits = ~term_value & MASK if inverted else term_value
                    if bits & cover == cover:
                        pool.append((cost + inverted, kind, term_net, inverted, bits, term_depth + inverted))
            chosen = []
            product = MASK
            while product & ~bound & MASK:
                outside = bin(product & ~bound & MASK).count("1")
                pick = max(pool, key=lambda term: ((outside - bin(product & term[4] & ~bound & MASK).count("1"))
                                                   / (1.0 + term[0] + term[5] / 4.0), -term[5], term[2]), default=None)
                if pick is None or bin(product & pick[4] & ~bound & MASK).count("1") == outside or len(chosen) == 6:
                    chosen = None
                    break
                chosen.append(pick)
                product &= pick[4]
            if chosen is None:
                continue
            cost = sum(term[0] for term in chosen) + len(chosen) + (1 if form == "and" else 0)
            and_depth = max(len(chosen) - 1, 0).bit_length()
            if slacks:
                # Slack left on the changed pin: the less of its net's slack and
                # the terms', less about 0.3 ns a stage of the AND and 0.6 ns for
                # the merge; anything under 1 ns counts against the pin
                terms_slack = min(term_slack(term[1], term[2], term[0]) for term in chosen)
                left = min(slacks.get(net, 0.0), terms_slack - 0.3 * and_depth) - 0.6
                key = (round(max(1.0 - left, 0.0), 2), cost, gate_name, pin)
            else:
                h_depth = max(term[5] for term in chosen) + and_depth
                changed_depth = max(depth(net), h_depth) + 1
                if gate_name == instance:
                    extra = changed_depth - depth(net)
                else:
                    extra = max(changed_depth - max(others, depth(net)), 0)
                key = (extra, cost, gate_name, pin)
            if best is None or key < best[0]:
                best = (key, gate_name, pin, net, form, chosen)
        if best is None:
            return None
        key, gate_name, pin, net, form, chosen = best
        if key[1] >= build_cost(d_new):
            return None

        # Realize the terms, their AND and the merge with the pin's old net
        nets = []
        reused[net] = net
        for cost, kind, term_net, inverted, bits, term_depth in chosen:
            term = term_net if kind == "old" else build(term_net, anchor)
            if kind == "old":
                added_loads[term_net] = added_loads.get(term_net, 0) + 1
                reused[term_net] = term_net
            if inverted:
                term = gate("sg13g2_inv_1", {"A": term}, anchor, "difference")
            nets.append(term)
        while len(nets) > 1:
            nets = [gate("sg13g2_and2_1", {"A": nets[0], "B": nets[1]}, anchor, "difference")] + nets[2:]
        if form == "or":
            result = gate("sg13g2_or2_1", {"A": net, "B": nets[0]}, anchor, "difference")
        else:
            result = gate("sg13g2_and2_1", {"A": net, "B": gate("sg13g2_inv_1", {"A": nets[0]}, anchor, "difference")},
                          anchor, "difference")
        report(f"  {instance}: pin {gate_name}/{pin} takes its net {form} an AND of {len(chosen)} terms, "
               + ", ".join(("not " if term[3] else "") + term[2] for term in chosen)
               + (f"; estimated slack short of 1 ns on the pin: {key[0]:.2f} ns" if slacks else
                  f"; logic depth added ahead of the gate's other inputs: {key[0]}"))
        return {"instance": gate_name, "pin": pin, "net": result, "register": instance}

    # Build each changed register's next state and each new register's
    # inputs. For a difference the new registers come first, since a
    # difference may use their nets.
    def build_changed():
        for instance in changed:
            d_net = register_inputs(new, instance)["D"]
            anchor = places.get(instance)
            entry = None
            if args.difference:
                entry = difference(instance, d_net, register_inputs(old, instance)["D"], anchor)
            if entry is None:
                entry = {"instance": instance, "pin": "D", "net": build(d_net, anchor)}
                if args.difference:
                    entry["register"] = instance
            rewired.append(entry)

    def build_added():
        for instance in added:
            entry = new.netlist["instances"][instance]
            cell = library[entry["cell"]]
            sibling = sibling_of(instance, old.netlist["instances"])
            anchor = places.get(sibling)
            connections = {}
            for pin, bits in entry["pins"].items():
                direction = cell["pins"].get(pin, {}).get("direction")
                if not bits:
                    continue
                if direction == "input" and pin != "CLK":
                    connections[pin] = build(new.resolve(bits[0]), anchor)
                elif direction == "output":
                    connections[pin] = f"@{instance}/{pin}"
            new_registers.append({"name": instance, "master": entry["cell"], "pins": connections,
                                  "clock": clock_of(new, instance), "sibling": sibling, "near": anchor})

    rewired = []
    new_registers = []
    if args.difference:
        build_added()
        build_changed()
    else:
        build_changed()
        build_added()

    # Set each new gate down between the drivers of its inputs and the register
    # that it feeds, so that the nets taken over from the routed chip stay short.
    # Cells were appended inputs first, so one pass in order sees every input.
    position_of_output = {}
    for cell in cells:
        points = []
        for pin, net in cell["pins"].items():
            if library[cell["master"]]["pins"][pin]["direction"] != "input":
                continue
            if net in position_of_output:
                points.append(position_of_output[net])
            elif not net.startswith("@"):
                place = place_of_net(net)
                if place is not None:
                    points.append(place)
        if cell["near"] is not None:
            points.append(tuple(cell["near"]))
        if points:
            cell["near"] = [sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points)]
        for pin, net in cell["pins"].items():
            if library[cell["master"]]["pins"][pin]["direction"] == "output" and cell["near"] is not None:
                position_of_output[net] = tuple(cell["near"])

    report(f"gates to add: {len(cells)}, nets of the routed chip taken over: {len(reused)}")
    for cell in cells:
        report(f"  {cell['name']} {cell['master']} from {cell['from']}")

    # Check the patched chip against the new netlist on fresh patterns
    random.seed(args.seed + 1)
    leaves.clear()
    old_check = evaluate(old, leaf_value, compiled)
    new_check = evaluate(new, leaf_value, compiled)
    output_of = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if library[cell["master"]]["pins"][pin]["direction"] == "output":
                output_of[net] = (cell, pin)
    patched = {}

    def patched_value(net):
        if net in patched:
            return patched[net]
        if net.startswith("@"):
            instance, pin = net[1:].rsplit("/", 1)
            value = leaf_value((instance, pin, 0))
        elif net in output_of:
            cell, pin = output_of[net]
            inputs = {name: patched_value(source) for name, source in cell["pins"].items()
                      if library[cell["master"]]["pins"][name]["direction"] == "input"}
            value = eval(compiled(library[cell["master"]]["pins"][pin]["function"]), {"MASK": MASK}, {"v": inputs})
        else:
            value = old_check(net)
        patched[net] = value
        return value

    # A rewired gate pin changes its register's next state through the rest of the old cone
    def patched_register(entry):
        register = entry.get("register", entry["instance"])
        d_old = register_inputs(old, register)["D"]
        if entry["instance"] == register:
            return register, patched_value(entry["net"])
        values = {}

        def value_of(net):
            if net in values:
                return values[net]
            driver = old.driver.get(net)
            if net.startswith("1'b") or driver is None or not old.is_combinational(driver[0]):
                return old_check(net)
            cell = old.cell_of(driver[0])
            inputs = {}
            for pin, bits in old.netlist["instances"][driver[0]]["pins"].items():
                if bits and cell["pins"].get(pin, {}).get("direction") == "input":
                    if driver[0] == entry["instance"] and pin == entry["pin"]:
                        inputs[pin] = patched_value(entry["net"])
                    else:
                        inputs[pin] = value_of(old.resolve(bits[0]))
            values[net] = eval(compiled(cell["pins"][driver[1]]["function"]), {"MASK": MASK}, {"v": inputs})
            return values[net]

        return register, value_of(d_old)

    mismatches = 0
    for entry in rewired:
        register, value = patched_register(entry)
        if value != new_check(register_inputs(new, register)["D"]):
            report(f"  patched D of {register} differs from the new netlist")
            mismatches += 1
    for entry in new_registers:
        pins = new.netlist["instances"][entry["name"]]["pins"]
        for pin, net in entry["pins"].items():
            if net.startswith("@"):
                continue
            if patched_value(net) != new_check(new.resolve(pins[pin][0])):
                report(f"  patched {pin} of {entry['name']} differs from the new netlist")
                mismatches += 1
    unchanged = 0
    for instance, entry in old.netlist["instances"].items():
        cell = library.get(entry["cell"])
        if cell is None or not cell["sequential"] or instance in changed or instance not in new.netlist["instances"]:
            continue
        for pin, net in register_inputs(old, instance).items():
            new_net_name = register_inputs(new, instance).get(pin)
            if new_net_name is not None and old_check(net) != new_check(new_net_name):
                report(f"  {instance}/{pin} differs on fresh patterns but was not patched")
                mismatches += 1
        unchanged += 1
    if mismatches:
        fail(f"{mismatches} register inputs of the patched chip differ from the new netlist on fresh patterns")
    report(f"check on fresh patterns: {len(rewired)} patched and {len(new_registers)} new registers agree with the "
           f"new netlist, and {unchanged} other registers keep their next state")
    # Predict the gates that feed only the old next states, which the ECO sweeps
    reused_nets = set(reused)
    dead_cells = set()
    dead_nets = set()
    work = [] if args.difference else [register_inputs(old, instance)["D"] for instance in changed]
    while work:
        net = work.pop()
        if net in dead_nets or net in reused_nets or net in old.netlist["ports"] or net.startswith("1'b"):
            continue
        alive = False
        for instance, pin, bit in old.loads.get(net, []):
            if instance in dead_cells or (instance in changed and pin == "D"):
                continue
            alive = True
            break
        if alive:
            continue
        dead_nets.add(net)
        driver = old.driver.get(net)
        if driver is None or not old.is_combinational(driver[0]):
            continue
        instance = driver[0]
        cell = old.cell_of(instance)
        outputs = [old.resolve(bits[0]) for name, bits in old.netlist["instances"][instance]["pins"].items()
                   if bits and cell["pins"].get(name, {}).get("direction") == "output"]
        if all(output in dead_nets for output in outputs):
            dead_cells.add(instance)
            for name, bits in old.netlist["instances"][instance]["pins"].items():
                if bits and cell["pins"].get(name, {}).get("direction") == "input":
                    work.append(old.resolve(bits[0]))
            # A gate whose other outputs died first is seen again through them
            work.extend(output for output in outputs if output not in dead_nets)
    report(f"gates that feed only the old next states: {len(dead_cells)}")

    # Write names as the database holds them, with escaped brackets
    def database_name(name):
        if name.startswith("@"):
            return name
        return name.replace("[", "\\[").replace("]", "\\]")

    for entry in cells + new_registers:
        entry["pins"] = {pin: database_name(net) for pin, net in entry["pins"].items()}
    for entry in new_registers:
        entry["name"] = database_name(entry["name"])
        entry["sibling"] = database_name(entry["sibling"])
    for entry in rewired:
        entry["instance"] = database_name(entry["instance"])
        entry["net"] = database_name(entry["net"])
        if "register" in entry:
            entry["register"] = database_name(entry["register"])
    patch = {"changed": [database_name(name) for name in changed], "added": new_registers, "cells": cells,
             "rewired": rewired, "reused": sorted(database_name(name) for name in reused),
             "removed": sorted(database_name(name) for name in dead_cells), "width": WIDTH}
    Path(args.out).write_text(json.dumps(patch, indent=1) + "\n")
    report(f"wrote {args.out}")


# Draw a leaf's patterns in four blocks: uniform, mostly zero, mostly one, and
# uniform again. In the last three, the copies of a triplicated register follow
# one drawn value and differ from it in about one pattern in a thousand, as
# after an upset. With every copy drawn alone, the OR of all disagreements is
# one in nearly every pattern, and a change to it goes unseen.
BLOCK = WIDTH // 4


def leaf_pattern(key, leaves):
    uniform = random.getrandbits(BLOCK)
    if key[0] != "port" and re.search(r"\.copy[012]\[", key[0]):
        group = ("copies", re.sub(r"\.copy[012]\[", ".copy*[", key[0]), key[1], key[2])
        if group not in leaves:
            leaves[group] = biased_blocks()
        shared = leaves[group]
        flips = biased(1.0 / 1024.0, BLOCK * 3)
        return uniform | ((shared ^ flips) << BLOCK)
    return uniform | (biased_blocks() << BLOCK)


def biased_blocks():
    return biased(1.0 / 8.0, BLOCK) | (biased(7.0 / 8.0, BLOCK) << BLOCK) | (random.getrandbits(BLOCK) << (2 * BLOCK))


def biased(probability, width):
    value = 0
    for position in range(width):
        if random.random() < probability:
            value |= 1 << position
    return value


def sibling_of(instance, instances):
    # The register of the same copy with the lowest other bit, such as copy0[1] for copy0[2]
    base = re.sub(r"\[\d+\](\$\w+)?$", "", instance)
    candidates = sorted(name for name in instances if name.startswith(base + "[") and name != instance)
    if not candidates:
        fail(f"no register beside {instance}")
    return candidates[-1]


# Tell a spare flip-flop by its clock pin, which a tie cell or a constant holds
def tied_clock(design, instance):
    bits = design.netlist["instances"][instance]["pins"].get("CLK")
    if not bits:
        return False
    net = design.resolve(bits[0])
    if net.startswith("1'b"):
        return True
    driver = design.driver.get(net)
    if driver is None:
        return False
    cell = design.cell_of(driver[0])
    return cell is not None and not any(pin["direction"] == "input" for pin in cell["pins"].values())


def clock_of(design, instance):
    bits = design.netlist["instances"][instance]["pins"].get("CLK")
    return design.resolve(bits[0]) if bits else None


# Read component places from a DEF
def read_places(path):
    places = {}
    if path is None:
        return places
    text = Path(path).read_text()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not components:
        fail(f"no COMPONENTS in {path}")
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components.group(1)):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


if __name__ == "__main__":
    main()
