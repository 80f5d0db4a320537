# Kirkwall-TRK

Kirkwall-TRK is the tracking baseband of a multi-band GNSS receiver SoC, built
in ASAP7 for 900 MHz at SS (0.63 V, 100 C). It captures four bands of 2-bit I/Q
samples at 100 MS/s into a 164 us ring and feeds them to four tracking
clusters. Each cluster tracks 64 channels with a 16-sample correlator and a
three-slot VLIW engine that runs the loop filters. The cluster is hardened
once and placed four times around a top-level spine that holds the ring, the
band-word broadcast, the timebase, the measurement gather and the AXI4-Lite
bridge.

![routed top level](runs/routed_trk_top_eco2.png)

*The routed top after ECO 2 (record `release_1_5`), drawn by `make routed-picture-eco2`. It is
release 1.4's top with the measurement gather's control rebuilt in the spine and nothing of
release 1.4 moved.*

## Release 1.5

Release 1.5 is commit `4dd84ae` (releases are named by commit, and the
repository carries no tags). It is release 1.4, commit `b06bd68`, with
functional ECO 2 on its routed top, which carries ECO 1 on release 1.3's.
ECO 2 bounds the measurement gather's grant: a grant that has kept another
cluster waiting for 512 cycles with room in the FIFO is cut, the FIFO takes
the granted cluster's abort word, and the rest of that record is dropped, so
one cluster's open record no longer stops the others (interface document,
sections "Measurement port" and "Measurement gather"). It also holds
`BVALID` and `RVALID` low whenever `axi_rst_n` is low (section "Clocks and
resets"). Release 1.3 stays frozen, and `make` still builds its databases.
ECO 1 and ECO 2 live beside them in `eco/`: the RTL and testbench changes are
patches that make applies to a copy in turn, and each gate change is a script
on the routed top before it. ECO 2's gates are the cones of the patched
synthesis that differ from release 1.4's routed netlist, built into it with
the old cones removed (record "ECO 2 on the routed top").

Release 1.5 was built from a clean clone of its commit with an empty build
folder by `make signoff RELEASE=1`. That builds both levels of release 1.3,
applies both ECOs, runs the whole sign-off of the partition, release 1.4's top
and the changed top with the release bars, runs the own checks on the changed
top with its partitions and writes the hand-off views from it (record
`release_1_5`).

| Configuration | Verdict | Checks | Setup at SS | Hold at FF, func / shift |
|---|---|---|---|---|
| `trk_cluster` (partition) | **SIGNOFF PASS** | 29 passed, release bars included | +80.8 ps | +15.9 / +15.9 ps |
| `trk_top_eco1` (release 1.4's top, before) | **SIGNOFF PASS** | 31 passed, release bars included | +75.0 ps | +16.1 / +16.1 ps |
| `trk_top_eco2` (the top after ECO 2) | **SIGNOFF PASS** | 31 passed, release bars included | +76.3 ps | +15.9 / +15.9 ps |

The ECO's own goals hold: 516 cells added (at most 600), 358 removed (at most
400), 0 moved and 1,194 nets routed again (at most 1,500), with the pins,
their order, the outline and the clock tree of release 1.4 kept, the 14 new
registers excepted as new clock sinks. The equivalence checker proves the
changed top equal to the patched RTL's synthesis, and the same job on release
1.4's top fails at `s_axi_rvalid`. The patched testbench fails on release
1.4's RTL in both new parts and passes on the patched RTL. The three exit
criteria are met on the changed top: flat timing of the top and its
partitions has positive setup and hold at SS and FF, every partition port is
within its budget in all four placements, and the epoch reaches all four
clusters in the same cycle in netlist simulation.

What changed since release 1.4:

- The gather's grant is bounded and `BVALID` and `RVALID` follow
  `axi_rst_n` (ECO 2). For the SoC nothing else changes: the ports, pins,
  outline, grid and the partition are release 1.3's, and `axi_rst_n` now also
  reaches the two valid outputs through one gate each (integration notes,
  section "Functional ECOs (releases 1.4 and 1.5)").
- The top's scan chain on `scan_in[9]` holds the 14 new registers (1,989
  flops).
- The hand-off views of the top are written from the top after ECO 2, and its
  README says so. The partition's views are release 1.3's.
- CI checks the lock, the design file and the testbench of the top after
  ECO 2 in place of ECO 1's.
- ECO 1's own checks (`make eco1-checks`: its equivalence runs, its patched
  bench on release 1.3's RTL and the netlist checks on its top) are no longer
  part of `make signoff` or CI. They stay in the tree and ran at commit
  `b06bd68` (release 1.4). ECO 1's patches and script are still built, since
  release 1.4's top is ECO 2's start.

The release has known weaknesses, listed in full in the integration notes
(section "Known limits"). The top's setup at SS is +76 ps. The SRAMs have
typical-only views, so slack through them, power and IR drop are estimates.
The bench checks the cut only to within about 35 cycles of 512 and cuts only
cluster 0's records in its timed trials (testbench README, section "Bounded
gather grant and AXI reset valids (ECO 2)").

## Targets and results

Every figure comes from the release build (record `release_1_5`), from the
sign-off report of the level, the own checks or the testbench as the last
column says. The top's figures are those of the top after ECO 2, and the own
checks ran on it with its partitions. Figures that touch the SRAMs rest on their typical-only views and
are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS | 1.111 ns | setup and hold met in every mode and corner at both levels: partition +80.8 ps setup, +15.9 ps hold; top after ECO 2 +76.3 ps setup, +15.9 ps hold (release 1.4's top +75.0 and +16.1 ps) | sign-off `slack` |
| Flat setup and hold at SS and FF | slack at least 0 | SS setup +76.3 ps, hold +38.5 ps; FF setup +422.8 ps, hold +15.9 ps | own check `flat-timing` |
| Partition port budgets in flat timing, all four placements | every port within its budget | 100 port rows at each corner, 0 misses at SS and FF (tables in the budget document) | own check `flat-timing` |
| Port register skew across each partition boundary, flat | within 5% of the period (55.6 ps) | 23.6 ps at worst at SS, 15.7 ps at FF, 160 rows each | own check `flat-timing` |
| Epoch reaches all clusters | same cycle, at most 3 cycles after the timebase | same cycle in all four, 3 cycles, on the synthesized and routed netlists | own check `epoch-netlist-sim` |
| Core reset release | every `core_clk` register in the same cycle | same cycle at the top's copy and the four partitions' input registers, on the synthesized and routed netlists (19 reset changes, 364 cycles compared); checked at the pins in every testbench run | own check `reset-netlist-sim`, testbench `reset_core` |
| Scan chains | every chain shifts, partitions' chains reachable from the top | 8 partition chains (4,785 flops) and 12 top chains (23,800 flops, the chain on `scan_in[9]` with ECO 2's 14 registers) shift at their stitched and traced lengths; top chains 0 to 7 pass all four partitions | own check `scan-shift-sim` |
| Control outputs after reset | none unknown | 0 unknown samples in 500 cycles, RTL and synthesized netlist | own check `four-state-sim` |
| Correlator load, live tracking of 64 channels | under 50% | 44.71% | testbench `workload` |
| Updates per cycle in a replay burst | at least 0.95 | 0.956 | testbench `workload` |
| Partition utilization | 56% | 56.9% routed (cells, taps and SRAMs over the core), held to 56% within one point | own check `check-targets` |
| Channels between partitions | at most 10 um | 9.82 um | own check `check-targets` |
| SLVT share | at most 32% per level | 14.4% partition, 4.3% top | own check `check-targets` |
| Static IR drop | 3% per rail: 1.0% partition, 2.0% top | partition 0.33% VDD, 0.34% VSS; top 1.25% VDD, 1.28% VSS; 1.58% VDD and 1.62% VSS in total | sign-off `ir`, own check `check-targets` |
| Power (workload, TT) | reported | 46.2 mW per partition, 246.4 mW in all (as in release 1.2) | sign-off `power` |
| Partition cells | about 26,000 (at most 52,000 by the limits) | 26,619 synthesized with TAPS = 3, 32,819 routed (32,752 in release 1.2, before the timing repair on the routed level) | sign-off figures |
| Top cells | about 10,000 (at most 20,000 by the limits) | 12,482 synthesized from the RTL with both ECOs' patches (12,429 in release 1.3), 18,471 routed after ECO 2 (18,313 after ECO 1) | sign-off figures |
| ECO 2 on the routed top | at most 600 cells added, 400 removed, 0 moved, 1,500 nets routed again; pins, pin order, outline and clock tree kept (the new registers excepted as clock sinks) | 516 added (339 from the patched synthesis, the rest repair buffers), 358 removed, 16 resized, 0 moved, 1,194 nets routed again; the four frozen items pass (ECO 1 in release 1.4: 1 added, 3 nets) | sign-off `frozen`, `goals` |
| ECO 2 function | the changed top equal to the patched RTL; the new checks fail on release 1.4 | `equiv` and `rtl` pass; the equivalence checker proves it too and finds release 1.4's top different at `s_axi_rvalid`; the patched bench fails `meas` and `reset_axi` on release 1.4's RTL and passes on the patched copy | sign-off `equiv`, `rtl`, `bench`; `make equiv-eco2`, `equiv-eco2-frozen`, `eco2-bench-frozen` |
| Partition die | at most 21,900 um2, about 1.5:1, and at most this release's outline | 120.69 x 180.36 um, 21,768 um2, 1.49:1 | sign-off `goals`, own check `check-targets` |
| Top die | at most 123,000 um2, and at most this release's outline | 329.51 x 371.79 um, 122,508 um2 | sign-off `goals`, own check `check-targets` |
| Routing | no DRC marker | 0 router markers at both levels, also after the timing repair on the routed level; 0 judged DRC markers at both levels (the top's deck ran on 251 of 1,254 windows, as sign-off draws them) | sign-off `routing`, `drc` |
| Sign-off | SIGNOFF PASS at every level | partition, release 1.4's top and the top after ECO 2: **SIGNOFF PASS**, all three with the release bars | sign-off verdict |
| Testbench | every run passes; runs may gain checks, none removed | 12 of 12 runs pass on the bench patched by both ECOs (ECO 2's three parts run inside `meas` and `reset_axi`). Partition: 100% of lines, 99.8% of branches, 93.3% of mutants and 100% of control mutants caught; the top after ECO 2: 100%, 99.6%, 100% and 95%, after the part `meas_cut_last` was added for a survivor in ECO 2's gather. The three survivors (two at the partition, one at the top) are argued in the testbench README to change no output | sign-off `bench`, `coverage`, `mutants` |
| Hand-off views | every view built and read back | 51 files (528 MB), written from the top after ECO 2; each SDC read back in a fresh timer session with the same slack at three corners; pins of all four placements face the die centre; the top's LEF equals its DEF in die, pins and layers; its six models within 3 ps (func, 136 ports) and 12 ps (shift, 161 ports) of flat timing, 8.5 ps at worst | `make handoff` |
| GDS | every cell defined once | 0 repeated shapes beyond the 358 that 44 kit cells draw themselves, in both levels' GDS; top GDS 126.2 MB | `make handoff` (GDS check) |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks that run on every landing (this is the test command) |
| `make place-cluster`, `make place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make final-cluster`, `make final-top` | clock tree, routing, the timing repair on the routed level, extraction and the level's GDS, merged with every cell defined once |
| `make eco-cluster`, `make eco-top` | the level up to the timing repair on its extracted routes (`flow/eco.tcl`) |
| `make abstract-cluster`, `make abstract-top` | the partition's LEF and Liberty for the top, and the top's LEF for the SoC |
| `make signoff` | every level of release 1.3 from a clean checkout to GDS, ECOs 1 and 2 on its top, then the sign-off runs of the partition, release 1.4's top and the top after ECO 2, the own checks on the changed top and its hand-off views (`RELEASE=1` adds the release bars to the sign-off runs) |
| `make final-eco1`, `make abstract-eco1` | ECO 1: the patched copy of the RTL and testbench, the gate change on release 1.3's routed top (`eco/trk_top_eco1.tcl`), and the changed top's final views, GDS and abstract (release 1.4's top) |
| `make final-eco2`, `make abstract-eco2` | ECO 2: the copy patched by both ECOs, the cones that differ from release 1.4's netlist (`eco/cone_patch.py`), the gate change on release 1.4's routed top (`eco/trk_top_eco2.tcl`), and the changed top's final views, GDS and abstract |
| `make equiv-eco2`, `make equiv-eco2-frozen`, `make eco2-bench-frozen` | the top after ECO 2 proved equal to the patched RTL's synthesis, the same job failing on release 1.4's top, and the patched bench failing on release 1.4's RTL (ECO 1's `*-eco1` targets do the same for ECO 1) |
| `make handoff` | the hand-off views in `build/handoff` (after `make signoff`, those of the top after ECO 2 in `build/eco2_view/handoff`): GDS, LEF and Liberty of both levels (the top's models in both modes), netlists, SPEF, stand-alone SDC per mode, flat timing reports and pin tables, each read back |
| `make own-checks` | flat timing with port budgets and port register skew, epoch, reset and scan netlist simulations, four-state run, reset cone, floorplan, outline and IR targets |
| `make equiv-revision-cluster REV=commit` | synthesizes the partition of an earlier commit (release 1.2 by default) and proves its netlist equal to today's |
| `make units-cluster` | a second synthesis of the partition with its units kept apart, and the tables of cells, flops and area by unit and of the correlator's flops by part |
| `make model` | the replay-protocol models (outside CI) |

`build/` holds every result and is never committed. The tools and the step
that each one runs are listed in [tools/README.rst](tools/README.rst). The
layout runs on OpenROAD-flow-scripts with the project's own floorplan, macro
and pin placement, power grid, scan, clock-tree and repair scripts as hooks
(`flow/`).

The project needs the machine's `signoff` command, which is its sign-off:
only a run that ends in `SIGNOFF PASS` signs a level off. Items that are not
met yet stand in `signoff/pending`, one row each with its figure and cause.
No sign-off check fails, and the list is empty. The project's `make
reset-cone` runs beside the top's crossings item.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the engine and
  correlator, sizes, floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, protocols, address maps and
  registers
- [doc/budgets.rst](doc/budgets.rst): the partition port budgets and the
  budget against flat slack
- [doc/integration.rst](doc/integration.rst): notes for placing the block in
  the SoC
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests
  that cover them
- [formal/README.rst](formal/README.rst): the replay-protocol models
- [tb/README.rst](tb/README.rst): the testbench and its runs
- [runs/](runs/): the run table (`runs.csv`) and the records of runs that
  decided something
