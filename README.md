# Kirkwall-TRK

Kirkwall-TRK is the tracking baseband of a multi-band GNSS receiver SoC, built
in ASAP7 for 900 MHz at SS (0.63 V, 100 C). It captures four bands of 2-bit I/Q
samples at 100 MS/s into a 164 us ring and feeds them to four tracking
clusters. Each cluster tracks 64 channels with a 16-sample correlator and a
three-slot VLIW engine that runs the loop filters. The cluster is hardened
once and placed four times around a top-level spine that holds the ring, the
band-word broadcast, the timebase, the measurement gather and the AXI4-Lite
bridge.

![routed top level](runs/routed_trk_top.png)

*The routed top of release 1.3 (record `release_1_3`), drawn by `make routed-pictures`.*

## Release 1.3

Release 1.3 is commit `42e720a` (releases are named by commit, and the
repository carries no tags). The previous release, 1.2, is commit `3564097`.
Release 1.3 was built from a clean clone of its commit with an empty build
folder by `make signoff RELEASE=1`, which takes both levels to GDS, runs the
whole sign-off of each level with the release bars, runs the own checks and
writes the hand-off views (record `release_1_3`).

| Level | Verdict | Checks | Setup at SS | Hold at FF, func / shift |
|---|---|---|---|---|
| `trk_cluster` (partition) | **SIGNOFF PASS** | 29 passed, release bars included | +80.8 ps | +15.9 / +15.9 ps |
| `trk_top` (top with four partitions) | **SIGNOFF PASS** | 30 passed, release bars included | +75.1 ps | +16.1 / +16.1 ps |

The three exit criteria are met by the same build. Flat timing of both levels
together has positive setup and hold at SS and FF, every partition port is
within its budget in all four placements (one table per corner in the budget
document), and the epoch strobe reaches all four clusters in the same cycle in
netlist simulation of the synthesized and the routed netlists.

What changed since release 1.2:

- Both levels have a timing repair stage after detailed routing (record
  "Timing repair on the routed levels"). It extracts the routed level as
  sign-off does, repairs hold at FF in the functional and the shift mode to
  16 ps, legalizes only the new cells and routes only their nets. Hold at FF
  is now +15.9 ps in the partition (was +8.8) and +16.1 ps at the top in both
  modes (was +3.9 in shift and +8.4 in func), for 67 and 52 new buffers. Flat
  hold at FF is +16.1 ps (was +11.4).
- The final SPEF of each level is extracted in OpenROAD as at sign-off, since
  the router's own extraction gave about 1 fF more a net and read hold 5 ps
  better than sign-off. The partition's views and flat timing read it.
- The testbench gained checks and is no longer locked. A job's NCO row is
  displaced while the job waits (design review, finding A11), a bank starts
  behind a pending epoch and the host meets the engine on one loop-filter
  bank in all four clusters, and the testbench README tables every
  per-cluster feature against the clusters that drive it. The two mutants of
  release 1.2 that survived at the top are caught, and `signoff/pending` is
  empty.
- The per-entry clock gate and register of the three queues and the register
  file is one module (`trk_gated_register`). `make equiv-revision-cluster`
  proves the synthesized partition equal to release 1.2's, which differs
  only in register names. The partition's layout up to detailed routing did
  not change.
- The die goals follow release 1.2's outlines (partition at most 21,900 um2,
  top at most 123,000 um2).

The release has known weaknesses, listed in full in the integration notes
(section "Known limits"). The top's setup at SS is +75.1 ps, from +170.2 ps,
because the top was laid out again on the partition's new views and its worst
path, the AXI-to-core crossing of the bridge, now carries 18 hold buffers.
The correlator relies on an SRAM holding its read data until its next access.
The SRAMs have typical-only views, so slack through them, power and IR drop
are estimates.

## Targets and results

Every figure comes from the release build (record `release_1_3`), from the
sign-off report of the level, the own checks or the testbench as the last
column says. Figures that touch the SRAMs rest on their typical-only views and
are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS | 1.111 ns | setup and hold met in every mode and corner at both levels: partition +80.8 ps setup, +15.9 ps hold; top +75.1 ps setup, +16.1 ps hold | sign-off `slack` |
| Flat setup and hold at SS and FF | slack at least 0 | SS setup +75.1 ps, hold +38.4 ps; FF setup +422.8 ps, hold +16.1 ps | own check `flat-timing` |
| Partition port budgets in flat timing, all four placements | every port within its budget | 100 port rows at each corner, 0 misses at SS and FF (tables in the budget document) | own check `flat-timing` |
| Port register skew across each partition boundary, flat | within 5% of the period (55.6 ps) | 23.7 ps at worst at SS, 15.7 ps at FF, 160 rows each | own check `flat-timing` |
| Epoch reaches all clusters | same cycle, at most 3 cycles after the timebase | same cycle in all four, 3 cycles, on the synthesized and routed netlists | own check `epoch-netlist-sim` |
| Core reset release | every `core_clk` register in the same cycle | same cycle at the top's copy and the four partitions' input registers, on the synthesized and routed netlists (19 reset changes, 364 cycles compared); checked at the pins in every testbench run | own check `reset-netlist-sim`, testbench `reset_core` |
| Scan chains | every chain shifts, partitions' chains reachable from the top | 8 partition chains (4,785 flops) and 12 top chains (23,786 flops) shift at their stitched lengths; top chains 0 to 7 pass all four partitions | own check `scan-shift-sim` |
| Control outputs after reset | none unknown | 0 unknown samples in 500 cycles, RTL and synthesized netlist | own check `four-state-sim` |
| Correlator load, live tracking of 64 channels | under 50% | 44.71% | testbench `workload` |
| Updates per cycle in a replay burst | at least 0.95 | 0.956 | testbench `workload` |
| Partition utilization | 56% | 56.9% routed (cells, taps and SRAMs over the core), held to 56% within one point | own check `check-targets` |
| Channels between partitions | at most 10 um | 9.82 um | own check `check-targets` |
| SLVT share | at most 32% per level | 14.4% partition, 3.3% top | own check `check-targets` |
| Static IR drop | 3% per rail: 1.0% partition, 2.0% top | partition 0.33% VDD, 0.34% VSS; top 1.25% VDD, 1.28% VSS; 1.58% VDD and 1.62% VSS in total | sign-off `ir`, own check `check-targets` |
| Power (workload, TT) | reported | 46.2 mW per partition, 246.4 mW in all (as in release 1.2) | sign-off `power` |
| Partition cells | about 26,000 (at most 52,000 by the limits) | 26,619 synthesized with TAPS = 3, 32,819 routed (32,752 in release 1.2, before the timing repair on the routed level) | sign-off figures |
| Top cells | about 10,000 (at most 20,000 by the limits) | 12,429 synthesized, 18,312 routed (18,436 in release 1.2) | sign-off figures |
| Partition die | at most 21,900 um2, about 1.5:1, and at most this release's outline | 120.69 x 180.36 um, 21,768 um2, 1.49:1 | sign-off `goals`, own check `check-targets` |
| Top die | at most 123,000 um2, and at most this release's outline | 329.51 x 371.79 um, 122,508 um2 | sign-off `goals`, own check `check-targets` |
| Routing | no DRC marker | 0 router markers at both levels, also after the timing repair on the routed level; 0 judged DRC markers at both levels (the top's deck ran on 251 of 1,254 windows, as sign-off draws them) | sign-off `routing`, `drc` |
| Sign-off | SIGNOFF PASS at every level | partition: **SIGNOFF PASS**; top: **SIGNOFF PASS**, both with the release bars | sign-off verdict |
| Testbench | every run passes; runs may gain checks, none removed | 12 of 12 runs pass. Partition: 100% of lines, 99.8% of branches, 93.3% of mutants and 100% of control mutants caught; top: 100%, 99.6%, 100% and 95%. The three survivors (two at the partition, one at the top) are argued in the testbench README to change no output | sign-off `bench`, `coverage`, `mutants` |
| Hand-off views | every view built and read back | 51 files (526 MB); each SDC read back in a fresh timer session with the same slack at three corners; pins of all four placements face the die centre; the top's LEF equals its DEF in die, pins and layers; its six models within 3 ps (func, 136 ports) and 12 ps (shift, 161 ports) of flat timing, 8.5 ps at worst | `make handoff` |
| GDS | every cell defined once | 0 repeated shapes beyond the 358 that 44 kit cells draw themselves, in both levels' GDS; top GDS 126.0 MB | `make handoff` (GDS check) |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks that run on every landing (this is the test command) |
| `make place-cluster`, `make place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make final-cluster`, `make final-top` | clock tree, routing, the timing repair on the routed level, extraction and the level's GDS, merged with every cell defined once |
| `make eco-cluster`, `make eco-top` | the level up to the timing repair on its extracted routes (`flow/eco.tcl`) |
| `make abstract-cluster`, `make abstract-top` | the partition's LEF and Liberty for the top, and the top's LEF for the SoC |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off runs, the own checks and the hand-off views (`RELEASE=1` adds the release bars to the sign-off runs) |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF and Liberty of both levels (the top's models in both modes), netlists, SPEF, stand-alone SDC per mode, flat timing reports and pin tables, each read back |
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
