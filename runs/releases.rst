Release runs
============

A release is a commit whose ``make signoff SIGNOFF_FLAGS=--release`` run, on a fresh clone with an empty build folder, eight threads and nothing done by hand, passed. This record keeps what each release run showed and how its figures relate to the recorded runs before it. The record of each release gives the run in full.

Release 1.0 and release 1.1
---------------------------

Release 1.0 is commit 3de6c47, whose release run ended ``SIGNOFF PASS barbacena: 30 passed`` (*Whole sign-off from a clean checkout*). Release 1.1 is commit 6d078de, and its release run ended ``SIGNOFF PASS barbacena_tmr_irq: 31 passed`` and ``SIGNOFF PASS barbacena: 30 passed`` with every project script passing (*Release 1.1: interrupt on TMR_MISMATCH by ECO*). The 1.0 and 1.1 figures of the targets table come from these two runs.

The 1.0 and 1.1 final DEFs built by the flow of commits 7b4d94e and 37e5148 (``make final eco_final`` in a fresh clone, empty build folder, eight threads), which carry revision B's changes behind its setting, are byte-identical to those of the 1.1 release run (SHA-256 694c5d1888fad915c20e84d8a7127f1a6a2069aa21650f84547d699f6cc4720f and c91a18ecdfcfb2211c4e02589dd7d05195d4abb1a55b37a10be1ff242d4d7f11). The commits after 37e5148 change no stage script but flow/row_fill.tcl, whose decap planning runs in revision B alone (1.0's fill is ``filler_placement``, as before). Rebuilt on the flow of 266b2cf from the global-route stage on, with the earlier stages from the 37e5148 rebuild and eight threads, 1.0's global-route, routed and antenna databases equal those of the 37e5148 rebuild byte for byte, its final DEF is again 694c5d18...c4720f, and the 1.1 final DEF built on it is again c91a18ec...4d7f11.

Revision B's recorded run
-------------------------

The recorded run of revision B ran on the flow of commit 5a05c5b with eight threads. ``signoff run signoff/barbacena_rev_b.toml --record`` ended ``SIGNOFF PASS barbacena_rev_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, with every limit of the specification and every goal of its own met, and wrote its rows of runs/signoff.csv. The stages up to hold repair in shift are those of the build on b2b41d6 (equal content stamps), and the rest ran in a clone of 5a05c5b (*Revision B*). The commits after 5a05c5b up to 305ae44 change documents, records and one Makefile comment only.

In the recorded runs of revision B, 1.1 and 1.0, DRC (the kit's deck with its extra rules), LVS, antennas, routing, the power grid, equivalence, crossings, the benches on RTL and netlists, coverage (98.4% of lines, 96.8% of branches) and mutants passed. Power is 140.0 mW for revision B, 140.3 mW for 1.1 and 140.2 mW for 1.0. The release runs leave the kit's extra DRC rules out above 10,000 cells. On revision B's final database, in its recorded run and again in the release run of 2.0, these checks passed: the scan flush and capture of every chain (1,206, 1,205, 1,206 and 1,205 flip-flops), the netlist BIST with its planted fault, the netlist upsets with ``irq``, the RTL upsets, the four-state check, the east latency, the clock tree and clock density, TopMetal2 spacing, utilization, the clock rule check, the IR maps within 1.0's bounds and the IR map without decaps.

Release 2.0
-----------

The release run of 2.0 on commit 305ae44 took 3 h 42 min. It rebuilt 1.0, the 1.1 ECO and revision B and ended ``SIGNOFF PASS barbacena_rev_b: 30 passed``, ``SIGNOFF PASS barbacena_tmr_irq: 31 passed`` and ``SIGNOFF PASS barbacena: 30 passed``, each with all 18 record items equal to runs/signoff.csv, and every project script passed on the three final databases (*Release 2.0: revision B*). Its 1.0 and 1.1 final DEFs are byte-identical to those of the 1.1 release run (SHA-256 694c5d1888fad915c20e84d8a7127f1a6a2069aa21650f84547d699f6cc4720f and c91a18ecdfcfb2211c4e02589dd7d05195d4abb1a55b37a10be1ff242d4d7f11). Its revision B final DEF (28358928331b4e851c2fb7e77bbceebe7dec5cbc8ef9d77ba3449417bbafd731) and netlist are byte-identical to those of revision B's recorded run on the flow of 5a05c5b, so the release 2.0 column of the targets table holds the figures of both runs.

Release 2.0 meets the specification's limits and its own goals: setup +0.392 ns (goal +0.30 ns), hold +0.064 ns (goal +0.05 ns), clock insertion and skew 3.192 and 0.404 ns at the slow corner (1.0's 3.204 and 0.565 ns), and IR drop 0.394% on VDD and 0.329% on VSS (1.0's 0.4202% and 0.3488%).

Release 2.1
-----------

Release 2.1 meets every limit of the specification and every goal of its own: setup +0.390 ns, hold +0.064 ns, IR drop 0.394% on VDD and 0.330% on VSS, no cell added, removed, moved or resized, and 297 nets rerouted within its ceiling of 385. Its recorded run (commit 4e5694a, ``signoff run signoff/barbacena_fifo_irq.toml --record`` on a build with eight threads) wrote its rows of runs/signoff.csv. The 2.1 goals are revision B's margins and the frozen ceilings of signoff/barbacena_fifo_irq.toml.

The first release run, on commit ea6f74c, ran the four sign-off runs side by side, and the kernel ended the 2.1 run for want of memory. ``make signoff`` now runs them two at a time.

The release run of 2.1 on commit 0e31187 rebuilt 1.0, the 1.1 ECO, revision B and the 2.1 change in 3 h 00 min and ended ``SIGNOFF PASS barbacena: 30 passed``, ``SIGNOFF PASS barbacena_tmr_irq: 31 passed``, ``SIGNOFF PASS barbacena_rev_b: 30 passed`` and ``SIGNOFF PASS barbacena_fifo_irq: 31 passed``, each with all 18 record items within their bounds of runs/signoff.csv. 2.1's sign-off figures equal those of its recorded run, and its frozen check found no change in its 12 items. Its final DEFs of 1.0, 1.1 and revision B are byte-identical to those of the 2.0 release run, and 2.1's (SHA-256 000bfdb9b0317ab36832c2c947d2dc55beae9f938110705ddb2f7c312b8b5a3d) to that of 2.1's recorded run (*Release 2.1: a change in metal alone*).

Every project script passed on 2.1's final database in that run: the scan flush and capture of every chain (1,206, 1,205, 1,206 and 1,208 flip-flops, the three used spares on chain 3), the netlist BIST with its planted fault, the netlist upsets with the new copies and ``irq``, the RTL upsets, the four-state check, the east latency, the clock tree within 0.424 and 3.204 ns, clock density, TopMetal2 spacing, utilization, the IR maps, the clock rule and the decap report. The layer comparison found every base layer of revision B and 2.1 equal, and Metal1 to Metal5 and Via1 to Via4 changed. signoff/pending was empty.

The work closed for 2.1 was: the patches and benches of the new copy with its directed test, upsets and read-back; the patch against revision B's final netlist, its mapping onto the spare types with a proof, and the rewiring, timing check, routing and extraction stages; the scan checks and floorplan gate that set apart only spares whose clock pin is still tied, each seen failing on a used spare on no chain; the clock density check shown to count the clock gate; the deterministic fill and the layer comparison of GDS streams, seen failing on a moved Activ shape; the mended findings of the reading of 2.0 (the tree stage's clock-cell count, flow/row_fill.tcl, one register predicate, the IR copy scripts); the specification, interface, integration notes and design review for 2.1; and the release run of the four designs from one commit.

Revision B's mirroring record
-----------------------------

Revision B's placement stage takes the mirroring of its release from flow/rev_b_mirrored.txt, since optimize_mirroring broke ties differently from run to run on the same input. With it, revision B rebuilds the 2.0 release run's databases byte for byte from placement on, and 1.0 and 1.1 rebuild their final DEFs of the 2.0 release run on the mended flow (*Release 2.1: a change in metal alone*, section *Revision B rebuilt*).

The IR solver's rail slices
---------------------------

The sign-off command's IR solver cuts each Metal1 rail into slices at every edge of the pin stubs above and below it, and reads a slice a few nm wide between a stub going down and one going up as up to 47 ohm across the rail. The decaps added tens of thousands of such slices, and the spikes of the map were clock buffers whose current crossed one. Five placements of the clock cells at the via stacks moved the spikes without removing them. Revision B's fill plans the decaps of each gap so that no decap stub edge lies within 0.1 um of another on the same rail (commits ff2ed45 and 5a05c5b), which took the VDD drop from 0.439% to 0.394% at the cost of 16% of the decap capacitance (2,427 pF against the 2,891 pF of a full fill). The solver still reads the slices between the cells' own stubs, as in 1.0, so its maps overstate the drop along the rails (*Revision B*).
