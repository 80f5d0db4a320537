Partition from placement to GDS
===============================

The partition ran through the new stages for the first time: clock tree with repair after it,
global route, detailed route, fillers, final report with extraction, GDS merge and the views for
the top. Timing is at SS for setup and at SS and FF for hold, with the 5% derates, 10% on the
SRAMs and 35 ps of setup uncertainty. The SRAMs have typical views only, so every slack that
touches them is an estimate.

What decided something
----------------------

**SRAM clocks.** The first tree hung each SRAM clock pin on the leaf net of the flop nearest the
SRAM's centre. That leaf could end 50 um from the pin, and the SRAMs were clocked 30 to 60 ps
after their flops::

  lat slow u_correlator.u_nco_sram.u_macro/clk   62.3  352.2 ^ ...
  [INFO RSZ-0032] Inserted 3268 hold buffers.

Taking the leaf whose buffer is nearest the pin cut that to 2,079 hold buffers. The first
sign-off run then showed what that cost::

  fail slew/func/TT: 116.26 ps (at most 60), u_correlator.u_pipe.u1_g2_mask[8]$_DFF_P_/CLK; 32 of 5487 pins over
  fail port_skew/func/SS/core_clk: 0.060416 ns (at most 0.05555), host_rdata[15]$_DFF_P_/CLK at 0.3049, mean 0.2445

Three SRAM clock pins (25 fF each) had landed on one leaf, which then drove 100 fF. Each SRAM now
gets a leaf of its own, a copy of the nearest leaf buffer driven from that buffer's input net and
placed 2 um from the pin. An SRAM whose nearest flop of the same clock is over 40 um away stays
on the tree builder's tree, which clocked the firmware SRAM within 4 ps of its flops.

**Port buffers.** ``DONT_BUFFER_PORTS`` is now 0. The flow's ``buffer_ports`` still skips ports
that the functional constraints hold constant, and sign-off failed 15 of them (``scan_en``,
``test_mode``, ``scan_in``, ``scan_out``). The hook before legalization puts a ``BUFx2`` on every
port that has none and marks it dont_touch. The budget document carries the cost.

**Scan input hold.** Sign-off missed hold from ``scan_in`` to the chains' first flops in shift
mode by 66 ps at SS, because the functional constraints hold ``scan_in`` at 0 and no repair saw
those paths. The repair after the tree now runs one hold pass under the shift constraints. The
second run still missed by 47 ps, with nothing but the port buffer on the path: the later
functional repairs had sized the new buffers away, since they are untimed there. The buffers
from ``scan_in`` to the first flop are now dont_touch after that pass.

Results
-------

Figures of the flow after each stage, ``route_trk_cluster`` (RTL of the working tree at the run,
commit ``f196ca2`` with uncommitted fixes from the testbench):

=================  ========  ========  =========  ========  ======  =========
stage              WNS (ps)  TNS (ps)  hold (ps)  overflow  cells   area um2
=================  ========  ========  =========  ========  ======  =========
detailed place     +82.6     0         -2.3                 33,602  5,012
clock tree         +58.4     0         +10.1                34,903  5,145
global route       +55.3     0         +11.4      77        35,392  5,188
final, extracted   +66.6     0         +8.2                 35,392  5,188
=================  ========  ========  =========  ========  ======  =========

The tree has 266 to 286 ps of latency at SS and 19 ps of skew, with slews of 45 ps at most at the
registers. The overflow is against the router's adjusted capacity, and every such edge still had
free tracks. Detailed routing reached 0 violations in its fifth pass, in about 15 s, with
303,000 um of wire. The shift pass kept 347 cells.

Not run
-------

Flat timing of the partition inside the top is in ``route_trk_top.rst``. Power and IR drop were
not judged in the first sign-off run, because the workload bench did not build (the ring SRAM
had no entry at the partition level).
