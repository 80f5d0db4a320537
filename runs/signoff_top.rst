Whole sign-off of the top
=========================

The top's whole run (``signoff run --record signoff/trk_top.toml``, eight cores) had never
reached its DRC verdict: the deck takes about an hour at the top. Two whole runs now ran to their
end, on the top built at the frozen RTL from the routed partition of ``runs/signoff_head.rst``.

First run: IR drop
------------------

The first run (commit ``54bf6c6``) failed on one check beside the listed reset crossing::

  PASS  drc          3 of 3 items passed, 3595 s
  PASS  levels       1 of 1 items passed, 0 s
  FAIL  ir           0 of 2 items passed, 1239 s
        fail drop/VDD: 2.4759 % (at most 2), 17.3 mV at u_cluster1 (61.722, 286.504)
        fail drop/VSS: 2.5054 % (at most 2), 17.5 mV at u_cluster1 (61.722, 284.728)
  SIGNOFF FAIL trk_top (not signed off): 27 passed; failed: ir; open: crossings

Every other check passed, among them gate-level simulation and levels, whose pending rows had been
removed before the run.

The earlier figure of 1.28% came from a layout whose partitions drew less. Each partition now
draws 49.8 mW (its own workload run) over 22,400 um2, 2.2 W/mm2, and the feed points stand 40 um
apart on M9. The worst point lay at a partition's centre, the farthest from the feed points' M9
straps. The drop is set by how the current spreads from each feed point: 1.6 um straps on M9
and M8 every 20 um, at 0.4 ohm a square, and narrow M7 straps every 10.8 um down to the
partitions' M6 pins.

The solver script that sign-off writes was run again in a scratch folder on rebuilt tops, with
the feed points moved onto the new M9 straps:

=========================================================  ==========  ==========
Top grid                                                   VDD drop    VSS drop
=========================================================  ==========  ==========
M8, M9 1.6 um every 20 um; M7 every 10.8 um (first run)    2.48%       2.51%
M8, M9 2.0 um every 10 um; M7 every 10.8 um                1.78%       1.77%
M8, M9 2.0 um every 10 um; M7 every 5.4 um                 1.44%
=========================================================  ==========  ==========

2.0 um is the widest that the deck allows on M8 and M9. The last grid was kept (commit
``d0f2cd1``). The rebuilt top routed with no router violation, setup +51.5 ps and hold +10.7 ps
in the flow's final report.

Second run
----------

The second run (commit ``8a443cd``) also carries the testbench that catches six more mutants.
A first start of it stopped at the design check, since the new resync sweep made a thirteenth
run and sign-off allows twelve; the sweep now closes ``reset_sample``.

It ended open, with the reset crossing item alone, which the pending list holds as the command's
own fault (see below)::

  PASS  bench        17 of 17 items passed, 685 s
  PASS  ir           2 of 2 items passed, 1354 s
  PASS  mutants      2 of 2 items passed, 2109 s
  PASS  drc          3 of 3 items passed, 3781 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN trk_top (not signed off): 28 passed; open: crossings; not applicable: frozen,
  antenna, rebuilt, faults, record

========================  ====================  ====================
Figure                    First run             Second run
========================  ====================  ====================
IR drop, VDD and VSS      2.48%, 2.51%          1.43%, 1.32%
setup slack               +72.1 ps              +62.8 ps
hold slack                +0.7 ps (shift, FF)   +7.0 ps (shift, FF)
placed cells              18,278                18,678
cell area                 2,909 um2             2,957 um2
power (workload)          260.7 mW              260.7 mW
mutants caught            93.3%, control 90%    100%, control 95%
DRC markers judged        0                     0
markers of stock rules    145,454               312,628
run time                  about 62 minutes      about 63 minutes
========================  ====================  ====================

The one surviving mutant of the top's draw inverts the condition under which the AXI half of the
bridge clears its held write data. The testbench's notes show why no run can see it: the core half
takes the data half an ``axi_clk`` cycle before the AXI half can change it. The stock-rule markers
(14 rules that the kit's own blocks break too, not judged by sign-off) doubled with the added M7,
M8 and M9 straps. The DRC deck ran on 259 of the top's 1,292 windows, as drawn by sign-off.

Reset crossing
--------------

The reset item fails for two causes, both of which the pending list gives. The check reads each
partition by its timing view, so the partition's ``core_rst_n`` pin counts as a load other than a
synchronizer, although it feeds only the partition's own two-flop synchronizer. It also follows
``sample_rst_n`` through the consensus input of the hazard-free reset bypass gate that synthesis
builds in ``u_sample_reset``, into eight ``u_capture`` registers, although with ``test_mode`` at
0 that input has no effect on the gate's output. The command was run again at version 1.6d and
gave the same items. ``make reset-cone`` (``runs/own_checks.rst``) stands in: with the functional
constants folded, every reset pin reaches only its own synchronizer's first stage and the four
partitions' ``core_rst_n`` pins.

Partition
---------

The partition's whole run was repeated with the new testbench on the same layout
(``runs/signoff_head.rst``). It gave ``SIGNOFF PASS`` again.
