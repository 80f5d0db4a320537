Partition port budgets
======================

Every port of ``trk_cluster`` is registered inside the partition and again on the top side, so
each crossing is one ``core_clk`` cycle from a register at one level to a register at the other.
We split that cycle once, and the same split serves all four placements (R0, MX, MY, R180),
because the pin window always faces the die centre and the top's registers sit in the hub there.

Both sides count from the mean clock arrival at their own registers (``at_mean_arrival``), so the
clock insertion delay of either level drops out, and the skew between the two levels' registers
is paid from a margin of its own.

Split of one cycle
------------------

Figures are at the slow corner with the 5% derate, for the RVT scan flop SDFHx1 (99 ps clock to
output, 36 ps setup).

.. list-table::
   :header-rows: 1

   * - item
     - input port (ps)
     - output port (ps)
   * - clock period
     - 1111
     - 1111
   * - setup uncertainty
     - 35
     - 35
   * - top register clock to output, derated
     - 104
     -
   * - top wires and repeaters, hub to pin window
     - 436
     - 532
   * - skew between the levels' registers
     - 30
     - 30
   * - top register setup, derated
     -
     - 38
   * - **outside the partition (the SDC's port delay)**
     - **600**
     - **600**
   * - partition register clock to output, derated
     -
     - 104
   * - partition wires, pin to register or register to pin
     - 438
     - 372
   * - partition register setup, derated
     - 38
     -
   * - **inside the partition**
     - **476**
     - **476**

The top's share is sized by its longest hop. The pin window is the 60 um of the partition's east
edge nearest the die centre, and the spine is about 87 um wide, so a port lies at most about
45 um across and 60 um along from the hub, some 105 um of Manhattan wire plus the spread of the
hub itself. At about 2 ps/um for a repeated M7 wire at the slow corner, 150 um takes some
300 ps, well inside 436 ps. Inside the partition the port registers are placed next to the pins.
Every port also has a buffer (``BUFx2``) at its pin, because sign-off wants one at each port
that switches. Its 20 to 25 ps at the slow corner comes out of the partition's wire share.

The minimum delays are 0 on both sides, so each level keeps its own hold margin at the boundary
and no hold budget has to be shared.

Constraints
-----------

``sdc/trk_cluster.func.sdc`` sets 600 ps, input and output, against ``core_clk`` on every
functional port, including ``core_rst_n`` (driven from the top's core reset synchronizer
through its port register) and ``cluster_id`` (tied at the top). ``scan_en`` and ``scan_in`` are
held at 0 in
that mode, and ``scan_out`` is then constant. ``sdc/trk_cluster.shift.sdc`` times every port at
4.0 ns in the 10 ns shift clock. The top's SDC needs nothing for the partition ports, since flat
timing sees the registers on both sides.

Flat timing
-----------

The split was checked in flat timing of the routed top with the four routed partitions (run
``route_trk_top``). The worst path through any partition's pins has +508 ps of setup at SS and
+37 ps of hold at FF, so the boundary is far from binding in every placement. The partitions'
port registers are clocked about 45 ps after the hub's at SS, which the 30 ps skew margin above
does not fully cover. The setup slack absorbs it, and sign-off's port skew bound is 55.5 ps.
