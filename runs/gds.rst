GDS, seal ring and fill
=======================

The GDS stage turns the routed database into the hand-off layout in three steps. ``flow/final.tcl`` reads the routed database after antenna repair, ties the supplies of late cells, checks the placement and writes ``final.odb``, ``final.def``, ``final.v`` and ``final_views.txt``, the list of LEF and GDS views that the next step reads. ``flow/gds.py`` streams the DEF with the kit's cell layouts, read where they lie in the platform and in ``$PDK_ROOT``, and adds the kit's seal ring to the top cell, giving ``final_nofill.gds``. ``flow/fill.py`` adds Activ, GatPoly and Metal1 to Metal5 fill to the top cell and writes ``final.gds``. Both Python scripts run on ``python3`` with its ``klayout`` module (0.30.12, the same module as ``$PYTHON_EXE``). The seal ring needs the kit's PCell library, which only the ``klayout`` program (0.30.8) loads, so ``gds.py`` calls the kit's ``sealring.py`` through it.

The stage was developed on the clock-tree database with row fill placed by hand, then run on the global-route database, and last on the first routed database, whose die is 1980 by 2620 um with 52 ports and 448,521 instances, row fill and antenna diodes included. The figures below are from the routed database unless a row says otherwise.

Commands
--------

Each command runs from the repository's root with ``DESIGN_DIR`` set, as the other stages do. ``make final`` and ``make gds`` run the first three.

==========  ====================================================  ============================================  ==============================================================  =========
Step        Command                                               Reads                                         Writes                                                          Time
==========  ====================================================  ============================================  ==============================================================  =========
final       ``openroad -no_init -exit flow/final.tcl``            ``antenna.odb``                               ``final.odb``, ``final.def``, ``final.v``, ``final_views.txt``  9 s
gds         ``python3 flow/gds.py $(DESIGN_DIR)``                 ``final.def``, ``final_views.txt``            ``final_nofill.gds``, ``sealring.gds``                          21 s
fill        ``python3 flow/fill.py $(DESIGN_DIR)``                ``final_nofill.gds``                          ``final.gds``                                                   7.5 min
==========  ====================================================  ============================================  ==============================================================  =========

The kit's DRC was run for development with ``run_drc.py --path=final.gds --topcell=barbacena --mp=4 --disable_extra_rules --no_density`` and, for density alone, ``--density_only --density_thr=4``. Without ``--density_thr`` the density run takes every core of the machine. ``fill.py`` runs four processes, prints the density of each layer over the die before and after fill, and fails when one is outside the kit's limits over the die; with the Metal1 minimum raised to 50% for a trial it stopped with ``FAIL density outside the kit's limits: Metal1 44.9%``. Its figures have matched the kit's density deck to 0.1% on every run.

What is streamed
----------------

The netlist ``final.v`` leaves out the cells without function, found by LEF class: row fill (``CORE SPACER``), antenna diodes (``CORE ANTENNACELL``), I/O fillers and pad corners (``PAD SPACER``) and bond pads (``COVER``). The database and DEF keep them, since the GDS and LVS need them.

The DEF is read with the platform's layer map, so pin shapes land on datatype 2 and port labels on datatype 25, which the kit's decks read. No shape is on datatype 16, and no copy of pins is needed. The LEF files are given with full paths and the technology file's own LEF search is turned off, because it looks in the DEF's folder and drops a via it cannot find with only a warning. ``gds.py`` therefore counts the vias that the DEF's wiring places and fails when the layout holds a different number. On the routed database it found 319,069 vias of 30 kinds in both. On a DEF with three routed vias added by hand and the technology LEF left out, it stopped with ``FAIL vias lost in streaming: {'Via1_XX': 1, 'Via2_XX': 1, 'Via3_XX': 1}``. It also fails when a port has no label, when a placed master has no layout, or when the instance count changes.

The first version dropped the libraries' unused cells by deleting each library's top cell with its tree. The I/O library's top cell holds every pad, so all 206 pad cells vanished from the GDS, and the density run read 15.5% of Activ where the pads carry 0.78 mm2 of it. The libraries' top cells are now pruned, which keeps any cell the design places, and the instance count before and after is compared.

Seal ring
---------

The kit's ``sealring.py`` passes its ``width`` to the PCell's ``w``, which is the ring's height, and its ``height`` to ``l``, the ring's width. Called with the die's width as ``width``, it drew a ring 2620 um wide and 1976 um high. ``gds.py`` swaps them. The ring's boundary (EdgeSeal, 39/4) equals the die, its Passiv ring lies 25 to 29.2 um inside the die edge, and its metal 32.2 to 36.4 um inside (53.2 um at the 45-degree corners), so it stays clear of the bond pads, which start 70 um inside. Its shapes are copied flat into the top cell, with no cell of its own, and ``gds.py`` fails if the ring's boundary differs from the die.

Fill
----

The die is filled in 200 um tiles, four tiles at a time. Each tile reads only the shapes near it. Keep-outs follow the kit's fill rules, and nothing is drawn within 5 um of the seal ring. Each pattern is placed on a grid and then on the grid shifted by half a pitch in x, in y and in both, so that narrow room between wires is used too.

- Activ and GatPoly fill go only where no cell is within 1.1 um, because neither may lie over a cell. Each footprint is an Activ square crossed by a GatPoly square that overhangs it by 0.2 um (GFil.j asks for 0.18), as in the kit's own fill style. Footprints are 5 um on a 7 um pitch, then 2.4 um on a 3.6 um pitch in what is left. A footprint keeps 1.1 um from Activ, GatPoly, Cont, pSD, nSD:block, SalBlock, NWell, nBuLay and TRANS, and 11.2 um from a bond pad (Pad.d1R).
- Metal1 to Metal5 fill is squares of 5, 2 and 1 um on pitches of 6, 3 and 1.5 um. It keeps 0.5 um from the same metal and 3 um from the bond pads, and stays off the SRAMs on Metal1 to Metal4. It goes into the I/O cells, as the kit's own fill scripts do. Each tile is thinned to a density of 65% on Metal1 and Metal2, 50% on Metal3 and Metal4 and 40% on Metal5, so that no layer nears the 60% limit.
- TopMetal1 and TopMetal2 are not filled, because the power grid and pads already give 36% and 32% against a minimum of 25%.

Activ and GatPoly are the tight layers. With fill kept off every cell, only about a quarter of the die is free for it. A GatPoly bar 3 um wide across each footprint, as the kit draws it, gave 14.7% of GatPoly on the clock-tree database, so the GatPoly fill now covers the footprint but for the Activ's two ends.

Two versions of the metal fill failed on the routed database, although both had passed before routing:

- With the I/O cells kept clear of fill, Metal2 reached 31.3% of the die by the fill script's own count. The routed core leaves little room for Metal2 fill, and the pads carry only 13% of Metal2. Letting fill into the I/O cells gave 43.9%.
- The four 800 um windows over the middle of the core then held 22.1% to 23.4% of Metal2 and 23.2% to 23.9% of Metal3, against 25% (M2Fil.h and M3Fil.h, four markers each). About 0.1 mm2 of each such window had room only for fill narrower than 2 um between the wires. The shifted grids and the 1 um squares fixed it, at the cost of 7.5 minutes instead of 2.6 and 721,636 fill shapes instead of about 375,000.

=========  ============  ==============  =================
Layer      Without fill  With fill       Kit's limits
=========  ============  ==============  =================
Activ      31.6%         38.1%           35% to 55%
GatPoly    10.9%         17.4%           15% or more
Metal1     28.0%         44.7%           35% to 60%
Metal2     19.0%         46.3%           35% to 60%
Metal3     37.2%         44.2%           35% to 60%
Metal4     36.4%         47.3%           35% to 60%
Metal5     32.3%         45.9%           35% to 60%
TopMetal1  36.4%         36.4%           25% to 70%
TopMetal2  31.8%         31.8%           25% to 70%
=========  ============  ==============  =================

Every 800 um window passes with fill (25% to 65% of Activ, 25% to 75% of each metal).

DRC
---

The density rows are markers of the kit's density deck, one for each failing layer or window. "Fill on one grid" is the fill that already went into the I/O cells but had no shifted grids and no 1 um squares. The main rules ran with ``--disable_extra_rules``. The extra rules were run only for fill (AFil, GFil and M1Fil to TM2Fil), from a cut-down copy of the kit's extra deck that holds its layer definitions and filler rules, kept outside the repository.

=====================================================  ============  ===================  ===================  ===========
Rule                                                   No fill       Fill on one grid     Final fill           Run time
=====================================================  ============  ===================  ===================  ===========
AFil.g, GFil.g, M1.j, M2.j, M5.j                       1 each        0                    0                    7 to 10 min
M2Fil.h                                                24            4                    0
M3Fil.h                                                6             4                    0
M4Fil.h, M5Fil.h                                       8 each        0                    0
Pad.fR_M2                                              not run       522                  522                  35 min
Pad.fR_M3, _M4, _M5, _TM1                              not run       66 each              66 each
Pad.fR_TM2                                             not run       93                   93
metal1_pin_Offgrid                                     not run       252                  252
Every other main rule, seal ring and fill included     not run       0                    0
Extra fill rules                                       not run       0                    0                    1 min
=====================================================  ============  ===================  ===================  ===========

The Pad.fR markers are where the kit's bond pad meets its I/O cell, which the sign-off notes and does not count. The 252 ``metal1_pin_Offgrid`` markers are pin shapes drawn on a 1 nm grid inside the kit's ``sg13g2_IOPadOut30mA`` (its clamp subcells ``sg13g2_Clamp_N15N15D`` and ``sg13g2_Clamp_P15N15D``), not shapes of the GDS stage. No marker lies where two pads abut, and the core's wiring has none: the router's own report is empty too.

Not run
-------

- ``signoff run`` was not run, so the sign-off's own holding of the GDS to the database, its count of markers inside the kit's cells, its density run and LVS are unchecked. Whether it accepts metal fill inside the I/O cells, which it reads as black boxes, is therefore not known.
- The kit's extra rules other than the fill rules, and the antenna rules, were not run on the whole die.
- The fill's coupling to signal wires is not in the parasitics, which are extracted from the database without it.
