#!/usr/bin/env python3
# Triplicated register upsets on the netlist

import argparse
import json
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from netlist_sim import (CLOCK_TO_Q_NS, FINAL_NETLIST, IO_MODELS, ROOT, STDCELL_MODELS, CheckError, bench_models,
                         check_netlist, compile_bench, main_guard, project_path, require_files, say, simulate,
                         source_arguments, work_dir, write_delays)

sys.path.insert(0, str(ROOT / "model"))

from barbacena_model import BarbacenaModel, Configuration, east_word, stim_word  # noqa: E402

DWELL_FRAMES = 256
DWELLS = 6
LEAD_FRAMES = 40
TRAIL_FRAMES = 40
TRUE_RATE = 0x0100_0000
DELTA = 0x0000_8000
TRUE_PHASE = 0x3A00_0000
START_OFFSET = 20 << 24

# One flop of one copy of each kind of triplicated register, and one synchronizer flop
UPSETS = [
    ("loop rate", "u_core.u_track_loop.u_rate.copy{copy}[20]"),
    ("pending phase correction", "u_core.u_track_loop.u_pending_phase.copy{copy}[28]"),
    ("pending rate correction", "u_core.u_track_loop.u_pending_rate.copy{copy}[10]"),
    ("staged values", "u_core.u_track_loop.u_staged.copy{copy}[30]"),
    ("sequencer state", "u_core.u_frame_sequencer.u_state.copy{copy}[0]"),
    ("sequencer frame counter", "u_core.u_frame_sequencer.u_frames_left.copy{copy}[3]"),
    ("sequencer dwell counter", "u_core.u_frame_sequencer.u_dwell_number.copy{copy}[1]"),
    ("DELTA", "u_core.u_register_file.u_delta.copy{copy}[15]"),
    ("DWELL_FRAMES", "u_core.u_register_file.u_dwell_frames.copy{copy}[8]"),
    ("fold tracked phase", "u_core.u_fold.u_phase.copy{copy}[29]"),
    ("fold spread", "u_core.u_fold.u_spread.copy{copy}[12]"),
    ("clk reset synchronizer", "u_core.u_reset_sync{copy}.second"),
]

# Flips after the run for the interrupt on TMR_MISMATCH, with IRQ_ENABLE bit 2
# set, each with the clk edge after the flip on which irq must rise. A copy in
# the register file sets TMR_MISMATCH on the first edge and irq follows on the
# second; the loop's disagreement is registered once more on its way. The
# first of them also meets a clearing write of TMR_MISMATCH.
INTERRUPT_UPSETS = [("DELTA", 2), ("loop rate", 3), ("IRQ_ENABLE bit 2", 2)]
INTERRUPT_FLOPS = [("IRQ_ENABLE bit 2", "u_core.u_register_file.u_irq_enable.copy{copy}[2]")]

# Flop that holds a write for the cycle in which the register file applies it
REGISTER_WRITE = "u_core.u_register_file.write"

# Cell suffix that synthesis gives a flop's instance name
FLOP_SUFFIX = re.compile(r"\$_DFF\w*$")

INSTANCE_START = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\(")
Q_PIN = re.compile(r"\.Q\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)")


def flop_outputs(netlist):
    """Map each flop instance name, without its cell suffix, to the net on its Q pin."""
    outputs = {}
    with open(netlist) as text:
        instance = None
        block = ""
        for line in text:
            if instance is None:
                match = INSTANCE_START.match(line)
                if not match or not re.match(r"sg13g2_s?df", match.group(1)):
                    continue
                instance = match.group(2).lstrip("\\")
                block = ""
            block += line
            if ");" in line:
                found = Q_PIN.search(block)
                if found:
                    outputs[FLOP_SUFFIX.sub("", instance)] = found.group(1).strip()
                instance = None
    return outputs


def make_case(hypotheses, work):
    # Downlink at the true rate, the loop starting 20 bins off
    configuration = Configuration(dwell_frames=DWELL_FRAMES, threshold=8, kp_shift=1, ki_shift=20, delta=DELTA,
                                  omega_init=TRUE_RATE, theta_init=(TRUE_PHASE + START_OFFSET) & 0xFFFFFFFF,
                                  loop_enable=1, hypotheses=hypotheses)
    model = BarbacenaModel(configuration)
    stimulus = [stim_word(0, 0, 0, 0)] * LEAD_FRAMES
    east = []
    base_bin = TRUE_PHASE >> 24
    for n in range(DWELLS * DWELL_FRAMES):
        offset = {1: -1, 3: 1}.get(n % 4, 0)
        fine0 = (-base_bin - 240 * n) % 256
        fine1 = (offset - base_bin - 240 * n) % 256
        valid, phase0, phase1 = model.frame(1, 3, fine0, fine1)
        stimulus.append(stim_word(1, 3, fine0, fine1))
        east.append(east_word(valid, phase0, phase1))
    last_end = len(stimulus)
    stimulus += [stim_word(0, 0, 0, 0)] * TRAIL_FRAMES

    # Report registers of the last dwell, as the host reads them from 0x40
    report = model.reports[-1]
    fields = [(report.dwell, 2), (report.flags, 1), (report.best, 1), (report.peak_bin, 1), (0, 1),
              (report.peak_count, 2), (report.offset & 0xFFFF, 2), (report.position, 2), (report.phase, 4),
              (report.rate, 4)] + [(total, 4) for total in report.totals]
    report_bytes = [(value >> (8 * k)) & 0xFF for value, size in fields for k in range(size)]
    say(f"model: {len(model.reports)} dwells, last dwell {report.dwell} best {report.best} bin {report.peak_bin} "
        f"position {report.position:04x} phase {report.phase:08x} rate {report.rate:08x}")

    # Spread the upsets over the middle dwells, away from the last one
    first = LEAD_FRAMES + DWELL_FRAMES + 37
    upset_frames = [first + 85 * k for k in range(len(UPSETS))]
    if upset_frames[-1] >= last_end - DWELL_FRAMES:
        raise CheckError("the upsets do not fit before the last dwell")

    settings = [len(stimulus), len(east), len(report_bytes), len(UPSETS), DELTA, TRUE_RATE,
                (TRUE_PHASE + START_OFFSET) & 0xFFFFFFFF, DWELL_FRAMES]
    clear_at = last_end - 150
    for name, words, digits in (("setting", settings + [clear_at], 8), ("stimulus", stimulus, 5),
                                ("east", east, 5), ("report", report_bytes, 2), ("upsets", upset_frames, 4)):
        (work / f"{name}.hex").write_text("".join(f"{word:0{digits}x}\n" for word in words))
    return len(east)


def dut_net(net):
    return ("netlist_upset_tb.dut." + net + " ") if net.startswith("\\") else "netlist_upset_tb.dut." + net


def write_upsets(outputs, upsets, copies, first_copy, work, interrupt, fifo_nets):
    # Force the Q net of one flop per kind for one clk cycle, then let the flop drive it again
    lines = ["// Upsets of this netlist", "", "module netlist_upsets;", "", "    logic upset_value;", "",
             "    task automatic flip(input int index);", "        case (index)"]
    for index, (name, pattern) in enumerate(upsets):
        chosen = [(first_copy + index + k) % 3 for k in range(copies)]
        nets = []
        for copy in chosen:
            flop = pattern.format(copy=copy)
            if flop not in outputs:
                raise CheckError(f"no flop {flop} in the netlist ({name})")
            nets.append(dut_net(outputs[flop]))
        say(f"upset {index}: {name}, copy {', '.join(str(copy) for copy in chosen)}: {', '.join(n.strip() for n in nets)}")
        lines.append(f"            {index}: begin")
        for net in nets:
            lines.append(f"                upset_value = {net};")
            lines.append(f"                force {net} = ~upset_value;")
        lines.append("                @(posedge netlist_upset_tb.clk);")
        lines.append("                #1.0;")
        for net in nets:
            lines.append(f"                release {net};")
        lines.append("            end")
    lines += ["            default: ;", "        endcase", "    endtask", ""]

    # Flip the listed copies of IRQ_ENABLE bit 3 together for one clk cycle
    lines += ["    logic [2:0] fifo_value;", "", "    task automatic flip_fifo(input logic [2:0] copies);"]
    if fifo_nets:
        for copy, net in enumerate(fifo_nets):
            lines += [f"        if (copies[{copy}]) begin", f"            fifo_value[{copy}] = {net};",
                      f"            force {net} = ~fifo_value[{copy}];", "        end"]
        lines += ["        @(posedge netlist_upset_tb.clk);", "        #1.0;"]
        for copy, net in enumerate(fifo_nets):
            lines += [f"        if (copies[{copy}])", f"            release {net};"]
    else:
        lines.append('        netlist_upset_tb.fail("no flops of IRQ_ENABLE bit 3 were listed");')
    lines += ["    endtask", ""]

    # Flip in the cycle in which the register file applies a write
    if interrupt:
        if REGISTER_WRITE not in outputs:
            raise CheckError(f"no flop {REGISTER_WRITE} in the netlist")
        say(f"register write strobe: {outputs[REGISTER_WRITE]}")
        lines += ["    task automatic flip_at_write(input int index);", "        do begin",
                  "            @(posedge netlist_upset_tb.clk);", "            #1.0;",
                  f"        end while ({dut_net(outputs[REGISTER_WRITE])} !== 1'b1);", "        flip(index);", "    endtask", ""]
    lines += ["endmodule", ""]
    path = work / "upsets.v"
    path.write_text("\n".join(lines))
    return path


def write_interrupt_case(upsets, work):
    # Index into the flips and the edge of irq's rise, one word each
    names = [name for name, _ in upsets]
    words = [(names.index(name) << 8) | edges for name, edges in INTERRUPT_UPSETS]
    (work / "interrupt.hex").write_text("".join(f"{word:04x}\n" for word in words))
    for name, edges in INTERRUPT_UPSETS:
        say(f"interrupt: flip of {name} with IRQ_ENABLE bit 2 set, irq due on clk edge {edges}")
    return len(words)


def fifo_flop_names(path):
    """Return the instance names of the copies of IRQ_ENABLE bit 3 from a list file, or from the change's map."""
    require_files(path)
    if path.suffix != ".json":
        return [line.strip() for line in path.read_text().splitlines() if line.strip()]

    # Take the spare flop that holds each copy, copy 0 first
    spares = {}
    for flop in json.loads(path.read_text()).get("flops", []):
        found = re.search(r"u_irq_enable\.copy(\d)\\?\[3\\?\]", flop["name"])
        if found:
            spares[int(found.group(1))] = flop["spare"]
    return [spares[copy] for copy in sorted(spares)]


def read_fifo_flops(path, outputs):
    """Return the Q nets of the three copies of IRQ_ENABLE bit 3 that a list file or map names, in its order."""
    names = [FLOP_SUFFIX.sub("", name.lstrip("\\")) for name in fifo_flop_names(path)]
    if len(names) != 3 or len(set(names)) != 3:
        raise CheckError(f"{path} gives {len(names)} flops ({len(set(names))} distinct), not the three copies of "
                         f"IRQ_ENABLE bit 3")
    nets = []
    for copy, name in enumerate(names):
        if name not in outputs:
            raise CheckError(f"no flop {name} in the netlist ({path}, copy {copy})")
        nets.append(dut_net(outputs[name]))
        say(f"IRQ_ENABLE bit 3, copy {copy}: {name}: {outputs[name]}")
    return nets


def check(arguments):
    netlist = arguments.netlist
    say(f"netlist {netlist}, sources {arguments.source}")
    cells = check_netlist(netlist)
    macros = [instance for cell, instance in cells if cell == "RM_IHPSG13_2P_256x16_c2_bm_bist"]
    hypotheses = len(macros) // 2
    say(f"{len(cells)} cells, {len(macros)} SRAMs, {hypotheses} hypotheses")
    if not 4 <= hypotheses <= 6:
        raise CheckError(f"{len(macros)} SRAMs do not make 4 to 6 hypotheses")
    sram_model, bond_pad_model = bench_models(arguments.source)
    require_files(STDCELL_MODELS, IO_MODELS, sram_model, bond_pad_model)
    work = work_dir(arguments.work)

    # Write the case from the reference model and the forces for this netlist
    photons = make_case(hypotheses, work)
    outputs = flop_outputs(netlist)
    say(f"{len(outputs)} flip-flops, {photons} east frames expected")
    upsets = UPSETS + (INTERRUPT_FLOPS if arguments.interrupt else [])
    fifo_nets = read_fifo_flops(arguments.fifo_flops, outputs) if arguments.fifo_flops else []
    forces = write_upsets(outputs, upsets, arguments.copies, arguments.first_copy, work, arguments.interrupt, fifo_nets)
    if arguments.copies > 1:
        say(f"{arguments.copies} copies flipped together, which outvotes the third: the upset run must fail")
    flip_plusargs = ["+flip"]
    if arguments.interrupt:
        flip_plusargs.append(f"+interrupt={write_interrupt_case(upsets, work)}")
    if fifo_nets:
        flip_plusargs.append("+fifo")
        say("interrupt on FIFO_OVERFLOW: a west_clk burst after the run, then flips of each copy of IRQ_ENABLE bit 3 "
            "alone, with bit 3 set and with bit 2 set, and of each pair with no enable")

    # Annotate the flops and build the bench
    delays, flops = write_delays(cells, "netlist_upset_tb", work)
    say(f"{flops} flip-flops get {CLOCK_TO_Q_NS} ns from CLK to Q")
    sources = [arguments.source / "tb/netlist_upset_tb.sv", forces, delays, netlist, sram_model, bond_pad_model,
               STDCELL_MODELS, IO_MODELS]
    image = work / "bench.vvp"
    compile_bench(sources, ["netlist_upset_tb", "netlist_upsets", "clock_to_q_delays"], image, work / "compile.log",
                  specify=True, include=arguments.source / "tb")

    # Run clean and with the upsets side by side
    folder = f"+case={work}/"
    with ThreadPoolExecutor(max_workers=2) as pool:
        clean_run = pool.submit(simulate, image, [folder], work / "clean.log", arguments.timeout, "clean: ")
        upset_run = pool.submit(simulate, image, [folder] + flip_plusargs, work / "upset.log", arguments.timeout, "upset: ")
        clean_passed, clean_detail, _ = clean_run.result()
        upset_passed, upset_detail, _ = upset_run.result()
    say(f"clean run: {'PASS' if clean_passed else 'FAIL'} {clean_detail}")
    say(f"upset run: {'PASS' if upset_passed else 'FAIL'} {upset_detail}")
    return clean_passed and upset_passed, f"clean: {clean_detail}; upsets: {upset_detail}"


def main():
    parser = argparse.ArgumentParser(description="Flip one copy of each kind of triplicated register on the final "
                                                 "netlist and compare the east port and the last report with the model")
    parser.add_argument("--netlist", type=project_path, default=FINAL_NETLIST)
    parser.add_argument("--copies", type=int, default=1, choices=(1, 2),
                        help="copies flipped together; 2 outvotes the third and must fail")
    parser.add_argument("--first-copy", type=int, default=0, choices=(0, 1, 2))
    source_arguments(parser)
    parser.add_argument("--interrupt", action="store_true",
                        help="after the run, flip further copies with IRQ_ENABLE bit 2 set and once in the cycle of a "
                             "clearing write, and check irq; the bench and netlist must have that interrupt (release 1.1)")
    parser.add_argument("--fifo-flops", type=project_path, metavar="FILE",
                        help="the three flip-flops that hold IRQ_ENABLE bit 3: a text file with one instance name per "
                             "line as the netlist gives it (a synthesis name or a spare cell's name), or the change's "
                             "map (a .json file whose flops give the spare cell of each copy); after the run a west_clk "
                             "burst faster than the frame rate sets FIFO_OVERFLOW, and the check holds irq to it and "
                             "bit 3, flips each copy alone and each pair together, and clears the flag with a datapath "
                             "reset; the bench and netlist must have that interrupt (release 2.1)")
    parser.add_argument("--work", default="netlist_upset")
    parser.add_argument("--timeout", type=int, default=1500)
    arguments = parser.parse_args()
    main_guard("netlist upsets", lambda: check(arguments))


if __name__ == "__main__":
    main()
