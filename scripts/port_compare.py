#!/usr/bin/env python3
# Output ports of two source copies, edge by edge

import argparse
import json
import re
import shlex
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from netlist_sim import (STDCELL_MODELS, CheckError, bench_models, design_sources, io_models_from_liberty, main_guard,
                         project_path, require_files, require_tools, run, say, work_dir)

SAMPLER = Path(__file__).resolve().parent / "port_trace_tb.sv"

# Verilator settings of the top-level testbench, as scripts/rtl_upset_check.py builds it
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]
SETTINGS = ["--timing", "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique"]

TRACED_DIRECTIONS = ("OUTPUT", "INOUT")
MAX_PARALLEL = 4

# Verilator 5.046 turns $realtime into whole time units inside $realtime *
# 1000.0 (3.333 ns gives 3000, tests/cases/speed_150/realtime_product.sv), so
# the bench's now_ps() loses its fractions at a period such as 6.666 ns. The
# copy of the bench that is built writes that one expression as (0.0 +
# $realtime) * 1000.0, which Verilator evaluates in full; the locked file stays
# as it is.
NOW_PS = "longint'($realtime * 1000.0)"
NOW_PS_REWRITTEN = "longint'((0.0 + $realtime) * 1000.0)"


def bench_runs(design):
    """Return the bench's plusarg sets with the first clock's period added last, as the sign-off command runs them."""
    period = design["clocks"][0]["period_ns"]
    return [f"{plusargs} +period_ns={period}" for plusargs in design["bench"]["plusargs"]]


def bench_seed(plusargs):
    """Return the seed that the bench derives from its test name when none is given."""
    found = re.search(r"\+test=(\S+)", plusargs)
    if found is None:
        raise CheckError(f"no +test= in the plusarg set '{plusargs}'")
    seed = 1
    for character in found.group(1):
        seed = (seed * 31 + ord(character)) & 0xFFFFFFFF
    return seed


def chip_sources(design, source):
    rtl, bench = design_sources(design, source)
    sram_model, _ = bench_models(source)
    require_files(*rtl, *bench, sram_model, STDCELL_MODELS, SAMPLER)
    return rtl, bench, sram_model


def traced_ports(design, source, work, timeout):
    """Return (name, direction) of every output and inout port of the chip top, read from its RTL."""
    rtl, _, sram_model = chip_sources(design, source)
    pads = io_models_from_liberty(work)
    top = design["top"]
    command = ["verilator", "--json-only", "--top-module", top, "--Mdir", str(work / "ports")] + WARNINGS + \
              [f"-I{source / 'rtl'}", str(sram_model), str(STDCELL_MODELS), str(pads)] + [str(path) for path in rtl]
    run(command, work / "ports.log", timeout)
    tree = json.loads((work / "ports" / f"V{top}.tree.json").read_text())

    modules = [module for module in tree["modulesp"] if module.get("origName", module.get("name")) == top]
    if len(modules) != 1:
        raise CheckError(f"{len(modules)} modules named {top} in Verilator's tree of {source}")
    ports = [(item["verilogName"], item["direction"]) for item in modules[0].get("stmtsp", [])
             if item.get("type") == "VAR" and item.get("varType") == "PORT"]
    unknown = [name for name, direction in ports if direction not in ("INPUT", "OUTPUT", "INOUT")]
    if unknown:
        raise CheckError(f"ports of {top} with an unknown direction: {', '.join(unknown)}")
    traced = [(name, direction) for name, direction in ports if direction in TRACED_DIRECTIONS]
    if not traced:
        raise CheckError(f"{top} in {source} has no output ports")
    return traced


def write_port_macros(ports, work):
    names = " ".join(name for name, _ in ports)
    values = ", ".join(f"$sampled(top.dut.{name})" for name, _ in ports)
    path = work / "port_trace_ports.svh"
    path.write_text(
        f'`define TRACE_NAMES "{names}"\n'
        f'`define TRACE_FORMAT "%0d{" %h" * len(ports)}"\n'
        f"`define TRACE_VALUES {values}\n"
    )
    return path


def rewrite_bench(bench, work):
    """Return the bench files with the top-level bench replaced by a copy whose now_ps() Verilator evaluates in full."""
    files = []
    rewritten = 0
    for path in bench:
        text = path.read_text()
        if NOW_PS in text:
            if text.count(NOW_PS) != 1:
                raise CheckError(f"{path} holds {text.count(NOW_PS)} copies of {NOW_PS}, not one")
            copy = work / "bench" / path.name
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(text.replace(NOW_PS, NOW_PS_REWRITTEN))
            files.append(copy)
            rewritten += 1
        else:
            files.append(path)
    if rewritten != 1:
        raise CheckError(f"{NOW_PS} found in {rewritten} bench files, not one")
    return files


def build(label, design, source, ports, work, jobs, timeout):
    rtl, bench, sram_model = chip_sources(design, source)
    pads = io_models_from_liberty(work)
    if ports is not None:
        write_port_macros(ports, work)
    bench = rewrite_bench(bench, work)
    say(f"{label}: bench built with now_ps() as {NOW_PS_REWRITTEN}")
    top = "port_trace_tb" if ports is not None else design["bench"]["top"]
    sources = [sram_model, STDCELL_MODELS, pads] + rtl + bench + ([SAMPLER] if ports is not None else [])
    command = ["verilator", "--binary"] + SETTINGS + WARNINGS + \
              ["--top-module", top, "--Mdir", str(work / "obj"), "-o", "bench", "-j", str(jobs),
               f"-I{work}", f"-I{source / 'tb'}", f"-I{source / 'rtl'}"] + [str(path) for path in sources]
    say(f"{label}: building {top} around {design['bench']['top']} from {source} ({len(sources)} files)")
    started = time.monotonic()
    run(command, work / "build.log", timeout)
    say(f"{label}: built in {time.monotonic() - started:.0f} s")
    return work / "obj" / "bench"


def simulate(label, binary, run_number, plusargs, seed, work, timeout, traced=True):
    """Run the bench once; return (verdict, detail, trace file, printed lines, or None if the run did not end)."""
    trace = work / f"run{run_number:02d}.trace"
    log = work / f"run{run_number:02d}.log"
    trace.unlink(missing_ok=True)
    started = time.monotonic()
    command = [str(binary)] + shlex.split(plusargs) + [f"+seed={seed}"] + ([f"+port_trace={trace}"] if traced else [])
    try:
        lines = run(command, log, timeout)
    except CheckError as error:
        return False, str(error), trace, None

    # Judge as scripts/rtl_upset_check.py does: the bench's last line, and no error anywhere
    printed = [line for line in lines if not line.startswith("- ")]
    last = printed[-1].strip() if printed else ""
    errors = [line for line in lines if " ERROR " in line or "%Error" in line or "BENCH FAIL" in line]
    seeds = [line for line in lines if re.search(rf", seed {seed}, clk ", line)]
    seconds = time.monotonic() - started
    if not seeds:
        return False, f"the bench did not report seed {seed} (log {log})", trace, printed
    if last != "BENCH PASS" or errors:
        first = f", the first '{errors[0].strip()}'" if errors else ""
        return False, f"bench failed: last line '{last}', {len(errors)} error lines{first} (log {log})", trace, printed
    return True, f"BENCH PASS in {seconds:.0f} s", trace, printed


def compare_output(reference, candidate):
    """Return a description of the first line where two runs' printed output differs, or None."""
    for number, (left, right) in enumerate(zip(reference, candidate), start=1):
        if left != right:
            return f"bench output differs at line {number}: '{left.strip()[:120]}' against '{right.strip()[:120]}'"
    if len(reference) != len(candidate):
        return f"bench output has {len(reference)} lines in the reference and {len(candidate)} in the candidate"
    return None


def read_trace(path, names):
    """Return the trace's lines of edges, after checking its header and the shape of every line."""
    if not path.is_file():
        raise CheckError(f"trace {path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise CheckError(f"trace {path} is empty")
    if lines[0] != "ports " + " ".join(names):
        raise CheckError(f"trace {path} has the header '{lines[0][:200]}', not the expected port list")
    pattern = re.compile(r"^\d+( [0-9a-f]+){%d}$" % len(names))
    for number, line in enumerate(lines[1:], start=2):
        if not pattern.match(line):
            raise CheckError(f"trace {path} line {number} cannot be read: '{line[:200]}'")
    return lines[1:]


def compare(reference_path, candidate_path, names):
    """Return (equal, edges compared, detail) for the traces of one run."""
    reference = read_trace(reference_path, names)
    candidate = read_trace(candidate_path, names)
    if not reference or not candidate:
        return False, 0, f"no clk edges in the trace (reference {len(reference)}, candidate {len(candidate)})"

    for edge, (left, right) in enumerate(zip(reference, candidate)):
        if left == right:
            continue
        left_fields, right_fields = left.split(), right.split()
        if left_fields[0] != right_fields[0]:
            return False, edge, (f"first difference at edge {edge}: clk rises at {int(left_fields[0]) / 1000:.3f} ns "
                                 f"in the reference and {int(right_fields[0]) / 1000:.3f} ns in the candidate")
        differing = [index for index in range(len(names)) if left_fields[index + 1] != right_fields[index + 1]]
        first = differing[0]
        return False, edge, (f"first difference at edge {edge}, {int(left_fields[0]) / 1000:.3f} ns: "
                             f"{names[first]} is {left_fields[first + 1]} in the reference and "
                             f"{right_fields[first + 1]} in the candidate"
                             + (f" ({len(differing) - 1} more ports differ there)" if len(differing) > 1 else ""))

    if len(reference) != len(candidate):
        shorter = "candidate" if len(candidate) < len(reference) else "reference"
        return False, min(len(reference), len(candidate)), (
            f"traces agree for {min(len(reference), len(candidate))} edges, but the {shorter}'s stops there "
            f"(reference {len(reference)} edges, candidate {len(candidate)})")
    # Name the ports that never change, so that a run that drives nothing shows
    columns = list(zip(*(line.split()[1:] for line in reference)))
    still = [name for name, column in zip(names, columns) if len(set(column)) == 1]
    return True, len(reference), (f"{len(reference)} edges equal"
                                  + (f", {' '.join(still)} constant" if still else ", every port changes"))


def check(arguments):
    design = json.loads(arguments.design.read_text())
    runs = bench_runs(design)
    if not runs:
        raise CheckError(f"{arguments.design} lists no bench runs")
    copies = {"reference": arguments.reference, "candidate": arguments.candidate}
    for label, source in copies.items():
        say(f"{label}: {source}")
    say(f"design {arguments.design}, {len(runs)} runs")
    require_tools("verilator")
    work = work_dir(arguments.work)

    # Read the traced ports of both copies
    ports = {}
    for label, source in copies.items():
        (work / label).mkdir(exist_ok=True)
        ports[label] = traced_ports(design, source, work / label, arguments.timeout)
    if ports["reference"] != ports["candidate"]:
        raise CheckError(f"the copies' port lists differ: reference {ports['reference']}, candidate {ports['candidate']}")
    names = [name for name, _ in ports["reference"]]
    say(f"traced ports of {design['top']}: {' '.join(names)}")
    inouts = [name for name, direction in ports["reference"] if direction == "INOUT"]
    if inouts:
        say(f"note: inout ports {' '.join(inouts)} are traced as two-state values")

    # Build both copies side by side, sharing the cores
    jobs = max(1, MAX_PARALLEL // len(copies))
    with ThreadPoolExecutor(max_workers=len(copies)) as pool:
        builds = {label: pool.submit(build, label, design, source, ports[label], work / label, jobs, arguments.timeout)
                  for label, source in copies.items()}
        binaries = {label: job.result() for label, job in builds.items()}

    # Run every plusarg set on both copies with the same seed
    seeds = [arguments.seed if arguments.seed is not None else bench_seed(plusargs) for plusargs in runs]
    results = {}

    def one_run(label, number):
        plusargs = runs[number - 1]
        say(f"run {number} {label}: {plusargs} +seed={seeds[number - 1]} started")
        passed, detail, trace, printed = simulate(label, binaries[label], number, plusargs, seeds[number - 1],
                                                  work / label, arguments.timeout)
        say(f"run {number} {label}: {detail}")
        results[label, number] = passed, detail, trace, printed

    with ThreadPoolExecutor(max_workers=MAX_PARALLEL) as pool:
        jobs = [pool.submit(one_run, label, number) for number in range(1, len(runs) + 1) for label in copies]
        for job in jobs:
            job.result()

    # Compare the traces and the benches' own output run by run. The bench's
    # verdict is judged by the bench check; here both copies must behave alike,
    # a run that did not end fails.
    summary = []
    for number, plusargs in enumerate(runs, start=1):
        problems = [f"{label} run did not end: {results[label, number][1]}" for label in copies
                    if results[label, number][3] is None]
        if not problems:
            difference = compare_output(results["reference", number][3], results["candidate", number][3])
            if difference:
                problems.append(difference)
        try:
            equal, edges, detail = compare(results["reference", number][2], results["candidate", number][2], names)
        except CheckError as error:
            equal, edges, detail = False, 0, str(error)
        if not equal:
            problems.insert(0, detail)
        summary.append((number, plusargs, equal, edges, problems))
        say(f"run {number}: traces {'equal' if equal else 'differ'}, {detail}")

    say("")
    say(f"{'run':>3}  {'benches':9}  {'traces':6}  {'equal edges':>11}  plusargs")
    for number, plusargs, equal, edges, _ in summary:
        benches = "/".join("pass" if results[label, number][0] else "fail" for label in copies)
        say(f"{number:>3}  {benches:9}  {'equal' if equal else 'differ':6}  {edges:>11}  {plusargs}")
    failed = [(number, problems) for number, _, _, _, problems in summary if problems]
    for number, problems in failed:
        for problem in problems:
            say(f"FAIL run {number}: {problem}")
    if failed:
        return False, f"{len(failed)} of {len(runs)} runs differ or failed"
    total = sum(edges for _, _, _, edges, _ in summary)
    failing = [number for number, *_ in summary if not results["candidate", number][0]]
    note = f"; the bench itself fails run {', '.join(map(str, failing))} on both copies alike" if failing else ""
    return True, f"{len(runs)} runs, {total} clk edges, every output port equal at every edge{note}"


def main():
    parser = argparse.ArgumentParser(description="Run the top-level testbench on two source copies and compare the "
                                                 "chip's output ports at every rising clk edge")
    parser.add_argument("--design", type=project_path, default=project_path("eco/speed_150/design.json"),
                        help="design file whose bench runs are compared")
    parser.add_argument("--reference", type=project_path, default=project_path("build/fifo_irq/src"),
                        help="folder with the reference copy's rtl/ and tb/")
    parser.add_argument("--candidate", type=project_path, default=project_path("build/speed_150/src"),
                        help="folder with the compared copy's rtl/ and tb/")
    parser.add_argument("--seed", type=int,
                        help="seed of every run; by default each run gets the seed that the bench derives from its test name")
    parser.add_argument("--work", default="port_compare")
    parser.add_argument("--timeout", type=int, default=900, help="time limit of each build and each run, in seconds")
    arguments = parser.parse_args()
    main_guard("port comparison", lambda: check(arguments))


if __name__ == "__main__":
    main()
