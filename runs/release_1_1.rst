Release 1.1: one clean build at commit 9d84c38
==============================================

Release 1.1 was built from a fresh clone of commit ``9d84c38`` with an empty build folder, on
the 15-core machine with the layout tools pinned at 8 threads, sign-off at 12 jobs and the
hand-off at 4 timer sessions. One command built and judged everything::

  make signoff RELEASE=1

It took both levels from RTL to GDS, wrote both levels' abstracts and the partition's timing
views, ran the whole sign-off of the partition and then of the top with the release bars, ran the
own netlist checks beside the two sign-off runs, checked the targets against the runs' reports
and wrote the hand-off views. It ended with exit status 0 after 2 h 33 min (13:40 to 16:13 UTC on 2026-12-21,
626% CPU on average, 8.4 GB peak memory).

Release 1.1 changes no RTL, constraint or layout script. It adds the top's abstract LEF and
timing models to the hand-off, merges each level's GDS with every cell defined once, and numbers
the memories in the pictures. The routed netlists, DEF and SPEF of both levels are
byte-identical to those of a build of commit ``751a0e2`` (sha256 below), whose sources and flow
are release 1.0's, and the GDS files are byte-identical to those of an earlier build of the new
merge (``/var/cache/kirkwall-b2``), since the merge writes no time stamps.

=========================  ================================================================
File                       sha256 (both builds)
=========================  ================================================================
``trk_cluster/final.v``    ``9c28c1e4e6212425de23648b911374a2714517b03915192b24becfbeb2042add``
``trk_cluster/final.def``  ``c9b4eae443a9c0db1cd1fb6d2eeadebb48c7db16c40b912ddaed57480abf0d9a``
``trk_cluster/final.spef`` ``cfbe0a52fa77e78f99959c59d3c8b5f15b61d8748d6091ae05ef57c349c2b0fe``
``trk_top/final.v``        ``19269b7febfcf38f705b6909566d80a5b5977ad12f2ee3b50e0ce081652d9520``
``trk_top/final.def``      ``b85920050f873e25804f6d62c25766a4ce25737296cf2bf430d938006f74ac10``
``trk_top/final.spef``     ``bff0e283edc30785d20c823506a071b85590de20340671311e832083fe35c498``
=========================  ================================================================

Timeline
--------

===============================================  ===========  ===========
Step                                             Start (UTC)  Wall
===============================================  ===========  ===========
Partition synthesis to GDS                       13:40        3 min 26 s
Partition views (LEF, Liberty at SS, TT, FF)     13:44        under 1 min
Top synthesis to GDS                             13:44        4 min 40 s
Top abstract LEF                                 13:48        3 s
Partition sign-off, release bars                 13:49        28 min
Top sign-off, release bars                       14:17        39 min
Own netlist checks, beside the sign-off runs     13:49        2 h 5 min
Targets                                          15:54        under 1 min
Hand-off views                                   15:54        19 min 2 s
===============================================  ===========  ===========

As in release 1.0, the netlist benches compile slowly beside a sign-off run (the epoch bench took
70 minutes for its two netlists), so the own checks ended an hour after the top's sign-off.

Verdicts
--------

Partition, ``signoff run -j 12 --release signoff/trk_cluster.toml``::

  PASS  slack        36 of 36 items passed, 335 s
  PASS  lvs          7 of 7 items passed, 428 s
  PASS  drc          3 of 3 items passed, 1382 s
  PASS  gatesim      24 of 24 items passed, 1391 s
  PASS  mutants      2 of 2 items passed, 1520 s
  PASS  ir           2 of 2 items passed, 1693 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS trk_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``signoff run -j 12 --release signoff/trk_top.toml``::

  PASS  crossings    9 of 9 items passed, 118 s
  PASS  slack        36 of 36 items passed, 259 s
  PASS  clocks       22 of 22 items passed, 678 s
  PASS  lvs          7 of 7 items passed, 1033 s
  PASS  ir           2 of 2 items passed, 1214 s
  PASS  drc          3 of 3 items passed, 2323 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

DRC and LVS of both levels judged the new GDS files. The top's ``levels`` check found the
partition's whole run of this build on the same GDS and RTL, and ``record`` found every main
figure of both runs within 2% of ``runs/signoff.csv``.

================================  ==========================  ==========================
Figure                            trk_cluster                 trk_top
================================  ==========================  ==========================
Setup slack, worst mode/corner    +89.7 ps                    +86.6 ps
Hold slack, worst mode/corner     +6.0 ps (shift, FF)         +8.9 ps (func and shift, FF)
Die                               122.53 x 183.33 um          333.23 x 377.73 um
                                  22,463 um2 (goal 22,600)    125,872 um2 (goal 126,500)
Cells, synthesized / routed       31,284 / 35,885             12,429 / 17,757
Router violations                 0                           0
Judged DRC markers                0                           0 (259 of 1,292 windows)
IR drop                           0.36%                       1.43%
Power, workload at TT             49.8 mW                     261.0 mW
Lines / branches covered          99.5% / 99.1%               99.6% / 99.1%
Mutants / control mutants caught  96.7% / 100%                100% / 95%
================================  ==========================  ==========================

Every figure equals release 1.0's.

Own checks
----------

All seven own checks passed. The flat timing reports are byte-identical to those of the build of
``751a0e2``, so the tables of the budget document stand as they are::

  flat_timing: slow setup WNS 75.5 ps TNS 0.0 ps pass
  flat_timing: slow hold WNS 16.2 ps TNS 0.0 ps pass
  flat_timing: slow partition ports 100 rows, 0 misses
  flat_timing: slow port register skew 36.7 ps at worst, limit 55.6 ps, 160 rows, 0 misses
  flat_timing: fast setup WNS 435.0 ps TNS 0.0 ps pass
  flat_timing: fast hold WNS 5.7 ps TNS 0.0 ps pass
  flat_timing: fast partition ports 100 rows, 0 misses
  flat_timing: fast port register skew 28.7 ps at worst, limit 55.6 ps, 160 rows, 0 misses
  epoch_netlist: synth u_cluster0..3 port register +2, partition input register +3, PASS
  epoch_netlist: final u_cluster0..3 port register +2, partition input register +3, PASS
  reset_netlist: synth 364 cycles compared, every probe checked in each, PASS
  reset_netlist: final 364 cycles compared, every probe checked in each, PASS
  scan_shift: trk_cluster 8 chains, 5444 scan flops, 0 misses
  scan_shift: trk_top 12 chains, 26422 scan flops, 0 misses
  four_state: rtl and synth 0 unknown control samples in 500 cycles after reset
  reset_cone: trk_cluster 1 reset pins, 0 misses; trk_top 3 reset pins, 0 misses
  targets: utilization 57.5%, channels 9.83 um, SLVT 11.8% and 1.8%,
           IR drop 1.79% VDD and 1.65% VSS in total, 0 misses

(The epoch and reset lines are shortened here, and the log gives one line per partition.)

So the three exit criteria of the release are met by this one build. Flat setup and hold are
positive at SS and FF, the 100 port rows of each corner (every port in all four placements) are
within budget, and the epoch reaches all four clusters in the same cycle on the synthesized and
the routed netlists.

Hand-off views
--------------

``make handoff`` wrote 51 files (488 MB) into ``build/handoff`` in 1,142 s. Every check that it
runs passed::

  handoff_gds: the top's GDS draws its 211 cells once, every kit cell exactly as the kit
  handoff_gds: NOTE the top's GDS keeps 357 repeated shapes as the kit draws them, in 44 kit cells: ...
  handoff_top_lef: signal pins DEF 177, LEF 177, 0 only in the DEF, 0 only in the LEF
  handoff_top_lef: signal pin shapes 177 of 177 on the same layer and rectangle to the DBU, ...
  handoff_top_lef: supply pins VDD USE POWER DIRECTION INOUT 33 M9 shapes for 33 DEF straps, ...
  handoff_top_lef: ok
  handoff_models: func ss 177 ports (...), 136 compared, max |diff| 2.3 ps at sample_data[4] (bound 3.0 ps), 0 misses
  handoff_models: func tt 177 ports (...), 136 compared, max |diff| 1.4 ps at sample_data[4] (bound 3.0 ps), 0 misses
  handoff_models: func ff 177 ports (...), 136 compared, max |diff| 1.6 ps at s_axi_wdata[23] (bound 3.0 ps), 0 misses
  handoff_models: shift ss 177 ports (...), 161 compared, max |diff| 6.7 ps at scan_out[4] (bound 12.0 ps), 0 misses
  handoff_models: shift tt 177 ports (...), 161 compared, max |diff| 9.6 ps at scan_out[5] (bound 12.0 ps), 0 misses
  handoff_models: shift ff 177 ports (...), 161 compared, max |diff| 9.7 ps at scan_en (bound 12.0 ps), 0 misses
  handoff_models: ok, 6 models of trk_top in build/checks/handoff/models/views, 670 s
  handoff: ok, 51 files, 488M in build/handoff, 1142 s

Each SDC read back in a fresh timer session with the same clocks, port delays and slack at three
corners, and the partition's 309 pins face the die centre in all four placements. The models'
comparisons count 136 and 161 ports, where the bring-up build counted 139 and 164, because the
release's scripts no longer count the three resets, whose setup is not judged.

Before and after
----------------

=======================================  ==============================  ==============================
Item                                     Release 1.0 (``release_1_0``)   Release 1.1 (this run)
=======================================  ==============================  ==============================
views of ``trk_top``                     GDS, netlist, SPEF, SDC         the same, and an abstract LEF,
                                                                         six Liberty models (two modes
                                                                         at SS, TT and FF) with their
                                                                         reference arrivals
views of ``trk_cluster``                 GDS, LEF, Liberty at SS, TT,    the same, and shift-mode
                                         FF, netlist, SPEF, SDC          Liberty at SS, TT and FF
hand-off files                           35 (494 MB)                     51 (488 MB)
top GDS                                  141,134,948 bytes               132,006,592 bytes
partition GDS                            69,626,632 bytes                69,626,632 bytes
repeated shapes, top GDS                 22,249                          357, as the kit draws them
repeated shapes, partition GDS           357, as the kit draws them      357, as the kit draws them
GDS check on repeats                     a note only                     a miss on any repeat that the
                                                                         kit does not draw
``make signoff RELEASE=1``               2 h 29 min                      2 h 33 min
partition sign-off                       30 min                          28 min
top sign-off                             56 min                          39 min
hand-off views                           6 min 17 s                      19 min 2 s
=======================================  ==============================  ==============================

Release 1.0's GDS sizes and repeats are those of the same flow on a build of ``751a0e2`` (record
of the GDS merge), whose layouts are byte-identical to the release's.

Not done or not met
-------------------

* ``make signoff`` was run with ``RELEASE=1``, so there was no separate whole run without the
  release bars. The two runs with the bars are supersets of it.
* Flat hold at FF is +5.7 ps. It is positive, but under the 10 ps margin that each level keeps
  in its own flow.
* The top's models are exact only at the SDC's driver and 10 fF load, and the check compares each
  port's worst setup and hold slack, not every arc. The three resets, whose setup is a max delay
  that ignores clock latency, cannot be represented by a model and are shown, not judged. The
  model scripts replace the SDC helper's ``at_mean_arrival`` in their own sessions with the
  register that the writer recorded (record of the top models).
* The top's abstract has no antenna data and no OBS on the cut layers. Only OpenROAD has read the
  LEF and only OpenSTA the models.
* The top's DRC ran on 259 of the die's 1,292 windows, as sign-off draws them. The 313,137
  markers of 13 stock rules, which the kit's own blocks also break, are not judged.
* The SRAMs have typical-only views, so slack through them, power and IR drop are estimates.
