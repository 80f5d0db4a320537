Top models bring-up, build of commit 751a0e2
============================================

The SoC gets ``trk_top`` as Liberty timing models, one for each mode (``func`` and ``shift``) and
corner (SS, TT and FF). This record covers their first full run on the routed layouts of commit
``751a0e2`` (``build/trk_top`` and ``build/trk_cluster``), read without change. Each model is
written by ``scripts/handoff_models.tcl`` and checked by ``scripts/handoff_models_check.tcl``
against flat timing of the top with its four partitions, and ``scripts/handoff_models.sh`` runs
all of it, four OpenSTA sessions at a time with three threads each.

Commands
--------

::

   H=/var/cache/kirkwall-helperC
   scripts/handoff_models.sh build $H/models $H/logs

   # bad inputs, from the model and the flat table of that run (KIND is setup, arc or pin)
   python3 $H/make_bad.py $H/models/trk_top_func_ss.lib $H/bad/trk_top_func_ss.KIND.lib KIND
   ROLE=model MODE=func CORNER=ss SDC=sdc/trk_top.func.sdc REFERENCE=$H/models/trk_top_func_ss.reference \
     MODEL=$H/bad/trk_top_func_ss.KIND.lib FLAT=$H/logs/flat_func_ss.ports TABLE=$H/bad/KIND.ports \
     sta -no_init -threads 1 -exit scripts/handoff_models_check.tcl

``make_bad.py`` is a scratch script of this run, not part of the repository. It adds 20 ps to the
setup arc of ``s_axi_wdata[5]``, deletes both clock-to-output groups of ``s_axi_rdata[7]``, or
deletes the pin ``timemark``.

How the models are written
--------------------------

Each session loads the level's routed netlist and SPEF with the libraries of its corner, applies
the mode's SDC with propagated clocks, and calls OpenSTA's ``write_timing_model``. The top's
functional model reads the partition's views from the router (``trk_cluster_{ss,tt,ff}.lib``).
Those views hold the functional constants, so the scan chains through the partitions
(``scan_in[7:0]`` through ``u_cluster0`` to ``u_cluster3`` and out on ``scan_out[7:0]``) and
``scan_en`` would have no arcs in them. The same script therefore first writes the partition's
own shift views (``trk_cluster_shift_{ss,tt,ff}.lib``) from its routed netlist, SPEF and
``sdc/trk_cluster.shift.sdc``, and the top's shift model reads those. We kept to views rather than
writing the shift model from the flat netlist, since the hand-off already carries the partition's
functional views and a flat model write would time all four partitions in one session.

The first models missed flat timing by up to 42.9 ps (see "Bring-up"), so the script adds these
steps to ``write_timing_model``:

* Every derate is set aside while the model is written, so all arcs would come out underated.
  The delays are derated through SDF instead (0.95 and 1.05 on cells and nets, 0.90 and 1.10 on
  the SRAMs, as the SDC sets them), and the model is written from that state.
* The timer takes every delay arc from the latest path. A second model is written from an SDF
  that holds the early delays negated, whose latest path is the earliest one, and its delay
  groups are added, turned back, as early groups with ``sdf_cond : "1'b1"``, as in the router's
  views. Without that, the early arc from ``scan_en`` to ``scan_out[5]`` in the shift model took
  the path through ``u_cluster3`` (769 ps at TT) where the direct path at the top is 459 ps.
* The SDF that the timer writes gives each conditional arc a COND that it cannot read back, so
  every pair of pins gets one unconditional IOPATH with the earliest and latest delay of all its
  conditions. Arcs from one cell output to another (the full adders' CON to SN, 142 pairs at the
  top and 1,698 in the partition) are not written at all and are added the same way. Every delay
  arc of the graph must be annotated, or the session fails.
* Each input gets the slews of the SDC's driver, at the port and at each pin that the port
  drives, from a first pass with the drivers. The check and combinational arcs become tables over
  the input slew, with the derated value at the SDC's slew and the underated change to 80 and
  250 ps beside it, because the top drives the partition's pins with 40 to 150 ps.
* The output loads of the SDC stay, and each output delay table is moved so that at the pin
  capacitance plus that load (10 fF) it gives the delay of the routed wire under that load.

Each model comes with ``trk_top_MODE_CORNER.reference``. The SDC counts every port delay from
the clock arrival at the register that ``at_mean_arrival`` picks, and the file gives that
register and its early and late arrival from the clock pin, for each clock.

Drivers, loads and derates
--------------------------

The models are written without the SDC's input drivers, as the partition's views are, so the
SoC times its own drivers into the model's pin capacitance and no driver is counted twice. The
slews of the SDC's driver are kept in the arcs, as above.

The models hold the block's derates in every arc. The SoC must therefore leave the model's
instance out of its own derates (``set_timing_derate -early 1.0 -cell_delay`` and ``-late`` on
the instance), and the read-back does exactly that. With the SDC's derates left on the instance,
the clock-to-output arcs are derated twice and func SS misses on 43 ports, ``irq`` setup by
31.5 ps and ``timemark`` by 31.7 ps. Check arcs take no ``-cell_delay`` derate at all, which is
why the derates have to be inside them.

How the models are checked
--------------------------

For each mode and corner, a flat session links the top with the four partitions' netlists, reads
each level's SPEF (the partition's once per instance with ``-path``), and applies the top's SDC
with propagated clocks and the SDC's drivers and loads. A fresh session reads the model alone in
a wrapper with the same ports and applies the same SDC, as the SoC would. In both, the port
delays count from the register named in the reference file. Flat timing takes it as the
reference pin, and the model session adds its recorded arrival to each delay, after the clock's
own arrival at the model's clock pin. Each port's worst setup and hold slack is then compared.

The functional bound is 3 ps. The model times each input's driver into one lumped pin
capacitance, where flat timing sees the routed wire. The longest input wires (10.4 fF on
``s_axi_wdata``) move the driver's delay by 2 to 3 ps at SS, and the largest port difference this
leaves is 2.3 ps. Outputs match to 0.01 ps at the SDC's load. The shift bound is 12 ps, because the scan ports also time through the partition's
views. Those take the top's routed nets on their outputs as lumped loads (``u_cluster3``'s
``scan_out[5]`` drives 30.5 fF, and the worst difference, 9.7 ps, is on the paths through it),
interpolate their slew tables linearly, and hold the partition's clock pin at the partition
SDC's slew (24 ps at SS, where the top gives 28 ps).

Ports are classed as clock, constant (held by case analysis, or driven constant), unconstrained,
timed, and latency-free. The three resets are latency-free. Their setup is a max delay that
ignores clock latency, which a model cannot give, because its check arc holds the latency of the
synchronizer's clock. Their setup is shown and not judged. A port found in only one session, or
timed in only one, or over the bound, is a miss.

Results
-------

All 21 sessions ended with their closing line, and the runner ended with ``handoff_models: ok``
(quoted under "Run times").

::

   handoff_models: func ss 177 ports (3 clock, 3 latency-free, 136 timed, 10 unconstrained, 25 constant), 136 compared, max |diff| 2.3 ps at sample_data[4] (bound 3.0 ps), 0 misses
   handoff_models: shift tt 177 ports (3 clock, 3 latency-free, 161 timed, 10 unconstrained), 161 compared, max |diff| 9.6 ps at scan_out[5] (bound 12.0 ps), 0 misses

=====  ======  =====  ========  =======  ============  ===================================  =====  ======
Mode   Corner  Ports  Compared  Untimed  Latency-free  Max difference (ps)                  Bound  Misses
=====  ======  =====  ========  =======  ============  ===================================  =====  ======
func   SS      177    136       35       3             2.3 (``sample_data[4]`` hold)        3      0
func   TT      177    136       35       3             1.4 (``sample_data[4]`` hold)        3      0
func   FF      177    136       35       3             1.6 (``s_axi_wdata[23]`` hold)       3      0
shift  SS      177    161       10       3             6.7 (``scan_out[4]`` hold)           12     0
shift  TT      177    161       10       3             9.6 (``scan_out[5]``)                12     0
shift  FF      177    161       10       3             9.7 (``scan_en`` setup)              12     0
=====  ======  =====  ========  =======  ============  ===================================  =====  ======

The latency-free resets have no hold check in either session, so nothing of theirs is judged,
and they are not counted as compared. Untimed are the 10 address and protection bits that no cell
reads (``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_arprot``, ``s_axi_awprot``) and, in
``func``, ``scan_en`` and ``scan_in`` held at 0 and ``scan_out`` driven 0. The three clock ports are not compared. In shift
mode every port whose paths do not reach a partition is within 2.8 ps. The setup of the
latency-free resets reads 123 ps (``axi_rst_n``), 342 ps (``core_rst_n``) and 235 ps
(``sample_rst_n``) more in the model at SS, the latency of each synchronizer's clock.

Models
------

==============================  =======  ====  =====  =====  ==========  ==========  ====================
File                            Bytes    Pins  Setup  Hold   Clock to    Combi-      Written by
                                                              output      national
==============================  =======  ====  =====  =====  ==========  ==========  ====================
``trk_top_func_ss.lib``         187,114  177   96     93     43 + 43     0           ``model_func_ss``
``trk_top_func_tt.lib``         186,783  177   96     93     43 + 43     0           ``model_func_tt``
``trk_top_func_ff.lib``         186,256  177   96     93     43 + 43     0           ``model_func_ff``
``trk_top_shift_ss.lib``        260,371  177   111    108    55 + 55     12 + 12     ``model_shift_ss``
``trk_top_shift_tt.lib``        259,451  177   111    108    55 + 55     12 + 12     ``model_shift_tt``
``trk_top_shift_ff.lib``        258,804  177   111    108    55 + 55     12 + 12     ``model_shift_ff``
``trk_cluster_shift_ss.lib``    444,086  309   197    197    110 + 110   8 + 8       ``view_shift_ss``
``trk_cluster_shift_tt.lib``    442,230  309   197    197    110 + 110   8 + 8       ``view_shift_tt``
``trk_cluster_shift_ff.lib``    441,461  309   197    197    110 + 110   8 + 8       ``view_shift_ff``
==============================  =======  ====  =====  =====  ==========  ==========  ====================

Pins count bus bits. Delay arcs are given as late plus early groups. Each model also has a
minimum and maximum clock tree path on each of its clock pins (three on the top, one on the
partition). ``func`` has no combinational arc. In ``shift`` the 12 combinational arcs run from
``scan_en`` to ``scan_out``, which ``scan_en`` gates.

Run times
---------

The runner took 768 s (12 min 48 s) of wall time on this 15-core machine, with four sessions at
once and three threads each. Four minutes into the run the machine ran only its sessions. An
earlier run of the same writer that shared the machine with a second runner for half its time
took 905 s. The six flat sessions are the longest and take about half of the session time.

==================  ========  ========  ==================  ========  ========
Session             From (s)  Took (s)  Session             From (s)  Took (s)
==================  ========  ========  ==================  ========  ========
``model_func_ss``   0         107       ``flat_func_ss``    213       251
``model_func_tt``   107       106       ``flat_func_tt``    219       243
``model_func_ff``   354       132       ``flat_func_ff``    462       262
``view_shift_ss``   0         237       ``flat_shift_ss``   464       282
``view_shift_tt``   0         237       ``flat_shift_tt``   486       270
``view_shift_ff``   0         219       ``flat_shift_ff``   488       256
``model_shift_ss``  237       117       ``check_func_ss``   724       18
``model_shift_tt``  237       117       ``check_func_tt``   742       12
``model_shift_ff``  354       134       ``check_func_ff``   744       12
                                        ``check_shift_ss``  746       12
                                        ``check_shift_tt``  756       12
                                        ``check_shift_ff``  754       12
==================  ========  ========  ==================  ========  ========

A flat session may start as soon as its model's reference file exists, which the writer puts
out after about 50 s, before the model itself. A view spends about 90 s on its SDF and about 27 s
on each of its five model writes.

::

   handoff_models: session flat_shift_ss    from  464 s,  282 s, passed
   handoff_models: ok, 6 models of trk_top in /var/cache/kirkwall-helperC/models, 768 s

Bring-up
--------

The first read-back of a func SS model, written by ``write_timing_model`` with derated check arcs
and the SDC's load, missed on 146 of 177 ports, by up to 42.9 ps (``irq`` hold). The causes were
found in turn, each with its fix above, and the same comparison was repeated after each fix on the
same build. The first two rows also count the 10 inputs that drive nothing as misses, before flat
timing read them as unconstrained.

=============================================================  ======================  ======
Model after                                                    Max difference (ps)     Misses
=============================================================  ======================  ======
derated check arcs                                             42.9 (``irq``)          146
early groups, SDF derates, driver slews at ports, no load      22.4 (``s_axi_wdata``)  143
one IOPATH a pair of pins                                      11.1 (``s_axi_rdata``)  133
check values left to the timer                                 11.1 (``s_axi_rdata``)  74
output delay tables moved to the SDC's load, which is kept     6.4 (``s_axi_wdata``)   33
driver slews annotated at the pins that each input drives      2.5 (``s_axi_wdata``)   0
slew tables                                                    2.3 (``sample_data``)   0
=============================================================  ======================  ======

Flat timing at first took its reference pins from ``at_mean_arrival``, which in the flat design
picks among the partitions' registers as well (for ``core_clk`` one in ``u_cluster2``, 444 ps
late at SS, where the model's register sees 414 ps in flat timing). The flat sessions now use the
model's register. Port slack is read at each port. An input that drives nothing counts as unconstrained, because
with a reference pin the timer keeps a slack at such a port (-1,149.9 ps setup on
``s_axi_araddr[0]`` at SS) that no path stands behind. In shift mode, before the slew tables,
``scan_in[0]`` missed by 24.1 ps, since the partition's views held the 12 ps of the partition
SDC's driver where the top gives 91 ps.

Bad inputs
----------

Each bad model was checked against the flat table of the run above, in a fresh session. The
runner was also started with ``HANDOFF_SESSION_LIMIT=5``, so that no session could end.

=======================================================  ====  ======================================================
Bad input                                                Exit  Result
=======================================================  ====  ======================================================
``s_axi_wdata[5]`` setup arc +20 ps                      1     1 miss, ``s_axi_wdata[5]`` setup -18.87 ps from flat
``s_axi_rdata[7]`` clock-to-output groups deleted        1     1 miss, timed in flat, unconstrained in the model
pin ``timemark`` deleted                                 1     1 miss, only in the flat design
runner, every session stopped after 5 s                  1     6 sessions stopped (exit 124), the 15 after them skipped
=======================================================  ====  ======================================================

::

   handoff_models: func ss 177 ports (3 clock, 3 latency-free, 136 timed, 10 unconstrained, 25 constant), 135 compared, max |diff| 18.9 ps at s_axi_wdata[5] (bound 3.0 ps), 1 misses
   handoff_models: func ss model FAIL 1 misses
   s_axi_wdata[5]         inp    timed          1029.598  1010.732  -18.87    42.944    43.745   +0.80  MISS over the bound
   s_axi_rdata[7]         out    timed           959.898         -       -   172.436         -       -  MISS timed in flat, unconstrained in the model
   timemark               MISS only in the flat design
   handoff_models: view_shift_ss FAIL (exit 124, 6 s), see /var/cache/kirkwall-helperC/limit/logs/view_shift_ss.log
   handoff_models: FAIL a session failed or did not end, after 14 s; logs in /var/cache/kirkwall-helperC/limit/logs

Not checked and weaknesses
--------------------------

* The check compares each port's worst setup and hold slack, not each arc. An arc that is not
  the worst at its port goes unseen, as the wrong early arc from ``scan_en`` to ``scan_out[5]``
  did until the early groups were taken from the negated delays.
* The models are exact only at the SDC's driver (``BUFx2_ASAP7_75t_R``) and load (10 fF). Other
  slews follow a linear table through 80 and 250 ps, other loads the driver's lumped table, and
  the clock pins keep one slew. None of that was compared with flat timing.
* The shift bound is four times the functional one, for the partition views' reasons given above.
  The partition's shift views are checked only through the top's shift models, not on their own.
* A max delay that ignores clock latency cannot be given by a model, so the reset inputs' setup
  is not judged. The SoC must constrain them as the integration notes ask, section "Port timing".
* The models hold the block's 5% derates (10% on the SRAMs, whose views are typical only) and
  must be left out of the SoC's own derates. The SoC must also apply the reference file, or every
  port delay is off by the register's clock arrival (342 to 406 ps on ``core_clk`` at SS).
* The functional top model uses the router's partition views as they are. No functional port of
  the top reaches a partition, so only their clock pin loads reach the model.
* Internal paths, minimum pulse widths and the SRAMs' own checks are not in the models, and the
  clock tree path arcs, transition tables and pin capacitances were not compared.
* The flat sessions take the model's register as their reference, so their slack differs from
  the port table of the flat timing check, which takes the flat design's own.
* Both modes have a model at every corner. Each level has one extraction, read at every corner.
