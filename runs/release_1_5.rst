Release 1.5: one clean build at commit 4dd84ae
==============================================

Release 1.5 (run ``release_1_5``) was built from a fresh clone of commit ``4dd84ae`` with an
empty build folder, on the 15-core machine with the layout tools pinned at 8 threads, sign-off
at 12 jobs and the hand-off at 4 timer sessions. One command built and judged everything::

  make signoff RELEASE=1

It took both levels of release 1.3 from RTL to GDS, applied ECO 1 and then ECO 2 to the routed
top (record "ECO 2 on the routed top"), ran the whole sign-off of the partition, of release
1.4's top and of the top after ECO 2 with the release bars, ran the own checks, flat timing of
release 1.4's top and both equivalence runs of ECO 2 beside them, checked the targets and wrote
the hand-off views of the changed top. It ended with exit status 0 after 4,383 s (1 h 13 min,
19:19 to 20:32 UTC on 2026-12-22).

The partition and release 1.3's top came out byte-identical to release 1.4's record, and the top
after ECO 1 too, so the start of ECO 2 is release 1.4's top. The top after ECO 2 is
byte-identical to the working build whose whole sign-off run gave ``runs/signoff.csv``.

=============================  ====================================================================
File                           sha256 (release build)
=============================  ====================================================================
``trk_cluster/final.def``      ``5a629227938fbaed9ad38058a2e9e96817be0d9ff0ffa527aee16e4d3d0807c2``
``trk_top/final.def``          ``1429f2e3b56c9a4bb34ea082dab997330d052bc3fed923025dd82873bfdbc287``
``trk_top_eco1/final.def``     ``0afa20ac7412f7526086285a4453596476c7841ce476b797afcc2d057e307524``
``trk_top_eco2/synth.v``       ``665acb0fdc9b8e397013e9adfa90fdca497cd048046c52b6a499a001cfb28578``
``trk_top_eco2/final.v``       ``e9b7404207eb00a3823b5d1b292602549440230a9a3c2f7f1a965cbb044886bc``
``trk_top_eco2/final.def``     ``2ded12f5f0861ebae49aae9663a529adfea5989ff3d09992655c5de6bc272791``
``trk_top_eco2/final.gds``     ``d98374ba1f997cfbd8f727ff874223a45ac0ea2366e42924f72c5f7dd623e2b4``
=============================  ====================================================================

Timeline (from the files' times)
--------------------------------

===============================================  ===========  ===========
Step                                             Start (UTC)  Wall
===============================================  ===========  ===========
Partition to GDS and its views                   19:19        2 min 20 s
Release 1.3's top, ECO 1 and its final views     19:22        3 min
ECO 2's patch, gate change and final views       19:25        2 min
Partition sign-off, release bars                 19:27        10 min 40 s
Release 1.4's top sign-off, release bars         19:38        15 min 30 s
Changed top's sign-off, release bars             19:53        15 min 30 s
Own checks and ECO 2's runs, beside those        19:27        about 56 min
Targets and hand-off views                       20:23        9 min
===============================================  ===========  ===========

Verdicts
--------

::

  SIGNOFF PASS trk_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS trk_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS trk_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

From the changed top's run, ``signoff run -j 12 --release signoff/trk_top_eco2.toml``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 56 s
  PASS  frozen       5 of 5 items passed, 111 s
  PASS  bench        17 of 17 items passed, 207 s
  PASS  mutants      2 of 2 items passed, 807 s
          note: survivor 101 (control): .../trk_top_eco2/src/rtl/top/trk_bridge_axi.sv:217: u_bridge.u_axi_half.pass_read inverted ...
  PASS  drc          3 of 3 items passed, 923 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s

``record`` found every main figure of the three runs within 2% of ``runs/signoff.csv``. The
changed top's bench, coverage and mutants ran on the copy patched by both ECOs: 100% of lines,
99.6% of branches, 100% of mutants and 95% of control mutants caught, the one survivor being the
bridge's held-write-data condition argued in the testbench README. The partition's are as in
release 1.4 (100%, 99.8%, 93.3% and 100%).

=========================  ==============  ==================  ==================
Slack by mode and corner   trk_cluster     trk_top_eco1        trk_top_eco2
=========================  ==============  ==================  ==================
func, setup at SS          +80.8 ps        +75.0 ps            +76.3 ps
func, setup at FF          +326.6 ps       +512.7 ps           +511.3 ps
shift, setup at SS         +1,248.9 ps     +1,153.9 ps         +1,152.4 ps
func, hold at FF           +15.9 ps        +16.1 ps            +15.9 ps
func, hold at SS           +38.1 ps        +38.4 ps            +38.5 ps
shift, hold at FF          +15.9 ps        +16.1 ps            +15.9 ps
shift, hold at SS          +38.1 ps        +38.4 ps            +38.5 ps
=========================  ==============  ==================  ==================

ECO 2 and its own runs
----------------------

``frozen`` against release 1.4's top of the same build: 516 cells added, 358 removed, 16
resized, 0 moved and 1,194 nets routed again, with the pins, their order, the outline and the
clock tree kept (14 new clock sinks excepted). The stage log and the runs beside the sign-off::

  eco2: 197 end points changed, 14 new registers, 325 cells in their cones, 213 outside nets
  eco2: 358 cells of the start's cones removed
  eco2: after_change func slow setup_ps -829.7 hold_ps 38.7
  eco2: after_repair func slow setup_ps 76.0 hold_ps 38.4
  eco2: after_repair func fast setup_ps 495.6 hold_ps 15.9
  eco2: 516 cells added, 358 removed, 16 resized, 0 moved
  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
  Verdict: NOT-EQUIVALENT (exit 1)
  equiv-eco2-frozen: the start differs from the patched RTL, as it must
  eco2-bench-frozen: meas fails on release 1.4's RTL, as it must
  eco2-bench-frozen: reset_axi fails on release 1.4's RTL, as it must

Own checks on the changed top
-----------------------------

``make eco2-checks`` ran the netlist checks on ``build/eco2_view``, and ``make check-targets``
read the same folder::

  flat_timing: slow setup WNS 76.3 ps TNS 0.0 ps pass
  flat_timing: slow hold WNS 38.5 ps TNS 0.0 ps pass
  flat_timing: fast setup WNS 422.8 ps TNS 0.0 ps pass
  flat_timing: fast hold WNS 15.9 ps TNS 0.0 ps pass
  epoch_netlist: 0 failing netlist runs
  reset_netlist: 0 failing netlist runs
  four_state: rtl PASS
  four_state: synth PASS
  reset_cone: trk_top 3 reset pins, 0 misses
  scan_shift: trk_top 12 chains, 23800 scan flops, 0 misses
  targets: trk_top SLVT 790 of 18471 cells (4.3%), at most 32% pass
  targets: trk_top IR drop 1.28% at worst, VDD 1.25%, VSS 1.28%
  targets: 0 misses

Each partition port had 0 misses in 100 rows a corner, and the port register skew was 23.6 ps at
SS and 15.7 ps at FF against 55.6 ps.

Hand-off
--------

The views of the changed top were written to ``build/eco2_view/handoff`` (51 files, 528 MB), and
its README says that the top's views come from ECO 2. The top's models against flat timing::

  handoff_models: func ss ... 136 compared, max |diff| 1.9 ps at sample_data[2] (bound 3.0 ps), 0 misses
  handoff_models: func ff ... 136 compared, max |diff| 2.2 ps at sample_data[13] (bound 3.0 ps), 0 misses
  handoff_models: shift ff ... 161 compared, max |diff| 8.5 ps at scan_out[4] (bound 12.0 ps), 0 misses

First attempt
-------------

The first clean build, at commit ``45a2ee3``, gave the same three ``SIGNOFF PASS`` verdicts on
the same layouts. Its changed top's mutant check passed with survivor 8, ``!cut`` stuck at 1 in
``pop_any``, which the working build's run had shown too. That build was stopped during its
hand-off, the part ``meas_cut_last`` was added to the bench (testbench README), and release 1.5
is the clean build after that commit, in which the survivor is caught.

Not checked
-----------

CI (``.ci/run`` with an empty HOME) passed on a clean clone of ``45a2ee3`` in 905 s, ahead of the
bench part and these records. The release build covers the bench part in sign-off.
