# Barbacena-RC

Barbacena-RC is a photon-timestamp ranging correlator for optical satellite terminals, built as one flat chip with its own pad ring in IHP SG13G2 at 133.33 MHz. Every 15 ns frame it takes up to two photon fine times from the detector's front end on the west pads, folds each photon into 256 phase bins under six Doppler rate hypotheses, accumulates one histogram per hypothesis and dwell in twelve 256x16 two-port SRAMs, and steers a second-order delay-and-rate loop from the best interpolated peak. Each photon also leaves on the east pads as its phase under the tracked hypothesis, at a fixed latency. An SPI slave carries configuration, dwell reports and memory BIST control. Loop, sequencer, configuration and fold phase registers are triplicated with voting.

![Routed chip at six hypotheses](doc/images/routed.png)

The picture shows the routed chip of the first whole sign-off run: the pad ring with its bond pads, two columns of three SRAM tiles flush with the core edges, and the logic in the spine and the tile channels.

## Targets and results

Two builds reached GDS. The first whole sign-off run judged the flow of commit fe9f826 in every check (`make gds views`, then `signoff run signoff/barbacena.toml`). The second build, on the flow of commit d4bf113 that answers its misses, was judged in the checks that those changes touch; power, IR, DRC, LVS and the netlist simulations were not run on it. The design is not signed off.

| Target | Limit | First whole run (fe9f826) | Second build (d4bf113) | Run |
|---|---|---|---|---|
| Setup, slow corner, every mode | slack at least 0 | -3.35 ns in func and mbist, fold paths with long weakly driven wires; shift met | -1.34 ns in func and mbist (BIST compare and fold paths); recovery -0.58 ns | `signoff run`, check slack |
| Hold, slow and fast corners, every mode | slack at least 0 | -0.026 ns at the fast corner (4 SRAM address pins), -0.003 ns in shift | -0.0045 ns at the fast corner (1 pin) | `signoff run`, check slack |
| Static IR drop per rail at the virus current | 1.6% (2% at 1.25 times the current) | VDD 0.397% (4.77 mV), VSS 0.381% (4.58 mV), at 1.2 V | not run | `signoff run`, check ir; `make ir-maps` |
| Core clock skew / insertion delay, slow corner | 0.6 ns / 3.5 ns | 1.644 ns / 3.597 ns with the 18 east port registers on the divided clock; 0.254 ns / 2.208 ns without them | 1.931 ns / 2.397 ns: east registers in line, the divider flop itself clocked at 0.466 ns | `make clock-tree` |
| Clock buffers or gates per 40 um square | 6 | 6 counting cells that drive a clock net; 9 with the tree's dummy loads | 6, no dummy loads | `make clock-density` |
| Photon to east register latency from the FIFO output | constant, at most 10 cycles | 9 cycles across datapath and chip resets | (RTL unchanged) | `make east-latency` |
| Throughput into every hypothesis | 1.0 photon a cycle | 1.0 | (RTL unchanged) | bench `test=workload` |
| Photons lost | 0 | 0 | (RTL unchanged) | bench `test=workload` |
| Report latency after the dwell end | 320 cycles | 168 | (RTL unchanged) | bench `test=workload` |
| Cells | about 31,000 | 27,139 synthesized, 34,740 in the final netlist with scan, tree, repair and tie cells | | `signoff run`, check size |
| Starting core utilization | 52% | 0.5198 (whole sites), 0.573 at the end with SRAMs | | `make utilization` |

## Building and testing

You need the installed tools of the machine image: `yosys` (with `read_slang`), `openroad`, `verilator`, `iverilog` 13, `klayout` with its Python module (`$PYTHON_EXE`), `python3`, GNU make, and the sign-off command `signoff`, which is the project's sign-off and the only judge of it. `.ci/run` checks for these and installs the Debian packages among them.

| Command | What it does |
|---|---|
| `make ci` | The test command: the reference model's self-checks, `signoff run` on lock, design, bench, coverage and mutants, the flow through detailed placement with its gates (every mode's constraints read and checked, macros legal, supplies connected), the floorplan and scan-chain check, and `signoff run --early` on the placed design |
| `make signoff` | Rebuilds every stage to GDS and the hand-off views, runs `signoff run signoff/barbacena.toml` in every mode into `build/signoff/barbacena`, then the project's own checks; fails at the end if any part failed. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make scripts` | The project's own checks alone: scan flush of every chain and memory BIST with a planted fault on the final netlist, the four-state reset check in Icarus, the east latency, clock insertion and skew at both corners, clock cells per 40 um square, TopMetal2 wide-line spacing, utilization and the IR maps per rail |
| `make place`, `make cts`, `make groute`, `make route`, `make gds`, `make views` | The stages, each into `build/barbacena/` and redone only when its inputs change: synthesis, floorplan with pad ring, SRAMs, power grid, global placement, scan stitching, detailed placement, clock tree, hold repair into the divided clock at each corner alone, shift hold repair, global route, detailed route, antenna repair, final database and netlist, GDS with seal ring and fill, and LEF, Liberty, SPEF and SDC views |
| `make timing STAGE=...` | Timing of each mode at one corner a session, with placement parasitics |
| `python3 model/gen_cases.py` | Regenerates the model's directed cases in tests/cases |

The constraints set no clock-path slew limit, so the project runs no clock-slew check of its own; the sign-off command's clocks check holds every clock pin to 150 ps at the typical corner. `make signoff` has not yet been run from a clean checkout in one go: the two builds above were made stage by stage with the same make targets.

The IR maps of the first run are in doc/images (`ir_vdd_before.png`, `ir_vss_before.png`), the first of the pair before and after hot-spot repair.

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

RTL freeze is declared with this version: the RTL is that of commit 599d6cf, unchanged since, and coverage (98.4% of lines, 96.9% of branches) is part of `make ci`. Any later RTL change needs a reason from a report, a review or a failing test, recorded in runs/.

Closed: the specification, interface and design review; the reference model and its cases; the full RTL at six hypotheses; the testbench with coverage and mutants; scan insertion (four chains of 1,153 flops, 12 lockup latches) with its flush on the final netlist; the clock tree, routing with no overflow and no router violation, antenna repair, fill, seal ring and GDS; DRC (the first run's GDS failed only the Metal2 and Metal3 density rules, and with the fill of commit 5a8d4a4 the same database passes `signoff run --only drc`); LVS; the final-netlist BIST, four-state and latency checks; IR drop at 0.4%; a whole sign-off run in every mode.

Open, each listed in signoff/pending with its figure: setup (-1.34 ns) and recovery (-0.58 ns) at the slow corner and hold (-0.0045 ns) at the fast corner on the second build; two SRAM outputs over their capacitance limit; the east divider's clock pin, moved too far up the tree (its own edge and skew); the record of figures. The sign-off command counts the bond pads' port pins on TopMetal2 as nets above Metal5 (a `tool:` row; the floorplan check holds every signal wire to Metal5). An ECO stage on the routed database was tried and stopped in setup repair (RSZ-0074), and is not part of the flow. The run records *First whole sign-off run* and *Second build to GDS* give the details.
