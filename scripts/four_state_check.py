#!/usr/bin/env python3
# Four-state reset check

import argparse

from netlist_sim import (CLOCK_TO_Q_NS, FINAL_NETLIST, IO_MODELS, STDCELL_MODELS, bench_models, check_netlist,
                         compile_bench, main_guard, project_path, require_files, say, simulate, source_arguments, work_dir,
                         write_delays)


def check(arguments):
    netlist = arguments.netlist
    say(f"netlist {netlist}")
    cells = check_netlist(netlist)
    say(f"{len(cells)} cells")
    sram_model, bond_pad_model = bench_models(arguments.source)
    require_files(STDCELL_MODELS, IO_MODELS, sram_model, bond_pad_model)
    work = work_dir(arguments.work)

    # Annotate the flops and build the bench
    delays, flops = write_delays(cells, "four_state_tb", work)
    say(f"{flops} flip-flops get {CLOCK_TO_Q_NS} ns from CLK to Q")
    sources = [arguments.source / "tb/four_state_tb.sv", delays, netlist, sram_model, bond_pad_model, STDCELL_MODELS,
               IO_MODELS]
    compile_bench(sources, ["four_state_tb", "clock_to_q_delays"], work / "bench.vvp", work / "compile.log", specify=True,
                  include=arguments.source / "tb")

    # Run without random initialization
    passed, detail, _ = simulate(work / "bench.vvp", [], work / "simulate.log", arguments.timeout)
    return passed, detail


def main():
    parser = argparse.ArgumentParser(description="Reset the final netlist from unknown flops and check every output is known")
    parser.add_argument("--netlist", type=project_path, default=FINAL_NETLIST)
    source_arguments(parser)
    parser.add_argument("--work", default="four_state")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    main_guard("four-state check", lambda: check(arguments))


if __name__ == "__main__":
    main()
