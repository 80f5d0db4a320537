Flow bring-up before the RTL
============================

The flow was run end to end on a throwaway netlist with the real ports and macros of both levels
(the cluster with its seven SRAMs and about 4,100 flops of pipelined filler, the top with its six
SRAMs and four partitions). That netlist is not in the repository and its timing says nothing
about the design. The run fixed four points of the flow.

Mirrored partitions and pin tracks
----------------------------------

The top floorplan stopped at the north-west partition::

  [ERROR MPL-0005] Couldn't align pin g_cluster\[1\].u_cluster/scan_in[6] from the RightWayOnGridOnly layer M6 with the track-grid.

With the platform's tracks, M4 starts at 12 nm on a 48 nm pitch and M6 at 16 nm on 64 nm. A copy
mirrored in y puts both sets of pins on the top's tracks only if the two offsets differ by a
multiple of 8 nm but not of 16 nm, and 4 nm does neither. ``flow/tracks.tcl`` therefore moves M6
to 20 nm at both levels. All four placements then land on track, and the pins stay on M4 and M6.

Scan ports and check_setup
--------------------------

The CI checks found eight unconstrained endpoints in the functional mode, the SI pins of the
first flop of each chain, which only ``scan_in`` drives and which had no input delay. Timing
``scan_in`` would break the rule that no scan port is timed in that mode, so both functional
SDCs hold ``scan_in`` at 0 by case analysis, with the reason beside it.

Supplies of new cells
---------------------

After the swap to scan flops, 8,214 supply pins were unconnected, because ``global_connect``
had run before the swap. It now runs after scan replacement and at the end of each placement
stage. The grid check after global placement uses ``-floorplanning``, since cells are not yet on
their rows there.

Partition views at every corner
-------------------------------

The early sign-off run of the top failed with ``a macro's lib has no entry for TT``. The
abstract step now writes the partition's timing model at SS, TT and FF, each in a session of its
own, from the SDC without its driving cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - level and stage
     - WNS (ps)
     - hold (ps)
     - cells
     - utilization
   * - cluster, global placement
     - 16.0
     - -5.4
     - 19,069
     - 55.9%
   * - cluster, detailed placement
     - 18.2
     - -5.6
     - 19,074
     - 55.9%
   * - top, detailed placement
     - 295.6
     - 13.6
     - 8,305
     - 82.6%

Timing is at SS with ideal clocks, placement parasitics, the 5% and 10% derates and 35 ps of
uncertainty. The hold misses are input ports with a minimum delay of 0 and ideal clocks, which
repair after the clock tree covers. The SRAMs have typical views only, so every figure is an
estimate. The equivalence check of the globally placed cluster against its RTL passed (mode
replace, scan_en held at 0, seven boxes compared at their pins). The early sign-off run of the
cluster passed lock, placement, exceptions, constrained and sdc once the partition's
configuration gave its port budgets, and the top's run passed the same five checks on its placed
DEF with the partition's views at three corners. Routing, the clock tree, DRC and power were not run.

The pictures ``flow_bringup_trk_cluster.png`` and ``flow_bringup_trk_top.png`` show the placed
floorplans of this run.
