Sizing the partition by its tap count
=====================================

The first synthesis of the whole partition (engine, correlator, host target
and ports) was run at three values of TAPS, with the project's synthesis
script and the slow-corner libraries, on the RTL as first integrated. Only the
default of ``TAPS`` in ``trk_cluster`` was changed between the runs.

=====  ======  =========  ==========  ===========================
TAPS   Cells   Registers  Area (um2)  Worst slack, estimate (ps)
=====  ======  =========  ==========  ===========================
3      30,342  5,420      11,440      -44
5      32,728  5,680      11,783      -20
7      35,611  5,940      12,139      -51
=====  ======  =========  ==========  ===========================

The area includes the seven SRAMs (7,326 um2). Each pair of taps costs about
1,200 to 1,400 cells, because a tap adds two 16-input adder trees, two 16-bit
accumulators and a chip select per sample. Even three taps leave the partition
about 17% over its 26,000-cell estimate, so TAPS is set to 3, the value that
comes nearest. The slack figures are synthesis estimates before placement and
repair, and are not used for any decision.

The largest parts over the estimate are the correlator's pipeline registers
(the partition has over 5,000 flops) and the row prefetch and write-back
registers. Cuts that keep the function are listed in the correlator's record
of open items and were not made for this run.
