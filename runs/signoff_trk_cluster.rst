Sign-off of the routed partition
================================

Two whole runs of ``signoff run -j 8 signoff/trk_cluster.toml`` were made on the routed
partition, and quick runs (``--only slack,electrical,clocks``) on the layouts after each fix.

First whole run
---------------

On the first routed layout, with ``DONT_BUFFER_PORTS = 1`` and shared SRAM leaves. The layout
checks that failed::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_en, scan_in[0], ...
  FAIL  slack        33 of 36 items passed
        fail hold/shift/SS: -0.066105 ns (at least 0), scan_in[5] to host_wdata_q[15]$_DFF_P_/SI
  FAIL  clocks       7 of 10 items passed
        fail port_skew/func/SS/core_clk: 0.060416 ns (at most 0.05555), host_rdata[15]$_DFF_P_/CLK
        fail slew/func/TT: 116.26 ps (at most 60), u_correlator.u_pipe.u1_g2_mask[8]$_DFF_P_/CLK

Power and IR drop could not run, because the workload bench did not build without an entry for
the ring SRAM (``fakeram7_256x256``), which the configuration now has. DRC passed on 50 of the
247 windows, with 19,410 markers in the 12 rules that stock blocks break too. The empty GDS of
the SRAMs passed the GDS merge (``GDS_ALLOW_EMPTY``) and both decks, which take every SRAM as a
black box with its LEF pins.

Second whole run
----------------

With port buffers and SRAM leaves of their own (``--record``, figures in ``runs/signoff.csv``)::

  PASS  electrical   13 of 13 items passed
  PASS  clocks       10 of 10 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  FAIL  slack        33 of 36 items passed
        fail hold/shift/SS: -0.046648 ns (at least 0), scan_in[6] to host_wdata_q[21]$_DFF_P_/SI
  SIGNOFF FAIL trk_cluster (not signed off): 20 passed; failed: design, bench, coverage, mutants, gatesim, structure, slack

The remaining layout item was the scan input hold, with only the port buffer on the path.

Final layout
------------

The layout of ``route_trk_cluster`` (shift pass after the functional repair, its cells kept) was
judged by quick runs only::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed

A run of structure and design found nothing failing there any more, after the configuration's
bench files and its allowance for the unread ``bw_replay`` changed.

Drc, lvs, power, ir and the function checks were not run again on it, and the figures in
``runs/signoff.csv`` are those of the second whole run, so the next whole run will compare
against an older layout.
