#!/usr/bin/env python3
# Top-level testbench runs with now_ps() evaluated in full

import argparse
import json
import time
from concurrent.futures import ThreadPoolExecutor

from netlist_sim import CheckError, main_guard, project_path, require_tools, say, work_dir
from port_compare import MAX_PARALLEL, bench_runs, bench_seed, build, simulate


def run_name(plusargs):
    return plusargs.split()[0].lstrip("+")


def check(arguments):
    design = json.loads(arguments.design.read_text())
    runs = bench_runs(design)
    names = [run_name(plusargs) for plusargs in runs]
    unknown = [miss for miss in arguments.listed_miss if miss not in names]
    if unknown:
        raise CheckError(f"listed misses {', '.join(unknown)} name no run of {arguments.design}")
    say(f"design {arguments.design}, source {arguments.source}, {len(runs)} runs")
    require_tools("verilator")
    work = work_dir(arguments.work)

    # Build the bench as the sign-off command does, with now_ps() written out
    binary = build("bench", design, arguments.source, None, work, MAX_PARALLEL, arguments.timeout)

    # Run every plusarg set with the seed that the bench takes from its name
    results = {}

    def one_run(number):
        plusargs = runs[number - 1]
        passed, detail, _, printed = simulate("bench", binary, number, plusargs, bench_seed(plusargs), work,
                                              arguments.timeout, traced=False)
        figures = [line.split("FIGURE", 1)[1].strip() for line in printed or [] if "FIGURE" in line]
        say(f"run {number} {plusargs}: {detail}" + (f"; figures {', '.join(figures)}" if figures else ""))
        results[number] = passed, detail

    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=MAX_PARALLEL) as pool:
        for job in [pool.submit(one_run, number) for number in range(1, len(runs) + 1)]:
            job.result()
    say(f"{len(runs)} runs in {time.monotonic() - started:.0f} s")

    # Judge each run; a listed miss must still fail, or its listing goes
    failed = []
    misses = []
    for number, name in enumerate(names, start=1):
        passed, detail = results[number]
        if name in arguments.listed_miss:
            if passed:
                failed.append(f"run {number} ({name}) is listed as a miss but passes: take it off the list")
            else:
                misses.append(name)
                say(f"MISS run {number} ({name}), listed: {detail}")
        elif not passed:
            failed.append(f"run {number} ({name}): {detail}")
    for problem in failed:
        say(f"FAIL {problem}")
    if failed:
        return False, f"{len(failed)} of {len(runs)} runs failed"
    passed_count = len(runs) - len(misses)
    if misses:
        return True, f"{passed_count} of {len(runs)} runs; {len(misses)} listed miss still failing: {', '.join(misses)}"
    return True, f"{passed_count} of {len(runs)} runs"


def main():
    parser = argparse.ArgumentParser(description="Run every top-level testbench run of a design file on one source "
                                                 "copy, with the bench's now_ps() written so that Verilator evaluates it")
    parser.add_argument("--design", type=project_path, default=project_path("eco/speed_150/design.json"))
    parser.add_argument("--source", type=project_path, default=project_path("build/speed_150/src"),
                        help="folder with the copy's rtl/ and tb/")
    parser.add_argument("--listed-miss", action="append", default=[], metavar="TEST",
                        help="a run, by its test name, that fails for a listed reason; it must still fail")
    parser.add_argument("--work", default="bench_check")
    parser.add_argument("--timeout", type=int, default=900, help="time limit of the build and of each run, in seconds")
    arguments = parser.parse_args()
    main_guard("bench check", lambda: check(arguments))


if __name__ == "__main__":
    main()
