#!/usr/bin/env python3
# Scan capture on the netlist

import argparse

from netlist_sim import (CLOCK_TO_Q_NS, FINAL_NETLIST, IO_MODELS, ROOT, STDCELL_MODELS, CheckError, bench_models,
                         check_netlist, compile_bench, main_guard, project_path, require_files, say, simulate,
                         source_arguments, work_dir, write_delays)
from scan_flush_check import CHAINS, SCAN_FLOP, family, flops_on_no_chain, plain, read_chains


def write_probes(chains, netlist_name, work):
    """Write a module that watches the pins of every chained flop, numbered chain by chain in chain order."""
    flops = [netlist_name[instance] for chain in range(CHAINS) for instance, cell in chains[chain] if cell == SCAN_FLOP]
    count = len(flops)
    lines = ["// Pins of the chained flops", "", "module scan_capture_probes;", "",
             f"    localparam int FLOPS = {count};", ""]
    for vector in ("old_state", "data", "scan_data", "reset_low", "clocked", "captured"):
        lines.append(f"    logic [FLOPS-1:0] {vector};")
    lines.append("")

    # Note each flop's pins in a task, not on nets, since a net vector of
    # thousands of assigned bits is rebuilt on every change of one of them
    paths = ["scan_capture_tb.dut." + (instance + " " if instance.startswith("\\") else instance) for instance in flops]
    lines += ["    // Note the pins before the capture edge", "    task sample;"]
    for index, path in enumerate(paths):
        lines.append(f"        old_state[{index}] = {path}.Q;")
        lines.append(f"        data[{index}] = {path}.D;")
        lines.append(f"        scan_data[{index}] = {path}.SCD;")
        lines.append(f"        reset_low[{index}] = !{path}.RESET_B;")
    lines += ["    endtask", ""]

    # Mark the flops whose clock rises, and keep the marks of the capture edge
    lines += ["    // Note the flops clocked since the sample", "    task note_capture;", "        captured = clocked;",
              "    endtask", ""]
    lines.append("    // Clock edges")
    for index, path in enumerate(paths):
        lines.append(f"    always @(posedge {path}.CLK) clocked[{index}] = 1'b1;")
    lines += ["", "endmodule", ""]
    path = work / "scan_capture_probes.v"
    path.write_text("\n".join(lines))
    return path, count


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
    netlist_name = {plain(instance): instance for _, instance in cells}
    lengths = []
    for chain in range(CHAINS):
        for instance, cell in chains[chain]:
            if family(cell_of.get(instance, "missing")) != family(cell):
                raise CheckError(f"chain {chain}: {instance} is {cell_of.get(instance, 'missing')} in the netlist, listed as {cell}")
        lengths.append(sum(1 for _, cell in chains[chain] if cell == SCAN_FLOP))
        say(f"chain {chain}: {lengths[-1]} flops listed")
    missing = flops_on_no_chain(netlist, cells, chains)
    if missing:
        return False, f"{len(missing)} flops on no chain"

    # Probe every chained flop, annotate the flops and build the bench
    probes, probed = write_probes(chains, netlist_name, work)
    say(f"{probed} flops probed")
    delays, flops = write_delays(cells, "scan_capture_tb", work)
    say(f"{flops} flip-flops get {CLOCK_TO_Q_NS} ns from CLK to Q")
    bench = arguments.bench or arguments.source / "tb/scan_capture_tb.sv"
    sources = [bench, probes, delays, netlist, sram_model, bond_pad_model, STDCELL_MODELS, IO_MODELS]
    image = work / "bench.vvp"
    compile_bench(sources, ["scan_capture_tb", "scan_capture_probes", "clock_to_q_delays"], image, work / "compile.log",
                  specify=True, include=arguments.source / "tb")

    # Load, capture once and unload all four chains at once
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)] + [f"+seed={arguments.seed}"]
    passed, detail, _ = simulate(image, plusargs, work / "simulate.log", arguments.timeout)
    return passed, detail


def main():
    parser = argparse.ArgumentParser(description="Load every scan chain of the final netlist, capture once with scan_en low, "
                                     "unload and compare with each flop's D input at the capture")
    parser.add_argument("--netlist", type=project_path, default=FINAL_NETLIST)
    parser.add_argument("--chains", type=project_path, default=ROOT / "build/barbacena/scan_chains.txt")
    source_arguments(parser)
    parser.add_argument("--bench", type=project_path, help="bench to run, by default tb/scan_capture_tb.sv of the --source folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default="scan_capture")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    main_guard("scan capture", lambda: check(arguments))


if __name__ == "__main__":
    main()
