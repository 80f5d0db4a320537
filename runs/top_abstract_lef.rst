Top abstract LEF bring-up, build of commit 751a0e2
==================================================

The abstract LEF of ``trk_top`` was written from the routed database of the build of commit
``751a0e2`` (``build/trk_top``, final stage at 10:21 UTC on 2026-12-21). Then it was read back
against the final DEF of the same build. We ran the script with the flow's OpenROAD
(``OPENROAD_EXE`` in ``tools/tools.mk``), because the installed ``openroad`` is older and cannot
read the schema of the routed database::

  ODB=build/trk_top/orfs/results/asap7/trk_top/base/6_final.odb OUT=/var/cache/kirkwall-helperB/run/trk_top.lef \
    $OPENROAD_EXE -exit -no_init -threads 1 flow/top_abstract.tcl
  python3 scripts/handoff_top_lef.py /var/cache/kirkwall-helperB/run/trk_top.lef build/trk_top/final.def

The script took 0.76 s to 0.99 s of wall time over three runs, with 395 MB peak memory. The
check took 5.3 s. The runs after the last edit of the script wrote the same file. We also ran the flow's ``run`` target with
``RUN_SCRIPT=flow/top_abstract.tcl``, ``NUM_CORES=1`` and a ``BUILD_DIR`` in the scratch folder,
and it wrote the same file byte for byte in 1.6 s. The database was not saved, and its SHA-256
sum was the same after the runs.

What the LEF holds
------------------

The top's DEF has no VDD or VSS pins, since the SoC feeds both rails by vias onto the M9 straps.
The script therefore makes the two supply pins in the session from the M9 boxes of the special
nets, and then calls ``write_abstract_lef -bloat_occupied_layers``. The writer covers the whole
die on every layer in use, over the pins as well. It has no option to keep them open, so the
script rewrites the OBS of each routing layer as the die less that layer's pin shapes. No
spacing margin is left around a pin. A margin would open free track next to the pin, where the
block's own wiring can sit at minimum spacing.

==================  ==========================================================================
Item                Content
==================  ==========================================================================
Macro               ``trk_top``, CLASS BLOCK, SIZE 333.234 BY 377.73 um, no ORIGIN shift
Signal pins         177 (122 inputs, 55 outputs), one rectangle each: M4 10, M5 91, M6 8, M7 68
Supply pins         VDD (USE POWER) and VSS (USE GROUND), INOUT, 33 M9 straps each (2 um wide)
OBS, M1 to M3, M8   the die, one rectangle per layer
OBS, M4 to M7       the die less the signal pins (21, 93, 17 and 70 rectangles)
OBS, M9             the die less the 66 straps (135 rectangles)
OBS, other layers   RVTN, RVTP, SLVTN and SLVTP over the die, as the writer gives them
==================  ==========================================================================

The signal pins are reached across the south and west die edges, and the straps from above
through V9. The SoC has no free track over the die on M1 to M9. The LEF was also read with the
technology LEF into OpenROAD, which gave no warning and found 177 signal pins, one power pin and
one ground pin.

Read-back check
---------------

On the real LEF the check passed with exit status 0::

  handoff_top_lef: signal pins DEF 177, LEF 177, 0 only in the DEF, 0 only in the LEF
  handoff_top_lef: signal pin shapes 177 of 177 on the same layer and rectangle to the DBU, by layer {'M4': 10, 'M5': 91, 'M6': 8, 'M7': 68}
  handoff_top_lef: supply pins VDD USE POWER DIRECTION INOUT 33 M9 shapes for 33 DEF straps, VSS USE GROUND DIRECTION INOUT 33 M9 shapes for 33 DEF straps; DEF supply pins none
  handoff_top_lef: OBS rectangles M1 1, M2 1, M3 1, M4 21, M5 93, M6 17, M7 70, M8 1, M9 135; DEF uses M1 M2 M3 M4 M5 M6 M7 M8 M9; 0 OBS misses (used layer without OBS, OBS over a pin or off the die, die left open); other OBS layers (not checked) RVTN RVTP SLVTN SLVTP
  handoff_top_lef: ok

Each bad input below is a copy of that LEF with one change, kept in
``/var/cache/kirkwall-helperB/bad`` with its log. Each one failed with exit status 1.

==================  ===========================================  =====================================================================
Input               Change                                       First line of the check
==================  ===========================================  =====================================================================
moved_1dbu          ``axi_clk`` moved 1 DBU east                 ``MISS PIN axi_clk is [('M5', (170977, 0, 171001, 84))] in the LEF, (M5, (170976, 0, 171000, 84)) in the DEF``
other_layer         ``axi_clk`` on M4 instead of M5              ``MISS PIN axi_clk is [('M4', (170976, 0, 171000, 84))] in the LEF, (M5, ...) in the DEF``
pin_dropped         ``axi_rst_n`` removed                        ``MISS DEF pin axi_rst_n is not in the LEF``
wrong_size          SIZE 333.235 instead of 333.234              ``MISS LEF SIZE 333.235 BY 377.73 differs from the DEF DIEAREA (0 0) (333234 377730) DBU``
strap_dropped       one VDD strap removed                        ``MISS PIN VDD: 1 DEF straps missing, 0 shapes not a strap ..., 32 shapes for 33 straps``
no_m9_obs           M9 OBS removed                               ``MISS no OBS on M9, which the DEF uses``
m7_obs_over_pins    the writer's whole-die M7 OBS put back       ``MISS OBS on M7 covers 150144 DBU2 of pin shapes``
unparsed_polygon    a pin RECT written as POLYGON                ``FAIL unparsed statement 'POLYGON' at unparsed_polygon.lef:26 in PIN axi_rst_n PORT``
truncated           the file cut in half                         ``FAIL truncated.lef ends inside PIN sample_data[13] PORT``
==================  ===========================================  =====================================================================

The moved and re-layered pins also show up as OBS misses on the layers involved. A DEF without
its SPECIALNETS section, a missing LEF and the partition's LEF given as the top's LEF also failed.

Not checked
-----------

The check does not look at the implant-layer OBS, FOREIGN or pin SHAPE statements. It reads
the straps as DEF paths with flush ends, which matched the database boxes for all 66 straps of
this build. A LEF with a non-zero ORIGIN is reported as a miss instead of being translated. The
LEF and the DEF both come from one database, so an error already in the database is not caught.
The LEF has no antenna data for its pins and no OBS on the cut layers. The OBS on M4 to M7 is
made of many narrow slabs, which is legal LEF. Only OpenROAD's LEF reader has read the file,
and the SoC's own tools have not.
