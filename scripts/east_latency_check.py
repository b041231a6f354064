#!/usr/bin/env python3
# Photon to east port latency on the RTL

import argparse
import json

from netlist_sim import (ROOT, SRAM_MODEL, STDCELL_MODELS, compile_bench, io_models_from_liberty, main_guard,
                         require_files, say, simulate, work_dir)


def check(arguments):
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [ROOT / name for name in design["files"]]
    require_files(*rtl, SRAM_MODEL, STDCELL_MODELS)
    work = work_dir(arguments.work)

    # Take the pad models from Liberty, because the kit's Verilog pads have
    # inout pins that Icarus cannot join to the RTL top's variable ports
    pads = io_models_from_liberty(work)
    sources = [ROOT / "tb/east_latency_tb.sv"] + rtl + [SRAM_MODEL, STDCELL_MODELS, pads]
    image = work / "bench.vvp"
    compile_bench(sources, ["east_latency_tb"], image, work / "compile.log")

    passed, detail, _ = simulate(image, [f"+expect_latency={arguments.expect}"], work / "simulate.log", arguments.timeout)
    return passed, detail


def main():
    parser = argparse.ArgumentParser(description="Measure the latency from the input FIFO's output to the east port registers on the RTL")
    parser.add_argument("--expect", type=int, default=9, help="latency from the FIFO pop that the specification gives, in clk cycles")
    parser.add_argument("--work", default="east_latency")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    main_guard("east latency", lambda: check(arguments))


if __name__ == "__main__":
    main()
