Top from placement to GDS
=========================

The top ran through the clock tree, global and detailed route and the final report on the
routed partition's abstract (LEF, and Liberty written at SS, TT and FF from the extracted
partition, one corner a session). Its GDS has the partition's GDS merged in.

What decided something
----------------------

**Ring SRAM clocks.** The four ring SRAMs in the spine's north half have no flop of their clock
within 100 um. Hung on the nearest leaf, they were clocked through 200 um of unbuffered wire, and
hold repair chained 17 buffers into each write-data pin. The worst path at global route was
``u_capture.row_data[233]`` to ``u_ring.g_macro[1].u_sram.u_macro/wd_in[233]``, at -475 ps. An SRAM
with no flop within 40 um of its clock pin now stays on the tree builder's tree. After the tree
the top met setup by +34 ps with 944 hold buffers in place of 3,889.

**Repair at global route.** The flow's ``repair_design`` after global routing put 11,700 to
13,200 buffers on the top (cells went from 19,500 to 34,900) for slew margins on nets into and
over the partitions, and setup fell from +53 ps to -129 ps. Without it, global routing left no
net over its slew, load or fanout limit:

  worst slack max 53.4
  slew violators 0 cap 0 fanout 0

The top now skips the flow's repair at global route (``SKIP_INCREMENTAL_REPAIR``), and its own
hook repairs hold only, followed by an incremental route.

**Shift constraints left behind.** The hold pass under the shift constraints (see the partition's
record) left their 4,000 ps input delay on ``core_rst_n``, which the functional constraints bound
by ``set_max_delay`` alone, and setup read -3,545 ps. The hook now removes every port delay before
the functional constraints are read again.

**M8 and M9 spacing.** Detailed routing ended with 36 spacing markers between the VDD and VSS
straps on M8. Straps over 1 um wide need 1 um to a long neighbour, so the M8 and M9 straps are now
1.6 um wide with 1 um between the rails.

Results
-------

``route_trk_top``, on the routed partition of ``route_trk_cluster``:

=================  ========  ========  =========  ========  ======  =========
stage              WNS (ps)  TNS (ps)  hold (ps)  overflow  cells   area um2
=================  ========  ========  =========  ========  ======  =========
detailed place     +212.6    0         +7.2                 16,041  2,701
clock tree         +123.0    0         +10.0                17,366  2,846
global route       +146.3    0         +11.7      370       18,464  2,932
final, extracted   +146.8    0         +8.5                 18,464  2,932
=================  ========  ========  =========  ========  ======  =========

Cell area leaves out the partitions. Detailed routing ended with 0 violations and 392,000 um of
wire.

The top's clock tree puts the partitions' clock pins at about 190 ps and its own registers at up
to 436 ps at SS, so that the partitions' registers land near the top's once their own insertion
(211 to 370 ps in their SS view) is added.

Flat timing
-----------

Flat timing was read on the layouts one round earlier (before the shift-mode pass, same tree
and routes otherwise), in a session that read both levels' routed netlists and parasitics, the
partition's once for each placement, with the top's functional constraints, one corner a
session. Slack of the worst path through each partition's pins:

===========  ===========  =========  ==========  =========
placement    setup SS     hold SS    setup FF    hold FF
===========  ===========  =========  ==========  =========
u_cluster0   +659.1       +108.4     +889.7      +37.2
u_cluster1   +509.7       +134.8     +810.3      +66.9
u_cluster2   +660.2       +106.2     +890.6      +41.6
u_cluster3   +508.5       +116.3     +816.3      +61.1
===========  ===========  =========  ==========  =========

The worst flat slack over the whole chip was +32.0 ps setup at SS and +6.0 ps hold at FF. The
clock reached the registers of both levels between 343 and 462 ps at SS. On the worst path out
of ``u_cluster0`` the partition's port register was clocked at 434 ps and the hub's at 347 ps
(both derated), so the partitions' port registers sit some 45 ps after the hub's before
derates. That is inside sign-off's port skew of 5% (55.5 ps) and outside the 30 ps that we aimed
at. Skew per port was not tabled.

The project's flat timing check then ran on the final layouts of both levels:

=======  ==============  =============  ===================================
corner   setup WNS (ps)  hold WNS (ps)  partition ports against budget
=======  ==============  =============  ===================================
SS       +66.7           +23.8          table not finished
FF       +425.1          +8.6           104 rows, 0 misses
=======  ==============  =============  ===================================
