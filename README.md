# Barbacena-RC

Barbacena-RC is a photon-timestamp ranging correlator for optical satellite terminals, built as one flat chip with its own pad ring in IHP SG13G2 at 133.33 MHz. Every 15 ns frame it takes up to two photon fine times from the detector's front end on the west pads, folds each photon into 256 phase bins under six Doppler rate hypotheses, accumulates one histogram per hypothesis and dwell in twelve 256x16 two-port SRAMs, and steers a second-order delay-and-rate loop from the best interpolated peak. Each photon also leaves on the east pads as its phase under the tracked hypothesis, at a fixed latency. An SPI slave carries configuration, dwell reports and memory BIST control. Loop, sequencer, configuration and fold phase registers are triplicated with voting.

![Routed chip at six hypotheses](doc/images/routed.png)

The picture shows the routed chip of the recorded run on commit c872f0b, drawn by flow/layout_image.py from its final DEF: the pad ring with its bond pads, two columns of three SRAM tiles flush with the core edges, and the logic in the spine and the tile channels.

## Targets and results

Release 1.0 is commit 3de6c47. Its release run, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone beside the locked limits, from an empty build folder with nothing done by hand, ended `SIGNOFF PASS barbacena: 30 passed` in every mode and corner, with the locked limits and the record compared, and every project script passed in the same run. Its figures equal those of the recorded run below to the last digit, since the flow repeats exactly at eight threads; runs/signoff.csv is the recorded run's, because the sign-off command writes the record only in a run of its own. Its final DEF equals the recorded run's byte for byte, and every sign-off item reads the same in both runs but the DRC deck: the release run left out the kit's extra rules, as the sign-off command does for a release of over 10,000 cells, and the recorded run ran them and passed. The figures below come from the recorded run on commit c872f0b: `make signoff SIGNOFF_FLAGS=--record` on a clone of main beside the locked limits, which rebuilt the chip to GDS and views, ran the sign-off command, wrote runs/signoff.csv and ran every project script. That clone had first run commit 47f7fc8 from an empty build folder and stopped at the ECO's reference check; brought to c872f0b, it redid the ECO and the stages after it. The run on commit 2a00f70, the whole run before, is the comparison. The run record *Whole sign-off from a clean checkout* gives the details of all three runs.

| Target | Limit | Run on c872f0b, release run on 3de6c47 | Run on 2a00f70 | Measured by |
|---|---|---|---|---|
| Setup, slow corner, every mode | slack at least 0 | +0.585 ns (bank 1 hit count); recovery +1.219 ns | +0.734 ns; recovery +1.256 ns | `signoff run`, check slack |
| Hold, slow, typical and fast corners, every mode | slack at least 0 | +0.030 ns (fast); removal +0.106 ns | +0.036 ns | `signoff run`, check slack |
| Output hold and setup of the east pads | slack at least 0 | +0.146 ns hold (fast), +4.511 ns setup (slow) | +0.154 ns, +4.522 ns | `signoff run`, check slack |
| Clock edges and port skew | 150 ps; 0.5 ns, 1.2 ns in shift | 64 ps; 0.341 ns (`west_clk`), 0.777 ns in shift | 67 ps; 0.304 ns, 0.770 ns | `signoff run`, check clocks |
| Static IR drop per rail at the virus current | 1.6% (2% at 1.25 times the current) | 0.420% (5.04 mV) on VDD, 0.349% (4.19 mV) on VSS; 0.431% and 0.366% without the hot-spot repair | 0.420%, 0.349% | `signoff run`, check ir; `make ir-before`, `make ir-after` |
| Core clock skew / insertion delay, slow corner | 0.6 ns / 3.5 ns | 0.565 ns / 3.204 ns | 0.546 ns / 3.277 ns | `make clock-tree` |
| Clock buffers or gates per 40 um square | 6 | 6 | **7** | `make clock-density` |
| Die area | at most 5.25 mm2 | 5.219 mm2 (1992 x 2620 um) | 5.219 mm2 | `signoff run`, check goals |
| Photon to east register latency from the FIFO output | constant, at most 10 cycles | 9 cycles | 9 cycles | `make east-latency` |
| Throughput into every hypothesis | 1.0 photon a cycle | 1.0 | 1.0 | bench `test=workload` |
| Photons lost | 0 | 0 | 0 | bench `test=workload` |
| Report latency after the dwell end | 320 cycles | 168 | 168 | bench `test=workload` |
| Cells | about 31,000 | 30,911 synthesized | 30,911 | `signoff run`, check size |
| Starting core utilization | 52% | 0.5199 | 0.5199 | `make utilization` |

The one miss, in bold, is the run on 2a00f70's. In the run on c872f0b, DRC, LVS, antennas, routing, the power grid, equivalence, crossings, the benches on RTL and netlists, coverage (98.4% of lines, 96.8% of branches) and mutants (96.7% and 95%) passed; power is 140.2 mW. The scan flush and capture of all four chains, the final-netlist BIST with its planted fault, the forced upsets on RTL and netlist, the four-state check and TopMetal2 spacing passed.

## Building and testing

You need the installed tools of the machine image: `yosys` (with `read_slang`), `openroad`, `verilator`, `iverilog` 13, `klayout` with its Python module (`$PYTHON_EXE`), `python3`, GNU make, and the sign-off command `signoff`, which is the project's sign-off and the only judge of it. `.ci/run` checks for these and installs the Debian packages among them.

| Command | What it does |
|---|---|
| `make ci` | The test command: the reference model's self-checks, `signoff run` on lock, design, bench, coverage and mutants, the forced upsets on the RTL (`make rtl-upset`), the flow through detailed placement with its gates (every mode's constraints read and checked, macros legal, supplies connected), the floorplan and scan-chain check, and `signoff run --early` on the placed design |
| `make signoff` | Rebuilds every stage to GDS and the hand-off views, runs `signoff run signoff/barbacena.toml` in every mode into `build/signoff/barbacena`, then the project's own checks; fails at the end if any part failed. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. `SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with runs/signoff.csv, so a release is a run of its own after a recorded one |
| `make scripts` | The project's own checks alone: scan flush and scan capture of every chain, memory BIST with a planted fault and the upsets of every kind of triplicated register on the final netlist, the upsets on the RTL, the four-state reset check in Icarus, the east latency, clock insertion and skew at both corners, clock cells per 40 um square, TopMetal2 wide-line spacing, utilization, and the IR maps per rail (`make ir-maps`), before and after the hot-spot repair (`make ir-before`, `make ir-after`) |
| `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make gds`, `make views` | The stages, each into `build/barbacena/` and redone only when its inputs change: synthesis, floorplan with pad ring and port pins, SRAMs, power grid with the hot-spot repair, global placement, scan stitching, detailed placement, clock tree, hold repair into the divided clock and in shift at each corner alone, global route, detailed route, antenna repair, the ECO on the extracted routed chip, final database and netlist, GDS with seal ring and fill, and LEF, Liberty, SPEF, netlists and SDC views |
| `make handoff` | Gathers the views and the filled GDS into `build/barbacena/handoff/` with a manifest of sizes, SHA-256 checksums and the commit (`COMMIT=`) |
| `make timing STAGE=...` | Timing of each mode at one corner a session, with placement parasitics |
| `python3 model/gen_cases.py` | Regenerates the model's directed cases in tests/cases |

The constraints set no clock-path slew limit, so the project runs no clock-slew check of its own; the sign-off command's clocks check holds every clock pin to 150 ps at the typical corner. *Barbacena-RC integration* (doc/integration.rst) gives the pads, clocks, resets, port timing and test modes for board and package design.

The IR maps of the run on c872f0b are in doc/images (`ir_vdd_before.png`, `ir_vdd_after.png`, `ir_vss_before.png`, `ir_vss_after.png`), drawn on one colour range, before and after the hot-spot repair of the power grid stage.

## Layout of the repository

| Path | Contents |
|---|---|
| doc/ | The specification (with floorplan, clocking and test), the interface (ports, registers, SPI, where requests meet) and the design review |
| rtl/ | The chip top with its pad ring, the core and its units, one module per file |
| tb/ | The self-checking top-level testbench, its reference model, the benches of the project's own netlist checks, and the SRAM simulation model with planted faults |
| model/ | The bit-exact frame-level reference model in Python, its self-checks and the case generator |
| tests/cases/ | Directed cases written by the model, and drawn bad inputs of the layout checks |
| constraints/ | SDC for the modes func, mbist and shift |
| flow/ | The Yosys and OpenROAD scripts, one per stage, the GDS scripts and the flow's own gates |
| scripts/ | The project's own checks run by `make scripts` |
| signoff/ | The sign-off configuration, the locked limits and the list of open items |
| runs/ | The table of runs and a record of each run that decided something |

## Status

The RTL changed last in commit 5c2093b, for the closure work that the timing reports and the review of the design changes called for (registered BIST data and compare results at every bank, registered reset release stages, the SPI read address in `clk`, and review cases 18 to 21), and is frozen since. Later changes are flow, bench and documents.

Closed: the specification, interface and design review; the reference model and its cases; the full RTL at six hypotheses; the testbench with coverage, mutants and forced upsets; scan insertion (four chains of 1,205, 1,205, 1,205 and 1,204 flops, 10 lockup latches) with flush and capture on the final netlist; setup, hold, recovery and removal in every mode at every corner, and the east pads' output timing; clock edges, port skew, insertion delay, skew and clock density; routing with no overflow and no router violation, the ECO stage on the extracted routed chip, antenna repair, fill, seal ring and GDS; DRC and LVS; IR drop with the hot-spot repair and its before-and-after maps; the die area goal; the final-netlist BIST, upset, four-state and latency checks; the hand-off views. signoff/pending is empty.

Released: 1.0, commit 3de6c47, SIGNOFF PASS with `--release`. Nothing is open. Commits after it change only documents and run records.
