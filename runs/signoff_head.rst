Sign-off at the frozen RTL
==========================

Both levels were rebuilt from commit ``a59798f`` (the RTL as frozen) with the flow of the
same session (``make final-cluster abstract-cluster final-top``, 5.5 minutes on 10 threads),
and ``signoff run --record`` was run on the partition, twice. The top's whole run was started beside
it and stopped before its DRC, which takes over an hour at the top, so the top has no verdict
from this layout.

Partition
---------

Every check passed. The verdict was still ``SIGNOFF FAIL``, for one reason only: the pending
list held a row for gate-level simulation, which the run no longer needed::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  gatesim      24 of 25 items passed
        fail pending/*: nothing fails under the pending row trk_cluster:gatesim: remove the row
  SIGNOFF FAIL trk_cluster (not signed off): 26 passed; failed: gatesim

The row was removed and the whole run repeated on the same layout, with ``--record``::

  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS trk_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition is signed off. Figures of the run (``runs/signoff.csv``):

=======================  ===========
Figure                   Value
=======================  ===========
setup slack              +71.4 ps
hold slack               +6.3 ps
synthesized cells        31,416
cell area                5,188 um2
die                      22,400 um2
power (workload)         49.8 mW
correlator load          44.71%
updates per cycle        0.956
=======================  ===========

Six mutants of this draw survived within the bars: a bypass compare of slot 0, a Booth
decode term, the test-mode select of a reset synchronizer, an epoch-queue entry select, the
host's in-flight compare with the write-back register and a sign compare of the ALU.

Top
---

The checks that ended before the run was stopped::

  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  placement    4 of 4 items passed
  PASS  rtl          6 of 6 items passed
  PASS  grid         7 of 7 items passed
        fail reset/core_rst_n: core_rst_n reaches u_cluster0.core_rst_n, which is no flip-flop ...

The reset item is the open one that the pending list marks as the command's own.

Flat timing
-----------

``make flat-timing`` on the same two layouts:

======  ==============  =============  ======================
Corner  Setup WNS (ps)  Hold WNS (ps)  Partition port rows
======  ==============  =============  ======================
SS      +66.7           +27.4          104, 0 misses
FF      +425.1          +9.1           104, 0 misses
======  ==============  =============  ======================

Targets
-------

``scripts/targets.py`` on the same layouts::

  targets: trk_cluster utilization 57.1% of 22071 um2, target 56 +-3 pass
  targets: channel between u_cluster0 and u_cluster1 9.79 um, at most 10 pass
  targets: trk_cluster SLVT 4117 of 35392 cells (11.6%), at most 32% pass
  targets: trk_top SLVT 351 of 18278 cells (1.9%), at most 32% pass

The IR drop total needs both levels' sign-off reports and was not judged on these layouts.
The partition's die is 122.36 x 183.06 um and the top's 332.86 x 377.19 um.

Not run
-------

The top's DRC, LVS, power, IR drop, gate-level simulation, coverage and mutants on this layout,
and the epoch and scan netlist simulations on it. These ran later, the top with a widened power
grid (``runs/signoff_top.rst``, ``runs/own_checks.rst``).

Partition with the sharper testbench
------------------------------------

The testbench that catches six more mutants (commit ``8a443cd``) was run through a third whole
run of the partition, on the same layout, with ``--record``::

  PASS  bench        15 of 15 items passed, 428 s
  PASS  coverage     3 of 3 items passed, 394 s
  PASS  mutants      2 of 2 items passed, 1358 s
  PASS  ir           2 of 2 items passed, 1373 s
  SIGNOFF PASS trk_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
  faults, record

The recorded figures did not move. Lines and branches stand at 99.5% and 98.9%, and the
share of mutants caught is 96.7% (95% of the control mutants). Two survive, both
explained in the testbench's notes: a Booth decode term whose wrong partial product the
correction row makes up exactly, and the epoch-queue entry that a third pending epoch would take,
which only a cluster lost across three epochs reaches and the pins do not show (review item W1). The IR drop read 0.42% on VDD and 0.33% on VSS.
