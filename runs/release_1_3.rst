Release 1.3: one clean build at commit 42e720a
==============================================

Release 1.3 was built from a fresh clone of commit ``42e720a`` with an empty build folder, on
the 15-core machine with the layout tools pinned at 8 threads, sign-off at 12 jobs and the
hand-off at 4 timer sessions. One command built and judged everything::

  make signoff RELEASE=1

It took both levels from RTL to GDS through the new timing repair on the routed level, wrote
both levels' abstracts and the partition's timing views, ran the whole sign-off of the partition
and then of the top with the release bars, ran the own netlist checks beside the two sign-off
runs, checked the targets against the runs' reports and wrote the hand-off views. It ended with
exit status 0 after 1 h 41 min (00:02 to 01:43 UTC on 2026-12-22).

Release 1.3 adds the timing repair on the routed levels (record "Timing repair on the routed
levels"), takes the final SPEF of each level from OpenROAD's extraction as sign-off does, extends
the testbench (testbench README, sections "Job row displaced before it starts (A11)", "Host and
engine on one loop-filter bank", "Restart behind a pending epoch" and "Clusters per feature"),
and folds the queues' per-entry clock gate and register into one module (record "Gated register
module"). The function at the ports, ``TAPS = 3``, the clock and both outlines are those of
release 1.2.

The routed netlists, DEF and GDS of both levels are byte-identical to those of the build in the
working tree from which the sign-off figures of ``runs/signoff.csv`` were taken. The SPEF files
differ from that build's only in their ``*DATE`` line, which OpenROAD's extraction writes.

==========================  ====================================================================
File                        sha256 (release build)
==========================  ====================================================================
``trk_cluster/final.v``     ``58f4fd005bf9f6fb4c5c9d7c1cced5f5739dd01037c6d565d70823eb1350d5ca``
``trk_cluster/final.def``   ``5a629227938fbaed9ad38058a2e9e96817be0d9ff0ffa527aee16e4d3d0807c2``
``trk_cluster/final.spef``  ``b7af72defb60586170c43fa6389f38e4ee427efae5d369b93dfd1f40afef7c5e``
``trk_cluster/final.gds``   ``2a5307609b29778fef9690e7d3e5bcc3a8adbbf1bdbc78f510a158bf579953fc``
``trk_top/final.v``         ``0d1e9854a80b7a8e43d2e3b66fe7b06c51375e5e61589db0d3544a024fe663ad``
``trk_top/final.def``       ``1429f2e3b56c9a4bb34ea082dab997330d052bc3fed923025dd82873bfdbc287``
``trk_top/final.spef``      ``d2e63b4fc34bb8a5df6e751c5c5e8619e8e6f3ad56bfa382c076e2730465ecf0``
``trk_top/final.gds``       ``d182df3a31776d42e120d6bbb6a82341fe3a7b10995ebccbfbe9b518ac86dd10``
==========================  ====================================================================

Timeline
--------

===============================================  ===========  ===========
Step                                             Start (UTC)  Wall
===============================================  ===========  ===========
Partition synthesis to detailed routing          00:02        2 min 25 s
Partition timing repair on the routed level      00:04        2 min 41 s
Partition final report, SPEF and GDS             00:07        1 min 15 s
Partition views (LEF, Liberty at SS, TT, FF)     00:08        15 s
Top synthesis to detailed routing                00:09        1 min 37 s
Top timing repair on the routed level            00:10        1 min 46 s
Top final report, SPEF, GDS and abstract LEF     00:12        1 min 57 s
Partition sign-off, release bars                 00:14        20 min 24 s
Top sign-off, release bars                       00:34        27 min 19 s
Own netlist checks, beside the sign-off runs     00:14        about 1 h
Targets                                          01:27        under 1 min
Hand-off views                                   01:27        15 min 51 s
===============================================  ===========  ===========

A ``make ci`` on a clean clone of the same commit ran beside the release for its first 20
minutes, which slowed both.

Verdicts
--------

Partition, ``signoff run -j 12 --release signoff/trk_cluster.toml``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 282 s
  PASS  lvs          7 of 7 items passed, 356 s
  PASS  coverage     3 of 3 items passed, 437 s
  PASS  routing      6 of 6 items passed, 846 s
  PASS  drc          3 of 3 items passed, 1027 s
  PASS  gatesim      24 of 24 items passed, 1075 s
  PASS  mutants      2 of 2 items passed, 1223 s
          note: survivor 13 (all): rtl/cluster/trk_engine_mac.sv:54: 'triple[1] && triple[0]' stuck at 0 ...
          note: survivor 22 (all): rtl/common/trk_gated_register.sv:22: u_correlator.u_record_queue.g_entry[0].u_entry.stored[22] stuck at 0 ...
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS trk_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``signoff run -j 12 --release signoff/trk_top.toml``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 161 s
  PASS  bench        17 of 17 items passed, 267 s
  PASS  gatesim      24 of 24 items passed, 419 s
  PASS  lvs          7 of 7 items passed, 661 s
  PASS  ir           2 of 2 items passed, 793 s
  PASS  mutants      2 of 2 items passed, 1046 s
          note: survivor 102 (control): rtl/top/trk_bridge_axi.sv:217: u_bridge.u_axi_half.pass_read inverted ...
  PASS  drc          3 of 3 items passed, 1632 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` found the limits equal to the specification's, with the die goals of release 1.3
(partition at most 21,900 um2, top at most 123,000 um2). ``record`` found every main figure of
both runs within 2% of ``runs/signoff.csv``, and the top's ``levels`` check found the partition's
whole run of this build on the same GDS and RTL.

=========================  ===========================  ===========================
Slack by mode and corner   trk_cluster                  trk_top
=========================  ===========================  ===========================
func, setup at SS          +80.8 ps                     +75.1 ps
func, setup at FF          +326.6 ps                    +512.7 ps
shift, setup at SS         +1,248.9 ps                  +1,154.0 ps
func, hold at FF           +15.9 ps                     +16.1 ps
func, hold at SS           +38.1 ps                     +38.4 ps
shift, hold at FF          +15.9 ps                     +16.1 ps
shift, hold at SS          +38.1 ps                     +38.4 ps
=========================  ===========================  ===========================

================================  ==========================  ==========================
Figure                            trk_cluster                 trk_top
================================  ==========================  ==========================
Die                               120.69 x 180.36 um          329.51 x 371.79 um
                                  21,768 um2 (goal 21,900)    122,508 um2 (goal 123,000)
Cells, synthesized / routed       26,619 / 32,819             12,429 / 18,312
Flops / scan flops                4,785 / 4,785               4,646 / 23,786 with the
                                                              partitions' chains
Cell area, routed                 4,782.5 um2                 2,917.9 um2
Utilization                       56.9%                       84.3%
Router violations                 0                           0
Judged DRC markers                0 (50 of 247 windows)       0 (251 of 1,254 windows)
IR drop                           0.33% VDD, 0.34% VSS        1.25% VDD, 1.28% VSS
Power, workload at TT             46.2 mW                     246.4 mW
Lines / branches covered          100% / 99.8%                100% / 99.6%
Mutants / control mutants caught  93.3% / 100%                100% / 95%
================================  ==========================  ==========================

The mutant draws and verdicts are those of run ``tb19`` in the testbench README. The partition's
two survivors and the top's one are argued there to change no output.

Own checks
----------

All seven own checks passed::

  flat_timing: slow setup WNS 75.1 ps TNS 0.0 ps pass
  flat_timing: slow hold WNS 38.4 ps TNS 0.0 ps pass
  flat_timing: slow partition ports 100 rows, 0 misses
  flat_timing: slow port register skew 23.7 ps at worst, limit 55.6 ps, 160 rows, 0 misses
  flat_timing: fast setup WNS 422.8 ps TNS 0.0 ps pass
  flat_timing: fast hold WNS 16.1 ps TNS 0.0 ps pass
  flat_timing: fast partition ports 100 rows, 0 misses
  flat_timing: fast port register skew 15.7 ps at worst, limit 55.6 ps, 160 rows, 0 misses
  epoch_netlist: synth u_cluster0..3 port register +2, partition input register +3, PASS
  epoch_netlist: final u_cluster0..3 port register +2, partition input register +3, PASS
  reset_netlist: synth 364 cycles compared, every probe checked in each, PASS
  reset_netlist: final 364 cycles compared, every probe checked in each, PASS
  scan_shift: trk_cluster 8 chains, 4785 scan flops, 0 misses
  scan_shift: trk_top 12 chains, 23786 scan flops, 0 misses
  four_state: rtl and synth 0 unknown control samples in 500 cycles after reset
  reset_cone: trk_cluster 1 reset pins, 0 misses; trk_top 3 reset pins, 0 misses
  targets: utilization 56.9%, outline 120.69 x 180.36 um (1.494), dies 21,768 and 122,508 um2,
           channels 9.82 um, SLVT 14.4% and 3.3%, IR drop 1.58% VDD and 1.62% VSS in total,
           0 misses

(The epoch, reset and targets lines are shortened here, and the log gives one line per
partition or target.)

So the three exit criteria of the release are met by this one build. Flat setup and hold are
positive at SS and FF, the 100 port rows of each corner (every port in all four placements) are
within budget, and the epoch reaches all four clusters in the same cycle, three cycles after the
timebase, on the synthesized and the routed netlists.

Hand-off views
--------------

``make handoff`` wrote 51 files (526 MB) into ``build/handoff`` in 951 s. Every check that it
runs passed::

  handoff_pins: partition 309 signal pins, die 120.690 x 180.360 um
  handoff_pins: R0 u_cluster0 at (0.540, 0.576) um: 309 pins, edges ['E'], 309 facing the die centre, ...
  handoff_gds: the top's GDS draws its 212 cells once, every kit cell exactly as the kit
  handoff_gds: NOTE the top's GDS keeps 358 repeated shapes as the kit draws them, in 44 kit cells: ...
  handoff_top_lef: signal pins DEF 177, LEF 177, 0 only in the DEF, 0 only in the LEF
  handoff_top_lef: supply pins VDD USE POWER DIRECTION INOUT 32 M9 shapes for 32 DEF straps, VSS ... 33 M9 shapes for 33 DEF straps
  handoff_top_lef: ok
  handoff_models: func ss ..., 136 compared, max |diff| 1.9 ps at sample_data[2] (bound 3.0 ps), 0 misses
  handoff_models: func tt ..., 136 compared, max |diff| 2.0 ps at sample_data[13] (bound 3.0 ps), 0 misses
  handoff_models: func ff ..., 136 compared, max |diff| 2.2 ps at sample_data[13] (bound 3.0 ps), 0 misses
  handoff_models: shift ss ..., 161 compared, max |diff| 7.9 ps at scan_out[4] (bound 12.0 ps), 0 misses
  handoff_models: shift tt ..., 161 compared, max |diff| 7.4 ps at scan_out[4] (bound 12.0 ps), 0 misses
  handoff_models: shift ff ..., 161 compared, max |diff| 8.5 ps at scan_out[4] (bound 12.0 ps), 0 misses
  handoff_models: ok, 6 models of trk_top in build/checks/handoff/models/views, 606 s
  handoff: ok, 51 files, 526M in build/handoff, 951 s

Each SDC read back in a fresh timer session with the same clocks, port delays and slack at three
corners, and the partition's 309 pins face the die centre in all four placements. The top's GDS
is 126,008,988 bytes and the partition's 64,516,310. The hand-off is 65 MB larger than release
1.2's, because the SPEF files from OpenROAD's extraction are larger (the partition's 66.9 MB,
from 47.4 MB, and the top's 49.0 MB, from 46.0 MB) and the hand-off holds three copies of each.

Before and after
----------------

=======================================  ==============================  ==============================
Item                                     Release 1.2 (``release_1_2``)   Release 1.3 (this run)
=======================================  ==============================  ==============================
partition cells, synthesized             26,619                          26,619
partition cells, routed                  32,752                          32,819
partition cell area, routed              4,777.6 um2                     4,782.5 um2
partition die                            120.69 x 180.36 um              120.69 x 180.36 um
partition utilization                    56.8%                           56.9%
partition setup at SS, func              +80.8 ps                        +80.8 ps
partition hold at FF, func / shift       +8.8 / +8.8 ps                  +15.9 / +15.9 ps
top cells, synthesized / routed          12,429 / 18,436                 12,429 / 18,312
top cell area, routed                    2,938.5 um2                     2,917.9 um2
top setup at SS, func                    +170.2 ps                       +75.1 ps
top hold at FF, func / shift             +8.4 / +3.9 ps                  +16.1 / +16.1 ps
flat SS setup / hold                     +71.5 / +27.9 ps                +75.1 / +38.4 ps
flat FF setup / hold                     +421.1 / +11.4 ps               +422.8 / +16.1 ps
port register skew, SS / FF              29.1 / 19.5 ps                  23.7 / 15.7 ps
power per partition / in all             46.2 / 246.4 mW                 46.2 / 246.4 mW
IR drop, partition / top                 0.33-0.34% / 1.25-1.28%         0.33-0.34% / 1.25-1.28%
lines / branches, partition              99.8% / 99.6%                   100% / 99.8%
lines / branches, top                    99.9% / 99.5%                   100% / 99.6%
mutants / control, partition             96.7% / 100%                    93.3% / 100%
mutants / control, top                   96.7% / 90%                     100% / 95%
surviving mutants, not argued            2 (in ``signoff/pending``)      0
``make signoff RELEASE=1``               1 h 53 min                      1 h 41 min
partition sign-off                       27 min                          20 min
top sign-off                             32 min                          27 min
=======================================  ==============================  ==============================

The partition's score fell because the gated register module moved the draw, which now holds
mutant 22, a bit of the record queue that only ever holds record headers. The top's setup fell
because the top was laid out again on the partition's new views (record "Timing repair on the
routed levels", section "Still open").

Not done or not met
-------------------

* The top's setup at SS is +75.1 ps, from +170.2 ps. The aim of the release, at least +50 ps at
  either level, is met.
* The three surviving mutants are argued, not proved, to change no output.
* The testbench displaces a waiting job's row only while the job waits for room in the record
  queue (testbench README, section "Limits").
* ``make signoff`` was run with ``RELEASE=1``, so there was no separate whole run without the
  release bars. The two runs with the bars are supersets of it.
* The top's models are exact only at the SDC's driver and 10 fF load, and the check compares each
  port's worst setup and hold slack, not every arc. The top's abstract has no antenna data and no
  OBS on the cut layers. Only OpenROAD has read the LEF and only OpenSTA the models.
* The DRC deck judges only the windows that sign-off draws. The 300,584 markers of the stock
  rules at the top, which the kit's own blocks also break, are not judged.
* The SRAMs have typical-only views, so slack through them, power and IR drop are estimates.
