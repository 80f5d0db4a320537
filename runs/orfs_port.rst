Layout flow on OpenROAD-flow-scripts
====================================

The partition's layout now runs on OpenROAD-flow-scripts, with the router as the flow's
OpenROAD and our own scripts as its hooks. Synthesis is unchanged, and its netlist is handed to
the flow as ``SYNTH_NETLIST_FILES``. This run (``orfs_port``) placed the same stand-in netlist of
the partition as the bring-up run (``flow_bringup``), from the same synthesis output, and
compares the two at global and detailed placement.

What moved where
----------------

.. list-table::
   :header-rows: 1

   * - step
     - standalone flow
     - flow hook
   * - core size at 56%, portrait 1.5:1
     - ``trk_cluster.floorplan.tcl``
     - ``PRE_FLOORPLAN_TCL``, which sets ``DIE_AREA`` and ``CORE_AREA``
   * - tracks
     - ``tracks.tcl``
     - ``MAKE_TRACKS``
   * - scan replacement
     - ``scan_replace.tcl`` after the grid
     - ``POST_FLOORPLAN_TCL``
   * - macro placement
     - ``trk_cluster.floorplan.tcl``
     - ``MACRO_PLACEMENT_TCL`` (the flow's macro placer then finds no unfixed macro)
   * - rows and taps
     - ``trk_cluster.floorplan.tcl``
     - ``TAPCELL_TCL``
   * - power grid
     - ``trk_cluster.pdn.tcl``
     - ``PDN_TCL``
   * - pin placement
     - at the floorplan
     - ``PRE_IO_PLACEMENT_TCL``, after the first global placement
   * - scan stitching
     - between two global placements
     - ``POST_GLOBAL_PLACE_SKIP_IO_TCL``
   * - setup repair before legalization
     - ``place.tcl``
     - ``PRE_DETAIL_PLACE_TCL``
   * - figures, DEF and netlist of a stage
     - ``place.tcl``
     - ``POST_RESIZE_TCL``, ``POST_DETAIL_PLACE_TCL``, ``POST_PDN_TCL``

The settings of the clock tree, routing and final report are written but were not run. They
are the slow and fast corners with the SRAM views in both, a hold margin of 10 ps, the SRAM
clock pins taken off the tree builder and hung on the register tree after it, repair after the
tree from the constraints read again with the tree built, and M8 and M9 resistance for the
final report.

Fixes on the way
----------------

The first port gave 178 SLVT flops and 16.9% SLVT cells. The flow's repair after the floorplan
runs before any ``set_dont_use``, and its swap of threshold voltage turned RVT flops into SLVT
ones, which scan replacement then kept. The floorplan hook now sets the dont-use list, and
``SKIP_VT_SWAP`` keeps the flow's repairs to sizing and buffering.

The CI checks then failed on 16 unconnected supply pins, those of the eight ``scan_out`` gates
that stitching adds after the grid's ``global_connect``::

  check supply: scan_out_gate0/VDD unconnected
  check supply: 16 supply pins unconnected

Stitching now ends with ``global_connect``. The check of the constraints had also counted the
fast library's own warnings (STA-1122) as gaps, so timing is now updated before
``check_setup``.

With the standalone flow's setup repair unchanged, detailed placement ended between -6.1 and
-1.2 ps, because legalization took back about 20 ps. The flow's placement optimizer after
legalization is off (``ENABLE_DPO = 0``), as the standalone flow had none, and the repair before
legalization now aims 25 ps above zero, without threshold-voltage swaps.

Results
-------

Timing is at ideal clocks with placement parasitics, the 5% and 10% derates and 35 ps of
uncertainty. Setup is at SS in both runs. The port also loads the fast corner, and its hold at
FF is given apart. The SRAMs have typical views only, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - stage and run
     - WNS (ps)
     - TNS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
     - utilization
     - SLVT
   * - global placement, ``flow_bringup``
     - 16.0
     - 0.0
     - -5.4
     - 
     - 19,069
     - 55.9%
     - 
   * - global placement, ``orfs_port``
     - 7.5
     - 0.0
     - -5.4
     - -6.3
     - 19,475
     - 56.0%
     - 15.0%
   * - detailed placement, ``flow_bringup``
     - 18.2
     - 0.0
     - -5.6
     - 
     - 19,074
     - 55.9%
     - 14.2%
   * - detailed placement, ``orfs_port``
     - 49.0
     - 0.0
     - -5.8
     - -7.9
     - 19,598
     - 56.5%
     - 14.3%

Setup at detailed placement is better by 31 ps. The port has 524 more cells (2.7%) and 0.6
points more utilization, mostly the 321 buffers that the flow's ``repair_design`` put on nets
that break the slew limit at one of the two corners, where the bring-up repaired at SS alone.
Hold at SS is 0.2 ps worse, and both runs leave hold to the repair after the clock tree. The
floorplan check passed with no miss, the CI checks found 0 failures, the equivalence check of
the globally placed netlist against the stand-in RTL passed (mode replace, scan_en held at 0,
seven boxes compared at their pins), and the partition's views were written at SS, TT and FF.

Not run
-------

The top was not placed on the new flow, so its hooks (outline, macros, pins and grid) are
unchecked, and so are the clock tree, routing and final report settings of both levels. The
early sign-off run was not repeated on the new DEFs. The real RTL was not run.
