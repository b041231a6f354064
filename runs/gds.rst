GDS, seal ring and fill
=======================

The GDS stage turns the routed database into the hand-off layout in three steps. ``flow/final.tcl`` reads ``route.odb``, ties the supplies of late cells, checks the placement and writes ``final.odb``, ``final.def``, ``final.v`` and ``final_views.txt``, the list of LEF and GDS views that the next step reads. ``flow/gds.py`` streams the DEF with the kit's cell layouts, read where they lie in the platform and in ``$PDK_ROOT``, and adds the kit's seal ring to the top cell, giving ``final_nofill.gds``. ``flow/fill.py`` adds Activ, GatPoly and Metal1 to Metal5 fill to the top cell and writes ``final.gds``. Both Python scripts run on ``python3`` with its ``klayout`` module (0.30.12, the same module as ``$PYTHON_EXE``). The seal ring needs the kit's PCell library, which only the ``klayout`` program (0.30.8) loads, so ``gds.py`` calls the kit's ``sealring.py`` through it.

No routed database existed while the stage was written. It was developed on the clock-tree database with row fill placed by hand (die 1908 by 2620 um), and then run on the global-route database of the current floorplan (die 1976 by 2620 um, 52 ports, 179,127 instances with row fill). The figures below are from that second run. Routing wires will change the metal densities and add the router's own markers, so this record must be repeated on the first routed database.

Commands
--------

Each command runs from the repository's root with ``DESIGN_DIR`` set, as the other stages do.

==========  ====================================================================  ==========================================  ==============================================
Step        Command                                                               Reads                                       Writes
==========  ====================================================================  ==========================================  ==============================================
final       ``openroad -no_init -threads 4 -exit flow/final.tcl``                 ``route.odb``                               ``final.odb``, ``final.def``, ``final.v``, ``final_views.txt``
gds         ``python3 flow/gds.py $(DESIGN_DIR)``                                 ``final.def``, ``final_views.txt``          ``final_nofill.gds``, ``sealring.gds``
fill        ``python3 flow/fill.py $(DESIGN_DIR)``                                ``final_nofill.gds``                        ``final.gds``
==========  ====================================================================  ==========================================  ==============================================

The kit's DRC was run for development with ``run_drc.py --path=final.gds --topcell=barbacena --mp=4 --disable_extra_rules --no_density`` and, for density alone, ``--density_only --density_thr=4``. Without ``--density_thr`` the density run takes every core of the machine.

What is streamed
----------------

The netlist ``final.v`` leaves out the cells without function, found by LEF class: row fill (``CORE SPACER``), antenna diodes (``CORE ANTENNACELL``), I/O fillers and pad corners (``PAD SPACER``) and bond pads (``COVER``). The database and DEF keep them, since the GDS and LVS need them.

The DEF is read with the platform's layer map, so pin shapes land on datatype 2 and port labels on datatype 25, which the kit's decks read. No shape is on datatype 16, and no copy of pins is needed. The LEF files are given with full paths and the technology file's own LEF search is turned off, because it looks in the DEF's folder and drops a via it cannot find with only a warning. ``gds.py`` therefore counts the vias that the DEF's wiring places and fails when the layout holds a different number. On a DEF with three routed vias added by hand and the technology LEF left out, it stopped with ``FAIL vias lost in streaming: {'Via1_XX': 1, 'Via2_XX': 1, 'Via3_XX': 1}``. It also fails when a port has no label, when a placed master has no layout, or when the instance count changes.

The first version dropped the libraries' unused cells by deleting each library's top cell with its tree. The I/O library's top cell holds every pad, so all 206 pad cells vanished from the GDS, and the density run read 15.5% of Activ where the pads carry 0.78 mm2 of it. The libraries' top cells are now pruned, which keeps any cell the design places, and the instance count before and after is compared.

Seal ring
---------

The kit's ``sealring.py`` passes its ``width`` to the PCell's ``w``, which is the ring's height, and its ``height`` to ``l``, the ring's width. Called with the die's width as ``width``, it drew a ring 2620 um wide and 1976 um high. ``gds.py`` swaps them. The ring's boundary (EdgeSeal, 39/4) equals the die, its Passiv ring lies 25 to 29.2 um inside the die edge, and its metal 32.2 to 36.4 um inside (53.2 um at the 45-degree corners), so it stays clear of the bond pads, which start 70 um inside. Its shapes are copied flat into the top cell, with no cell of its own, and ``gds.py`` fails if the ring's boundary differs from the die.

Fill
----

The die is filled in 200 um tiles, four tiles at a time. Each tile reads only the shapes near it. Keep-outs follow the kit's fill rules, and nothing is drawn within 5 um of the seal ring.

- Activ and GatPoly fill go only where no cell is within 1.1 um, because neither may lie over a cell. Each footprint is an Activ square crossed by a GatPoly square that overhangs it by 0.2 um (GFil.j asks for 0.18), as in the kit's own fill style. Footprints are 5 um on a 7 um pitch, then 2.4 um on a 3.6 um pitch in what is left. A footprint keeps 1.1 um from Activ, GatPoly, Cont, pSD, nSD:block, SalBlock, NWell, nBuLay and TRANS, and 11.2 um from a bond pad (Pad.d1R).
- Metal1 to Metal5 fill is 5 um squares on a 6 um pitch, then 2 um squares on a 3 um pitch. It keeps 0.5 um from the same metal, stays out of the pad cells and 3 um from the bond pads, and stays off the SRAMs on Metal1 to Metal4. Each tile is thinned to a density of 65% on Metal1 and Metal2, 50% on Metal3 and Metal4 and 40% on Metal5, so that the die stays under the 60% limit once the wires come in.
- TopMetal1 and TopMetal2 are not filled, because the power grid and pads already give 36% and 32% against a minimum of 25%.

Activ and GatPoly are the tight layers. With fill kept off every cell, only about a quarter of the die is free for it. A GatPoly bar 3 um wide across each footprint, as the kit draws it, gave 14.7% of GatPoly on the first die, so the GatPoly fill now covers the footprint but for the Activ's two ends. The fill adds 374,399 shapes in about 3 minutes.

=========  ============  ==============  =================  =========
Layer      Without fill  With fill       Kit's limits       Windows
=========  ============  ==============  =================  =========
Activ      31.6%         37.7%           35% to 55%         pass
GatPoly    10.9%         17.0%           15% or more        (none)
Metal1     27.8%         38.4%           35% to 60%         pass
Metal2     15.9%         41.7%           35% to 60%         pass
Metal3     33.8%         51.2%           35% to 60%         pass
Metal4     33.7%         51.0%           35% to 60%         pass
Metal5     30.8%         46.1%           35% to 60%         pass
TopMetal1  36.5%         36.5%           25% to 70%         (none)
TopMetal2  31.8%         31.8%           25% to 70%         (none)
=========  ============  ==============  =================  =========

"Windows" is the kit's 800 um window rules (25% to 65% of Activ, 25% to 75% of each metal).

DRC
---

All runs are on the global-route database, so no signal wire is in the layout yet.

==================================================  ===============  ==============  =========
Rule                                                Without fill     With fill       Run time
==================================================  ===============  ==============  =========
Density: AFil.g, GFil.g, M1.j to M5.j               7                0               4 to 6.5 min
Density: M2Fil.h                                    24               0
Density: M3Fil.h, M4Fil.h, M5Fil.h                  8 each           0
Main rules: Pad.fR_M2                               not run          522             21 min
Main rules: Pad.fR_M3, _M4, _M5, _TM1               not run          66 each
Main rules: Pad.fR_TM2                              not run          93
Main rules: metal1_pin_Offgrid                      not run          252
All other main rules, seal ring and fill included   not run          0
Extra fill rules (AFil, GFil, M1Fil to TM2Fil)      not run          0               20 s
==================================================  ===============  ==============  =========

The Pad.fR markers are where the kit's bond pad meets its I/O cell, which the sign-off notes and does not count. The 252 ``metal1_pin_Offgrid`` markers are pin shapes drawn on a 1 nm grid inside the kit's ``sg13g2_IOPadOut30mA`` (its clamp subcells ``sg13g2_Clamp_N15N15D`` and ``sg13g2_Clamp_P15N15D``), not shapes of the GDS stage. No marker lies where two pads abut. The extra fill rules were run from a cut-down copy of the kit's extra deck, holding its layer definitions and its filler rules, outside the repository.

Not run
-------

- Nothing here is on a routed database, so the routing's own markers, the metal densities with wires and the via count of a routed DEF are still to be seen.
- ``signoff run`` was not run, so the sign-off's own holding of the GDS to the database, its count of markers inside the kit's cells, and LVS are unchecked.
- The kit's extra rules other than the fill rules, and the antenna rules, were not run on the whole die.
