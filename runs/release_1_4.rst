Release 1.4: one clean build at commit b06bd68
==============================================

Release 1.4 (run ``release_1_4``) was built from a fresh clone of commit ``b06bd68`` with an empty build folder, on
the 15-core machine with the layout tools pinned at 8 threads, sign-off at 12 jobs and the
hand-off at 4 timer sessions. One command built and judged everything::

  make signoff RELEASE=1

It took both levels of release 1.3 from RTL to GDS, applied ECO 1 to the routed top (record "ECO
1 on the routed top"), ran the whole sign-off of the partition, of release 1.3's top and of the
changed top with the release bars, ran the own checks and both equivalence runs of the ECO
beside them, checked the targets and wrote the hand-off views of the changed top. It ended
with exit status 0 after 2 h 13 min (05:49 to 08:02 UTC on 2026-12-22).

Release 1.4 is release 1.3 with ECO 1. The frozen design (RTL, constraints, flow scripts,
design files, models, the synthesis script and the testbench) is as at ``42e720a``, and the
partition and release 1.3's top were built from it again. Their netlists, DEF and GDS are
byte-identical to release 1.3's, and so are the changed top's to the working-tree build whose
whole sign-off run gave ``runs/signoff.csv``. The SPEF files differ only in their ``*DATE``
line, which OpenROAD's extraction writes.

=============================  ====================================================================
File                           sha256 (release build)
=============================  ====================================================================
``trk_cluster/final.v``        ``58f4fd005bf9f6fb4c5c9d7c1cced5f5739dd01037c6d565d70823eb1350d5ca``
``trk_cluster/final.def``      ``5a629227938fbaed9ad38058a2e9e96817be0d9ff0ffa527aee16e4d3d0807c2``
``trk_cluster/final.gds``      ``2a5307609b29778fef9690e7d3e5bcc3a8adbbf1bdbc78f510a158bf579953fc``
``trk_top/final.v``            ``0d1e9854a80b7a8e43d2e3b66fe7b06c51375e5e61589db0d3544a024fe663ad``
``trk_top/final.def``          ``1429f2e3b56c9a4bb34ea082dab997330d052bc3fed923025dd82873bfdbc287``
``trk_top/final.gds``          ``d182df3a31776d42e120d6bbb6a82341fe3a7b10995ebccbfbe9b518ac86dd10``
``trk_top_eco1/synth.v``       ``d4f90a0b8c3c0bbad993a14a3419e27fbf973d62c764feb43ac79b5842ffee1b``
``trk_top_eco1/final.v``       ``d30175b6136cefdf236e43a749834375a46ed8e73ab67e277eea05703e87d932``
``trk_top_eco1/final.def``     ``0afa20ac7412f7526086285a4453596476c7841ce476b797afcc2d057e307524``
``trk_top_eco1/final.gds``     ``19e52d267ac4c02a72c2a1a007f45de3701dab0939ab98d0b387848e2e78978f``
=============================  ====================================================================

Timeline
--------

===============================================  ===========  ===========
Step                                             Start (UTC)  Wall
===============================================  ===========  ===========
Partition to GDS and its views                   05:49        5 min 6 s
Release 1.3's top to GDS and its abstract        05:54        5 min 22 s
ECO 1 on the routed top                          06:00        42 s
Changed top's final stage, GDS and abstract      06:01        2 min
Patched RTL synthesis                            06:03        4 s
Partition sign-off, release bars                 06:03        23 min 4 s
Release 1.3's top sign-off, release bars         06:26        31 min 12 s
Changed top's sign-off, release bars             06:57        33 min 28 s
Own checks and the ECO's runs, beside those      06:03        1 h 42 min
Targets and hand-off views                       07:45        17 min 30 s
===============================================  ===========  ===========

Verdicts
--------

Partition, ``signoff run -j 12 --release signoff/trk_cluster.toml``::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 130 s
  PASS  slack        36 of 36 items passed, 232 s
  PASS  coverage     3 of 3 items passed, 275 s
  PASS  bench        15 of 15 items passed, 280 s
  PASS  lvs          7 of 7 items passed, 287 s
  PASS  routing      6 of 6 items passed, 669 s
  PASS  drc          3 of 3 items passed, 919 s
  PASS  gatesim      24 of 24 items passed, 1147 s
  PASS  rtl          7 of 7 items passed, 1154 s
  PASS  mutants      2 of 2 items passed, 1265 s
          note: survivor 13 (all): rtl/cluster/trk_engine_mac.sv:54: 'triple[1] && triple[0]' stuck at 0 in '!(t ...
          note: survivor 22 (all): rtl/common/trk_gated_register.sv:22: u_correlator.u_record_queue.g_entry[0].u ...
  PASS  ir           2 of 2 items passed, 1381 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS trk_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3's top, ``signoff run -j 12 --release signoff/trk_top.toml``::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 85 s
  PASS  rtl          6 of 6 items passed, 139 s
  PASS  slack        36 of 36 items passed, 188 s
  PASS  bench        17 of 17 items passed, 197 s
  PASS  coverage     3 of 3 items passed, 567 s
  PASS  gatesim      24 of 24 items passed, 610 s
  PASS  routing      6 of 6 items passed, 682 s
  PASS  lvs          7 of 7 items passed, 803 s
  PASS  ir           2 of 2 items passed, 942 s
  PASS  mutants      2 of 2 items passed, 1298 s
          note: survivor 102 (control): rtl/top/trk_bridge_axi.sv:217: u_bridge.u_axi_half.pass_read inverted as ...
  PASS  drc          3 of 3 items passed, 1862 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top after ECO 1, ``signoff run -j 12 --release signoff/trk_top_eco1.toml``::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 117 s
  PASS  slack        36 of 36 items passed, 167 s
  PASS  rtl          6 of 6 items passed, 171 s
  PASS  frozen       5 of 5 items passed, 200 s
  PASS  bench        17 of 17 items passed, 261 s
  PASS  coverage     3 of 3 items passed, 546 s
  PASS  gatesim      24 of 24 items passed, 601 s
  PASS  routing      6 of 6 items passed, 674 s
  PASS  lvs          7 of 7 items passed, 882 s
  PASS  ir           2 of 2 items passed, 1052 s
  PASS  mutants      2 of 2 items passed, 1254 s
          note: survivor 102 (control): build/trk_top_eco1/src/rtl/top/trk_bridge_ ...
  PASS  drc          3 of 3 items passed, 1999 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS trk_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` found every locked file equal to the frozen design and each configuration including
its locked limits. ``record`` found every main figure of the three runs within 2% of
``runs/signoff.csv``. ``frozen`` compared the changed top with release 1.3's top of the same
build, and ``levels`` found the partition's whole run of this build on the same GDS and RTL.

=========================  ==============  ==================  ==================
Slack by mode and corner   trk_cluster     trk_top             trk_top_eco1
=========================  ==============  ==================  ==================
func, setup at SS          +80.8 ps        +75.1 ps            +75.0 ps
func, setup at FF          +326.6 ps       +512.7 ps           +512.7 ps
shift, setup at SS         +1,248.9 ps     +1,154.0 ps         +1,153.9 ps
func, hold at FF           +15.9 ps        +16.1 ps            +16.1 ps
func, hold at SS           +38.1 ps        +38.4 ps            +38.4 ps
shift, hold at FF          +15.9 ps        +16.1 ps            +16.1 ps
shift, hold at SS          +38.1 ps        +38.4 ps            +38.4 ps
=========================  ==============  ==================  ==================

ECO 1
-----

=====================  =====  ============
Figure (``frozen``)    Value  Goal
=====================  =====  ============
``cells_added``        1      at most 20
``cells_removed``      0      at most 5
``cells_resized``      0
``cells_moved``        0      0
``nets_rerouted``      3      at most 40
=====================  =====  ============

The ECO's stage log (``build/trk_top_eco1/eco.rpt``)::

  eco1: change 3 nets routed again: _08027_ _14012_ eco1_below_level
  eco1: added eco1_level OR2x2_ASAP7_75t_R at 166.59 104.76
  eco1: after_change func slow setup_ps 74.7 hold_ps 38.7
  eco1: after_change func fast setup_ps 507.2 hold_ps 16.1
  eco1: 1 cells added (eco1_level), 0 removed, 0 resized, 0 moved
  eco1: 0 nets break the antenna rules

The ECO's own runs beside the sign-off::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (
  Verdict: NOT-EQUIVALENT (exit 1)
  equiv-eco1-frozen: release 1.3's top differs from the patched RTL, as it must
  eco1-bench-frozen: the frozen RTL fails the threshold-0 check, as it must

Own checks on the changed top
-----------------------------

``make eco1-checks`` ran the netlist checks on ``build/eco1_view``, which holds the partition and
the changed top, and ``make check-targets`` read the same folder::

  flat_timing: slow setup WNS 75.0 ps TNS 0.0 ps pass
  flat_timing: slow hold WNS 38.4 ps TNS 0.0 ps pass
  flat_timing: slow partition ports 100 rows, 0 misses
  flat_timing: slow port register skew 23.7 ps at worst (u_cluster1/host_rdata[12]$_DFF_P_), limit 55.6 ps, 160 rows, 0 mi
  flat_timing: fast setup WNS 422.8 ps TNS 0.0 ps pass
  flat_timing: fast hold WNS 16.1 ps TNS 0.0 ps pass
  flat_timing: fast partition ports 100 rows, 0 misses
  flat_timing: fast port register skew 15.7 ps at worst (g_cluster[0].u_port.bw_data[14]$_DFF_P_), limit 55.6 ps, 160 rows
  epoch_netlist: synth PASS
  epoch_netlist: final PASS
  epoch_netlist: 0 failing netlist runs
  reset_netlist: final PASS
  reset_netlist: 0 failing netlist runs
  four_state: rtl PASS
  four_state: synth PASS
  four_state: 0 failing views
  reset_cone: trk_cluster 1 reset pins, 0 misses
  reset_cone: trk_top 3 reset pins, 0 misses
  scan_shift: trk_cluster 8 chains, 4785 scan flops, 0 misses
  scan_shift: trk_top 12 chains, 23786 scan flops, 0 misses
  targets: trk_cluster from build/eco1_view/trk_cluster/final.def (final)
  targets: trk_top from build/eco1_view/trk_top/final.def (final)
  targets: trk_cluster utilization 56.9% of 21444 um2, target 56 +-1 pass
  targets: trk_cluster outline 120.69 x 180.36 um, aspect 1.494, target 1.5 +-0.05 pass
  targets: trk_cluster die 21,768 um2, at most 21,770 pass
  targets: trk_top die 122,508 um2, at most 122,510 pass
  targets: channel between u_cluster0 and u_cluster1 9.82 um, at most 10 pass
  targets: channel between u_cluster2 and u_cluster3 9.82 um, at most 10 pass
  targets: spine between u_cluster0 and u_cluster2 87.05 um (logic, not a channel)
  targets: spine between u_cluster1 and u_cluster3 87.05 um (logic, not a channel)
  targets: trk_cluster SLVT 4732 of 32819 cells (14.4%), at most 32% pass
  targets: trk_top SLVT 609 of 18313 cells (3.3%), at most 32% pass
  targets: trk_cluster IR drop 0.34% at worst, VDD 0.33%, VSS 0.34%
  targets: trk_top IR drop 1.28% at worst, VDD 1.25%, VSS 1.28%
  targets: IR drop on VDD 1.58% in total, at most 3% pass
  targets: IR drop on VSS 1.62% in total, at most 3% pass
  targets: 0 misses

Hand-off
--------

The hand-off views of the changed top were written to ``build/eco1_view/handoff``, and its README
says that the top's views come from the ECO. The top's six models against flat timing::

  handoff_models: func ss 177 ports, 136 compared, max |diff| 1.9 ps at sample_data[2] (bound 3.0 ps), 0 misses
  handoff_models: func tt 177 ports, 136 compared, max |diff| 2.0 ps at sample_data[13] (bound 3.0 ps), 0 misses
  handoff_models: func ff 177 ports, 136 compared, max |diff| 2.2 ps at sample_data[13] (bound 3.0 ps), 0 misses
  handoff_models: shift ss 177 ports, 161 compared, max |diff| 7.9 ps at scan_out[4] (bound 12.0 ps), 0 misses
  handoff_models: shift tt 177 ports, 161 compared, max |diff| 7.4 ps at scan_out[4] (bound 12.0 ps), 0 misses
  handoff_models: shift ff 177 ports, 161 compared, max |diff| 8.5 ps at scan_out[4] (bound 12.0 ps), 0 misses
  ok, 51 files, 526M in build/eco1_view/handoff, 1050 s

First attempt
-------------

The first clean build, at commit ``e730948``, gave the same three ``SIGNOFF PASS`` verdicts and
layouts byte-identical to this build's. Its ``make signoff`` then stopped with exit status 2 in
``make equiv-eco1-frozen``: at 8 threads the equivalence checker ended undecided on release 1.3's
top, with a difference under a guessed register pairing and no trace, where at 4 threads it had
found the difference at ``s_axi_rdata[0]``. The targets and the hand-off did not run. The job was
pinned at 4 threads (``tools/eco.mk``), and the same job on that build's files then found the
difference. Release 1.4 is the clean build after that commit.
