Checks beside sign-off, first runs
==================================

The project's own checks cover what sign-off does not measure: flat timing across the
hierarchy with a table of the partition port budgets, the epoch strobe on the netlists, scan
shift through every chain, a four-state run after reset, and the floorplan targets. Each has a
make target in ``scripts/checks.mk`` and prints one line per figure, starting with its own name.

=====================  ================================  ================================  ====================
Make target            Script                            Bench                             Output under build/
=====================  ================================  ================================  ====================
``flat-timing``        ``scripts/flat_timing.tcl``                                         ``checks/flat``
``epoch-netlist-sim``  ``scripts/netlist_sim.sh epoch``  ``tb/trk_epoch_netlist_tb.sv``    ``checks/epoch``
``reset-netlist-sim``  ``scripts/netlist_sim.sh reset``  ``tb/trk_reset_netlist_tb.sv``    ``checks/reset``
``scan-shift-sim``     ``scripts/scan_shift_sim.sh``     ``tb/trk_scan_tb.sv``             ``checks/scan``
``four-state-sim``     ``scripts/four_state_sim.sh``     ``tb/trk_four_state_tb.sv``       ``checks/four_state``
``reset-cone``         ``scripts/reset_cone.sh``                                           ``checks/reset``
``check-targets``      ``scripts/targets.py``                                              (printed)
=====================  ================================  ================================  ====================

``own-checks`` runs them all (the epoch script was ``scripts/epoch_netlist_sim.sh`` until the
reset bench joined it, and the reset bench and reset cone came later than the first runs). Flat timing runs one sta session a corner.

The netlist benches share cell models that ``scripts/cell_models.sh`` writes from the kit's
typical Liberty (RVT and SLVT), with the project's clock-gate model beside them.

The flow rebuilt both levels while these checks ran, so they saw two flow runs. The scan,
epoch and four-state runs used the first (routed partition of 36,548 cells and top of 18,323,
with their synthesized netlists). Flat timing and the targets used the second (35,350 and
19,050 cells). Each check reads ``build/trk_cluster/final.*`` and ``build/trk_top/final.*``
where they exist, so ``make own-checks`` repeats all of them on one layout.

Flat timing
-----------

Both levels' routed netlists are linked with four instances of the partition, each level's
SPEF is read (the partition's once per instance, with ``-path``), and the top's functional SDC
is applied with clocks propagated. Each corner runs in a session of its own.

=======  ==============  ==============  =============  =============
Corner   Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
=======  ==============  ==============  =============  =============
SS       +67.0           0               +11.6          0
FF       +428.5          0               +3.5           0
=======  ==============  ==============  =============  =============

The worst setup path is the partition's own (its flow reported +66.5 ps alone). Hold at FF is
+3.5 ps flat against +4.3 ps in each level's own report, so the partition's 10 ps hold margin
is still needed.

The port table (``build/checks/flat/CORNER.ports.rpt``) has one row for each of the 26 ports
of each placement, with the bus bit of worst setup slack. The top's share is the arrival at the
port's first cell inside the partition, counted from the mean clock arrival, for inputs, and
for outputs what the path leaves after the partition's share. Every clocked port met both its
share and its slack at both corners. The largest shares were:

==================  ===========  ===========  ======  ===================  ===============
Port                Placement    Side         Share   Budget               Flat slack (SS)
==================  ===========  ===========  ======  ===================  ===============
``bw_valid``        u_cluster3   top          426 ps  600 ps               +470.8 ps
``meas_data[42]``   u_cluster3   top          385 ps  600 ps               +472.6 ps
``host_rdata[9]``   u_cluster3   partition    319 ps  476 ps               +570.2 ps
==================  ===========  ===========  ======  ===================  ===============

The two northern placements take about twice the top's share of the southern ones (426 and
380 ps for ``bw_valid``, against 177 and 186 ps). The smallest port hold slack was +46.6 ps at FF
(``bw_data[27]`` into ``u_cluster0``). ``cluster_id`` (tied at the top), ``bw_replay`` (no load
inside the partition) and the scan ports (held by case analysis in the functional mode) are
listed as not timed.

The first complete run marked ``core_rst_n`` as a miss at SS in all four placements, with a
partition share of 553 to 557 ps. The reset comes from the top's pin, and the top's SDC bounds
it by ``set_max_delay -ignore_clock_latency``, so its arrival carries no clock latency and the
share, counted from the mean clock arrival, was off by that latency. Its flat slack was
+431.5 ps at worst. The script now judges ``core_rst_n`` by its flat slack alone.

After that change both corners passed with no miss (104 rows each, exit 0)::

  flat_timing: slow partition ports 104 rows, 0 misses, table in build/checks/flat/slow.ports.rpt
  flat_timing: fast partition ports 104 rows, 0 misses, table in build/checks/flat/fast.ports.rpt

Epoch strobe on the netlists
----------------------------

The bench resets the design, writes ``EPOCH_INTERVAL`` (16,384), ``EPOCH_NEXT_LO`` (128),
``EPOCH_NEXT_HI`` (0) and then ``TB_CTRL`` (1) over AXI, releases the sample reset with random
samples running, and counts core clock cycles from the timebase register's strobe to the
capture in the top's port registers and in each partition's own input register.

Both netlist runs passed. The strobe leaves the timebase register, passes the hub register and
the top's four port registers, and lands in the four partitions' input registers in one cycle:

=========  ========================  ======================  ==========================
Netlists   Timebase register         Top port registers      Partition input registers
=========  ========================  ======================  ==========================
synth      core cycle 1,495          +2, all four            +3, all four
final      core cycle 1,495          +2, all four            +3, all four
=========  ========================  ======================  ==========================

``timemark`` was high for exactly one cycle in each run. The first make run reported both
netlist runs as failing although each printed ``epoch_netlist: PASS``, because the script took
the last line of the log, which the simulator's closing report follows. The script now looks
for the PASS line and for no FAIL line, and the two logs pass that test.

Scan shift
----------

With ``scan_en`` and ``test_mode`` high and every clock running at 10 ns, a pseudo-random
pattern is shifted into all chains and each chain's length is found as the one delay at which
every later output bit equals the input, inverted when the length is odd. That length is
compared with the flow's stitching report, where the top's chains 0 to 7 must also hold the four
partitions' chains in series, and the sum of all chains with the scan flops of the netlists.

=============  =====  ==============  ===========  =======
Level          Chain  Measured         Expected     Verdict
=============  =====  ==============  ===========  =======
trk_cluster    0-7    686 each         686 each     pass
trk_top        0      173              2,917        MISS
trk_top        1-7    395 each         3,139 each   MISS
trk_top        8, 9   395 each         395 each     pass
trk_top        10     391              391          pass
trk_top        11     523              523          pass
=============  =====  ==============  ===========  =======

The top's chains 0 to 7 come out after the top's own flops alone. In the routed top,
``scan_out[7:0]`` are driven by the stitching's own AND gates from the top's chains, and the
RTL's gates that pass ``u_cluster3``'s ``scan_out`` to those pins are left without a load::

  AND2x2_ASAP7_75t_R scan_out_gate0 (.A(net485), .B(_02961_), .Y(scan_out[0]));
  AND2x2_ASAP7_75t_R _14283_ (.A(_05064_), .B(net366));

The stitching script (scan stitching by location, after global placement) connects each top
chain to ``scan_in[k]`` and replaces the driver of ``scan_out[k]``, so the 21,952 partition
flops of the four placements are never shifted out at the top. The check stays failing until the
stitching starts the top's chains 0 to 7 at ``u_cluster3``'s ``scan_out`` and keeps
``scan_in[7:0]`` for ``u_cluster0`` alone.

Four-state run after reset
--------------------------

The simulator runs ``trk_top`` with every register and memory unknown, the resets low for 200 ns
with all clocks running, and no AXI traffic, sample data 0 and the scan inputs low. For 500
core cycles after that, every output but ``s_axi_rdata`` and ``scan_out`` is checked for X and
Z. Both the RTL and the synthesized netlists fail on the response codes::

  four_state: rtl bresp[1] unknown in 500 of 500 cycles
  four_state: rtl rresp[0] unknown in 500 of 500 cycles
  four_state: synth 2000 unknown control samples in 500 cycles after reset

``s_axi_bresp`` and ``s_axi_rresp`` are loaded only with a response in the AXI half of the
bridge, beside ``bvalid`` and ``rvalid``, and have no reset. AXI reads them only with their valid
signal, but they stay unknown until the first response. A reset of both to ``OKAY`` in that
register block would clear the check. The other nine control outputs were known in every cycle.

Targets
-------

=================================  ==========  ==============  =======
Target                             Figure      Limit           Verdict
=================================  ==========  ==============  =======
partition utilization              57.1%       56% +- 3        pass
channel u_cluster0 to u_cluster1   9.79 um     at most 10 um   pass
channel u_cluster2 to u_cluster3   9.79 um     at most 10 um   pass
SLVT share of trk_cluster          11.6%       at most 32%     pass
SLVT share of trk_top              2.3%        at most 32%     pass
static IR drop, per rail in total  no report   at most 3%      FAIL
=================================  ==========  ==============  =======

Utilization counts cells, taps and SRAMs over the core (the die less the flow's 0.54 um margin)
and leaves out fill and decap cells. It equals the flow's own figure (57.1%), as do the cell
counts (35,350 and 19,050). The 87 um between the partition columns is the spine, which holds
logic and is not counted as a channel. The IR drop total adds the two levels' drops on each rail
that both reports name. The partition's report gave 0.35% on VDD and 0.37% on VSS, and the top
had no sign-off report yet, so the check failed::

  targets: trk_cluster IR drop 0.37% at worst, VDD 0.35%, VSS 0.37%
  targets: FAIL no sign-off report build/signoff/trk_top/report.json

Bad inputs
----------

Each check was run once on an input made wrong on purpose. All but the epoch bench have been
seen to fail on it.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - flat-timing
     - the top's SDC with the ``core_clk`` period cut from 1111 to 700 ps, at SS
     - setup WNS -344.0 ps, TNS -2,239,050 ps, 53 port rows missed, exit 1
   * - epoch-netlist-sim
     - synthesized top with the D input of ``u_cluster2``'s port register for ``epoch_valid``
       tied low
     - not seen yet: the build was still compiling when this record was written
   * - scan-shift-sim
     - routed partition in which one flop's SI is taken from the flop before it, which leaves
       ``epoch_sample_q[6]`` out of chain 6
     - chain 6 length 685, stitched 686, exit 1
   * - four-state-sim
     - synthesized top with the ``bvalid`` register fed from its own output
     - ``bvalid`` unknown in 500 of 500 cycles beside the response codes, exit 1
   * - check-targets
     - top DEF with ``u_cluster1`` 20 um higher, and made-up reports with 1.2% and 1.9% on VDD
     - channel 29.95 um MISS, VDD 3.10% in total MISS, exit 1

Runs at the frozen RTL
----------------------

All own checks were repeated on both levels rebuilt at the frozen RTL (commit ``a59798f``), the top
with its widened power grid (commit ``d0f2cd1``). The scan check now reads the stitching report by
``scan_in`` pin, since the top stitches its own flops only on ``scan_in[11:8]``, and two checks were
added: the port register skew in flat timing, and ``reset-cone``.

=====================  =====================================================================
Check                  Result
=====================  =====================================================================
``flat-timing``        SS setup +51.9 ps, hold +19.8 ps; FF setup +425.1 ps, hold +9.1 ps;
                       104 port rows at each corner, 0 misses
port register skew     20.1 ps at worst at SS, 12.6 ps at FF, against 55.6 ps; 152 rows at
                       each corner, 0 misses
``scan-shift-sim``     partition 8 chains, 5,378 flops; top 12 chains, 26,154 flops; every
                       length equals the stitched one, and chains 0 to 7 of the top run
                       through all four partitions (2,692 and 2,668 flops)
``epoch-netlist-sim``  synthesized and routed netlists: timebase register in core cycle 1,495,
                       top port registers +2 and partition input registers +3 in all four
``four-state-sim``     RTL and synthesized top: 0 unknown control samples in 500 cycles
``reset-cone``         each reset pin reaches only its own synchronizer's first stage and the
                       four partitions' ``core_rst_n`` pins; inside the partition
                       ``core_rst_n`` reaches only its synchronizer (0 misses at both levels)
=====================  =====================================================================


Port register skew
~~~~~~~~~~~~~~~~~~

For each partition port in each placement, the script finds the top's register and the
partition's register on either side, through buffers and inverters or, where logic stands in
between, as the ends of the worst setup path through the pin. Each register's clock arrival,
midway between early and late, is compared with the mean arrival over every register of the flat
design (407.7 ps at SS). The limit is the sign-off's own for port registers on ASAP7, 5% of the
period. The worst rows were the top's port registers of ``u_cluster3`` (``host_addr``, 20.1 ps)
at SS and of ``u_cluster0`` (``hub_irq``, 12.6 ps) at FF, so the top's tree allows for the
partitions' insertion delay within a third of the limit.

Reset cone
~~~~~~~~~~

The sign-off's reset crossing item at the top fails for two causes that the pending list gives.
It reads each partition by its timing view, so the partition's ``core_rst_n`` pin counts as a
load other than a synchronizer, and it follows ``sample_rst_n`` through the consensus input of
the hazard-free reset bypass gate that synthesis builds in ``u_sample_reset``::

  OA222x2_ASAP7_75t_R _15585_ (.A1(!test_mode), .A2(!sample_rst_n), .B1(test_mode),
                               .B2(!synced), .C1(!sample_rst_n), .C2(!synced))

With ``test_mode`` at 0 the output is ``!synced & (!sample_rst_n | !synced)``, which is
``!synced``, so the pin has no effect on it. ``scripts/reset_cone.sh`` reads the routed netlist
with the kit's cell functions, sets ``test_mode`` and ``scan_en`` to 0, removes the logic that
these constants or plain redundancy leave without effect, and lists every register or block pin
that each reset still reaches. ``scripts/reset_cone.LEVEL.txt`` names the loads allowed.

Bad inputs, second round
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - epoch-netlist-sim
     - synthesized top with the D input of ``u_cluster2``'s port register for ``epoch_valid``
       tied low
     - ``u_cluster2 captured the strobe at cycle -1, u_cluster0 at 1498``, exit 1
   * - reset-cone
     - routed top with the ``B2`` input of that gate taken from the inverted pin in place of the
       synchronizer
     - ``sample_rst_n`` reaches eight ``u_capture`` registers and the hold gate's latch, 10
       misses, exit 1
   * - flat-timing (port skew)
     - routed top with six BUFx2 in the clock of the top's ``meas_ready`` register for
       ``u_cluster1``
     - 146.8 ps at that register, 1 skew miss, exit 1

Runs on the closure layouts
---------------------------

The reset change removed ``test_mode`` and the partition's synchronizer, and both levels were
rebuilt (the closure record). Every own check ran again on those layouts: the partition of
commit ``5839cd6`` and the top rebuilt at ``df5fd2c`` with its new shift constraints, whose
routed netlist came out the same as before.

======================  ==========================================================================
Check                   Result
======================  ==========================================================================
flat-timing             SS setup +75.5 ps, hold +16.2 ps; FF setup +435.0 ps, hold +5.7 ps.
                        100 partition-port rows at each corner (four fewer with ``test_mode``
                        gone), 0 misses. Port register skew 36.7 ps at worst at SS
                        (``g_cluster[3].u_port.hub_meas_data[30]``) and 28.7 ps at FF, against
                        55.6 ps, 160 rows each, 0 misses
epoch-netlist-sim       synthesized and routed: timebase register in cycle 1,495, every port
                        register 2 cycles and every partition input register 3 cycles after it
reset-netlist-sim       synthesized and routed: the synchronizer's output, the top's copy stages,
                        the four hub registers and the four partition input registers follow
                        the pin model in each of 364 cycles over 19 reset changes; the top's copy
                        and the four partitions change in the same cycle
scan-shift-sim          partition: 8 chains, 5,444 flops (seven of 681, one of 677); top: 12
                        chains, 26,422 flops (chains 0 to 6 of 2,724 and chain 7 of 2,708 through
                        the four partitions, chains 8 to 11 of 173, 1,975, 1,975 and 523), 0
                        misses
four-state-sim          RTL and synthesized netlist: 0 unknown control samples in 500 cycles
reset-cone              0 misses at both levels. The partition's ``core_rst_n`` reaches only its
                        input register, and each top reset pin only its synchronizer's first
                        stage
check-targets           partition utilization 57.5%, channels 9.83 um, SLVT 11.8% and 1.8%, IR drop
                        1.79% on VDD and 1.65% on VSS in total (partition 0.36% and 0.36%, top
                        1.43% and 1.29%), 0 misses
======================  ==========================================================================

The partition's ``core_rst_n`` is now an ordinary port of the budget table: at SS its top share is
145 to 325 ps and its inside share about 220 ps, with 528 ps of setup slack at worst
(``u_cluster3``). The flat timing script lost its special case for the raw reset pin.

The budget document's tables come from ``scripts/budget_table.py``, which stops on any port that
misses. It was seen to stop (``FAIL slow: core_rst_n of u_cluster0 reads MISS``, exit 1) on a
copy of the SS table in which that row was made a miss.

The reset cone was seen to fail again with the new rules: in a copy of the routed top, the
inverter after ``u_sample_reset``'s second stage was fed from the raw ``sample_rst_n`` pin, and the
check listed six capture registers that the pin then reaches (6 misses, exit 1).

Not checked
-----------

The scan shift runs with zero-delay cell models, so it shows the chains' order and
connections, not their hold timing, which sign-off's shift mode covers. The epoch bench and the
four-state run drive no AXI reads and no cluster traffic. The reset cone judges logic only: it says
nothing of glitches or timing on the reset paths.
