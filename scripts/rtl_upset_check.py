#!/usr/bin/env python3
# Triplicated register upsets and reset skew on the RTL

import argparse
import json
import re
from concurrent.futures import ThreadPoolExecutor

from netlist_sim import (STDCELL_MODELS, bench_models, design_sources, io_models_from_liberty, main_guard,
                         require_files, require_tools, run, say, source_arguments, work_dir)
from port_compare import NOW_PS_REWRITTEN, rewrite_bench

# Tests of the top-level testbench that need the forces of tb/upset_tb.sv, each
# with the progress line it prints once for every upset or early release
TESTS = {
    "upsets": (r"upsets: copy \d of .* flipped for one cycle", 12),
    "reset_skew": (r"reset_skew: (synchronizer \d|copy 0 of every release stage) released one cycle (early|late)", 8),
    "tmr_irq": (r"tmr_irq: copy \d of .* flipped", 20),
    "fifo_irq": (r"fifo_irq: copy \d of IRQ_ENABLE bit 3 flipped", 9),
}
DEFAULT_TESTS = ["upsets", "reset_skew"]


def build(design, source, work, jobs, timeout, now_written):
    rtl, bench = design_sources(design, source)
    if now_written:
        bench = rewrite_bench(bench, work)
        say(f"bench built with now_ps() as {NOW_PS_REWRITTEN}")
    bench.append(source / "tb/upset_tb.sv")
    sram_model, _ = bench_models(source)
    require_files(*rtl, *bench, sram_model, STDCELL_MODELS)
    require_tools("verilator")

    # Take the pads from Liberty, and the clock gate and clock mux from the kit's models
    pads = io_models_from_liberty(work)
    sources = [sram_model, STDCELL_MODELS, pads] + rtl + bench
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "--top-module", "upset_tb", "--Mdir", str(work / "obj"), "-o", "bench",
               "-j", str(jobs), f"-I{source / 'tb'}", f"-I{source / 'rtl'}"] + [str(path) for path in sources]
    say(f"building upset_tb around {design['bench']['top']} ({len(sources)} files, {jobs} jobs)")
    run(command, work / "build.log", timeout)
    return work / "obj" / "bench"


def simulate(binary, test, period_ns, work, timeout):
    log = work / f"{test}.log"
    pattern, expected = TESTS[test]
    lines = run([str(binary), f"+test={test}", f"+period_ns={period_ns}"], log, timeout,
                echo=lambda line: re.search(rf"{test}:|ERROR|BENCH ", line) is not None, prefix=f"{test}: ")

    # Judge as the sign-off bench check does: the bench's last line, and no error anywhere
    printed = [line for line in lines if not line.startswith("- ")]
    last = printed[-1].strip() if printed else ""
    errors = [line for line in lines if " ERROR " in line or "%Error" in line or "BENCH FAIL" in line]
    done = sum(1 for line in lines if re.search(pattern, line))
    if last != "BENCH PASS" or errors:
        return False, f"{test}: last line '{last}', {len(errors)} error lines (log {log})"
    if done != expected:
        return False, f"{test}: {done} of {expected} forced events seen (log {log})"
    return True, f"{test}: {done} forced events"


def check(arguments):
    say(f"sources {arguments.source}, design {arguments.design}")
    design = json.loads(arguments.design.read_text())
    period_ns = design["clocks"][0]["period_ns"]
    work = work_dir(arguments.work)
    binary = build(design, arguments.source, work, arguments.jobs, arguments.timeout, arguments.now_written)

    # Run the tests side by side
    tests = arguments.test or DEFAULT_TESTS
    with ThreadPoolExecutor(max_workers=len(tests)) as pool:
        runs = {test: pool.submit(simulate, binary, test, period_ns, work, arguments.timeout) for test in tests}
        results = {test: result.result() for test, result in runs.items()}
    for test, (passed, detail) in results.items():
        say(f"{test}: {'PASS' if passed else 'FAIL'} {detail}")
    return all(passed for passed, _ in results.values()), "; ".join(detail for _, detail in results.values())


def main():
    parser = argparse.ArgumentParser(description="Flip one copy of each kind of triplicated register, and release one "
                                                 "reset synchronizer or stage early, on the RTL through tb/upset_tb.sv")
    source_arguments(parser, design=True)
    parser.add_argument("--test", action="append", choices=sorted(TESTS),
                        help="test of the bench to run, repeated for several; by default " + " and ".join(DEFAULT_TESTS))
    parser.add_argument("--now-written", action="store_true",
                        help="build the bench with its now_ps() written out, as scripts/bench_check.py does, for a "
                             "period at which Verilator's $realtime product drops the bench's fractions")
    parser.add_argument("--work", default="rtl_upset")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    main_guard("rtl upsets", lambda: check(arguments))


if __name__ == "__main__":
    main()
