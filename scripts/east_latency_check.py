#!/usr/bin/env python3
# Photon to east port latency on the RTL

import argparse
import json

from netlist_sim import (STDCELL_MODELS, bench_models, compile_bench, design_sources, io_models_from_liberty,
                         main_guard, require_files, say, simulate, source_arguments, work_dir)


def check(arguments):
    say(f"sources {arguments.source}, design {arguments.design}")
    design = json.loads(arguments.design.read_text())
    rtl, _ = design_sources(design, arguments.source)
    sram_model, _ = bench_models(arguments.source)
    require_files(*rtl, sram_model, STDCELL_MODELS)
    work = work_dir(arguments.work)

    # Take the pad models from Liberty, because the kit's Verilog pads have
    # inout pins that Icarus cannot join to the RTL top's variable ports
    pads = io_models_from_liberty(work)
    sources = [arguments.source / "tb/east_latency_tb.sv"] + rtl + [sram_model, STDCELL_MODELS, pads]
    image = work / "bench.vvp"
    compile_bench(sources, ["east_latency_tb"], image, work / "compile.log", include=arguments.source / "tb")

    passed, detail, _ = simulate(image, [f"+expect_latency={arguments.expect}"], work / "simulate.log", arguments.timeout)
    return passed, detail


def main():
    parser = argparse.ArgumentParser(description="Measure the latency from the input FIFO's output to the east port registers on the RTL")
    parser.add_argument("--expect", type=int, default=9, help="latency from the FIFO pop that the specification gives, in clk cycles")
    source_arguments(parser, design=True)
    parser.add_argument("--work", default="east_latency")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    main_guard("east latency", lambda: check(arguments))


if __name__ == "__main__":
    main()
