Release 2.0: revision B
=======================

Release 2.0 is revision B, the new full-layer base with the function of release 1.1: spare cell groups, decap fill, the ``clock_trunk`` routing rule and the margin goals of signoff/barbacena_rev_b.toml (*Revision B* among the runs). Its release run is the one below. Releases 1.0 and 1.1 build beside it from the same checkout, unchanged.

Release run on commit 305ae44
-----------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit 305ae44 beside the locked limits, with ``build/`` a link to an empty folder, eight threads, and nothing done by hand. It started at 06:37 UTC and its last check ended at 10:19 UTC, 3 h 42 min. It rebuilt 1.0 from synthesis and then the 1.1 ECO on it, and revision B from synthesis beside them, ran the three sign-off runs side by side, and then every project script on the three final databases. Its log holds no error from ``make``, and the working tree was clean afterwards::

  SIGNOFF PASS barbacena: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS barbacena_tmr_irq: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS barbacena_rev_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

In each run the record check found all 18 items of runs/signoff.csv within their bounds, each measured figure equal to the recorded one to the digits printed: for revision B setup slack 0.39157 ns, hold slack 0.063967 ns, cell area 6.7963e+05 um2, wire length 2.7362e+06 um and power 139.98 mW, against its recorded run on commit 5a05c5b. The DRC check of all three runs left out the kit's extra rules, with the note ``the kit's extra rules were not run: this is a release of over 10,000 cells`` (1,325 s for 1.0, 1,354 s for 1.1, 1,430 s for revision B); the recorded runs ran the full deck on the same databases and passed. LVS passed in 1,808, 1,813 and 1,873 s. The goal items of revision B's report (``report.json`` of its run), each given here as name and text, read::

  setup_slack_ns: 0.39157 (at least 0.3)
  hold_slack_ns: 0.063967 (at least 0.05)
  ir_drop_pct: 0.394 (at most 0.4202)
  die_area_um2: 5.219e+06 (at most 5.25e+06)
  bench_photons_per_cycle: 1 (at least 1)
  bench_photons_lost: 0 (at most 0)
  bench_max_report_cycles: 168 (at most 320)

and the items of its IR check read ``0.394 % (at most 1.6), 4.73 mV at clkbuf_7_14_0_core_clk (975.12, 779.187)`` for VDD and ``0.32942 % (at most 1.6), 3.95 mV at clkbuf_5_30_0_core_clk (1270.32, 2029.47)`` for VSS.

Final databases
---------------

The SHA-256 of the final DEFs of this run::

  1.0         694c5d1888fad915c20e84d8a7127f1a6a2069aa21650f84547d699f6cc4720f  build/barbacena/final.def
  1.1         c91a18ecdfcfb2211c4e02589dd7d05195d4abb1a55b37a10be1ff242d4d7f11  build/tmr_irq/final.def
  revision B  28358928331b4e851c2fb7e77bbceebe7dec5cbc8ef9d77ba3449417bbafd731  build/barbacena_rev_b/final.def

The 1.0 and 1.1 final DEFs are byte-identical to those of the release run of 1.1 on commit 6d078de. The revision B final DEF and final netlist are byte-identical to those of its recorded run on the flow of 5a05c5b, and so are its shift-hold, global-route, routed, antenna, ECO and final databases. The GDS streams of the two revision B builds differ in their bytes, also with the dates of their library and structure records set to zero; they were not compared further. DRC and LVS passed on each of them.

Project scripts
---------------

Every project script passed on the three final databases in the same run (``make scripts``, ``make eco-scripts`` and ``make rev-b-scripts`` side by side), with the figures of the recorded runs:

============================  ==============================  ==============================  ================================================
Check                         1.0                             1.1                             Revision B
============================  ==============================  ==============================  ================================================
Scan flush and capture        1,205, 1,205, 1,205, 1,204      1,205, 1,205, 1,205, 1,207      1,206, 1,205, 1,206, 1,205 flip-flops
Netlist BIST                  0000 clean, 0080 with fault     0000, 0080                      0000, 0080, in 10,271 cycles each
Netlist upsets                passed                          passed, ``irq`` checked         passed, ``irq`` checked
RTL upsets                    upsets, reset skew              upsets, reset skew, tmr_irq     upsets, reset skew, tmr_irq
Four-state                    none unknown after reset        the same                        the same (3,194 samples of 21 outputs)
East latency                  9 cycles                        9 cycles                        9 cycles
Clock tree, slow corner       3.204 ns, 0.565 ns              3.230 ns, 0.570 ns              3.192 ns, 0.404 ns (bounds 3.204, 0.565 ns)
Clock cells per 40 um square  6                               6                               6
TopMetal2 spacing             passed                          passed                          passed
Starting utilization          0.51990                         0.51990                         0.51991
IR maps, VDD / VSS            0.420% / 0.349%                 0.420% / 0.349%                 0.394% / 0.329% (bounds 0.4202%, 0.3488%)
IR before the grid repair     passed                          passed                          passed (4.88 mV VDD, 4.12 mV VSS)
Clock trunk rule                                                                              444 trunk nets, 2,491 places at their own pins
Decaps                                                                                        77,895, 2,426.5 pF; 54.48 and 18.98 pF in the windows
IR without decaps                                                                             0.408% / 0.342%
============================  ==============================  ==============================  ================================================

``make handoff``, ``make eco_handoff`` and ``make rev-b-handoff`` with ``COMMIT=305ae44`` then gathered 14, 14 and 15 hand-off files on that build; revision B's holds ``spare_cells.txt``.

What is open
------------

The release meets every limit of the specification in all three designs and every goal of revision B. Left as it was in the recorded run: the ECO stage of revision B gives back 0.37 ns of setup through the size-1 buffer that its fanout repair puts on the worst path (*Revision B*, section *What is left*); the IR figures are the sign-off solver's maps, which read the slices between the cells' own stubs along the rails as in 1.0; and no configuration for a metal-only change on the spares exists yet.
