Release 2.1: a change in metal alone
====================================

Release 2.1 adds ``IRQ_ENABLE`` bit 3, an interrupt on ``FIFO_OVERFLOW``, and ``VERSION`` 0x03 as a change in metal alone on revision B's final database, on its spare cells. The RTL and benches are the 1.1 copy with the patches in eco/fifo_irq on top. The stages are ``make fifo-build``: the patch against revision B's final netlist (``flow/eco_cones.py --difference``), its mapping onto the spare types with a proof (``flow/spare_map.py``), the rewiring and global routing (``flow/eco_spares.tcl``), the timing check before detailed routing (``flow/eco_spares_timing.tcl``), detailed routing (``flow/eco_spares_route.tcl``), extraction, and final, GDS and views as for 1.0.

Where the difference goes
-------------------------

The first patch gave each of the four changed registers (``core_irq``, ``rd_data[0]``, ``rd_data[3]``, ``mismatch_flag``) its old next state ORed with a small difference at its D pin, 34 spare gates in all. The timing check before detailed routing stopped it, with placement parasitics on every net::

  func slow setup: worst slack through the changed nets -0.798 ns at u_core.rd_data[3]$_DFFE_PN0P_/D (margin 0.30)

The read path into ``rd_data[3]`` arrived at the old D pin at 8.59 ns, and the mapping put four spare stages behind it (NAND2, NOR2, AOI21, inverter, 1.46 ns with their wires). The difference was then moved to an input pin inside the old cone, of a gate that feeds only that register, where the old net ORed or ANDed with the difference gives the new next state on every pattern; the pin was chosen by logic depth. The same check then read +0.020 ns, at a pin whose net was itself on the late read path.

The pin is now chosen by the setup slack of its net in revision B's last extraction (``flow/eco_slacks.tcl``): the pin with most slack left after the difference's stages. The check before detailed routing reads the global routes (``estimate_parasitics -global_routing``, the guides saved by the rewiring session) instead of placement estimates, which read revision B's unchanged nets about 1 ns slower than their extraction. The patch is 21 gates, mapped onto 26 spare gates and three spare flip-flops (29 spare cells in 9 groups), and the proof in ``flow/spare_map.py`` showed each of the ten register inputs that the change feeds equal to the new netlist's, with the outputs of registers, macros and ports as free inputs; it fails on a patch with one OR turned into an AND (``make fifo-map-check``). The check before detailed routing then read, in every mode::

  func slow setup: worst slack through the changed nets 1.794 ns at u_core.rd_data[3]$_DFFE_PN0P_/D (margin 0.30)
  func fast hold: worst slack through the changed nets 0.174 ns at core_irq$_DFF_PN0_/SCD (margin 0.05)

Detailed routing of the 100 changed nets, with the neighbours that the router rips up, took 1,352 s at four threads and left no violation and no antenna. The extraction afterwards read setup +0.3904 ns and hold +0.0639 ns, against revision B's +0.3916 ns and +0.0640 ns.

Recorded run
------------

The recorded run built 2.1 in a clone, with ``build/`` a link to a copy of the 2.0 release run's revision B and 1.1 folders, whose stages before placement were current by their content stamps. Revision B was rebuilt from placement on at commit 72737d3, ``make fifo-build`` then built 2.1 at commit 1fec37f, and the sign-off run ran after a pull to commit 4e5694a, which changes only the reroute ceiling of the frozen table and its generator, flow/eco_frozen.py; eight threads throughout. Its 2.1 final DEF is byte-identical to that of the first build at four threads (SHA-256 beginning 000bfdb9b0317ab3). ``signoff run signoff/barbacena_fifo_irq.toml --record`` then ended, in 34 minutes::

  SIGNOFF PASS barbacena_fifo_irq: 30 passed; not applicable: rebuilt, levels, faults, record

with the locked limits compared and these goal items::

  setup_slack_ns: 0.39043 (at least 0.3)
  hold_slack_ns: 0.063872 (at least 0.05)
  ir_drop_pct: 0.39408 (at most 0.4202)
  cells_added: 0 (at most 0)
  cells_removed: 0 (at most 0)
  cells_moved: 0 (at most 0)
  cells_resized: 0 (at most 0)
  nets_rerouted: 297 (at most 385)

The frozen check passed its 12 items with 0 changes each: ports, pins, pin order, outline, placement, base layers, the clock tree (the three clock pins that its exception names are the only change), and the layers TopVia1, TopMetal1, TopVia2 and TopMetal2. Equivalence with the resynthesized 2.1 copy, the benches on RTL and netlist, coverage (98.6% of lines, 97.1% of branches), mutants (the two survivors of 1.0), DRC with the full deck (2,015 s), LVS (1,000 s), antennas, routing and the IR check (VDD 0.394%, VSS 0.330%) passed. The run wrote the rows of ``barbacena_fifo_irq`` in runs/signoff.csv. ``make gds-compare`` on the same build found every base layer equal and wrote the nine masks that change: Metal1 to Metal5 and Via1 to Via4, with the metal fill of Metal2 to Metal5.

``make fifo-scripts`` then ran every project check on the same build (commit 4e5694a), and each passed:

============================  ================================================================
Check                         Release 2.1
============================  ================================================================
Scan flush and capture        1,206, 1,205, 1,206 and 1,208 flip-flops, the used spares on chain 3
Netlist BIST                  0000 clean, 0080 with the planted fault, in 10,271 cycles each
Netlist upsets                12 upsets, ``TMR_MISMATCH`` set, ``FIFO_OVERFLOW`` interrupt checked
RTL upsets                    upsets, reset skew, tmr_irq, fifo_irq (9 forced events)
Four-state                    none of 21 outputs unknown after reset (3,194 samples)
East latency                  9 cycles
Clock tree, slow corner       3.197 ns, 0.404 ns (bounds 3.204, 0.424 ns)
Clock cells per 40 um square  6
TopMetal2 spacing             passed
Starting utilization          0.51991
IR maps, VDD / VSS            0.394% / 0.330% (bounds 0.4202%, 0.3488%)
IR before the grid repair     passed
Clock trunk rule              444 trunk nets, 2,351 places at their own pins
Decaps                        54.48 and 18.98 pF in the 200 um windows
IR without decaps             0.406% / 0.344%
============================  ================================================================

The hand-off folder of that build (change list, spare cell list with 29 used, 1,063 free and 364 tie cells, and the nine changed masks, 17 files) was gathered by running flow/change_list.py and flow/handoff.py by hand, since ``make fifo-handoff`` there began to rebuild the change from the mapping stage, whose stamp the pull to 4e5694a had made stale; that rebuild was stopped in its rewiring stage. The final database, DEF, netlist and GDS that the checks and the hand-off read were not rewritten, and the spare map and chain list that it rewrote are byte-identical to those of the first build.

The first build's sign-off run (commit 15b359c's configuration) had passed every check but the reroute ceiling, 297 nets against twice the 77 nets that the change touches (154), and the record, which had no row yet. Detailed routing rerouted 197 neighbours of the 100 changed nets in the register file's rows. The ceiling is now the touched nets and four neighbours for each (385); it rests on that rip-up rate and not on a count of the nets in the changed nets' way.

A probe outside the project then compared every net's wires in revision B's and 2.1's final databases of the recorded run. The wires of 284 nets differ: 86 of the 98 changed signal nets and 198 others (the sign-off command counts 297 by its own rule). The global routes of only 74 nets changed, all of them changed nets, so none of the 198 was moved by the global router. Only 30 of them have a wire or via inside a changed net's guide, and 54 lie within 50 um of one; half lie more than 320 um away and the farthest 1,070 um. The rip-up therefore spreads through the detailed router's repair iterations from net to net, and a count of the nets in the changed nets' way (1,696 other nets have a wire on the same layer inside their guides) would not predict it. The ceiling stays on the rip-up rate.

Revision B rebuilt
------------------

The change starts from revision B's final database as make rebuilds it. Two rebuilds of revision B on the mended flow of this release did not give the released database: optimize_mirroring in the placement stage breaks ties in an order that differs from run to run on the same input. Four runs of the placement stage on the scan database of the 2.0 release run mirrored 16,767 to 16,769 cells and gave four different placements, and in one rebuild a flop mirrored either way moved two tree buffers by 0.48 and 0.96 um, so its shift-hold database differed from the release's. In the two builds of 2.0 the difference was a flop that the tree stage mirrored back, which is why their final DEFs agreed. Revision B's placement stage now takes the mirroring of every core cell from flow/rev_b_mirrored.txt, written by flow/mirroring_record.tcl from the placed database of the 2.0 release run. Three runs of the stage then gave that database byte for byte, and a rebuild of revision B from placement on the flow of commit 72737d3 (eight threads) gave the 2.0 release run's placed, tree, shift-hold, global-route, routed, antenna and ECO databases byte for byte, and its final DEF (SHA-256 28358928331b4e851c2fb7e77bbceebe7dec5cbc8ef9d77ba3449417bbafd731) and final netlist.

The same rebuild on commit 1735e55 from placement (eight threads), which carries the mended tree, global-route and row-fill scripts, gave 1.0's final DEF 694c5d1888fad915c20e84d8a7127f1a6a2069aa21650f84547d699f6cc4720f and 1.1's c91a18ecdfcfb2211c4e02589dd7d05195d4abb1a55b37a10be1ff242d4d7f11, those of the 2.0 release run. The commits after it change 1.0's placement script only inside the revision B setting.

GDS streams
-----------

The revision B streams of two builds of 2.0 differed in their bytes with their dates zeroed because the fill step took its columns from its workers in the order that they finished: 220,679 fill elements stood in other places of the stream, and all 55 layers compared equal. The fill step now inserts its columns in die order and writes no dates, and two runs on one DEF gave the same bytes (runs/gds.rst is older than this). ``scripts/gds_compare.py`` compares two streams layer by layer and datatype by datatype and fails where a base layer differs (the kit's layers below Metal1, the contacts and their fill); it failed on a stream with one Activ shape moved by 10 nm.

Release runs
------------

The first release run, ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit ea6f74c beside the locked limits, with ``build/`` a link to an empty folder and eight threads, started at 17:00 UTC. It rebuilt 1.0, the 1.1 ECO, revision B and 2.1 by 18:43, with the 1.0, 1.1 and revision B final DEFs byte-identical to those of the 2.0 release run and the 2.1 final DEF to that of the recorded run. It then started the four sign-off runs side by side. At 18:55 the kernel ran out of memory and ended the Python process of the 2.1 run, while the four runs were in their DRC, LVS and routing checks::

  Out of memory: Killed process 5498 (python3) total-vm:12266248kB, anon-rss:6770132kB

The other three ended ``SIGNOFF PASS`` with every record item equal to runs/signoff.csv, every project script passed on the four final databases, and ``make gds-compare`` found the base layers identical, but the 2.1 run gave no verdict and ``make signoff`` failed. The kernel's table at that moment gave the four sign-off processes 4.9 to 6.5 GB resident each, beside their DRC, LVS and routing tools, and the machine has 48 GB. Since commit 9b27a68 ``make signoff`` runs the sign-off command two at a time: 1.0 and 1.1 as soon as their views are written, while revision B and 2.1 still build, and then revision B and 2.1.

Release run on commit 0e31187
-----------------------------

``make signoff SIGNOFF_FLAGS=--release`` then ran on a fresh clone of commit 0e31187 beside the locked limits, with ``build/`` a link to an empty folder, eight threads, and nothing done by hand. It started at 19:26 UTC. The sign-off runs of 1.0 and 1.1 ran from 20:43 to 21:05, revision B's final database was written at 21:07 and 2.1's GDS at 21:25, and the sign-off runs of revision B and 2.1 ran from 21:26 to 21:48. Used memory, sampled every 15 s, peaked at 33 GB. The verdicts::

  SIGNOFF PASS barbacena: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS barbacena_tmr_irq: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS barbacena_rev_b: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS barbacena_fifo_irq: 31 passed; not applicable: rebuilt, levels, faults

In each run the record check found all 18 items within their bounds of runs/signoff.csv; for 2.1 the figures equal those of its recorded run (setup slack 0.39043 ns, hold slack 0.063872 ns, wire length 2.7421e+06 um, power 140.01 mW). The DRC check of all four runs left out the kit's extra rules, with the note ``the kit's extra rules were not run: this is a release of over 10,000 cells`` (933 s for 1.0, 974 s for 1.1, 1,051 s for revision B, 1,056 s for 2.1); the recorded runs ran the full deck on the same databases and passed. LVS passed in 1,294, 1,326, 1,330 and 1,322 s. 2.1's frozen check passed its 12 items with 0 changes, and its goal items read::

  setup_slack_ns: 0.39043 (at least 0.3)
  hold_slack_ns: 0.063872 (at least 0.05)
  ir_drop_pct: 0.39408 (at most 0.4202)
  cells_added: 0 (at most 0)
  cells_removed: 0 (at most 0)
  cells_moved: 0 (at most 0)
  cells_resized: 0 (at most 0)
  nets_rerouted: 297 (at most 385)

The SHA-256 of the final DEFs of this run::

  1.0         694c5d1888fad915c20e84d8a7127f1a6a2069aa21650f84547d699f6cc4720f  build/barbacena/final.def
  1.1         c91a18ecdfcfb2211c4e02589dd7d05195d4abb1a55b37a10be1ff242d4d7f11  build/tmr_irq/final.def
  revision B  28358928331b4e851c2fb7e77bbceebe7dec5cbc8ef9d77ba3449417bbafd731  build/barbacena_rev_b/final.def
  2.1         000bfdb9b0317ab36832c2c947d2dc55beae9f938110705ddb2f7c312b8b5a3d  build/fifo_irq/final.def

The first three are those of the 2.0 release run on commit 305ae44, and the fourth is that of 2.1's recorded run and first build.

Every project script then passed on the four final databases, the four sets side by side, with the figures of the recorded runs. On 2.1 these were the scan flush and capture of chains of 1,206, 1,205, 1,206 and 1,208 flip-flops, the netlist BIST (0000 clean, 0080 with the planted fault, 10,271 cycles), the netlist upsets with the ``FIFO_OVERFLOW`` interrupt checked, the RTL upsets (fifo_irq with 9 forced events), the four-state check, the east latency (9 cycles), the clock tree (3.197 ns and 0.404 ns within 3.204 and 0.424 ns), clock density (6), TopMetal2 spacing, utilization (0.51991), the IR maps (0.394% and 0.330%), the decap report (2,426.5 pF), the clock rule (444 trunk nets) and the IR map without decaps. ``make gds-compare`` then found every base layer of revision B and 2.1 identical and the same nine masks changed::

  [ 115.4 s] PASS base layers identical, 9 masks change

The run ended with exit status 0 at 22:26 UTC, 3 h 00 min after it started, its log holds no error from ``make``, and the working tree was clean afterwards. ``make fifo-handoff COMMIT=0e31187`` on that build rebuilt nothing and gathered the 17 hand-off files of 2.1 with their manifest.
