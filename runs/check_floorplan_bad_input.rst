Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` was run on a copy of the bring-up partition's floorplan DEF, before
scan stitching and placement, in which the firmware SRAM had been turned from MY (``FN``) to R0
(``N``). It exited 1 with eight misses::

  check_floorplan: MISS u_firmware.u_macro is R0, not MY
  check_floorplan: MISS 0 scan chains, target 8

The other six misses were cells of that unplaced DEF lying inside macro keep-outs, because
unplaced cells sit at the origin. The check now skips unplaced cells, and a second run on the
same input exited 1 with the two misses above. On the placed DEFs of the same flow run it passed
at both levels with no miss.
