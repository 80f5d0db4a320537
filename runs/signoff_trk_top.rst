Sign-off of the routed top
==========================

One whole run of ``signoff run -j 8 --record signoff/trk_top.toml`` was made on the routed top
before the shift-mode pass, and a quick run (``--only slack,electrical,clocks``) on the final
layout of ``route_trk_top``. The top is fed at 81 points a rail on its M9 straps, 40 um apart
both ways (``[power] sources``).

Whole run
---------

The layout and timing checks::

  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       15 of 15 items passed
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  clocks       22 of 22 items passed
  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 11 pins over; worst u_cluster3/test_mode 0.8391 ns (at most 0.3199)
  FAIL  slack        30 of 36 items passed
        fail hold/shift/SS: -0.041997 ns (at least 0), scan_en to u_gather.read_data[22]$_DFF_P_/SE
        fail output_hold/shift/SS: -0.043983 ns (at least 0), u_bridge.u_axi_half.s_axi_rdata[2]$_DFFE_PP_/QN to scan_out[0]

Both failures were scan nets that the functional constraints hold constant, which led to the
shift-mode pass after the tree (see the partition's layout record).

Final layout
------------

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       22 of 22 items passed
