#!/usr/bin/env python3
# Memory BIST on the netlist

import argparse
import re
from concurrent.futures import ThreadPoolExecutor

from netlist_sim import (CLOCK_TO_Q_NS, FINAL_NETLIST, IO_MODELS, STDCELL_MODELS, CheckError, bench_models,
                         check_netlist, compile_bench, main_guard, project_path, require_files, say, simulate,
                         source_arguments, work_dir, write_delays)

PLANTED = re.compile(r"^SRAM (.*): stuck-at-(\d) fault at word (\d+) bit (\d+)")
SRAM_NAME = re.compile(r"u_bank_gen\[(\d+)\].*u_sram(\d)")


def run(image, name, plusargs, work, timeout):
    say(f"{name} run: {' '.join(plusargs)}")
    passed, detail, lines = simulate(image, plusargs, work / f"{name}.log", timeout, prefix=f"{name}: ")
    planted = [PLANTED.match(line) for line in lines if PLANTED.match(line)]
    return passed, detail, planted


def check(arguments):
    netlist = arguments.netlist
    say(f"netlist {netlist}")
    cells = check_netlist(netlist)
    macros = [instance for cell, instance in cells if cell == "RM_IHPSG13_2P_256x16_c2_bm_bist"]
    say(f"{len(cells)} cells, {len(macros)} SRAMs")
    sram_model, bond_pad_model = bench_models(arguments.source)
    require_files(STDCELL_MODELS, IO_MODELS, sram_model, bond_pad_model)
    work = work_dir(arguments.work)

    # Find the BIST_RESULT bit of the faulty SRAM, bit 2 h + b for SRAM b of hypothesis h
    expected_bit = arguments.expect_bit
    if expected_bit is None:
        found = SRAM_NAME.search(arguments.fault)
        if found is None:
            raise CheckError(f"cannot tell the SRAM of pattern {arguments.fault}: give --expect-bit")
        expected_bit = 2 * int(found.group(1)) + int(found.group(2))

    # Annotate the flops and build the bench
    delays, flops = write_delays(cells, "netlist_bist_tb", work)
    say(f"{flops} flip-flops get {CLOCK_TO_Q_NS} ns from CLK to Q")
    sources = [arguments.source / "tb/netlist_bist_tb.sv", delays, netlist, sram_model, bond_pad_model, STDCELL_MODELS,
               IO_MODELS]
    image = work / "bench.vvp"
    compile_bench(sources, ["netlist_bist_tb", "clock_to_q_delays"], image, work / "compile.log", specify=True,
                  include=arguments.source / "tb")

    # Run clean, and with one stuck-at bit in one SRAM, side by side
    fault = [f"+sram_fault={arguments.fault}", f"+sram_fault_word={arguments.word}", f"+sram_fault_bit={arguments.bit}",
             f"+sram_fault_value={arguments.value}", f"+sram_fault_port={arguments.port}",
             f"+expect_result={1 << expected_bit:x}"]
    with ThreadPoolExecutor(max_workers=2) as pool:
        clean_run = pool.submit(run, image, "clean", ["+expect_result=0"], work, arguments.timeout)
        fault_run = pool.submit(run, image, "fault", fault, work, arguments.timeout)
        clean_passed, clean_detail, clean_planted = clean_run.result()
        fault_passed, fault_detail, fault_planted = fault_run.result()

    # The clean run plants nothing
    if clean_planted:
        clean_passed = False
        clean_detail += f"; {len(clean_planted)} faults planted in the clean run"
    say(f"clean run: {'PASS' if clean_passed else 'FAIL'} {clean_detail}")

    # The fault run plants exactly one fault, in the SRAM whose bit is expected
    names = [match.group(1) for match in fault_planted]
    say(f"fault planted in {len(names)} of {len(macros)} SRAMs: {', '.join(names)}")
    if len(names) != 1:
        fault_passed = False
        fault_detail += f"; the pattern {arguments.fault} matched {len(names)} SRAMs, not one"
    else:
        found = SRAM_NAME.search(names[0])
        if found is None or 2 * int(found.group(1)) + int(found.group(2)) != expected_bit:
            fault_passed = False
            fault_detail += f"; the fault went into {names[0]}, which is not BIST_RESULT bit {expected_bit}"
    say(f"fault run: {'PASS' if fault_passed else 'FAIL'} {fault_detail}")

    figure = f"clean: {clean_detail}; fault in SRAM bit {expected_bit}: {fault_detail}"
    return clean_passed and fault_passed, figure


def main():
    parser = argparse.ArgumentParser(description="Run the memory BIST over SPI on the final netlist, clean and with one planted fault")
    parser.add_argument("--netlist", type=project_path, default=FINAL_NETLIST)
    parser.add_argument("--fault", default="*u_bank_gen[3]*u_sram1*", help="instance pattern of the SRAM model")
    parser.add_argument("--word", type=int, default=77)
    parser.add_argument("--bit", type=int, default=5)
    parser.add_argument("--value", type=int, default=1)
    parser.add_argument("--port", default="a")
    parser.add_argument("--expect-bit", type=int, help="BIST_RESULT bit that the fault must set, by default 2 h + b of the pattern")
    source_arguments(parser)
    parser.add_argument("--work", default="netlist_bist")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    main_guard("netlist BIST", lambda: check(arguments))


if __name__ == "__main__":
    main()
