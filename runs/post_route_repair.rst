Timing repair on the routed levels
==================================

Release 1.2 ended each level with detailed routing. Hold had been repaired
after the tree and on the global routes, both times on estimated wires, to a
16 ps aim. Once the wires were extracted, sign-off read the top's hold at FF in
the shift mode as +3.9 ps (``scan_in[10]`` into the first flop of its chain),
+8.4 ps in the functional mode, and +8.8 ps in the partition. Release 1.3 adds a
stage after detailed routing at both levels, ``flow/eco.tcl`` (``make
eco-cluster``, ``make eco-top``), which repairs what the extracted wires show.

The stage
---------

The stage reads the routed database (``5_route.odb``) and writes its own
(``5_4_eco.odb``), from which the final stage starts. It makes two rounds, the
functional mode first and then the shift mode. Each round:

1. writes a DEF and extracts it in OpenROAD as sign-off does,
2. reads that SPEF for both corners under the mode's constraints,
3. repairs setup where SS misses 50 ps (no round needed it) and hold at FF
   to 16 ps,
4. locks every routed cell and legalizes only the new and resized ones,
5. removes the wires of every net of a changed cell, routes those nets
   globally and in detail, and puts the fillers back.

The stage fails if the router leaves a marker or a net breaks the antenna
rules. After both rounds it extracts once more and reports both modes, which
are the figures below. The final stage then extracts the final DEF in
OpenROAD too, so the partition's views, flat timing and the final reports
read the same wires as sign-off.

Two things had to be found first. The router's own extraction gave wires about
1 fF more than sign-off's extraction with the same rules (5.88 against 4.81 fF
on the top's ``scan_in[10]`` buffer), which read that path's hold 5.4 ps better
than sign-off's parasitics did in the same session. With the OpenROAD
extraction the stage read release 1.2's layouts within 1.6 ps of sign-off. And
the router's hold repair also pads endpoints that already meet the aim, so a
first trial put 1,392 buffers and 423 resized cells into the partition where
42 buffers met the same aim. Both are in ``tools/README.rst``.

Trial on release 1.2's layouts
------------------------------

The stage ran first on copies of release 1.2's routed databases, in a scratch
folder (run ``eco_trial_1_2``):

===========  =======  ==========================  ==========================  ======
Level        Mode     Before (stage / sign-off)   After (stage)               Cells
===========  =======  ==========================  ==========================  ======
trk_cluster  func     hold FF 8.9 / 8.8 ps        16.1 ps                     66 + 6
             shift    12.9 ps                     16.1 ps                     1
             func     setup SS 80.4 / 80.8 ps     80.4 ps
trk_top      func     hold FF 7.4 / 8.4 ps        16.1 ps                     51
             shift    5.5 / 3.9 ps                16.1 ps                     3
             func     setup SS 169.9 / 170.2 ps   169.9 ps
===========  =======  ==========================  ==========================  ======

Release 1.3 layouts
-------------------

In release 1.3 the partition's RTL changed only in register names (the gated
register module, proved equal by ``make equiv-revision-cluster``), and its
layout up to detailed routing is the same as release 1.2's (286,561 um of
wire, 32,752 cells). The top was laid out again on the partition's new views.
The stage's own figures, from the layout run of commit 7527566 (run
``release_1_3_layout``):

===========  =====  ======  ===================  ===================
Level        Mode   Corner  Worst hold before    Worst hold after
===========  =====  ======  ===================  ===================
trk_cluster  func   FF      8.9 ps               16.1 ps
trk_cluster  func   SS      37.0 ps              37.5 ps
trk_cluster  shift  FF      12.9 ps              16.1 ps
trk_cluster  shift  SS      28.6 ps              37.5 ps
trk_top      func   FF      8.7 ps               16.1 ps
trk_top      func   SS      27.6 ps              38.4 ps
trk_top      shift  FF      13.8 ps              16.1 ps
trk_top      shift  SS      30.1 ps              38.4 ps
===========  =====  ======  ===================  ===================

Setup at SS did not change (partition +80.4 ps, top +74.7 ps). The worst hold
paths:

===========  ==============  ===============================================================
Level        Stage, mode     Path at FF
===========  ==============  ===============================================================
trk_cluster  before, func    ``bw_data[20]`` to ``bw_data_q[20]`` (port register)
trk_cluster  before, shift   ``scan_in[6]`` to ``u_engine.u_host.wdata[26]``
trk_cluster  after, both     ``u_update_queue.g_entry[0]`` to ``g_entry[1]``, bit 30
trk_top      before, func    ``sample_data[10]`` to ``u_capture.sample_pin[10]``
trk_top      before, shift   ``scan_en`` to ``u_gather.read_data[36]``
trk_top      after, both     ``s_axi_wvalid`` to ``u_bridge.u_axi_half.s_axi_wready``
===========  ==============  ===============================================================

The cells that the stage added are all BUFx2 hold buffers beside the load
pins of the repaired paths, on nets from input ports and on shift paths into
scan inputs:

===========  =====  =====================  =======  ======================  ==============
Level        Mode   Added                  Resized  Nets routed again       Wire, vias
===========  =====  =====================  =======  ======================  ==============
trk_cluster  func   66 BUFx2               6        144                     +37 um, +261
trk_cluster  shift  1 BUFx2                0        2
trk_top      func   50 BUFx2               2        104                     +25 um, +204
trk_top      shift  2 BUFx2                0        4
===========  =====  =====================  =======  ======================  ==============

The detailed router started each round from 2 markers or fewer and ended with
none. No routed cell moved. The partition ends at 32,819 cells and
4,782.5 um2 (was 32,752 and 4,777.6), the top at 18,312.

Sign-off on these layouts
-------------------------

Whole sign-off runs of both levels on these layouts (run ``release_1_3``,
whose clean build gave the same files) read what the stage read, within
0.2 ps:

===========  =====  ===================  ===================  ===================
Level        Mode   Setup at SS          Hold at FF, 1.2      Hold at FF, 1.3
===========  =====  ===================  ===================  ===================
trk_cluster  func   +80.8 ps             +8.8 ps              +15.9 ps
trk_cluster  shift  +1,248.9 ps          +8.8 ps              +15.9 ps
trk_top      func   +75.1 ps             +8.4 ps              +16.1 ps
trk_top      shift  +1,154.0 ps          +3.9 ps              +16.1 ps
===========  =====  ===================  ===================  ===================

Flat timing of both levels together gives +16.1 ps of hold at FF (was
+11.4 ps) and +75.1 ps of setup at SS (was +71.5 ps).

Still open
----------

* The top's setup at SS is +74.7 ps, against +170.2 ps in release 1.2. The
  stage did not change it. The top was laid out again on the partition's new
  views, and its worst path now crosses from ``axi_clk`` into ``core_clk``
  through 18 hold buffers that the repair after the tree put there, because
  the core clock reaches the bridge's core half about 250 ps after the AXI
  clock reaches its AXI half. Release 1.2 had the same crossing with 16.
* The aim is 16 ps in the stage's own timing, so that sign-off and flat
  timing stay above 10 ps. Both read 15.9 to 16.1 ps here, so a lower aim
  would have served with fewer buffers, but it was not tried.
* Each round legalizes new cells into the gaps that the fillers leave, which
  was enough for 67 buffers in the partition and 52 at the top. A larger
  repair on a crowded die would need cells to move, which the stage does not
  allow.
