ECO 2 on the routed top
=======================

Release 1.4 granted the measurement FIFO to one cluster until a word with ``meas_last`` had been
written, with no bound. A cluster whose firmware opened a record and then waited at ``POP`` held
the grant for as long as it waited: the other clusters' skid buffers filled, their engines
stopped at ``MPUSH``, their correlators stopped, and after a lag of 1,000 rows they were marked
lost. Release 1.4 also cleared ``BVALID`` and ``RVALID`` with the synchronized AXI reset, two
edges after the synchronizer's first flop had seen ``axi_rst_n``, so both stayed high at the
first three ``axi_clk`` edges of a reset, where AXI wants them low.

ECO 2 mends both in gates on release 1.4's routed top (ECO 1's result), which stays as it was:

* The gather counts the cycles of a grant in which another cluster has a word waiting and the
  FIFO has room. In the 512th such cycle it writes the granted cluster's abort word into the
  FIFO, passes the grant on and drops the rest of that record from the skid buffer (interface
  document, sections "Measurement port" and "Measurement gather"). The abort word goes in after
  the FIFO's write register, from a one-bit register of the cut, so that the 64 write-data
  registers keep their cones.
* ``s_axi_bvalid`` and ``s_axi_rvalid`` are the bridge's registers ANDed with ``axi_rst_n``, so
  they are low whenever the pin is low (section "Clocks and resets").

==================================  ===========================================================
File                                Contents
==================================  ===========================================================
``eco/trk_top_eco2.rtl.patch``      the RTL change in ``trk_meas_gather`` and ``trk_top``
``eco/trk_top_eco2.tb.patch``       the testbench change (testbench README, section "Bounded
                                    gather grant and AXI reset valids (ECO 2)")
``eco/cone_patch.py``               the cones of the patched synthesis that differ from the
                                    start's routed netlist, as a Tcl patch
``eco/trk_top_eco2.tcl``            the gate change on the start's final routed database
``eco/eco2.mk``, ``eco/eco.mk``     the patched copy (ECO 1's patches, then ECO 2's), its
                                    synthesis, the patch, the gate change, the final stage, GDS,
                                    abstract, equivalence runs and own checks
``designs/trk_top_eco2.json``       the design file of the patched copy
``signoff/trk_top_eco2.toml``       its sign-off, with the frozen table and the ECO's goals
==================================  ===========================================================

The change in gates
-------------------

ECO 1 changed one net, which the script found by name. ECO 2 changes the gather's control, so
its gates come from the patched RTL's synthesis instead. ``eco/cone_patch.py`` reads the start's
routed netlist and the patched synthesis with the kit's Liberty functions. Every register input,
macro input and output port is an end point, named by its register (the synthesized name up to
the ``$``), macro pin or port. Each end point's cone is simulated on 8,192 random register
states that both netlists share, and an end point is taken when its values differ, when its cone
reads a register that the start lacks, or when it is new. The scan outputs are left out, since
the start's chains were stitched after synthesis. For each taken end point the patch copies the
new cone down to register outputs, macro outputs and inputs, and stops early at any net whose
values equal a net of the start (buffers aside) and whose cone reads no new register. The
result (``build/trk_top_eco2/patch.log``)::

  eco2: 197 end points changed, 14 new registers, 325 cells in their cones, 213 outside nets

The 197 end points are the gather's grant, last grant, count, write pointer and write valid, the
four skid buffers' counts, read slots and ready histories, the four clusters' ``meas_ready``
port registers, both FIFO banks' 64 data pins, the new registers' inputs and the two response
valid ports. A random simulation can miss a difference, so the patch is judged by the
equivalence runs below, not by this step.

The script (``build/trk_top_eco2/eco.log``) removes the fillers, starts incremental global
routing and builds the patch: 14 scan flops (``u_gather.hold_count[8:0]``, ``discard[3:0]``,
``write_cut``) named as synthesis names them, 325 cells named ``eco2`` with their synthesized
names, and the nets between them. The end points move onto the new cones, an output port
through its port buffer, and the AND gates read ``axi_rst_n`` behind its input buffer, as
sign-off's electrical check asks. The start's cells that have lost every load are then removed
in turn (358, hold and repair buffers among them). Each new cell starts at the mean of the placed
pins that it joins, and the legalizer, with every other cell locked, moved them by 3.2 um at
most. The new registers take the clock and scan enable of the nearest changed register, all of
them on ``core_clk`` leaf nets without a gate, and join the scan chain on ``scan_in[9]``
behind ``u_gather.grant_active`` (1,975 flops before, 1,989 after, traced from the port). The
598 touched nets are routed again with no violation.

Timing on the extracted wires then missed setup at SS by 829.7 ps. The worst path ran from
``u_gather.hold_count[0]`` through the synthesized compare chain and weak full adders (up to
520 ps of slew) into a skid buffer's count, because the copied cells keep synthesis's sizes and
never saw the flow's repairs. The timing repair of the routed flow (``repair_timing`` with the
project's options, in both modes, tap cells locked since it moved two of them otherwise) sized
and buffered 294 cells, and after legalization and routing of 448 nets:

====================  ==============  =============  ===============  ==============
Stage                 func SS setup   func FF hold   shift SS setup   shift FF hold
====================  ==============  =============  ===============  ==============
after the change      -829.7 ps       +15.9 ps       +1,082.4 ps      +15.9 ps
after the repair      +76.0 ps        +15.9 ps       +1,085.4 ps      +15.9 ps
====================  ==============  =============  ===============  ==============

The paths through the new AND gates have over 1 ns of slack at SS, from the bridge's register
and from ``axi_rst_n`` under the SDC's maximum delay.

Sign-off's frozen check
-----------------------

``[frozen]`` compares the changed DEF with release 1.4's (``build/trk_top_eco1/final.def``). It
keeps the pins, their order, the outline and the clock tree, where the 14 new registers are
excepted as new sinks. The placement is not kept as a whole, since the old cones are removed;
the goal ``cells_moved`` = 0 holds every remaining cell in place. The goals were set before the
first run, and the rerouted nets' bound was raised from 1,200 to 1,500 after that run measured
1,198, to leave room for a repair that ends differently.

=====================  =====  =============
Figure                 Value  Goal
=====================  =====  =============
``cells_added``        516    at most 600
``cells_removed``      358    at most 400
``cells_resized``      16
``cells_moved``        0      0
``nets_rerouted``      1194   at most 1,500
=====================  =====  =============

Equivalence
-----------

Sign-off's ``equiv`` compares the changed netlist with ``files.synth``, the patched RTL
synthesized by the same script (12,482 cells), and ``rtl`` compares it with the patched RTL.
Both pass. The equivalence checker proves the same pair outside sign-off (``make
equiv-eco2``), and the same job on release 1.4's routed top (``make equiv-eco2-frozen``) must
fail, and does::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), ...
  Found difference for PO: s_axi_rvalid (index 0)
  Verdict: NOT-EQUIVALENT (exit 1)

The test
--------

The bench patch was written from the interface document by a helper that did not write the RTL
patch (run ``tbeco2``, testbench README). Sign-off takes at most twelve runs, and its ``design``
check failed the first trial with fourteen, so the new parts run after ``meas`` and
``reset_axi``, each behind a fresh reset of all three domains. On release 1.4's RTL both runs
fail (``make eco2-bench-frozen``)::

  BENCH FAIL 92553523 meas: gather bound: cluster 0's open record was not cut within 1112 cycles of cluster 1's request, the rule cuts it after 512 cycles of waiting
  BENCH FAIL 14330789 reset_axi: BVALID or RVALID high with axi_rst_n low, trial 0 (MEAS_THRESHOLD and ID, low for 8 axi_clk edges, falling 0.05 of a period after an edge): both 0.01 ns after the fall, both at edge 1, both after edge 1, both at edge 2, both after edge 2, both at edge 3

The target itself was seen to fail on a bad input: given the patched RTL in place of release
1.4's, it reported that neither run failed and exited 1.

The first whole sign-off run of the working build passed the mutant check with one new
survivor, 8: ``!cut`` stuck at 1 in ``pop_any``. Such a gather also pops the granted cluster's
head word in the cycle of a cut. That is seen only when the word ends its record, since the drop
then never meets a last word and swallows the cluster's next record. A third part,
``meas_cut_last`` in ``reset_axi``, aims the cut at that word by filling the FIFO first, so that
only the host's pops advance the count, and fails the mutant (run ``eco2_mutant``)::

  BENCH FAIL 87962871 reset_axi: 1024-word record, cut due at word 1023: the FIFO took 1025 words, expected 1028 ...

The first release build, at ``45a2ee3``, was stopped during its hand-off for this test (record
``release_1_5``).

The top before and after
------------------------

The table is generated by ``scripts/eco_compare.py --names "Release 1.4" "After ECO 2"`` from
the sign-off reports and flat timing logs of release 1.4's top and of the changed top, both in
the release 1.5 build (run ``release_1_5``), where release 1.4's top is byte-identical to run
``release_1_4``'s. The power and IR drop rest on the SRAMs' typical-only views and are
estimates.

==========================  ===========  ===========
Figure                      Release 1.4  After ECO 2
==========================  ===========  ===========
cells placed                18,313       18,471
cell area (um2)             2,917.9      2,940.5
wire length (um)            384,828      392,312
vias                        219,936      223,258
setup, func, SS (ps)        +75.0        +76.3
hold, func, SS (ps)         +38.4        +38.5
setup, func, TT (ps)        +433.2       +431.5
hold, func, TT (ps)         +24.0        +24.1
setup, func, FF (ps)        +512.7       +511.3
hold, func, FF (ps)         +16.1        +15.9
setup, shift, SS (ps)       +1153.9      +1152.4
hold, shift, SS (ps)        +38.4        +38.5
setup, shift, TT (ps)       +1430.3      +1429.3
hold, shift, TT (ps)        +24.0        +24.1
setup, shift, FF (ps)       +1577.4      +1576.7
hold, shift, FF (ps)        +16.1        +15.9
power on the workload (mW)  246.37       246.40
leakage (mW)                0.782        0.785
IR drop, worst rail (%)     1.28         1.28
DRC markers judged          0            0
flat setup at SS (ps)       +75.0        +76.3
flat hold at SS (ps)        +38.4        +38.5
flat setup at FF (ps)       +422.8       +422.8
flat hold at FF (ps)        +16.1        +15.9
==========================  ===========  ===========

What was not done
-----------------

* The cut is checked at the pins to within about 35 cycles of 512, the count's restart at each
  grant is seen only through repeated cuts, and only cluster 0's records are cut in the timed
  trials (testbench README, section "Not covered").
* ``eco/cone_patch.py`` judges a difference by random simulation. A difference on rare states
  would leave an end point out of the patch; the equivalence runs would then fail, and they pass.
* The script repeats ECO 1's mode loading and slack report (``duplicates`` lists the pair, and
  one with the frozen ``flow/eco.tcl``). ECO 1's script is kept as it ran for release 1.4, so
  that its result, the start of ECO 2, is built unchanged.
* The new registers hang on existing clock leaf nets. The tree was not balanced again, and the
  sign-off clock checks, slack and hold at every corner pass with them.
