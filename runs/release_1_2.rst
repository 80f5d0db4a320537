Release 1.2: one clean build at commit 3564097
==============================================

Release 1.2 was built from a fresh clone of commit ``3564097`` with an empty build folder, on
the 15-core machine with the layout tools pinned at 8 threads, sign-off at 12 jobs and the
hand-off at 4 timer sessions. One command built and judged everything::

  make signoff RELEASE=1

It took both levels from RTL to GDS, wrote both levels' abstracts and the partition's timing
views, ran the whole sign-off of the partition and then of the top with the release bars, ran the
own netlist checks beside the two sign-off runs, checked the targets against the runs' reports
and wrote the hand-off views. It ended with exit status 0 after 1 h 53 min (19:25 to 21:18 UTC on
2026-12-21).

Release 1.2 recovers the partition's area (record "Area recovery for release 1.2"): new RTL for
the correlator, its queues and the load/store unit's write buffers, a partition outline derived
from the smaller netlist, hold repair aimed at 16 ps at both levels, and the top's VDD feed points
moved with its narrower die. The testbench is unchanged and locked.

The routed netlists, DEF, SPEF and GDS of both levels are byte-identical to those of the build in
the working tree from which the sign-off figures of ``runs/signoff.csv`` were taken, so the
release's whole runs judged the same layouts.

==========================  ====================================================================
File                        sha256 (both builds)
==========================  ====================================================================
``trk_cluster/final.v``     ``45e7b6ac213f28b109537fa45a7f755cfd50f9e6aff93f20380f714597a9f2cf``
``trk_cluster/final.def``   ``a7ac0eeca13fddb24a0f0c275e500045f03cadd15345fb51563d9549f31634c5``
``trk_cluster/final.spef``  ``0a42e631a613d1f2d98f19e6189e1527edc80939cd53892e0dd47e60706c5eb3``
``trk_cluster/final.gds``   ``7fbe2b4c5d3eb37ef196a8615ade1c8fe1bd6e61e97a5763d096bdcff7d21145``
``trk_top/final.v``         ``f24849dcd180a6b85b74c72a4e29e78455467b8ce798552bd097ee2f10c92c37``
``trk_top/final.def``       ``e4b715bf6bb4a7c76c36c41ee10b035c3a7009e886521fd8b7de006454ae20dd``
``trk_top/final.spef``      ``35b98edcdbb95cc25b22311e5d7d2cf39c60a5abaa111e9435c8555136a0e060``
``trk_top/final.gds``       ``7ef9cde7c226b80ddfbcc91a00d3cd5895383c50d59dd35c21e095c52918460f``
==========================  ====================================================================

Timeline
--------

===============================================  ===========  ===========
Step                                             Start (UTC)  Wall
===============================================  ===========  ===========
Partition synthesis to GDS                       19:25        3 min 39 s
Partition views (LEF, Liberty at SS, TT, FF)     19:28        under 1 min
Top synthesis to GDS                             19:29        3 min 46 s
Top abstract LEF                                 19:33        2 s
Partition sign-off, release bars                 19:33        26 min 39 s
Top sign-off, release bars                       19:59        32 min 27 s
Own netlist checks, beside the sign-off runs     19:33        about 1 h 27 min
Targets                                          21:00        under 1 min
Hand-off views                                   21:00        17 min 42 s
===============================================  ===========  ===========

A ``make ci`` on a clean clone of the same commit ran beside the release for its first 29 minutes,
which slowed both.

Verdicts
--------

Partition, ``signoff run -j 12 --release signoff/trk_cluster.toml``::

  PASS  slack        36 of 36 items passed, 323 s
  PASS  equiv        6 of 6 items passed, 352 s
  PASS  lvs          7 of 7 items passed, 359 s
  PASS  crossings    4 of 4 items passed, 560 s
  PASS  bench        15 of 15 items passed, 934 s
  PASS  drc          3 of 3 items passed, 1302 s
  PASS  gatesim      24 of 24 items passed, 1394 s
  PASS  mutants      2 of 2 items passed, 1532 s
  PASS  ir           2 of 2 items passed, 1597 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS trk_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``signoff run -j 12 --release signoff/trk_top.toml``::

  PASS  crossings    9 of 9 items passed, 108 s
  PASS  slack        36 of 36 items passed, 168 s
  PASS  clocks       22 of 22 items passed, 495 s
  PASS  lvs          7 of 7 items passed, 793 s
  PASS  ir           2 of 2 items passed, 1028 s
  PASS  mutants      2 of 2 items passed, 1337 s
  PASS  drc          3 of 3 items passed, 1938 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``levels`` check found the partition's whole run of this build on the same GDS and
RTL, and ``record`` found every main figure of both runs within 2% of ``runs/signoff.csv``.
The IR analysis held VDD at 72 feed points and VSS at 81. The partition's DRC ran on 50 of its
247 windows and the top's on 251 of 1,254, as sign-off draws them.

================================  ==========================  ==========================
Figure                            trk_cluster                 trk_top
================================  ==========================  ==========================
Setup slack, worst mode/corner    +80.8 ps                    +170.2 ps
Hold slack, worst mode/corner     +8.8 ps (func and shift,    +3.9 ps (shift, FF); +8.4 ps
                                  FF)                         in func at FF
Die                               120.69 x 180.36 um          329.51 x 371.79 um
                                  21,768 um2 (goal 22,600)    122,508 um2 (goal 126,500)
Cells, synthesized / routed       26,619 / 32,752             12,429 / 18,436
Flops / scan flops                4,785 / 4,785               4,646 / 23,786 with the
                                                              partitions' chains
Cell area, routed                 4,777.6 um2                 2,938.5 um2
Utilization                       56.8%                       84.3%
Router violations                 0                           0
Judged DRC markers                0 (50 of 247 windows)       0 (251 of 1,254 windows)
IR drop                           0.33% VDD, 0.34% VSS        1.25% VDD, 1.28% VSS
Power, workload at TT             46.2 mW                     246.4 mW
Lines / branches covered          99.8% / 99.6%               99.9% / 99.5%
Mutants / control mutants caught  96.7% / 100%                96.7% / 90%
================================  ==========================  ==========================

Own checks
----------

All seven own checks passed. The flat timing reports are the source of the tables in the budget
document::

  flat_timing: slow setup WNS 71.5 ps TNS 0.0 ps pass
  flat_timing: slow hold WNS 27.9 ps TNS 0.0 ps pass
  flat_timing: slow partition ports 100 rows, 0 misses
  flat_timing: slow port register skew 29.1 ps at worst, limit 55.6 ps, 160 rows, 0 misses
  flat_timing: fast setup WNS 421.1 ps TNS 0.0 ps pass
  flat_timing: fast hold WNS 11.4 ps TNS 0.0 ps pass
  flat_timing: fast partition ports 100 rows, 0 misses
  flat_timing: fast port register skew 19.5 ps at worst, limit 55.6 ps, 160 rows, 0 misses
  epoch_netlist: synth u_cluster0..3 port register +2, partition input register +3, PASS
  epoch_netlist: final u_cluster0..3 port register +2, partition input register +3, PASS
  reset_netlist: synth 364 cycles compared, every probe checked in each, PASS
  reset_netlist: final 364 cycles compared, every probe checked in each, PASS
  scan_shift: trk_cluster 8 chains, 4785 scan flops, 0 misses
  scan_shift: trk_top 12 chains, 23786 scan flops, 0 misses
  four_state: rtl and synth 0 unknown control samples in 500 cycles after reset
  reset_cone: trk_cluster 1 reset pins, 0 misses; trk_top 3 reset pins, 0 misses
  targets: utilization 56.8%, outline 120.69 x 180.36 um (1.494), dies 21,768 and 122,508 um2,
           channels 9.82 um, SLVT 14.5% and 2.3%, IR drop 1.58% VDD and 1.62% VSS in total,
           0 misses

(The epoch, reset and targets lines are shortened here, and the log gives one line per
partition or target.)

The scan chains shift through the clock gates, whose test enable is ``scan_en``. The four-state
run sees no unknown control output with 54 clock gates in each partition.

So the three exit criteria of the release are met by this one build. Flat setup and hold are
positive at SS and FF, the 100 port rows of each corner (every port in all four placements) are
within budget, and the epoch reaches all four clusters in the same cycle, three cycles after the
timebase, on the synthesized and the routed netlists.

Hand-off views
--------------

``make handoff`` wrote 51 files (461 MB) into ``build/handoff`` in 1,062 s. Every check that it
runs passed::

  handoff_pins: partition 309 signal pins, die 120.690 x 180.360 um
  handoff_pins: R0 u_cluster0 at (0.540, 0.576) um: 309 pins, edges ['E'], 309 facing the die centre, ...
  handoff_gds: the top's GDS draws its 211 cells once, every kit cell exactly as the kit
  handoff_gds: NOTE the top's GDS keeps 358 repeated shapes as the kit draws them, in 44 kit cells: ...
  handoff_top_lef: signal pins DEF 177, LEF 177, 0 only in the DEF, 0 only in the LEF
  handoff_top_lef: supply pins VDD USE POWER DIRECTION INOUT 32 M9 shapes for 32 DEF straps, VSS ... 33 M9 shapes for 33 DEF straps
  handoff_top_lef: ok
  handoff_models: func ss ..., 136 compared, max |diff| 1.7 ps at s_axi_arvalid (bound 3.0 ps), 0 misses
  handoff_models: func tt ..., 136 compared, max |diff| 1.4 ps at s_axi_wdata[29] (bound 3.0 ps), 0 misses
  handoff_models: func ff ..., 136 compared, max |diff| 1.6 ps at s_axi_wdata[24] (bound 3.0 ps), 0 misses
  handoff_models: shift ss ..., 161 compared, max |diff| 6.9 ps at scan_in[2] (bound 12.0 ps), 0 misses
  handoff_models: shift tt ..., 161 compared, max |diff| 4.2 ps at scan_in[2] (bound 12.0 ps), 0 misses
  handoff_models: shift ff ..., 161 compared, max |diff| 6.7 ps at scan_out[4] (bound 12.0 ps), 0 misses
  handoff_models: ok, 6 models of trk_top in build/checks/handoff/models/views, 658 s
  handoff: ok, 51 files, 461M in build/handoff, 1062 s

Each SDC read back in a fresh timer session with the same clocks, port delays and slack at three
corners, and the partition's 309 pins face the die centre in all four placements. The top's GDS
is 126,052,458 bytes and the partition's 64,486,860. The GDS check counts 358 repeated shapes as
the kit draws them, where release 1.1 counted 357, because the new netlists use another set of
kit cells.

Before and after
----------------

=======================================  ==============================  ==============================
Item                                     Release 1.1 (``release_1_1``)   Release 1.2 (this run)
=======================================  ==============================  ==============================
partition cells, synthesized             31,284                          26,619
partition cells, routed                  35,885                          32,752
partition flops (all scan flops)         5,444                           4,785
partition cell area, routed              5,320.5 um2                     4,777.6 um2
partition die                            122.53 x 183.33 um,             120.69 x 180.36 um,
                                         22,463 um2                      21,768 um2
partition utilization                    57.5%                           56.8%
top cells, synthesized / routed          12,429 / 17,757                 12,429 / 18,436
top flops / scan flops with partitions   4,646 / 26,422                  4,646 / 23,786
top cell area, routed                    2,884.7 um2                     2,938.5 um2
top die                                  333.23 x 377.73 um,             329.51 x 371.79 um,
                                         125,872 um2                     122,508 um2
top utilization                          84.3%                           84.3%
partition setup / hold                   +89.7 / +6.0 ps                 +80.8 / +8.8 ps
top setup / hold                         +86.6 / +8.9 ps                 +170.2 / +3.9 ps
flat SS setup / hold                     +75.5 / +16.2 ps                +71.5 / +27.9 ps
flat FF setup / hold                     +435.0 / +5.7 ps                +421.1 / +11.4 ps
power per partition, workload at TT      49.8 mW                         46.2 mW
power in all, workload at TT             261.0 mW                        246.4 mW
IR drop, partition                       0.36% VDD, 0.36% VSS            0.33% VDD, 0.34% VSS
IR drop, top                             1.43% VDD, 1.29% VSS            1.25% VDD, 1.28% VSS
IR drop, both levels added               1.79% VDD, 1.65% VSS            1.58% VDD, 1.62% VSS
``make signoff RELEASE=1``               2 h 33 min                      1 h 53 min
partition sign-off                       28 min                          27 min
top sign-off                             39 min                          32 min
=======================================  ==============================  ==============================

The top's routed cells rose by 679 because its hold repair now aims at 16 ps, where release 1.1
aimed at 10 ps. That took flat hold at FF from +9.2 ps (with 10 ps) to +11.4 ps, on the top's
AXI inputs. The top's worst setup path lies in the bridge's core half in both releases (into
``stage_address``), and the new placement of the narrower top gives it +170.2 ps in place of
+86.6 ps.

Not done or not met
-------------------

* The top's own hold at FF is +3.9 ps in the shift mode, from ``scan_in[10]`` to the first flop
  of its chain (``g_cluster[0].u_port.epoch_sample[23]``), where release 1.1 had +8.9 ps. The
  flow's hold repair in the shift mode after the clock tree aimed at 16 ps on estimated wires,
  and the routed wires leave 3.9 ps. The chains are stitched by location, so the
  smaller partition changed which flop starts this chain.
* The partition's hold at FF is +8.8 ps, and both levels' repair aimed at 16 ps. Flat hold at FF
  is +11.4 ps, above the 10 ps aim.
* Two mutants drawn for the first time at the top survive (testbench README, section
  "Surviving mutants"), and stand in ``signoff/pending``. The testbench is locked.
* The correlator relies on an SRAM holding its read data until its next access. No testbench run
  displaces a job's row before the job starts (design review, finding A11).
* ``make signoff`` was run with ``RELEASE=1``, so there was no separate whole run without the
  release bars. The two runs with the bars are supersets of it.
* The top's models are exact only at the SDC's driver and 10 fF load, and the check compares each
  port's worst setup and hold slack, not every arc. The top's abstract has no antenna data and no
  OBS on the cut layers. Only OpenROAD has read the LEF and only OpenSTA the models.
* The top's DRC ran on 251 of the die's 1,254 windows, as sign-off draws them. The 300,759
  markers of 15 stock rules, which the kit's own blocks also break, are not judged.
* The SRAMs have typical-only views, so slack through them, power and IR drop are estimates.
