Closure: both levels rebuilt after the reset change
===================================================

The top's first whole run ended open on its reset crossing item. Its cause was the design's,
not the command's: the raw ``sample_rst_n`` reached eight capture registers through the
consensus input of the hazard-free test bypass that synthesis built, and the partition timed a
raw reset pin as a synchronous input. The plan's reset distribution was changed (one core reset
synchronizer at the top, sent through the port registers, no test bypass, no ``test_mode``), with
review findings C1 and C2, and two open weaknesses were fixed in the RTL (W1, the third pending
epoch, and V3, the generation bit). Both levels were then rebuilt from the same sources and run
through sign-off.

Partition layout
----------------

The first rebuild after the RTL change (commit ``d613d1f``) closed with less setup slack than the
first pass. The worst paths were the correlator's tap adder trees and the chip-offset compares
(``u3_wiped_i`` to ``u4_sum_i``, ``u1_rho`` to ``u2_quarter_chip``), whose RTL had not changed:
synthesis had built them a little slower, and repair after the tree stops at zero slack on
estimated parasitics. Repair after the tree and after global routing now aims at 50 ps
(``SETUP_SLACK_MARGIN``, commit ``5839cd6``).

==========================  ==================  ==================
Partition, flow reports     Without the margin  With 50 ps
==========================  ==================  ==================
Global route setup          +27.2 ps            +70.0 ps
Routed setup                +37.3 ps            +77.9 ps
Routed hold (FF)            +7.4 ps             +11.6 ps
Cell area                   5,196 um2           5,321 um2
Cells                       35,142              35,885
Die                         22,463 um2          22,463 um2
==========================  ==================  ==================

The die is sized from the synthesized netlist, so it did not change. Utilization went from
57.0% to 57.5%. Both routed with no router violation.

Partition sign-off
------------------

``signoff run --record signoff/trk_cluster.toml`` on commit ``9cf5f3b``, twelve cores,
28 minutes::

  PASS  crossings    4 of 4 items passed, 192 s
  PASS  slack        36 of 36 items passed, 272 s
  PASS  lvs          7 of 7 items passed, 313 s
  PASS  drc          3 of 3 items passed, 1290 s
  PASS  gatesim      24 of 24 items passed, 1331 s
  PASS  mutants      2 of 2 items passed, 1416 s
  PASS  ir           2 of 2 items passed, 1666 s
  SIGNOFF PASS trk_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==========================  ==========================
Figure                             First pass (``e8a4476``)    Closure (``9cf5f3b``)
=================================  ==========================  ==========================
Setup slack                        +71.4 ps                    +89.7 ps
Hold slack                         +6.3 ps                     +6.0 ps
Die                                22,400 um2                  22,463 um2 (goal 22,600)
Synthesized cells                  31,416                      31,284
Power (workload, TT)               49.8 mW                     49.8 mW
IR drop VDD / VSS                  0.42% / 0.33%               0.36% / 0.36%
Lines / branches covered           99.5% / 98.9%               99.5% / 99.1%
Mutants / control mutants caught   96.7% / 95%                 96.7% / 100%
=================================  ==========================  ==========================

The worst setup path is ``u1_omega`` to ``u2_octant`` in the correlator, the worst hold
path ``host_wdata[8]`` into its input register at SS. The one surviving mutant is the Booth term
that the testbench README shows to be equivalent. The crossings item has no reset entry any more:
the partition's ``core_rst_n`` is a synchronous input (``"sync": true`` in its design file), timed
within the port budget like every other input.

Top layout
----------

The top was rebuilt on the new partition views with the flow's settings unchanged. It routed
with no router violation: setup +75.1 ps and hold +9.0 ps in the flow's final report, 17,757
cells, and a die of 333.23 x 377.73 um (125,871 um2, goal 126,500 um2).

Top sign-off
------------

The first whole run (commit ``2ebde7a``) was stopped after its timing checks had failed on one
item, hold in the shift mode::

  FAIL  slack        33 of 36 items passed, 316 s
        fail hold/shift/SS: -0.007454 ns (at least 0), axi_rst_n to u_axi_reset.u_sync.stage1$_DFF_P_/D
        fail hold/shift/FF: -0.012782 ns (at least 0), core_rst_n to u_core_reset.u_sync.stage1$_DFF_P_/D

The crossings item, the cause of the first pass's open row, had passed in that run (9 of 9
items). The shift constraints still timed the three reset pins as synchronous inputs with an
input delay from 0 ps, a leftover of the bypass, while the functional constraints already took
them as asynchronous. With no bypass the pin drives only its synchronizer's first stage, so a
hold check there means nothing. The shift mode now gives the reset pins the functional mode's
treatment, a maximum delay of one shift period and no hold check (commit ``df5fd2c``). The top
was rebuilt with the new constraints, and its routed netlist came out unchanged.

The second whole run (``signoff run --record signoff/trk_top.toml``, eight cores, 67 minutes)
passed::

  PASS  crossings    9 of 9 items passed, 112 s
  PASS  slack        36 of 36 items passed, 715 s
  PASS  gatesim      24 of 24 items passed, 910 s
  PASS  ir           2 of 2 items passed, 1435 s
  PASS  mutants      2 of 2 items passed, 1780 s
  PASS  drc          3 of 3 items passed, 3993 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS trk_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==========================  ==========================
Figure                             First pass (``8a443cd``)    Closure (``df5fd2c``)
=================================  ==========================  ==========================
Verdict                            OPEN (crossings)            PASS
Setup slack                        +62.8 ps                    +86.6 ps
Hold slack                         +7.0 ps                     +8.9 ps
Die                                125,550 um2                 125,871 um2 (goal 126,500)
Synthesized cells                  12,663                      12,429
Power (workload, TT)               260.7 mW                    261.0 mW
IR drop VDD / VSS                  1.43% / 1.32%               1.43% / 1.29%
Lines / branches covered           99.6% / 98.9%               99.6% / 99.1%
Mutants / control mutants caught   100% / 95%                  100% / 95%
=================================  ==========================  ==========================

The worst setup path runs in the AXI bridge's core half (``state`` to ``stage_address``), the
worst hold path at SS from ``sample_data[14]`` to its capture register. The control survivor is
mutant 103 on the AXI half's held write data (``req_wdata``), which the testbench README shows to
be equivalent. DRC judged 259 of the top's 1,292 windows, as the deck samples them, and the
313,137 markers that it lists lie in 13 rules that stock blocks break too, as before.

Release bars, probe
-------------------

As a probe ahead of the release, ``signoff run --release`` ran on the same builds of both levels,
each into an output folder of its own. The partition gave ``SIGNOFF PASS trk_cluster: 29 passed``
(50 minutes beside a CI run) and the top ``SIGNOFF PASS trk_top: 30 passed`` (51 minutes on
twelve cores). In both the record check compared the figures with ``runs/signoff.csv`` (16 of 16
and 17 of 17 within 2%). This is not the release: that needs ``make signoff`` from a clean clone
with an empty build folder.

Not checked or still open
-------------------------

* Release 1.0 from a clean clone with an empty build folder has not been run.
* The top's GDS holds the partition's standard-cell shapes twice, exactly on top of each other
  (found by the hand-off's GDS check). DRC and LVS passed on it; the cause in the merge was not
  looked into.
* Flat hold at FF is +5.7 ps, positive but under the partition's 10 ps repair margin.
* The port register skew rose from 20.1 to 36.7 ps at SS with the new top tree, within 55.6 ps.
