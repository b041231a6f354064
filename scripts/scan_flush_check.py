#!/usr/bin/env python3
# Scan chain flush on the netlist

import argparse
import re
from collections import Counter

from netlist_sim import (CLOCK_TO_Q_NS, FINAL_NETLIST, FLOP_CELL, INSTANCE_LINE, IO_MODELS, ROOT, STDCELL_MODELS,
                         CheckError, bench_models, check_netlist, compile_bench, main_guard, project_path, require_files,
                         say, simulate, source_arguments, work_dir, write_delays)

CHAINS = 4
SCAN_FLOP = "sg13g2_sdfrbpq_1"
LOCKUP_LATCH = "sg13g2_dllrq_1"
SPARE = re.compile(r"^spare_")
TIE_CELL = re.compile(r"^sg13g2_tie(lo|hi)$")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")


def plain(name):
    return name.replace("\\", "").strip()


def family(cell):
    """Name a cell without its drive strength, because sizing may swap a scan flop for a stronger one."""
    return re.sub(r"_\d+$", "", cell)


def read_chains(path):
    """Read the chain list: chain, position, instance and cell on each line, in chain order."""
    require_files(path)
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise CheckError(f"{path}:{number}: unreadable line '{line}'")
        chain, position, instance, cell = int(words[0]), int(words[1]), plain(words[2]), words[3]
        if cell not in (SCAN_FLOP, LOCKUP_LATCH):
            raise CheckError(f"{path}:{number}: unexpected cell {cell}")
        elements = chains.setdefault(chain, [])
        if position != len(elements):
            raise CheckError(f"{path}:{number}: position {position} of chain {chain} out of order")
        elements.append((instance, cell))
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def clock_pins(netlist):
    """Read the net on each flop's CLK pin, and the nets that tie cells drive."""
    clocks = {}
    tie_nets = set()
    statement = None
    with open(netlist) as text:
        for line in text:
            if statement is None:
                match = INSTANCE_LINE.match(line)
                if not match:
                    continue
                statement = [match.group(1), plain(match.group(2)), line[match.end():]]
            else:
                statement[2] += line
            if not line.rstrip().endswith(";"):
                continue
            cell, instance, body = statement
            statement = None
            pins = {pin: plain(net) for pin, net in PIN.findall(body)}
            if FLOP_CELL.match(cell) and "CLK" in pins:
                clocks[instance] = pins["CLK"]
            elif TIE_CELL.match(cell):
                tie_nets.update(pins.values())
    return clocks, tie_nets


def spare_flops(netlist, cells, chains):
    """List the unused spare flops: named as spares, with the clock pin still on a net that a tie cell drives.
    A spare whose clock pin was moved onto a clock net counts as any other flop."""
    clocks, tie_nets = clock_pins(netlist)
    named = {plain(instance) for cell, instance in cells if FLOP_CELL.match(cell) and SPARE.match(plain(instance))}
    spares = {instance for instance in named if clocks.get(instance) in tie_nets}
    listed = [instance for elements in chains.values() for instance, _ in elements if instance in spares]
    if listed:
        raise CheckError(f"the chain list holds the spare flop {listed[0]}, whose clock pin is tied")
    if spares:
        say(f"{len(spares)} unused spare flops set apart, clock pin on a tie cell: {' '.join(sorted(spares))}")
    untied = sorted(named - spares)
    if untied:
        say(f"{len(untied)} spare flops with the clock pin off the tie cells, counted as any flop: {' '.join(untied)}")
    return sorted(spares)


def flops_on_no_chain(netlist, cells, chains):
    """Name the flops of the netlist that are neither on a chain nor unused spares."""
    spares = set(spare_flops(netlist, cells, chains))
    listed = {instance for elements in chains.values() for instance, cell in elements if cell == SCAN_FLOP}
    flops = {plain(instance) for cell, instance in cells if FLOP_CELL.match(cell)}
    missing = sorted(flops - spares - listed)
    if missing:
        say(f"error: {len(missing)} flops of the netlist are on no chain: {' '.join(missing[:10])}")
    return missing


def check(arguments):
    netlist = arguments.netlist
    say(f"netlist {netlist}")
    cells = check_netlist(netlist)
    say(f"{len(cells)} cells")
    sram_model, bond_pad_model = bench_models(arguments.source)
    require_files(STDCELL_MODELS, IO_MODELS, sram_model, bond_pad_model)
    work = work_dir(arguments.work)

    # Hold the chain list against the netlist
    chains = read_chains(arguments.chains)
    cell_of = {plain(instance): cell for cell, instance in cells}
    lengths = []
    for chain in range(CHAINS):
        elements = chains[chain]
        for instance, cell in elements:
            if family(cell_of.get(instance, "missing")) != family(cell):
                raise CheckError(f"chain {chain}: {instance} is {cell_of.get(instance, 'missing')} in the netlist, listed as {cell}")
        flops = sum(1 for _, cell in elements if cell == SCAN_FLOP)
        latches = len(elements) - flops
        lengths.append(flops)
        say(f"chain {chain}: {flops} flops and {latches} lockup latches listed")
    flop_cells = Counter(cell for cell, _ in cells if FLOP_CELL.match(cell))
    say(f"netlist flops: {', '.join(f'{count} {cell}' for cell, count in sorted(flop_cells.items()))}")
    missing = flops_on_no_chain(netlist, cells, chains)
    if missing:
        return False, f"{len(missing)} flops on no chain"

    # Annotate the flops and build the bench
    delays, flops = write_delays(cells, "scan_flush_tb", work)
    say(f"{flops} flip-flops get {CLOCK_TO_Q_NS} ns from CLK to Q")
    sources = [arguments.source / "tb/scan_flush_tb.sv", delays, netlist, sram_model, bond_pad_model, STDCELL_MODELS, IO_MODELS]
    image = work / "bench.vvp"
    compile_bench(sources, ["scan_flush_tb", "clock_to_q_delays"], image, work / "compile.log", specify=True,
                  include=arguments.source / "tb")

    # Shift all four chains at once
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    passed, detail, _ = simulate(image, plusargs, work / "simulate.log", arguments.timeout)
    return passed, detail


def main():
    parser = argparse.ArgumentParser(description="Shift 0011 through every scan chain of the final netlist and check each chain's length")
    parser.add_argument("--netlist", type=project_path, default=FINAL_NETLIST)
    parser.add_argument("--chains", type=project_path, default=ROOT / "build/barbacena/scan_chains.txt")
    source_arguments(parser)
    parser.add_argument("--work", default="scan_flush")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    main_guard("scan flush", lambda: check(arguments))


if __name__ == "__main__":
    main()
