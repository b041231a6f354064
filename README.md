# Barbacena-RC

Barbacena-RC is a photon-timestamp ranging correlator for optical satellite terminals, built as one flat chip with its own pad ring in IHP SG13G2 at 133.33 MHz. Every 15 ns frame it takes up to two photon fine times from the detector's front end on the west pads, folds each photon into 256 phase bins under six Doppler rate hypotheses, accumulates one histogram per hypothesis and dwell in twelve 256x16 two-port SRAMs, and steers a second-order delay-and-rate loop from the best interpolated peak. Each photon also leaves on the east pads as its phase under the tracked hypothesis, at a fixed latency. An SPI slave carries configuration, dwell reports and memory BIST control. Loop, sequencer, configuration and fold phase registers are triplicated with voting.

![Release 2.1: the spare cells that it uses and the nets that it routes](doc/images/fifo_irq_change.png)

The picture shows the routed chip of release 2.1, drawn by flow/layout_image.py from its final DEF (`make fifo-image`): the pad ring with its bond pads, the twelve SRAMs in two columns of three tiles flush with the core edges, the standard cells of the spine and tile channels, the core ring and the straps on Metal5, TopMetal1 and TopMetal2, and the clock tree from the north `clk` pad, muted under the 29 spare cells that 2.1 uses (red) and the 100 nets that it routes (blue), near the register file at the north of the spine. doc/images/rev_b_spares.png shows revision B with its 91 spare cell groups, doc/images/routed.png the routed chip of release 1.1, and doc/images/eco_cells.png the cells that the 1.1 ECO added.

## Releases

Release 1.0 is the chip as first laid out. Release 1.1 adds an interrupt on `STATUS.TMR_MISMATCH` (`IRQ_ENABLE` bit 2, reset 0) and reads `VERSION` 0x02. It is made as an ECO on the routed database of 1.0: the patches in eco/tmr_irq change a copy of the RTL and benches, and `make` builds 1.0 from the frozen sources first and then applies the ECO to its final database. Every 1.0 cell keeps its place, 212 gates and three flip-flops are added, and 176 gates are swept. *Barbacena-RC integration* gives what changes for you.

Release 2.0 is revision B, a new full-layer base with the 1.1 function, built by the flow from the patched 1.1 copy with `REVISION=B`. It adds 91 groups of spare cells for later changes in metal alone, decap cells in every row gap that takes one, a routing rule with twice the default spacing on the clock trunk, and hold repair with a wider margin. Its outline, pads, SRAM tiles, grid and clock plan are those of 1.0. Release 2.0 is commit 305ae44, whose release run gave `SIGNOFF PASS` for revision B, 1.1 and 1.0 (below).

Release 2.1 adds an interrupt on `STATUS.FIFO_OVERFLOW` (`IRQ_ENABLE` bit 3, reset 0) and reads `VERSION` 0x03. It is a change in metal alone on revision B's final database as make rebuilds it: the patches in eco/fifo_irq go on top of the 1.1 copy, the changed logic is mapped onto the cell types of a spare group and placed on 29 of revision B's spare cells, and only Metal1 to Metal5 and Via1 to Via4 change, so a wafer lot of revision B held before Metal1 can take it. No cell is added, removed, moved or resized. The sign-off configuration is signoff/barbacena_fifo_irq.toml. Release 2.1 is commit 0e31187, whose release run gave `SIGNOFF PASS` for 2.1, revision B, 1.1 and 1.0 (below).

## Targets and results

The release run of 2.1 on commit 0e31187 (`make signoff SIGNOFF_FLAGS=--release` on a fresh clone, empty build folder, eight threads, nothing done by hand) rebuilt 1.0, the 1.1 ECO, revision B and the 2.1 change in 3 h 00 min and ended `SIGNOFF PASS barbacena: 30 passed`, `SIGNOFF PASS barbacena_tmr_irq: 31 passed`, `SIGNOFF PASS barbacena_rev_b: 30 passed` and `SIGNOFF PASS barbacena_fifo_irq: 31 passed`, each with all 18 record items within their bounds of runs/signoff.csv. 2.1's frozen check found no change in its 12 items. Every project script passed on the four final databases, and the layer comparison found every base layer of revision B and 2.1 equal. Its final DEFs of 1.0, 1.1 and revision B are byte-identical to those of the 2.0 release run, and 2.1's (SHA-256 000bfdb9b0317ab36832c2c947d2dc55beae9f938110705ddb2f7c312b8b5a3d) to that of 2.1's recorded run (*Release 2.1: a change in metal alone* among the runs).

The release run of 2.0 on commit 305ae44 (`make signoff SIGNOFF_FLAGS=--release` on a fresh clone, empty build folder, eight threads, nothing done by hand, 3 h 42 min) rebuilt 1.0, the 1.1 ECO and revision B and ended `SIGNOFF PASS barbacena_rev_b: 30 passed`, `SIGNOFF PASS barbacena_tmr_irq: 31 passed` and `SIGNOFF PASS barbacena: 30 passed`, each with all 18 record items equal to runs/signoff.csv, and every project script passed on the three final databases (*Release 2.0: revision B* among the runs). Its 1.0 and 1.1 final DEFs are byte-identical to those of the 1.1 release run (SHA-256 694c5d1888fad915c20e84d8a7127f1a6a2069aa21650f84547d699f6cc4720f and c91a18ecdfcfb2211c4e02589dd7d05195d4abb1a55b37a10be1ff242d4d7f11), and its revision B final DEF (28358928331b4e851c2fb7e77bbceebe7dec5cbc8ef9d77ba3449417bbafd731) and netlist to those of revision B's recorded run on the flow of 5a05c5b. The release 2.0 column below is therefore both runs' figures.

Release 1.1 is commit 6d078de, and its release run (`make signoff SIGNOFF_FLAGS=--release` on a fresh clone, empty build folder, eight threads) ended `SIGNOFF PASS barbacena_tmr_irq: 31 passed` and `SIGNOFF PASS barbacena: 30 passed` with every project script passing; the 1.1 and 1.0 columns are from it and from the release run of 1.0 on commit 3de6c47 (runs/release_1_1.rst, runs/clean_checkout.rst). The 1.0 and 1.1 final DEFs built by the flow of commits 7b4d94e and 37e5148 (`make final eco_final` in a fresh clone, empty build folder, eight threads), which carry revision B's changes behind its setting, are byte-identical to those of the 1.1 release run (SHA-256 694c5d1888fad915c20e84d8a7127f1a6a2069aa21650f84547d699f6cc4720f and c91a18ecdfcfb2211c4e02589dd7d05195d4abb1a55b37a10be1ff242d4d7f11); the commits after 37e5148 change no stage script but flow/row_fill.tcl, whose new decap planning runs in revision B alone (1.0's fill is `filler_placement`, as before). Rebuilt on the flow of 266b2cf from the global-route stage on (the earlier stages from the 37e5148 rebuild, eight threads), 1.0's global-route, routed and antenna databases equal those of the 37e5148 rebuild byte for byte, and its final DEF is again 694c5d18...c4720f, and the 1.1 final DEF built on it is again c91a18ec...4d7f11.

The recorded run of revision B, on the flow of commit 5a05c5b, eight threads: `signoff run signoff/barbacena_rev_b.toml --record` ended `SIGNOFF PASS barbacena_rev_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with every limit of the specification and every goal of its own met, and wrote its rows of runs/signoff.csv. The stages up to hold repair in shift are those of the build on b2b41d6 (equal content stamps) and the rest ran in a clone of 5a05c5b (runs/revision_b.rst). The commits after 5a05c5b up to 305ae44 change documents, records and one Makefile comment only. Figures marked (fast) rest on the SRAM's -55 C timing view, because the kit has no -40 C view of it.

The release 2.1 column is from the release run of 2.1 on commit 0e31187, whose sign-off figures equal those of 2.1's recorded run; the 2.1 goals are revision B's margins and the frozen ceilings of signoff/barbacena_fifo_irq.toml.

| Target | Limit (revision B goal) | Release 2.1 | Release 2.0 (revision B) | Release 1.1 | Release 1.0 | Measured by |
|---|---|---|---|---|---|---|
| Setup, slow corner, every mode | slack at least 0 (+0.30 ns) | +0.390 ns (`lane1_fine[3]`); recovery +0.747 ns | +0.392 ns (`lane1_fine[3]`); recovery +0.748 ns | +0.103 ns; recovery +1.103 ns | +0.585 ns; recovery +1.219 ns | `signoff run`, checks slack and goals |
| Hold, every corner and mode | slack at least 0 (+0.05 ns) | +0.064 ns (fast); removal +0.320 ns (fast) | +0.064 ns (fast); removal +0.320 ns (fast) | +0.029 ns (fast); removal +0.094 ns (shift, fast) | +0.030 ns (fast); removal +0.106 ns | `signoff run`, checks slack and goals |
| Output hold and setup of the east pads | slack at least 0 | +0.122 ns hold (fast), +4.510 ns setup (slow) | +0.122 ns hold (fast), +4.510 ns setup (slow) | +0.146 ns, +4.511 ns | +0.146 ns, +4.511 ns | `signoff run`, check slack |
| Clock edges and port skew | 150 ps; 0.5 ns, 1.2 ns in shift | 61 ps; 0.326 ns (`west_clk`), 0.813 ns in shift | 59 ps; 0.328 ns (`west_clk`), 0.814 ns in shift | 64 ps; 0.341 ns, 0.774 ns | 64 ps; 0.341 ns, 0.777 ns | `signoff run`, check clocks |
| Static IR drop per rail at the virus current | 1.6% (1.0's 0.4202% VDD, 0.3488% VSS) | 0.394% (4.73 mV) on VDD, 0.330% (3.96 mV) on VSS | 0.394% (4.73 mV) on VDD, 0.329% (3.95 mV) on VSS; with the decaps taken out 0.408% and 0.342% | 0.420%, 0.349% | 0.420% (5.04 mV), 0.349% (4.19 mV) | `signoff run`, checks ir and goals; `make rev-b-ir-after`, `make rev-b-ir-without-decaps` |
| Core clock skew / insertion delay, slow corner | 0.6 ns / 3.5 ns (0.565 / 3.204 ns) | 0.404 ns / 3.197 ns (bounds 0.424 / 3.204 ns) | 0.404 ns / 3.192 ns | 0.570 ns / 3.230 ns | 0.565 ns / 3.204 ns | `make clock-tree` with each design's folder |
| Clock buffers or gates per 40 um square | 6 | 6 | 6 | 6 | 6 | `make clock-density` with each design's folder |
| Die area | at most 5.25 mm2 | 5.219 mm2 | 5.219 mm2 (1992 x 2620 um) | 5.219 mm2 | 5.219 mm2 | `signoff run`, check goals |
| Photon to east register latency from the FIFO output | constant, at most 10 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles | `make east-latency` with each design's sources |
| Throughput into every hypothesis; photons lost; report latency | 1.0 photon a cycle; 0; 320 cycles | 1.0; 0; 168 | 1.0; 0; 168 | 1.0; 0; 168 | 1.0; 0; 168 | bench `test=workload` |
| Cells | about 31,000 | revision B's cells; 30,789 synthesized for the check | 30,786 synthesized | 30,786 synthesized | 30,911 synthesized | `signoff run`, check size |
| Starting core utilization | 52% | 0.5199 (revision B's floorplan) | 0.5199 | 0.5199 (the 1.0 floorplan) | 0.5199 | `make utilization` |
| Spare cells | about one group per 150 x 150 um, within about 100 um of any point | 29 used in 9 groups (3 flip-flops, 26 gates), 1,063 free | 91 groups, 1,092 cells and 364 tie cells, 22,290 um2; farthest row point 101.1 um from a group | none | none | spare stage log |
| Decaps | every row gap that takes one | revision B's | 77,895 (23,215 `sg13g2_decap_8`, 54,680 `sg13g2_decap_4`), 2,427 pF | none | none | `make rev-b-decap-report` |
| Clock trunk rule | twice the default spacing from the `clk` pad to the last buffer stage | revision B's, 444 trunk nets | 444 trunk nets with the rule, none closer outside 2,491 places at their own pins | none | none | `make rev-b-clock-rule` |
| ECO: cells moved or resized; cells added, removed; nets rerouted | 1.1: 0; ceilings 427, 176, 1,410. 2.1: 0; 0, 0, 385 | 0 moved, 0 resized, 0 added, 0 removed; 297 rerouted (ceiling 385) | | 0 moved, 0 resized; 215, 176, 986 | | `signoff run`, check frozen and goals |

In all three recorded runs DRC (the kit's deck with its extra rules; the release runs leave the extra rules out above 10,000 cells), LVS, antennas, routing, the power grid, equivalence, crossings, the benches on RTL and netlists, coverage (98.4% of lines, 96.8% of branches) and mutants passed; power is 140.0 mW (revision B), 140.3 mW (1.1) and 140.2 mW (1.0). On revision B's final database, in its recorded run and again in the release run of 2.0, the scan flush and capture of every chain (1,206, 1,205, 1,206 and 1,205 flip-flops), the netlist BIST with its planted fault, the netlist upsets with `irq`, the RTL upsets, the four-state check, the east latency, the clock tree and clock density, TopMetal2 spacing, utilization, the clock rule check, the IR maps within 1.0's bounds and the IR map without decaps passed. The history of the runs is in runs/.

## Building and testing

You need the installed tools of the machine image: `yosys` (with `read_slang`), `openroad`, `verilator`, `iverilog` 13, `klayout` with its Python module (`$PYTHON_EXE`), `python3`, GNU make, and the sign-off command `signoff`, which is the project's sign-off and the only judge of it. `.ci/run` checks for these and installs the Debian packages among them.

| Command | What it does |
|---|---|
| `make ci` | The test command: the reference model's self-checks, `signoff run` on lock, design, bench, coverage and mutants of 1.0, of the patched 1.1 copy and of the 2.1 copy (`make function`, `make eco-function`, `make fifo-function`), the forced upsets on the three RTLs (`make rtl-upset`, `make eco-rtl-upset`, `make fifo-rtl-upset`), the flow through detailed placement with its gates (every mode's constraints read and checked, macros legal, supplies connected), the floorplan and scan-chain check, and `signoff run --early` on the placed design; then revision B through spare insertion with the same gates and `signoff run --early` on it (`make rev-b-gates`, `make rev-b-early`), and the 2.1 patch against revision B's placement mapped onto the spare types alone with a spare for every cell and its proof, which must fail on a patch with one wrong gate (`make fifo-map-check`) |
| `make signoff` | Rebuilds every stage of 1.0 and the 1.1 ECO, and of revision B and the 2.1 change beside them, to GDS and the hand-off views, runs `signoff run` on signoff/barbacena.toml, signoff/barbacena_tmr_irq.toml, signoff/barbacena_rev_b.toml and signoff/barbacena_fifo_irq.toml in every mode, two at a time (into `build/signoff/` under each name), then the project's own checks on the four final databases and the layer comparison of revision B's and 2.1's GDS (`make gds-compare`); fails at the end if any part failed. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. `SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with runs/signoff.csv, so a release is a run of its own after a recorded one |
| `make scripts` | The project's own checks alone: scan flush and scan capture of every chain, memory BIST with a planted fault and the upsets of every kind of triplicated register on the final netlist, the upsets on the RTL, the four-state reset check in Icarus, the east latency, clock insertion and skew at both corners, clock cells per 40 um square, TopMetal2 wide-line spacing, utilization, and the IR maps per rail (`make ir-maps`), before and after the hot-spot repair (`make ir-before`, `make ir-after`) |
| `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make gds`, `make views` | The stages, each into `build/barbacena/` and redone only when its inputs change: synthesis, floorplan with pad ring and port pins, SRAMs, power grid with the hot-spot repair, global placement, scan stitching, detailed placement, clock tree, hold repair into the divided clock and in shift at each corner alone, global route, detailed route, antenna repair, the ECO on the extracted routed chip, final database and netlist, GDS with seal ring and fill, and LEF, Liberty, SPEF, netlists and SDC views |
| `make eco_patch`, `make eco_route`, `make eco_final`, `make eco_gds`, `make eco_views` | The 1.1 ECO stages into `build/tmr_irq/`: the patched copy and its synthesis, the patch against the 1.0 final netlist (`flow/eco_cones.py`, which also checks that signoff/barbacena_tmr_irq.toml holds the exceptions and ceilings that `flow/eco_frozen.py` writes from it), the patch applied to the 1.0 final database with incremental routing and its extraction (`flow/eco_functional.tcl`), then final, GDS and views as for 1.0 |
| `make eco-scripts` | The project's own checks on the 1.1 copy and its final database; each check takes the design's folder and sources, so the recipes of `make scripts` serve all three designs |
| `make rev-b-build`, `make rev-b-STAGE` | Revision B into `build/barbacena_rev_b/`: the 1.0 stages with `REVISION=B` on the patched 1.1 copy, with the spare cell stage (`make rev-b-spares`) before the tree; `make rev-b-place`, `make rev-b-cts` and so on run one stage |
| `make rev-b-scripts` | The project's own checks on revision B's final database, with 1.0's clock tree and IR figures as its bounds, and its decap report (`make rev-b-decap-report`), clock trunk rule check (`make rev-b-clock-rule`) and IR map without decaps (`make rev-b-ir-without-decaps`) |
| `make rev-b-handoff`, `make rev-b-image` | Revision B's hand-off folder with its spare cell list, and doc/images/rev_b_spares.png from its final DEF |
| `make fifo-build`, `make fifo-patch`, `make fifo-map`, `make fifo-route`, `make fifo-final` | The 2.1 stages into `build/fifo_irq/` on revision B's final database: the patch against its final netlist, one pin of each changed register's old cone taking a difference, chosen by revision B's extracted setup slack (`flow/eco_cones.py --difference`, `flow/eco_slacks.tcl`); its mapping onto the spare types with ABC, a free spare for each cell, the spares used by group, the estimated wires and the spares left, and a SAT proof of the mapped patch (`flow/spare_map.py`, which also checks that signoff/barbacena_fifo_irq.toml holds the frozen table that `flow/eco_frozen.py --map` writes); the rewiring with incremental global routing (`flow/eco_spares.tcl`, with its hookup report); setup and hold through the changed nets in every mode at both corners on the global routes (`flow/eco_spares_timing.tcl`); detailed routing (`flow/eco_spares_route.tcl`) and extraction; then final, GDS and views as for 1.0 |
| `make fifo-scripts`, `make fifo-CHECK` | The project's own checks on the 2.1 copy and its final database, with clock tree bounds of 0.424 ns and 3.204 ns (the smaller of revision B's figures plus 20 ps and revision B's own bounds) and revision B's IR bounds; `make fifo-clock-tree`, `make fifo-scan-flush` and so on run one |
| `make gds-compare`, `make gds-compare-bad` | The layer comparison of revision B's and 2.1's GDS, which writes build/fifo_irq/changed_masks.txt, and the same comparison seen failing on revision B's stream with one Activ shape moved |
| `make fifo-handoff`, `make fifo-image` | 2.1's hand-off folder with its change list, spare cell list (each cell used or free) and changed masks, and doc/images/fifo_irq_change.png |
| `make handoff`, `make eco_handoff` | Gather the views and the filled GDS into `build/barbacena/handoff/` or `build/tmr_irq/handoff/` with a manifest of sizes, SHA-256 checksums and the commit (`COMMIT=`) |
| `make eco-images` | Draws doc/images/routed.png and doc/images/eco_cells.png from the 1.1 final DEF |
| `make timing STAGE=...` | Timing of each mode at one corner a session, with placement parasitics |
| `python3 model/gen_cases.py` | Regenerates the model's directed cases in tests/cases |

The constraints set no clock-path slew limit, so the project runs no clock-slew check of its own; the sign-off command's clocks check holds every clock pin to 150 ps at the typical corner. *Barbacena-RC integration* (doc/integration.rst) gives the pads, clocks, resets, port timing and test modes for board and package design.

The IR maps in doc/images (`ir_vdd_before.png`, `ir_vdd_after.png`, `ir_vss_before.png`, `ir_vss_after.png`) are those of 1.0, drawn on one colour range before and after the hot-spot repair of the power grid stage; `make signoff` draws them again. The ECO leaves the grid as it is, and its maps go to `build/tmr_irq/ir`.

## Layout of the repository

| Path | Contents |
|---|---|
| doc/ | The specification (with floorplan, clocking and test), the interface (ports, registers, SPI, where requests meet) and the design review |
| rtl/ | The chip top with its pad ring, the core and its units, one module per file |
| eco/ | The patches of the RTL and benches of the 1.1 ECO (eco/tmr_irq) and of 2.1 on top of them (eco/fifo_irq), each with the design file of its patched copy |
| tb/ | The self-checking top-level testbench, its reference model, the benches of the project's own netlist checks, and the SRAM simulation model with planted faults |
| model/ | The bit-exact frame-level reference model in Python, its self-checks and the case generator |
| tests/cases/ | Directed cases written by the model, and drawn bad inputs of the layout checks |
| constraints/ | SDC for the modes func, mbist and shift |
| flow/ | The Yosys and OpenROAD scripts, one per stage, the GDS scripts and the flow's own gates |
| scripts/ | The project's own checks run by `make scripts` |
| signoff/ | The sign-off configurations of 1.0, 1.1, revision B and 2.1, the locked limits and the list of open items |
| runs/ | The table of runs and a record of each run that decided something |

## Status

The RTL of 1.0 changed last in commit 5c2093b and is frozen. Release 1.0 is commit 3de6c47, signed off with `--release` (runs/clean_checkout.rst). Releases 1.1 and 2.1 change only the copies that the patches in eco/tmr_irq and eco/fifo_irq make.

Released: 1.1, commit 6d078de, SIGNOFF PASS with `--release` for both configurations (runs/release_1_1.rst); 2.0 (revision B), commit 305ae44, SIGNOFF PASS with `--release` for `barbacena_rev_b`, `barbacena_tmr_irq` and `barbacena` in one `make signoff` from a fresh clone, with every project script passing on the three final databases (*Release 2.0: revision B* among the runs); 2.1, commit 0e31187, SIGNOFF PASS with `--release` for `barbacena_fifo_irq`, `barbacena_rev_b`, `barbacena_tmr_irq` and `barbacena` in one `make signoff` from a fresh clone, with every project script passing on the four final databases (*Release 2.1: a change in metal alone* among the runs).

Release 2.0 meets the specification's limits and its own goals: setup +0.392 ns (goal +0.30 ns), hold +0.064 ns (+0.05 ns), clock insertion and skew 3.192 and 0.404 ns at the slow corner (1.0's 3.204 and 0.565 ns), and IR drop 0.394% on VDD and 0.329% on VSS (1.0's 0.4202% and 0.3488%). These are the figures of its recorded run on 5a05c5b, which the release run on 305ae44 repeated with the same final DEF.

Release 2.1 meets every limit of the specification and every goal of its own: setup +0.390 ns, hold +0.064 ns, IR drop 0.394% on VDD and 0.330% on VSS, no cell added, removed, moved or resized, and 297 nets rerouted within its ceiling of 385. Its recorded run (commit 4e5694a, `signoff run signoff/barbacena_fifo_irq.toml --record` on a build with eight threads) wrote its rows of runs/signoff.csv, and the release run on 0e31187 rebuilt the same final DEF and repeated every figure. In the release run every project script passed on 2.1's final database: scan flush and capture of every chain (1,206, 1,205, 1,206 and 1,208 flip-flops, the three used spares on chain 3), netlist BIST with its planted fault, netlist upsets with the new copies and `irq`, RTL upsets, four-state, east latency, clock tree within 0.424 and 3.204 ns, clock density, TopMetal2 spacing, utilization, IR maps, the clock rule and the decap report, and the layer comparison found every base layer equal and Metal1 to Metal5 and Via1 to Via4 changed. The first release run, on commit ea6f74c, ran the four sign-off runs side by side and the kernel ended 2.1's for want of memory; `make signoff` now runs them two at a time. signoff/pending is empty.

Revision B's placement stage takes the mirroring of its release from flow/rev_b_mirrored.txt, since optimize_mirroring broke ties differently from run to run on the same input; with it, revision B rebuilds the 2.0 release run's databases byte for byte from placement on, and 1.0 and 1.1 rebuild their final DEFs of the 2.0 release run on the mended flow (*Release 2.1: a change in metal alone*).

Open:

- Revision B's fill gives up 16% of its decap capacitance (2,427 pF against the 2,891 pF of a full fill) to keep the sign-off command's IR solver under the static IR goal: the solver reads the rail slices between pin stubs as steps in the rail, which decap does not change physically. Release 2.1 keeps revision B's base layers and carries this. The next base revision is to restore the full fill and hold the IR goal in a pending row with a 'tool:' reason, with the IR map without decaps standing in.
- Revision B's ECO stage gives back 0.37 ns of setup through a size-1 fanout buffer that its repair puts on the worst path (*Revision B* among the runs, section *What is left*). It is a base change, listed for the next base revision.
- The reroute ceiling of 2.1 rests on the rip-up rate of its first build. A count of the nets in the changed nets' way would not predict it: of the 198 neighbours that detailed routing rerouted, only 54 lie within 50 um of a changed net's route guide, and none had its global route changed.
- The interface gives the `clk` edges from a dropped frame to `STATUS.FIFO_OVERFLOW` and to `irq` from a reading of the RTL. The directed test of 2.1 checks that `irq` rises during the burst that fills the FIFO, not on which edge.
- Two scripts of 2.1 are not tidied: flow/eco_spares_route.tcl repeats the detailed-routing and check steps of flow/eco_functional.tcl, and flow/change_list.py reads each new flip-flop's clock leaf, scan enable and chain link back from the text of the hookup report. Sharing or changing them changes stage inputs of released designs, so they wait for a change that rebuilds those anyway.

The sign-off command's IR solver cuts each Metal1 rail into slices at every edge of the pin stubs above and below it, and reads a slice a few nm wide between a stub going down and one going up as up to 47 ohm across the rail; the decaps added tens of thousands of such slices, and the map's spikes were clock buffers whose current crossed one. Five placements of the clock cells at the via stacks moved the spikes without removing them. The fill plans the decaps of each gap so that no decap stub edge lies within 0.1 um of another on the same rail (commits ff2ed45, 5a05c5b), which took the VDD drop from 0.439% to 0.394% at the cost of 16% of the decap capacitance. The solver still reads the slices between the cells' own stubs, as in 1.0, so its maps overstate the drop along the rails (runs/revision_b.rst).

Closed for 2.1: the patches and benches of the new copy with its directed test, upsets and read-back; the patch against revision B's final netlist, its mapping onto the spare types with a proof, and the rewiring, timing check, routing and extraction stages; the scan checks and floorplan gate that set apart only spares whose clock pin is still tied, each seen failing on a used spare on no chain; the clock density check shown to count the clock gate; the deterministic fill and the layer comparison of GDS streams, seen failing on a moved Activ shape; the reading findings of 2.0 mended (the tree stage's clock-cell count, flow/row_fill.tcl, one register predicate, the IR copy scripts); the specification, interface, integration notes and design review for 2.1; the release run of the four designs from one commit.
