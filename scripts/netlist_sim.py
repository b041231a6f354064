# Shared steps of the netlist simulations

import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
STDCELL_MODELS = FLOW_HOME / "platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"
IO_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"
IO_LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
SRAM_MODEL = ROOT / "tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
BOND_PAD_MODEL = ROOT / "tb/models/bondpad_70x70.v"
FINAL_NETLIST = ROOT / "build/barbacena/final.v"
WORK_ROOT = ROOT / "build/project_scripts"

# Clock-to-output delay given to every flip-flop, in ns. The kit's models have
# zero delays, so a flop whose clock passes more buffers than its data's
# launching flop can sample the new value, launched a few delta cycles earlier
# in the same time step.
CLOCK_TO_Q_NS = 0.1

# Flip-flops whose CLK to Q path takes the delay; latches and clock gates keep zero
FLOP_CELL = re.compile(r"^sg13g2_s?df\w*_\d+$")

INSTANCE_LINE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|bondpad_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


def require_tools(*names):
    for name in names:
        if shutil.which(name) is None:
            raise CheckError(f"{name} is not on PATH")


def require_files(*paths):
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")


def project_path(text):
    """Read a path given on the command line, relative to the project's root."""
    path = Path(text)
    return path if path.is_absolute() else ROOT / path


def work_dir(name):
    path = WORK_ROOT / name
    path.mkdir(parents=True, exist_ok=True)
    return path


def bench_models(source):
    """Return the SRAM and bond pad models of a source folder's tb/."""
    return source / SRAM_MODEL.relative_to(ROOT), source / BOND_PAD_MODEL.relative_to(ROOT)


def source_arguments(parser, design=False):
    """Add the options that pick the sources read: a folder with rtl/ and tb/, and a design file."""
    parser.add_argument("--source", type=project_path, default=ROOT,
                        help="folder whose rtl/ and tb/ are read, by default the project's root")
    if design:
        parser.add_argument("--design", type=project_path, default=ROOT / "design.json",
                            help="design file whose RTL and bench files are read from the --source folder")


def design_sources(design, source):
    """Return the RTL and bench files that a design file names, read from a source folder's rtl/ and tb/."""
    def mapped(name):
        parts = Path(name).parts
        for index, part in enumerate(parts):
            if part in ("rtl", "tb"):
                return source.joinpath(*parts[index:])
        raise CheckError(f"{name} of the design file lies in neither rtl/ nor tb/")

    return [mapped(name) for name in design["files"]], [mapped(name) for name in design["bench"]["files"]]


def netlist_cells(netlist):
    """Return (cell, instance) for every kit cell, SRAM and bond pad of a flat netlist."""
    cells = []
    with open(netlist) as text:
        for line in text:
            match = INSTANCE_LINE.match(line)
            if match:
                cells.append((match.group(1), match.group(2)))
    return cells


def check_netlist(netlist):
    require_files(netlist)
    with open(netlist) as text:
        head = text.read(1 << 20)
    if not re.search(r"^module\s+barbacena\s*\(", head, re.MULTILINE):
        raise CheckError(f"{netlist} has no module barbacena")
    cells = netlist_cells(netlist)
    if not cells:
        raise CheckError(f"{netlist} has no kit cell instances")
    return cells


def write_delays(cells, bench_top, work):
    """Write an SDF file per flop cell and a module that annotates every flop with it."""
    flops = [(cell, instance) for cell, instance in cells if FLOP_CELL.match(cell)]
    if not flops:
        raise CheckError("the netlist has no flip-flops")
    lines = ["// Clock-to-output delays of the flip-flops", "", "module clock_to_q_delays;", "", "    initial begin"]
    for cell in sorted({cell for cell, _ in flops}):
        sdf = work / f"{cell}.sdf"
        sdf.write_text(
            "(DELAYFILE\n"
            ' (SDFVERSION "3.0")\n'
            " (TIMESCALE 1ns)\n"
            f' (CELL (CELLTYPE "{cell}") (INSTANCE)\n'
            f"  (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q ({CLOCK_TO_Q_NS}) ({CLOCK_TO_Q_NS}))))\n"
            " )\n"
            ")\n"
        )
    for cell, instance in flops:
        name = instance + " " if instance.startswith("\\") else instance
        lines.append(f'        $sdf_annotate("{work / (cell + ".sdf")}", {bench_top}.dut.{name});')
    lines += ["    end", "", "endmodule", ""]
    path = work / "clock_to_q_delays.v"
    path.write_text("\n".join(lines))
    return path, len(flops)


def io_models_from_liberty(work):
    """Write pad models from the pads' Liberty, for the RTL top whose ports are variables."""
    require_tools("yosys")
    require_files(IO_LIBERTY)
    path = work / "sg13g2_io_liberty.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {IO_LIBERTY}; write_verilog -noattr {path}"],
        work / "pads.log", 300, env={**os.environ, "TMPDIR": "/tmp"})
    require_files(path)
    return path


def run(command, log, timeout, env=None, echo=None, prefix=""):
    """Run a command, keep its output in a log, echo the lines that echo() picks, and return them all."""
    lines = []
    with open(log, "w") as record:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=env, cwd=ROOT, errors="replace")

        # Kill the command at the time limit, even if it prints nothing
        expired = threading.Event()

        def expire():
            expired.set()
            process.kill()

        timer = threading.Timer(timeout, expire)
        timer.start()
        try:
            for line in process.stdout:
                record.write(line)
                lines.append(line.rstrip("\n"))
                if echo is not None and echo(line):
                    say("  " + prefix + line.rstrip())
            status = process.wait()
        finally:
            timer.cancel()
    tool = Path(command[2] if command[0] == "stdbuf" else command[0]).name
    if expired.is_set():
        raise CheckError(f"{tool} timed out after {timeout} s (log {log})")
    if status != 0:
        tail = "\n".join(lines[-15:])
        raise CheckError(f"{tool} exited with status {status} (log {log}):\n{tail}")
    return lines


def require_icarus():
    """Check that the Icarus Verilog on PATH is version 13 or newer."""
    require_tools("iverilog", "vvp")
    banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    found = re.search(r"version (\d+)\.", banner[0]) if banner else None
    if found is None or int(found.group(1)) < 13:
        raise CheckError(f"Icarus Verilog 13 or newer is needed, PATH gives '{banner[0] if banner else 'nothing'}'")
    return banner[0]


def compile_bench(sources, tops, output, log, specify=False, timeout=600, include=ROOT / "tb"):
    say(require_icarus())
    command = ["iverilog", "-g2012", "-o", str(output), "-I", str(include)]
    if specify:
        command.append("-gspecify")
    for top in tops:
        command += ["-s", top]
    command += [str(source) for source in sources]
    say(f"compiling {', '.join(tops)} ({len(sources)} files)")
    started = time.monotonic()
    run(command, log, timeout)
    say(f"compiled in {time.monotonic() - started:.0f} s")


def simulate(image, plusargs, log, timeout, prefix=""):
    """Run vvp, echo the bench's progress and return (passed, verdict detail, lines)."""
    command = ["vvp", "-n", str(image)] + list(plusargs)

    # Ask for line buffering, so that progress shows as it comes
    if shutil.which("stdbuf"):
        command = ["stdbuf", "-oL"] + command
    started = time.monotonic()
    lines = run(command, log, timeout, echo=lambda line: not line.startswith("SDF "), prefix=prefix)
    annotation = [line for line in lines if line.startswith("SDF ")]
    if annotation:
        raise CheckError(f"the flop delays were not annotated: {annotation[0]} (log {log})")
    verdicts = [line for line in lines if line.startswith("VERDICT ")]
    if len(verdicts) != 1:
        raise CheckError(f"the bench printed {len(verdicts)} verdict lines, not one (log {log})")
    words = verdicts[0].split(maxsplit=2)
    if len(words) < 2 or words[1] not in ("PASS", "FAIL"):
        raise CheckError(f"unreadable verdict '{verdicts[0]}' (log {log})")
    say(f"{prefix}simulated in {time.monotonic() - started:.0f} s")
    return words[1] == "PASS", (words[2] if len(words) > 2 else ""), lines


def finish(name, passed, figure):
    say(f"{name}: {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def main_guard(name, body):
    """Run a check's body, turning every error into a failure."""
    started = time.monotonic()
    try:
        passed, figure = body()
    except CheckError as error:
        say(f"error: {error}")
        passed, figure = False, "(could not run)"
    except Exception as error:
        say(f"error: {type(error).__name__}: {error}")
        passed, figure = False, "(could not run)"
    say(f"run time {time.monotonic() - started:.0f} s")
    finish(name, passed, figure)
