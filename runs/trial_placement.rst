Trial placement of both levels
==============================

The full RTL (commit ``4ae637e``, TAPS = 3) was synthesized and placed at both
levels with the mission clock: 1.111 ns at SS, RVT scan flops, the clock gates
as instantiated, 5% derate on cells and nets, 10% on the SRAMs, 35 ps of setup
uncertainty, ideal clocks and placement parasitics. The top placed on the
partition's abstract (LEF and SS, TT and FF Liberty written from the placed
partition, one corner per session).

=============  ==================  ========  ========  =========  =========  =============  ========
Level          Stage               WNS (ps)  TNS (ps)  Hold (ps)  Cells      Cell area um2  SLVT
=============  ==================  ========  ========  =========  =========  =============  ========
trk_cluster    synthesis           -48       -553                 30,288                    11.5%
trk_cluster    global placement    -9.5      -22.4     -6.3       32,406     4,850          12.4%
trk_cluster    detailed placement  +45.9     0         -8.4       32,337     4,926          11.0%
trk_top        synthesis           -86       -3,959               12,485                    1.5%
trk_top        global placement    -17.6     -55.8     +5.4       17,839     2,843          2.9%
trk_top        detailed placement  +86.7     0         +5.4       16,515     2,737          1.8%
=============  ==================  ========  ========  =========  =========  =============  ========

Synthesis slack is the synthesis tool's own estimate and is not used for any
decision. The top's cell count includes the buffers that placement added on
the long hops between the hub and the partitions' pin windows. Hold is left
for the repair after the clock tree; the partition's misses are on inputs that
the SDC gives a minimum delay of 0 ps.

The partition's core is 120.80 x 181.17 um (die 121.88 x 182.25 um) at 56.4%
utilization after placement (cells, taps and SRAMs over the core). That is
larger than the plan's 115 x 172 um because the partition has about 30,000
cells, not 26,000. The top's die is 331.88 x 375.57 um, with an 87 um spine
and a 9.9 um channel between the partition rows.

What decided something
----------------------

* The first placement attempt stacked the two loop-filter SRAMs on the
  firmware SRAM (``DPL-0033``), because the macro hook looked for ``*loop*``
  and the instances are ``u_engine.u_filter0`` and ``u_filter1``. The hook now
  counts each group before it places it and stops on a wrong count.
* The first floorplan sized the core from the synthesized netlist, so scan
  replacement (400 um2) and repair took the placed utilization to 59.3%. The
  core is now sized for the scan flops plus 5%, and placed at 56.4%.
* The top could not place the mirrored partitions (``MPL-0005`` on an M6 pin
  of ``u_cluster1``). The platform's track script was overriding the
  project's, which keeps the M4 and M6 track offsets compatible under
  mirroring. With the override fixed, the top steps each partition from its
  wanted place until every pin centre lies on a track of its layer.

Worst paths
-----------

The partition's worst paths after placement are in the correlator's first
pipeline stage: the multiples of the code and carrier rates (``u0_rho3`` to
``u1_code_step``, about 35 cell levels of full adders and majority gates). The
top's worst register paths have over 80 ps to spare.

Not run
-------

Clock trees, hold repair, routing, extraction and sign-off timing were not
run. The pictures ``placed_trk_cluster.png`` and ``placed_trk_top.png`` show
the detailed placements.
