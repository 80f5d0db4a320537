ECO 1 on the routed top
=======================

Release 1.3 set ``IRQ_STATUS`` bit 0 while ``MEAS_COUNT`` >= ``MEAS_THRESHOLD``. A threshold
of 0 therefore set the bit on an empty FIFO, and with ``IRQ_ENABLE`` bit 0 set ``irq`` stood
high while ``MEAS_LO`` could only answer ``SLVERR``. ECO 1 sets the bit while the FIFO holds at
least max(``MEAS_THRESHOLD``, 1) words (interface document, section "Top registers"). Release
1.3 is frozen, so the change is made in gates on its routed top, and the partition is untouched.

The frozen design stays as it was: ``make`` still builds release 1.3's databases from ``rtl/``,
``flow/`` and the rest. The ECO adds files beside it:

==================================  ===========================================================
File                                Contents
==================================  ===========================================================
``eco/trk_top_eco1.rtl.patch``      the RTL change, one line of ``trk_top_regs``
``eco/trk_top_eco1.tb.patch``       the testbench change (testbench README, section "FIFO level
                                    interrupt (ECO 1)")
``eco/trk_top_eco1.tcl``            the gate change on the top's final routed database
``eco/eco1.mk``                     the patched copy, its synthesis, the gate change, the final
                                    stage, GDS, abstract, equivalence runs and own checks
``designs/trk_top_eco1.json``       the design file of the patched copy
``signoff/trk_top_eco1.toml``       its sign-off, with the frozen table and the ECO's goals
==================================  ===========================================================

The change in gates
-------------------

The frozen netlist already holds both halves of the new rule. Net ``_08027_`` is the level
compare, high while ``meas_count < meas_threshold``, and it feeds the interrupt register's enable
term (with ``IRQ_ENABLE`` bit 0) and the ``IRQ_STATUS`` read. Net ``_14012_`` is high while
``meas_count == 0``, for the pop's empty answer. Below max(threshold, 1) is the OR of the two,
so one gate does it::

  _08027_ (below the threshold) --+
                                  OR2x2  eco1_level --> eco1_below_level --> both former loads
  _14012_ (FIFO empty) -----------+

The script takes both nets by name and checks each driver's nearest registers first
(``u_regs.meas_threshold[9]`` and ``u_gather.count[9]`` for the compare, ``u_gather.count[8]``
and ``[9]`` for the empty detect, and exactly one load that also reads ``u_regs.irq_enable[0]``),
so that any other database stops it. No register is added.

The script then removes the fillers, starts incremental global routing, creates the gate and
moves the compare's two loads to its output. The gate starts at the mean of the pins that it
joins, and the legalizer, with every other cell locked, put it at (166.59, 104.76) um, in the
spine beside the interrupt logic. The wires of the three nets are removed, and the router routes
them again (0 violations). The fillers go back, and the script extracts the top as sign-off
does and times both modes. No corner missed, so no repair ran. The check that none of the
frozen cells moved, the antenna check and the database (``5_4_eco.odb``) follow. The frozen
flow's final stage then writes the DEF, netlist and SPEF, and the GDS merge and the abstract
run as for the top.

The paths through the new gate, on the extracted wires (``build/trk_top_eco1/eco.log``):

================================================  ===============  ===========
Path                                              Check            Slack
================================================  ===============  ===========
``u_gather.count[2]`` to ``u_regs.reg_rdata[0]``  setup at SS      +400.9 ps
``u_regs.meas_threshold[9]`` to ``u_regs.irq``    hold at SS       +232.1 ps
``u_gather.count[2]`` to ``u_regs.reg_rdata[0]``  setup at FF      +752.6 ps
``u_regs.meas_threshold[9]`` to ``u_regs.irq``    hold at FF       +102.5 ps
================================================  ===============  ===========

Sign-off's frozen check
-----------------------

``[frozen]`` compares the changed DEF with release 1.3's (``build/trk_top/final.def``) and keeps
the pins, their order, the outline, the clock tree and the placement, with no exception:

=====================  =====  =======
Figure                 Value  Goal
=====================  =====  =======
``cells_added``        1      at most 20
``cells_removed``      0      at most 5
``cells_resized``      0
``cells_moved``        0      0
``nets_rerouted``      3      at most 40
=====================  =====  =======

Equivalence
-----------

Sign-off's ``equiv`` compares the changed netlist with ``files.synth``, the patched RTL
synthesized by the same script (12,494 cells, where release 1.3's RTL gave 12,429), and ``rtl``
compares it with the patched RTL. Both passed. The equivalence checker proves the same pair
outside sign-off (``make equiv-eco1``), with the scan outputs taken off both netlists and
``scan_en`` held at 0. The same job on release 1.3's routed top (``make
equiv-eco1-frozen``) must fail, and it does, at ``s_axi_rdata[0]``, which carries ``IRQ_STATUS``
bit 0::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
  Found difference for PO: s_axi_rdata[0] (index 0)
  Verdict: NOT-EQUIVALENT (exit 1)

The test
--------

The bench patch was written from the interface document by a helper that did not write the RTL
patch (run ``tbeco``, testbench README). On release 1.3's RTL its ``meas`` run fails 10 checks
and ``axi_errors`` 2, the first ones at threshold 0 on the empty FIFO. ``make eco1-bench-frozen``
repeats the ``meas`` failure in every ``make signoff``::

  BENCH FAIL 69649147 meas: threshold 0, empty FIFO: FIFO level bit, threshold 0, 0 words: read 00000001 from 00070, expected 00000000 (mask 00000001)
  BENCH FAIL 69650812 meas: threshold 0, empty FIFO: threshold 0, 0 words: irq 1, expected 0

On the patched RTL every one of the twelve runs passes, and sign-off's bench, coverage, gate
simulation and mutant checks pass on the patched copy.

The top before and after
------------------------

The table is generated by ``scripts/eco_compare.py`` from the sign-off report and the flat
timing logs of release 1.3's build (run ``release_1_3``) and of the changed top in the release
1.4 build (run ``release_1_4``). Release 1.3's top in the release 1.4 build is byte-identical to
run ``release_1_3``'s, and its sign-off figures are the same. Setup at SS moved by 3 fs (+75.052
to +75.049 ps), which the rounding shows as 0.1 ps. The power and IR drop rest on the SRAMs'
typical-only views and are estimates.

==========================  ===========  ===========
Figure                      Release 1.3  After ECO 1
==========================  ===========  ===========
cells placed                18,312       18,313
cell area (um2)             2,917.9      2,917.9
wire length (um)            384,817      384,828
vias                        219,923      219,936
setup, func, SS (ps)        +75.1        +75.0
hold, func, SS (ps)         +38.4        +38.4
setup, func, TT (ps)        +433.2       +433.2
hold, func, TT (ps)         +24.0        +24.0
setup, func, FF (ps)        +512.7       +512.7
hold, func, FF (ps)         +16.1        +16.1
setup, shift, SS (ps)       +1154.0      +1153.9
hold, shift, SS (ps)        +38.4        +38.4
setup, shift, TT (ps)       +1430.3      +1430.3
hold, shift, TT (ps)        +24.0        +24.0
setup, shift, FF (ps)       +1577.4      +1577.4
hold, shift, FF (ps)        +16.1        +16.1
power on the workload (mW)  246.37       246.37
leakage (mW)                0.782        0.782
IR drop, worst rail (%)     1.28         1.28
DRC markers judged          0            0
flat setup at SS (ps)       +75.1        +75.0
flat hold at SS (ps)        +38.4        +38.4
flat setup at FF (ps)       +422.8       +422.8
flat hold at FF (ps)        +16.1        +16.1
==========================  ===========  ===========

What was not done
-----------------

* The nets are found by their names in release 1.3's netlist, with their drivers checked, so the
  script serves that database alone. The check of the drivers was not run on another database.
* The script repeats the mode loading of ``flow/eco.tcl`` (one mode's constraints over the other's
  and the SPEF at each corner), because the frozen flow cannot be changed to share it.
* The threshold's one core clock from bit 0 to ``irq`` is checked only within a window, and a pop
  and a push in one cycle at the threshold are made likely, not known (testbench README, section
  "FIFO level interrupt (ECO 1)").
* The equivalence job on release 1.3's top depends on the checker's thread count. At 8 threads it
  ended undecided (exit 2) in the first release build, so the job is pinned at 4 threads, where it
  found the difference in each of five runs (three in working builds, one on the first release
  build's files and one in the release build).
