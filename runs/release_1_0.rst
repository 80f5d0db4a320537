Release 1.0: one clean build at commit 12a516a
===============================================

Release 1.0 was built from a fresh clone of commit ``12a516a`` with an empty build folder, on
the 15-core machine with the layout tools pinned at 8 threads and sign-off at 12 jobs. One
command built and judged everything::

  make signoff RELEASE=1

It took both levels from RTL to GDS, wrote the partition's views, ran the whole sign-off of the
partition and then of the top with the release bars (``signoff run --release``), ran the own
netlist checks beside the two sign-off runs, checked the targets against the runs' reports and
wrote the hand-off views. It ended with exit status 0 after 2 h 29 min (05:10 to 07:40 UTC on
2026-12-21, 681% CPU on average, 9.7 GB peak memory).

Before this run ``make signoff`` ran the own checks after the sign-off runs, and the release
bars needed two more whole runs afterwards. Commit ``12a516a`` runs the netlist checks beside the
sign-off runs and adds ``RELEASE=1``, so that the sign-off runs of the build are the release runs
themselves. A release run is a whole run with the ``record`` check added.

Timeline
--------

===============================================  ===========  ===========
Step                                             Start (UTC)  Wall
===============================================  ===========  ===========
Partition synthesis to GDS                       05:10        3 min 18 s
Partition views (LEF, Liberty at SS, TT, FF)     05:13        21 s
Top synthesis to GDS                             05:14        3 min 19 s
Partition sign-off, release bars                 05:17        30 min
Top sign-off, release bars                       05:48        56 min
Own netlist checks, beside the sign-off runs     05:17        2 h 16 min
Targets                                          07:33        under 1 min
Hand-off views                                   07:33        6 min 17 s
===============================================  ===========  ===========

The netlist benches compile slowly beside a sign-off run (the epoch bench took 70 minutes for
its two netlists), so the own checks ended 49 minutes after the top's sign-off.

Verdicts
--------

Partition, ``signoff run -j 12 --release signoff/trk_cluster.toml``::

  PASS  slack        36 of 36 items passed, 291 s
  PASS  lvs          7 of 7 items passed, 336 s
  PASS  drc          3 of 3 items passed, 1291 s
  PASS  gatesim      24 of 24 items passed, 1314 s
  PASS  mutants      2 of 2 items passed, 1429 s
  PASS  ir           2 of 2 items passed, 1820 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS trk_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``signoff run -j 12 --release signoff/trk_top.toml``::

  PASS  crossings    9 of 9 items passed, 141 s
  PASS  slack        36 of 36 items passed, 247 s
  PASS  clocks       22 of 22 items passed, 874 s
  PASS  ir           2 of 2 items passed, 1425 s
  PASS  lvs          7 of 7 items passed, 1438 s
  PASS  drc          3 of 3 items passed, 3365 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check compared each run's main figures with ``runs/signoff.csv`` (the closure
record) and found every one within 2%.

Figures
-------

================================  ==========================  ==========================
Figure                            trk_cluster                 trk_top
================================  ==========================  ==========================
Setup slack, worst mode/corner    +89.7 ps                    +86.6 ps
Hold slack, worst mode/corner     +6.0 ps (shift, FF)         +8.9 ps (func and shift, FF)
Die                               122.53 x 183.33 um          333.23 x 377.73 um
                                  22,463 um2 (goal 22,600)    125,872 um2 (goal 126,500)
Cells, synthesized / routed       31,284 / 35,885             12,429 / 17,757
Utilization                       57.5%                       84.3% (partitions and SRAMs)
Router violations                 0                           0
Judged DRC markers                0                           0 (259 of 1,292 windows)
IR drop VDD / VSS                 0.36% / 0.36%               1.43% / 1.29%
Power, workload at TT             49.8 mW                     261.0 mW
Lines / branches covered          99.5% / 99.1%               99.6% / 99.1%
Mutants / control mutants caught  96.7% / 100%                100% / 95%
================================  ==========================  ==========================

The synthesized and routed netlists, the DEF and the SPEF of both levels are byte-identical to
those of the closure build (``signoff_closure``). The GDS files are not byte-identical (1,164
bytes of the partition's differ, which was not traced further), but a geometry comparison of each
level (KLayout's layout diff) found no difference.

Own checks
----------

All seven own checks passed on the release layouts. The flat timing reports are byte-identical
to those of the closure layouts, so the tables of the budget document stand as they are::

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

(The epoch lines are shortened here; the log gives one line per partition.)

The three exit criteria of the release are therefore met by this one build: flat setup and hold
are positive at SS and FF, the 100 port rows of each corner (every port in all four placements)
are within budget, and the epoch reaches all four clusters in the same cycle on the synthesized
and the routed netlists.

Hand-off views
--------------

``make handoff`` wrote 35 files (494 MB) into ``build/handoff`` in 377 s. Each SDC was read back
into a fresh timer session and gave the same clocks, port delays and slack at three corners. The
partition's 309 signal pins lie on the edge facing the die centre in all four placements, each
with a wire of the top ending on it, and the abstract LEF agrees with the DEF. The top's GDS
places the four partitions as its DEF does.

Not done or not met
-------------------

* ``make signoff`` was run with ``RELEASE=1``, so there was no separate whole run without the
  release bars. The two runs with the bars are supersets of it.
* Flat hold at FF is +5.7 ps. It is positive, but under the 10 ps margin that each level keeps
  in its own flow.
* The top's GDS holds every standard cell that both levels use with its shapes twice (22,249
  repeated shapes, note of the hand-off's GDS check). The GDS merge reads the standard-cell
  library and then the partition's GDS, which carries its own copy of each cell it uses, and a
  cell of the same name takes the shapes of both copies (186 of the partition's 195 cell
  masters). DRC and LVS passed on this GDS. The merge was not changed for the release.
* The top's DRC ran on 259 of the die's 1,292 windows, as sign-off draws them. The 313,137
  markers of 13 stock rules, which the kit's own blocks also break, are not judged.
