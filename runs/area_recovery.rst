Area recovery for release 1.2
=============================

Release 1.1 synthesized the partition to 31,284 cells, 20% over the plan's
estimate of 26,000. The record "Partition by unit, release 1.1" shows why: an
ASAP7 flop has only a QN output and most of the 5,444 flops have an inverter
behind them, and a flop with a load condition has an AO32 in front of it that
holds its value. Such a flop costs about three cells, so we cut flops and hold
multiplexers rather than arithmetic. Every cut keeps the ports' function,
``TAPS = 3`` and the 900 MHz clock at SS with scan flops, clock gates, OCV and
uncertainty.

Cuts
----

The cuts were made in three steps, each reviewed before it landed (design
review, findings A1 to A13) and each run through the testbench. A step was
judged by its flat synthesis and by its routed partition. The steps were not
split into single cuts for a layout each.

=====  ======================================================================  ===========
Step   Cut                                                                     Flops
=====  ======================================================================  ===========
1      Clock gates, one per register group, in place of hold multiplexers:     0
       record queue words, update and epoch queue entries, U0 job, phase and
       rate registers, chip state, U3, accumulators, write-back register
       parts, record builder
1      Record builder holds TAPS tap words, not eight (five held zero)         -128
1      Epoch record taken in U1, its chip index finished when the record is    -80
       built (U2 no longer copies phase, code, index and length)
1      Rate multiples computed on the way into U1, not held in U0              -66
1      Sample word read in U1 and taken from the SRAM's output, wipe-off       -112
       moved into U3 (U3 holds the raw word and the octants)
2      Host and rate-update read-modify-writes share the NCO row's merge       0
2      A forwarded job copies only its rates, and U0 keeps its code settings   0
2      Clock gates on the load/store unit's two write buffers                  0
3      Prefetch register removed: the next job's NCO row is read in the last   -284
       two cycles of the current run and taken by U0 from the SRAM's output,
       its accumulator row while its first update is in U3 (the chip state
       for the first update needs 60 flops in U0)
=====  ======================================================================  ===========

Each step, from the flat synthesis and from the routed partition (runs
``area_recovery_step1`` to ``step3`` in the runs table, routed with the final
outline settings). Steps 1 and 2 were built from the working tree before the
RTL was committed as ``d2febbd``, which is step 3:

=============  ========  =====  =====  ==========  ===========  ==============  =============  ==============
Netlist        Cells     Flops  AO32   Inverters   Clock gates  Estimated       Routed cells   Routed cell
                                                                slack (ps)                     area (um2)
=============  ========  =====  =====  ==========  ===========  ==============  =============  ==============
release 1.1    31,284    5,444  5,488  6,389       15           -32             35,885         5,320.5
step 1         27,651    5,068  4,159  5,655       55           -11             33,383         4,906.4
step 2         26,850    5,068  3,542  5,588       58           -73             32,802         4,864.7
step 3         26,619    4,785  3,712  5,548       54           -55             32,752         4,777.6
=============  ========  =====  =====  ==========  ===========  ==============  =============  ==============

The estimated slack is the synthesis report's worst slack with ideal clocks
and wires by fan-out, before any repair. Synthesis's own layout estimate says
the clock is met at every step, and the routed partition meets it with margin
(release record). The swing of the worst slack between steps comes from the
tap sum and the multiply-accumulate paths, which no step changed. Step 3 cost
71 cells more than its first synthesis (26,548) after the host was made to
wait for the choice of a channel again (finding A8).

The units of the final partition, by ``make units-cluster``:

===============================  ==========================================================================  ======  =====  ===========  ==========
Instance                         Unit                                                                        Cells   Flops  Clock gates  Area (um2)
===============================  ==========================================================================  ======  =====  ===========  ==========
``u_engine``                     engine, with register file, MAC, load/store, fetch, decode and host access  8,401   1,320  17           3,938.1
``u_correlator``                 correlator control and row SRAM access                                      1,701   50     0            3,249.9
``u_correlator.u_pipe``          update pipeline U0 to U4, write-back and record builder                     12,652  1,821  15           1,683.5
``u_correlator.u_record_queue``  record queue, 16 words                                                      929     526    16           203.2
``u_correlator.u_update_queue``  update queue, 4 entries                                                     326     167    4            66.5
``u_correlator.u_epoch_queue``   epoch queue, 2 entries                                                      683     108    2            91.8
``u_host``                       host port target and control registers                                      2,016   382    0            261.4
``u_band_input``                 band-word input and bank fill                                               543     122    0            73.9
``u_meas_port``                  measurement port                                                            74      1      0            6.7
``trk_cluster``                  port registers, SRAM banks of the sample buffer                             687     289    0            1,484.1
all                              sum of the units                                                            28,012  4,786  54           11,059.0
===============================  ==========================================================================  ======  =====  ===========  ==========

The correlator's flops by part, release 1.1 against 1.2:

===================================  ===========  ===========  ======
Correlator part                      Release 1.1  Release 1.2  Change
===================================  ===========  ===========  ======
U0 registers (job and phases)        270          265          -5
U1 registers and chip state          454          463          +9
U2 registers                         342          178          -164
epoch record                         80           100          +20
U3 registers                         239          191          -48
U4 registers and accumulators        164          164          +0
write-back register                  352          352          +0
record builder                       236          108          -128
prefetch register                    356          12           -344
record queue                         526          526          +0
update queue                         167          167          +0
epoch queue                          108          108          +0
walk, host access and other control  37           38           +1
correlator in all                    3,331        2,672        -659
===================================  ===========  ===========  ======

Tried and not taken
-------------------

Clock gates inferred by synthesis (``set_clock_gating`` with the ICG cell
freed) on the release 1.1 RTL gave 28,187 cells with 414 gates over 3,237
bits, and a worst estimated slack of -154 ps. Its gates tie the test enable to
a constant, so scan shift would need every gate rewired after synthesis, and
414 gated branches would have to be balanced by the tree builder. The 39 gates
added in the RTL (54 with the register file's 15) each sit behind the
clock-gate wrapper with ``scan_en`` on its test enable.

Not cut
-------

The record queue (16 words), the update queue (four entries) and the register
file (16 x 32 with six read ports) are as the specification states them. The
engine's pipeline registers load every cycle and have no hold multiplexer. The
per-sample phase and code adders of U1 and the tap adder trees set the clock
and were left as they are.

Outline
-------

The partition's outline is still derived from its netlist by the floorplan
hook, at 56% of cells, taps and SRAMs over the core and 1.5:1. Release 1.1
allowed 5% for the clock tree and repair and routed at 57.5%. The partition
now has 54 gated branches, and routing adds 15% to the synthesized cells with
their scan flops. The hook allows 13%, which puts the routed partition at
56.8%. Hold repair aims at 16 ps at both levels, up from 10 ps, since release
1.1 held +5.7 ps in flat timing at FF.

============================  ===========================  ===========================
Figure                        Release 1.1                  Release 1.2
============================  ===========================  ===========================
partition die                 122.53 x 183.33 um           120.69 x 180.36 um
                              (22,463 um2)                 (21,768 um2)
partition aspect              1.496                        1.494
partition utilization         57.5%                        56.8%
top die                       333.23 x 377.73 um           329.51 x 371.79 um
                              (125,872 um2)                (122,508 um2)
channels between partitions   9.83 um                      9.82 um
============================  ===========================  ===========================

The routed cell area fell by 10.2% (5,320.5 to 4,777.6 um2). The die fell by
3.1% rather than in the same proportion, because the SRAMs take 7,326 um2 of
the core and the utilization came down from 57.5% to within a point of 56%.
At release 1.1's utilization the partition would have been about 21,500 um2.
The top follows from the partition with the same 87 um spine and 10 um
channels. The targets check (``make check-targets``) now holds the
utilization to 56% within one point, the aspect to 1.5 within 0.05 and both
dies to at most these areas, and it reports a miss for each on a copy with the
limits set to 1.6, 21,000 and 122,000 um2.

Checks of the new RTL
---------------------

* The whole testbench passes on the final RTL with the same figures
  (correlator 44.71% busy, 0.956 updates per cycle in a replay burst).
* The new assertion "epoch record taken while the builder is busy" fires with
  the builder term taken out of the issue condition and every word near a dump
  marked as an epoch word. The tightened "no empty slot behind a dump" fires
  with the empty slot taken out. "job row not on the SRAM's output" fires with
  the job row read at the walk's candidate instead of the chosen channel. Each
  was run in ``records`` on a copy of the RTL.
* A job row left on the SRAM's output after another access (the clear of the
  ready flag taken out) passes ``records``, ``updates``, ``host_conflicts``,
  ``channels``, ``workload`` and ``replay``: no run displaces the row in the
  last two cycles of a run. The new assertion does not see it either, since
  the row is never displaced in those runs. This is listed as a weakness.
* No sequential equivalence between the release 1.1 and 1.2 RTL was run. The
  stages and the prefetch register changed, so a check that pairs registers
  does not apply. Equivalence of each netlist with its RTL runs in sign-off as
  before.
