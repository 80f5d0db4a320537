Kirkwall-TRK integration
========================

Kirkwall-TRK goes into the SoC as one hard block, ``trk_top``, built in ASAP7 for 900 MHz at SS
(0.63 V, 100 C). Its spine holds the sample capture and ring, the band-word broadcast, the
timebase, the measurement gather and the AXI4-Lite bridge. Around the spine sit four placements
of one hardened partition, ``trk_cluster``, each of which tracks 64 channels. The SoC sees three
clocks and their resets, one AXI4-Lite slave, the sample input from the RF front end, ``irq``,
``timemark`` and the scan ports, and it feeds power through via points on M9. Ports, protocols and
registers are given in the interface document.

The layout figures that these notes rely on (die size, slack, power, IR drop) are collected in
one table at the end, "Figures at hand-off", so that a new layout changes only that table.

Clocks
------

======================  ==================  =================================================  ==========
Clock                   Period              Source                                             Pin edge
======================  ==================  =================================================  ==========
``core_clk``            1.111 ns (900 MHz)  SoC core clock                                     south
``axi_clk``             2.222 ns            ``core_clk`` divided by two in the SoC's divider   south
``sample_clk``          10 ns (100 MHz)     RF front end, asynchronous to the other two        west
======================  ==================  =================================================  ==========

The block's constraints declare ``axi_clk`` as generated from the ``core_clk`` pin, so every
rising edge of ``axi_clk`` must coincide with a rising edge of ``core_clk`` at the pins. Paths
between the two domains are timed as synchronous paths, and any skew between the two clocks at the
pins comes out of their slack, so the SoC must balance the two clocks to the block's pins. Either
phase of the divider will do, because the two halves of the bridge exchange levels rather than
pulses.

``sample_clk`` needs no relation to the other clocks. Its only crossing is the row hand-off, a
toggle synchronizer with the row held stable for 16 sample clocks. Every clock carries 35 ps of
setup and 8 ps of hold uncertainty in the constraints. The clock trees are built per level, and
the top's tree allows for the partitions' insertion delay.

Port timing
-----------

The functional constraints set these port delays. Each delay counts from the mean clock arrival
at the block's registers, so the SoC's share of a path starts or ends at the clock as those
registers see it. For example, an AXI input must be stable at its pin within 1,000 ps of the
``axi_clk`` edge at the block's registers, and the rest of the 2,222 ps period belongs to the
block. Every input is assumed driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with
10 fF.

=================================  ==============  ============================  ============================
Ports                              Clock           Input delay (min to max)      Output delay (min to max)
=================================  ==============  ============================  ============================
``s_axi_*``                        ``axi_clk``     0 to 1,000 ps                 0 to 1,000 ps
``irq``, ``timemark``              ``core_clk``                                  0 to 450 ps
``sample_data``                    ``sample_clk``  0 to 5,000 ps
``core_rst_n``                     none            at most 1,111 ps to its
                                                   synchronizer, no hold check
``axi_rst_n``                      none            at most 2,222 ps, no hold
                                                   check
``sample_rst_n``                   none            at most 10,000 ps, no hold
                                                   check
``scan_en``, ``scan_in``           none            held at 0
``scan_out``                       none                                          driven 0
=================================  ==============  ============================  ============================

The scan mode is timed differently (see "Test" below).

Resets
------

Each clock domain has its own active-low reset pin. A pin may be asserted and released at any
time and in any order with the others, but it must stay low for at least eight cycles of its own
clock with that clock running. Each pin reaches only the first flop of a two-flop synchronizer in
its own domain at the top, and the synchronized reset is used synchronously, because ASAP7's scan
flops have no asynchronous reset.

==================  ==============  ============================================================
Pin                 Domain          Resets
==================  ==============  ============================================================
``core_rst_n``      ``core_clk``    the four partitions, ring control, broadcast, timebase,
                                    measurement gather and the core half of the bridge
``axi_rst_n``       ``axi_clk``     the AXI half of the bridge
``sample_rst_n``    ``sample_clk``  the sample capture
==================  ==============  ============================================================

``core_rst_n`` is synchronized once, at the top. The synchronized reset reaches each partition
through the hub's per-cluster output register and the partition's input register, like every
other partition port, and the top's own core logic takes it from a copy of the same depth. So
every ``core_clk`` register of the block enters and leaves reset in the same cycle. For a pin
released just after core edge p, the synchronizer's output rises at edge p + 2 and every core
register leaves reset at edge p + 4.

The AXI half of the bridge takes the core reset from the synchronizer's output, two core cycles
earlier, and holds it until the core logic is released. While the core logic is in reset,
``AWREADY`` and ``ARREADY`` stay low for every address except ``BRIDGE_STATUS``, whose bit 0 reads
1, so software can poll that register to see the release.

No release sequence is required. A convenient bring-up, and the one the testbench uses, releases
``core_rst_n`` and ``axi_rst_n`` first, sets the clusters up over AXI, and releases
``sample_rst_n`` last, so that row 0 is the first row captured and no bank is processed
half-configured. What a reset of one domain alone does is given in the interface document,
section "Clocks and resets", and why the resets are distributed this way in the plan, section
"Reset and test".

Floorplan and pins
------------------

The four partitions stand in two columns and two rows. The spine, 87 um wide, runs the full die
height between the columns, and a 10 um channel separates the rows. The ring SRAMs fill the
spine's north half, the hub sits at the die centre, and the measurement FIFO and AXI bridge lie
along the south edge.

The flow's pin placer puts the top's signal pins within two regions:

=================================================  ==========================================  ==========
Pins                                               Region                                      Layers
=================================================  ==========================================  ==========
``sample_clk``, ``sample_rst_n``, ``sample_data``  west edge, within the channel between the    M4, M6
                                                   two western partitions
every other signal pin                             south edge, under the spine                 M5, M7
=================================================  ==========================================  ==========

The exact pin positions are those of the routed top (its DEF and GDS).

The partition is drawn for the south-west slot and placed in four orientations, so that its pin
window always faces the die centre:

==============  ===========  ==========  ===========================================
Instance        Orientation  Slot        Pin window in the top
==============  ===========  ==========  ===========================================
``u_cluster0``  R0           south-west  east edge, north end
``u_cluster1``  MX           north-west  east edge, south end
``u_cluster2``  MY           south-east  west edge, north end
``u_cluster3``  R180         north-east  west edge, south end
==============  ===========  ==========  ===========================================

Each partition is placed at the outer corner of its quadrant and then moved north or south by a
fraction of a micron, until the centre of every one of its pins lies on a routing track of the
top. The partition's signal pins are on the east edge of its own outline, within the 60 um nearest
the die centre, on M4 and M6. Its supply pins are on M6. Because the four placements only mirror the
master, the pins and the port budgets are written once and hold in every placement (budget
document, section "Flat timing"). The hand-off views carry one pin table for each orientation,
with every pin's layer, edge, offset and centre in the top's coordinates.

Routing layers
--------------

=======  =========================================  ===================================================
Layer    Partition                                  Top
=======  =========================================  ===================================================
M1       cell pins, grid rails                      cell pins and grid rails in the spine
M2       signals, grid rails                        signals and grid rails in the spine
M3, M4   signals                                    signals in the spine
M5, M6   signals, grid straps, supply pins on M6    signals and grid straps in the spine
M7       not used                                   signals over the whole die, the only signal layer
                                                    over the partitions, and grid straps
M8, M9   not used                                   grid only
=======  =========================================  ===================================================

ASAP7 has nine metal layers and the block uses all of them, so no SoC signal can be routed over
it.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, in one voltage domain. The SoC feeds each rail
through one via point every 40 um, in both directions, on the block's M9 straps. The top's
abstract gives those straps as its VDD and VSS pins, 32 VDD and 33 VSS straps. The VDD strap
nearest the east edge falls outside the die, so VDD has 72 feed points and VSS 81.
``scripts/power_sources.py`` writes the points from the routed top into the top's sign-off
settings (``signoff/trk_top.toml``, ``[power]``), and the IR drop analysis holds them at the
supply voltage.

==========  ======================  =============  ===============  =========================
Layer       Level                   Width          Pitch per rail   Joins
==========  ======================  =============  ===============  =========================
M1, M2      both                    0.018 um       0.54 um          cell rails
M5          both                    0.12 um        5.4 um           M2, and the SRAMs' M4
M6          both                    0.288 um       4.32 um          M5, and holds the partition's pins
M7          top                     0.544 um       5.4 um           M6 of the spine and the partitions
M8          top                     2.0 um         10 um            M7
M9          top                     2.0 um         10 um            M8, and the feed points
==========  ======================  =============  ===============  =========================

The partition's grid ends on M6, where its supply pins are. At the top the current spreads from
the feed points along M9 and M8 and comes down through M7 to the partitions' M6 pins, so these
three layers set the top's drop. 2 um is the widest strap that the rules allow on M8 and M9, and
the M7 straps leave about four fifths of M7 to the signals that cross the partitions.

The specification allows 3% static drop per rail and shares it as 1.0% inside each partition
and 2.0% at the top, because the two levels' drops add. The analysis measures the drops from
the feed points, so they do not include the SoC's own grid above M9. The plan derives the grid in
sections "Layers" and "Power".

The plan estimates each partition at about 33 mW (23 mW of SRAM and 10 mW of logic) and the
top's own logic and SRAMs at about 47 mW, about 180 mW for the block. The sign-off workload runs
read higher. The top's grid was sized for about 50 mW per partition, and release 1.2 draws about
46 mW. Their figures are in the final table.

SRAMs
-----

=======================  =======  ==========================================  =====================
Macro                    Size     Instances                                   Power (specification)
=======================  =======  ==========================================  =====================
``fakeram_256x128``      256x128  1 in each partition                         5 mW
``fakeram_256x64``       256x64   4 in each partition, 2 at the top (FIFO)    3 mW
``fakeram7_64x256``      64x256   2 in each partition                         3 mW
``fakeram7_256x256``     256x256  4 at the top (the ring)                     9 mW
=======================  =======  ==========================================  =====================

The SRAMs have typical-only timing views. The constraints time them with a 10% derate in place
of the 5% that the cells carry, and their power is the specification's fixed figure per macro.
Every figure that rests on these views (slack on paths into and out of an SRAM, power and IR
drop) is an estimate.

Test
----

The block has full scan with SDFH flops and no ``test_mode`` pin. The reset synchronizers have no
test bypass. Their flops are scan flops, so scan controls every reset through them in capture,
and shift does not depend on the resets. Clock gates are ICG cells whose test enable is
``scan_en``.

=====================  =================================  ===========================================
Pins                   Functional mode (``func``)         Shift mode (``shift``)
=====================  =================================  ===========================================
``scan_en``            held at 0                          1 while shifting, timed at 4.0 ns
``scan_in[11:0]``      held at 0                          chain inputs, timed at 4.0 ns
``scan_out[11:0]``     driven 0 (gated by ``scan_en``)    chain outputs, timed at 4.0 ns
the three clocks       1.111, 2.222 and 10 ns             each 10 ns (100 MHz) from the tester
every other port       as in "Port timing"                timed at 4.0 ns against its own clock
=====================  =================================  ===========================================

=========  ===========================  ===================================================
Chains     Ports                        Contents
=========  ===========================  ===================================================
0 to 7     ``scan_in[7:0]`` to          chain k of ``u_cluster0``, ``u_cluster1``,
           ``scan_out[7:0]``            ``u_cluster2`` and ``u_cluster3`` in series
8 to 11    ``scan_in[11:8]`` to         the top's own flops, one clock domain a chain
           ``scan_out[11:8]``
=========  ===========================  ===================================================

The partition has eight chains of its own on its ``scan_in[7:0]`` and ``scan_out[7:0]``. The
flow stitches the chains of each level by location after global placement, so their lengths come
from the layout and are given in the final table.

Hand-off views
--------------

``make signoff`` builds everything from a clean checkout. It takes both levels through synthesis
and layout to GDS, writes the partition's abstract, runs the whole sign-off of the partition and
then of the top while the own netlist checks run beside them, checks the targets against the
runs' reports, and ends with ``make handoff``. With ``RELEASE=1`` both sign-off runs also judge
the release bars. The tools document lists which tool runs each step.

``make handoff`` writes ``build/handoff`` from the final databases. It lays nothing out again.
GDS, netlists, SPEF, LEF and the partition's functional Liberty are byte copies, and the SDC
files, pin tables and the top's timing models are derived from the same databases and checked. If the flat timing reports are missing or older than a final
netlist, it runs the flat timing first. It refuses to run if the partition's abstract is older
than its final netlist or if a flat timing session did not end, and it removes
``build/handoff`` whenever it fails, so that no stale view stays behind.

.. list-table::
   :header-rows: 1

   * - File under ``build/handoff`` (``LEVEL`` is ``trk_cluster`` or ``trk_top``)
     - Contents
   * - ``LEVEL/LEVEL.gds``
     - final GDS, with every cell defined once, the top's with the four partitions merged
   * - ``trk_top/trk_top.lef``
     - the top's abstract: die, signal pins as placed, VDD and VSS pins on the M9 straps, and
       obstructions on M1 to M9
   * - ``trk_cluster/trk_cluster.lef``
     - the partition's abstract, on which the top was laid out
   * - ``trk_top/trk_top_func_ss.lib``, ``_tt.lib``, ``_ff.lib`` and ``trk_top_shift_ss.lib``,
       ``_tt.lib``, ``_ff.lib``
     - the top's timing model at SS, TT and FF in each mode
   * - ``trk_top/trk_top_MODE_CORNER.reference``
     - each clock's arrival, early and late, at the register from which the mode's SDC counts its
       port delays
   * - ``trk_cluster/trk_cluster_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the partition's timing model at SS, TT and FF, written from its functional SDC without the
       driving cells
   * - ``trk_cluster/trk_cluster_shift_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the partition's shift-mode model at SS, TT and FF, on which the top's shift models rest
   * - ``LEVEL/LEVEL.v``
     - final netlist
   * - ``LEVEL/LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the level's one extraction, under each corner's name
   * - ``LEVEL/LEVEL.func.sdc``, ``LEVEL/LEVEL.shift.sdc``
     - stand-alone constraints of each mode
   * - ``flat/slow.*.rpt``, ``flat/fast.*.rpt``, ``flat/*.summary.txt``
     - flat timing at SS and FF: worst setup and hold paths, port budget table, port register
       skew table and the closing lines
   * - ``pins/trk_cluster.pins.R0.csv`` (and ``MX``, ``MY``, ``R180``), ``pins/checks.txt``
     - the partition's pins as placed in each orientation, and their checks
   * - ``README.rst``, ``SHA256SUMS``
     - every file with its size, source and digest, and the results of the checks

Each SDC is the timer's own ``write_sdc`` (OpenSTA) of the project's mode constraints, applied as
after the clock tree with propagated clocks. The written file sources nothing. The port delays
that the project places at the mean clock arrival stand as plain input and output delays with
``-reference_pin`` on the chosen register clock pin, so the SDC must be loaded with its netlist
and SPEF and with propagated clocks. Each written SDC is read back in a fresh session with the
views of the folder, and its clocks, port delays, unconstrained endpoints and worst and total
slack at every corner must equal those of the session that wrote it. ``make handoff-check``
repeats that read-back on an existing folder.

The pin tables are computed from the partition's final DEF and each instance's place and
orientation in the top's DEF. Their checks confirm that the abstract has the DEF's outline and pin
shapes, that every pin faces the die centre, and that the top's routed net of every pin touches
the pin shape where the table puts it. KLayout checks that the partition cells in the top's GDS
have the partition GDS's shapes, and that the four instances sit where the top's DEF puts them.

Each level's GDS is written from its final DEF by ``flow/merge_gds.py``. The router's wires and
vias come from the DEF, and each cell master from the first source that draws it, the kit's GDS
for the standard cells and the partition's GDS at the top. Where a later source draws the same
cell again, the merge compares the two drawings, skips the copy if they are equal and stops with
an error if they differ. The hand-off's GDS check counts the shapes that a cell holds twice on
one layer. Every kit cell must hold exactly the kit's shapes, and 44 kit cells repeat a few
shapes as the kit draws them (358 in release 1.2). Those are listed apart and left as drawn.

The top's abstract (``make abstract-top``) is written from the routed database. The top has no
supply pins of its own, so the script makes VDD and VSS pins from the M9 straps in its session,
and it opens each layer's obstruction where a pin lies. No free track over the die is left on
any layer. The check reads the LEF back against the top's DEF and requires the same die, every
signal pin on its layer with its rectangle exact to the database unit, one supply pin shape for
each M9 strap, and an obstruction on each layer from M1 to M9 that covers the die less the pins.

The top's timing models are written by the timer, one mode and one corner a session, from the
routed top with its SPEF, the partition's views at the same corner and the mode's SDC with
propagated clocks. The partition's own views are functional, with the scan inputs held at 0, so
the shift models rest on shift-mode views of the partition that the hand-off writes first. A
model holds the block's derates in its delays, so the SoC must leave the instance out of its own
derates. Its input arcs leave the drivers out, because the SoC times its own drivers, and its
output tables give the delay that the block's 10 fF load gave, with the SoC's load added on top.
The mode's SDC counts each port delay from the clock's mean arrival at the block's registers, and
the ``.reference`` file of each model names the register it chose and gives the arrival there.

Each model is read back in a fresh timer session. The model is placed in a wrapper, timed with
the mode's constraints, and each port's setup and hold slack is compared with flat timing of the
top and its four partitions at the same mode and corner. A port may differ by at most 3 ps in the
functional mode and 12 ps in the shift mode, where the scan ports also cross the partition's
views and the partitions' own approximations add up.

======  =====================================================  ==========================
Mode    Ports compared at SS / TT / FF                         Largest difference
======  =====================================================  ==========================
func    136 / 136 / 136                                        1.9 / 2.0 / 2.2 ps
shift   161 / 161 / 161                                        7.9 / 7.4 / 8.5 ps
======  =====================================================  ==========================

The table comes from the release 1.3 build (run ``release_1_3``), and its hand-off README gives
the same lines.

The ASAP7 extraction rules hold one model only, with no variant per corner. Each level is
therefore extracted once, and its three SPEF files are byte copies of that one extraction, named
by corner. The corners differ in their Liberty, not in their wires. The hand-off stops if the
rules ever hold more than one model, since each corner would then need an extraction of its own.

Functional ECOs (releases 1.4 and 1.5)
--------------------------------------

The top of release 1.5 is the routed top of release 1.3 with two functional ECOs made in gates,
the second on the result of the first. ECO 1 sets ``IRQ_STATUS`` bit 0 while the measurement
FIFO holds at least max(``MEAS_THRESHOLD``, 1) words (interface document, section "Top
registers"). ECO 2 bounds the measurement gather's grant: a grant that has kept another cluster
waiting for 512 cycles with room in the FIFO is cut, the FIFO takes the granted cluster's abort
word, and the rest of that record is dropped (sections "Measurement port" and "Measurement
gather"). ECO 2 also holds ``BVALID`` and ``RVALID`` low whenever ``axi_rst_n`` is low (section
"Clocks and resets").

For the SoC the ports, pins, outline, power grid and the partition's views are those of release
1.3. Sign-off's frozen check holds the pins, their order, the outline and the clock tree to
release 1.4's routed top, where the registers that ECO 2 adds are new sinks of existing clock
leaf nets, and no cell of release 1.4 moved. ECO 2 replaces the control logic of the gather in
the spine: its cells come from the patched RTL's synthesis, the old cones are removed, and the
timing repair on the extracted wires added buffers beside them (record "ECO 2 on the routed
top"). ``axi_rst_n`` now reaches ``s_axi_bvalid`` and ``s_axi_rvalid`` through one AND gate
each, besides its synchronizer. This path from an input to two outputs is timed by the SDC's
maximum delay from ``axi_rst_n``, so like every reset pin it must be free of glitches. The top's
scan chain on ``scan_in[9]`` holds the 14 new registers. The hand-off views of the top are
written from the top after ECO 2, and flat timing and the budgets were run again on it.

Known limits
------------

* Release 1.5 (commit ``4dd84ae``) was built from a clean clone by ``make signoff RELEASE=1``,
  and the partition, release 1.4's top and the top after ECO 2 gave ``SIGNOFF PASS`` with the
  release bars (run ``release_1_5``). Release 1.4 is commit ``b06bd68``, release 1.3 is commit
  ``42e720a``, release 1.2 is commit ``3564097``, release 1.1 is commit ``9d84c38`` and release
  1.0 is commit ``12a516a``. A release is named by its commit, and the repository carries no
  tags.
* The SRAMs have typical-only views, so slack through them, power and IR drop are estimates.
* ECO 1 is tested at the pins. The testbench makes a pop and a push in one cycle at the threshold
  likely but cannot know that they met, and it checks the one core clock from ``IRQ_STATUS`` bit
  0 to ``irq`` only within a window (testbench README, section "FIFO level interrupt (ECO 1)").
  The ECO script finds its two nets by their names in release 1.3's netlist and serves that
  database alone. The equivalence job that must fail on the top before an ECO ended undecided at
  8 threads on release 1.3's top and is pinned at 4 (record "ECO 1 on the routed top").
* ECO 2 is tested at the pins. The testbench pins the cut to within about 35 cycles of 512,
  sees the count's restart at each grant only through repeated cuts, and cuts only cluster 0's
  records in its timed trials
  (testbench README, section "Bounded gather grant and AXI reset valids (ECO 2)"). The gates of
  ECO 2 come from the patched synthesis by a comparison on random states, which the equivalence
  runs then judge. Its 14 new registers hang on existing clock leaf nets, whose tree was not
  balanced again (record "ECO 2 on the routed top").
* Each level has one extraction, read at every corner, because the kit's rules have one model.
  The final SPEF and the timing repair on the routed level use OpenROAD's extraction, as sign-off
  does, because the router's own gave about 1 fF more a net. Each SPEF carries the date of its
  extraction, so two builds' SPEF files differ in that line alone.
* The top's abstract carries no antenna data and no obstruction on the cut layers, and only
  OpenROAD's LEF reader has read it. The timing models have been read only by OpenSTA.
* The top's models match flat timing within 3 ps in the functional mode and 12 ps in the shift
  mode. Ten inputs are unconstrained in both (the AXI address bits 1 to 0 and the protection
  bits), and the 25 scan ports, which the functional constraints hold at 0, have no arcs in that
  mode.
* The DRC deck ran on 251 of the top's 1,254 windows, as sign-off draws them, and found no
  marker in the rules it judges. The 300,584 markers of 15 stock rules, which the kit's own blocks
  also break, are not judged (run ``release_1_3``).
* Hold at FF is +15.9 ps in the partition and at the top in both modes, and +15.9 ps in flat
  timing, after the timing repair on the routed levels aimed at 16 ps on extracted wires.
* The top's setup at SS is +76.3 ps after ECO 2 (+75.0 ps after ECO 1, +75.1 ps in release 1.3,
  +170.2 ps in release 1.2). The top was laid out again on
  the partition's new views, and its worst path, from the bridge's AXI half into its core half,
  now passes 18 hold buffers, because the core clock reaches the core half about 250 ps after the
  AXI clock reaches the AXI half.
* The correlator takes a job's rows from the SRAMs' outputs, which relies on an SRAM holding its
  read data until its next access (plan, section "Channel scheduling"). The SRAMs' own views say
  nothing about it. The testbench displaces a waiting job's row only while the job waits for room
  in the record queue, not in the one-cycle gaps of a run at full speed.
* The scan shift check runs on zero-delay cell models. It shows the chains' order and
  connections, and the hold timing of shift is left to sign-off's ``shift`` mode. The netlist
  epoch check and the four-state run drive no AXI reads and no cluster traffic, and the reset cone
  check judges logic only, not glitches or timing on the reset paths (record of the own checks,
  section "Not checked").
* The own bench of the core reset registers has passed on the RTL and on the synthesized and
  routed netlists of both levels (record of the own checks).
* Some cases cannot be seen at the pins, and the testbench checks their consequences instead. The
  list is in the testbench README, section "Limits". Among them, the release of the top's core
  logic is bounded only from below in the sign-off runs, and the channel marks are tested only
  with a waiting dump record.
* Three mutants survive, and the testbench README argues that none can change an output: a Booth
  digit decode term in the partition's multiplier, bit 22 of the record queue's entry 0 (which
  holds only record headers while ``TAPS`` is 3), and the condition under which the AXI half of
  the bridge clears its held write data. The arguments are written, not proved.
* A write that waits on the AXI ports through a core reset has its data taken during the reset,
  once the write ahead of it has been answered, while its address handshake waits for the
  release. An access that the bridge has taken but not yet passed to the core half when a core
  reset starts is answered ``SLVERR`` (interface document, section "Clocks and resets").
* Every finding of the design review, the later weakness W1 and the reset findings C1 and C2
  among them, has its fix in the design and a run that covers it (design review document).

Figures at hand-off
-------------------

Every figure comes from the release 1.5 build (run ``release_1_5``): the sign-off figures from
its release runs of the partition and of the top after ECO 2, and the flat timing, scan and IR
sums from the own checks of the same build, which ran on the changed top. Slack, power and IR drop rest on the SRAMs' typical-only views and are estimates.

==============================================  ================================================  ===============================
Figure                                          Value                                             Run
==============================================  ================================================  ===============================
partition die                                   120.69 x 180.36 um (21,768 um2)                   ``release_1_3``
top die                                         329.51 x 371.79 um (122,508 um2)                  ``release_1_3``
partition slack, every mode and corner          setup +80.8 ps, hold +15.9 ps                     ``release_1_3``
top slack, every mode and corner                setup +76.3 ps, hold +15.9 ps (both modes at      ``release_1_5``
                                                FF)
flat slack at SS                                setup +76.3 ps, hold +38.5 ps                     own checks, release build
flat slack at FF                                setup +422.8 ps, hold +15.9 ps                    same
partition ports in flat timing                  100 rows a corner, 0 misses, least setup          same
                                                +403.3 ps (SS), least hold +51.0 ps (FF)
port register skew                              23.6 ps at SS, 15.7 ps at FF, limit 55.6 ps       same
partition power, workload                       46.2 mW                                           ``release_1_3``
block power with its four partitions, workload  246.4 mW                                          ``release_1_3``
partition IR drop (limit 1.0%)                  0.33% VDD, 0.34% VSS                              ``release_1_3``
top IR drop (limit 2.0%)                        1.25% VDD, 1.28% VSS                              ``release_1_3``
both levels added (limit 3%)                    1.58% VDD, 1.62% VSS                              own checks (targets)
feed points                                     72 on VDD and 81 on VSS, 40 um apart both ways    ``release_1_3``
DRC markers judged                              0 at both levels                                  ``release_1_3``
scan flops and chains                           partition 8 chains, 4,785 flops, and top 12       own checks, release build
                                                chains, 23,800 flops, with chains 0 to 7
                                                holding 2,396 and 2,368
==============================================  ================================================  ===============================
