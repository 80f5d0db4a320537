GDS merge with every cell defined once, build of commit 4276c7e
===============================================================

Release 1.0's top GDS held 22,249 repeated shapes. The flow's GDS step read the kit's GDS and
then the partition's GDS into one layout, and the partition's GDS brings its own copy of every
standard cell that it uses. A cell of the same name took the shapes of both copies, so 177 kit
cells and 9 vias of the top carried every shape twice. The partition's GDS had only the 357
repeated shapes that 44 kit cells draw themselves.

We now write each level's GDS with ``flow/merge_gds.py``. The router's wires and vias come from
the final DEF, and every cell master from the first source that draws it. At the top, the
partition's GDS is read after the kit, its 186 kit cells and vias are compared with what is
already there, found equal and skipped, and only ``trk_cluster`` and the vias of its own are
taken. A cell drawn differently by two sources stops the merge. The first trial did stop on
``VIA_VIA23_1_3_36_36``, which the DEF reader draws as polygons and the partition's GDS as boxes,
so the comparison now reads every box and polygon as its outline. The file is written without
time stamps, so the same inputs give the same bytes.

The netlists, DEF and SPEF of both levels from this build (``/var/cache/kirkwall-b2``) are
byte-identical to those of a build of commit ``751a0e2``, whose flow equals release 1.0's.

Before and after
----------------

=====================================  ========================  ========================
Figure                                 flow's step, ``751a0e2``  merge of this build
=====================================  ========================  ========================
top GDS size                           141,134,948 bytes         132,006,592 bytes
top GDS, repeated shapes               22,249                    357, as the kit draws them
partition GDS size                     69,626,632 bytes          69,626,632 bytes
partition GDS, repeated shapes         357, as the kit draws     357, as the kit draws
top cells, distinct shapes per cell    equal in all 211 cells    equal in all 211 cells
time for the top's GDS                 (flow step)               about 100 s
=====================================  ========================  ========================

A KLayout comparison of the two top files per cell, by the set of distinct outlines on each
layer and by instances, found no cell that differs. So the new file drops only the repeats.

The hand-off's GDS check
------------------------

``scripts/handoff_gds.py`` now counts, in every cell of both files, the shapes that repeat on one
layer. A kit cell must hold exactly the kit's shapes, and the repeats that the kit draws are
listed apart with their cells. It fails on the files that the flow's GDS step wrote in the build
of ``751a0e2``, which has release 1.0's flow and layouts::

  handoff_gds: MISS trk_cluster in the top differs from the partition's GDS in 186 cells, such as ['AND2x2_ASAP7_75t_R', ...]
  handoff_gds: the partition's GDS draws its 196 cells once, every kit cell exactly as the kit
  handoff_gds: MISS the top's GDS draws 177 kit cells unlike the kit, with 21860 shapes more and 0 fewer in all, ...
  handoff_gds: MISS the top's GDS repeats 32 shapes in 9 cells of its own, such as VIA_VIA12 (3), VIA_VIA23 (3), ...
  handoff_gds: FAIL 3 misses

On the files of this build it passes::

  handoff_gds: trk_cluster in the top has the shapes of the partition's GDS: 196 cells, 442873 distinct shapes
  handoff_gds: the top's GDS draws its 211 cells once, every kit cell exactly as the kit
  handoff_gds: NOTE the top's GDS keeps 357 repeated shapes as the kit draws them, in 44 kit cells: AND2x4_ASAP7_75t_R 16, ...
  handoff_gds: ok

A sign-off run of the top's ``drc`` and ``lvs`` items alone on the new GDS
(``signoff run --only drc,lvs``) passed both, DRC with 3 of 3 items in 2,145 s on the 259 windows
that sign-off draws, and LVS with 7 of 7 items in 640 s. DRC and LVS of both levels are judged
again in the release run.
