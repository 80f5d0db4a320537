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

*The routed top of release 1.1 (record `release_1_1`), drawn by `make routed-pictures`.*

## Release 1.1

Release 1.1 is commit `9d84c38` (releases are named by commit, and the
repository carries no tags). It was built from a clean clone of
that commit with an empty build folder by `make signoff RELEASE=1`, which
takes both levels to GDS, runs the whole sign-off of each level with the
release bars, runs the own checks and writes the hand-off views (record
`release_1_1`, 2 h 33 min in all).

| Level | Verdict | Checks | Setup | Hold |
|---|---|---|---|---|
| `trk_cluster` (partition) | **SIGNOFF PASS** | 29 passed, release bars included | +89.7 ps | +6.0 ps |
| `trk_top` (top with four partitions) | **SIGNOFF PASS** | 30 passed, release bars included | +86.6 ps | +8.9 ps |

The three exit criteria are met by the same build. Flat timing of both levels
together has positive setup and hold at SS and FF, every partition port is
within its budget in all four placements (one table per corner in the budget
document), and the epoch strobe reaches all four clusters in the same cycle in
netlist simulation of the synthesized and the routed netlists. The RTL is
frozen at commit `9cf5f3b`.

What changed since release 1.0 (commit `12a516a`):

- The hand-off has views of `trk_top` itself for the SoC: an abstract LEF
  with its signal pins, VDD and VSS pins on the M9 straps and obstructions on
  M1 to M9, and Liberty models at SS, TT and FF in the functional and the
  shift mode. Each view is read back against what it abstracts, the LEF
  against the top's DEF and each model against flat timing of the same ports.
- Each level's GDS is merged with every cell defined once. The top's GDS no
  longer repeats the 21,892 shapes that the former merge doubled, and the
  hand-off's GDS check fails on any such repeat.
- The routed pictures number each memory whose name does not fit its box.
- The layouts are unchanged. The routed netlists, DEF and SPEF of both levels
  are byte-identical to those of a build of commit `751a0e2`, whose flow and
  sources are release 1.0's.

The release has known weaknesses, listed in full in the integration notes
(section "Known limits"). Flat hold at FF is +5.7 ps, positive but under the
10 ps margin that each level keeps in its own flow. The SRAMs have
typical-only views, so slack through them, power and IR drop are estimates.
Two mutants survive, and the testbench README argues each equivalent.

## Targets and results

Every figure comes from the release build (record `release_1_1`), from the
sign-off report of the level, the own checks or the testbench as the last
column says. Figures that touch the SRAMs rest on their typical-only views and
are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS | 1.111 ns | setup and hold met in every mode and corner at both levels: partition +89.7 ps setup, +6.0 ps hold; top +86.6 ps setup, +8.9 ps hold | sign-off `slack` |
| Flat setup and hold at SS and FF | slack at least 0 | SS setup +75.5 ps, hold +16.2 ps; FF setup +435.0 ps, hold +5.7 ps | own check `flat-timing` |
| Partition port budgets in flat timing, all four placements | every port within its budget | 100 port rows at each corner, 0 misses at SS and FF (tables in the budget document) | own check `flat-timing` |
| Port register skew across each partition boundary, flat | within 5% of the period (55.6 ps) | 36.7 ps at worst at SS, 28.7 ps at FF, 160 rows each | own check `flat-timing` |
| Epoch reaches all clusters | same cycle, at most 3 cycles after the timebase | same cycle in all four, 3 cycles, on the synthesized and routed netlists | own check `epoch-netlist-sim` |
| Core reset release | every `core_clk` register in the same cycle | same cycle at the top's copy and the four partitions' input registers, on the synthesized and routed netlists (19 reset changes, 364 cycles compared); checked at the pins in every testbench run | own check `reset-netlist-sim`, testbench `reset_core` |
| Scan chains | every chain shifts, partitions' chains reachable from the top | 8 partition chains (5,444 flops) and 12 top chains (26,422 flops) shift at their stitched lengths; top chains 0 to 7 pass all four partitions | own check `scan-shift-sim` |
| Control outputs after reset | none unknown | 0 unknown samples in 500 cycles, RTL and synthesized netlist | own check `four-state-sim` |
| Correlator load, live tracking of 64 channels | under 50% | 44.71% | testbench `workload` |
| Updates per cycle in a replay burst | at least 0.95 | 0.956 | testbench `workload` |
| Partition utilization | 56% | 57.5% routed (cells, taps and SRAMs over the core) | own check `check-targets` |
| Channels between partitions | at most 10 um | 9.83 um | own check `check-targets` |
| SLVT share | at most 32% per level | 11.8% partition, 1.8% top | own check `check-targets` |
| Static IR drop | 3% per rail: 1.0% partition, 2.0% top | partition 0.36% VDD, 0.36% VSS; top 1.43% VDD, 1.29% VSS; 1.79% VDD and 1.65% VSS in total | sign-off `ir`, own check `check-targets` |
| Power (workload, TT) | reported | 49.8 mW per partition, 261.0 mW in all | sign-off `power` |
| Partition cells | about 26,000 (at most 52,000 by the limits) | 31,284 synthesized with TAPS = 3, 35,885 routed | sign-off figures |
| Top cells | about 10,000 (at most 20,000 by the limits) | 12,429 synthesized, 17,757 routed | sign-off figures |
| Partition die | at most 22,600 um2, about 1.5:1 | 122.53 x 183.33 um, 22,463 um2, 1.50:1 | sign-off `goals` |
| Top die | at most 126,500 um2 | 333.23 x 377.73 um, 125,872 um2 | sign-off `goals` |
| Routing | no DRC marker | 0 router markers at both levels; 0 judged DRC markers at both levels (the top's deck ran on 259 of 1,292 windows, as sign-off draws them) | sign-off `routing`, `drc` |
| Sign-off | SIGNOFF PASS at every level | partition: **SIGNOFF PASS**; top: **SIGNOFF PASS**, both with the release bars | sign-off verdict |
| Testbench | every run passes | 12 of 12 runs pass. Partition: 99.5% of lines, 99.1% of branches, 96.7% of mutants and 100% of control mutants caught; top: 99.6%, 99.1%, 100% and 95% (the one control survivor is argued equivalent in the testbench README) | sign-off `bench`, `coverage`, `mutants` |
| Hand-off views | every view built and read back | 51 files (488 MB); each SDC read back in a fresh timer session with the same slack at three corners; pins of all four placements face the die centre; the top's LEF equals its DEF in die, pins and layers; its six models within 3 ps (func, 136 ports) and 12 ps (shift, 161 ports) of flat timing, 9.7 ps at worst | `make handoff` |
| GDS | every cell defined once | 0 repeated shapes beyond the 357 that 44 kit cells draw themselves, in both levels' GDS; top GDS 132.0 MB | `make handoff` (GDS check) |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks that run on every landing (this is the test command) |
| `make place-cluster`, `make place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make final-cluster`, `make final-top` | clock tree, routing, extraction and the level's GDS, merged with every cell defined once |
| `make abstract-cluster`, `make abstract-top` | the partition's LEF and Liberty for the top, and the top's LEF for the SoC |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off runs, the own checks and the hand-off views (`RELEASE=1` adds the release bars to the sign-off runs) |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF and Liberty of both levels (the top's models in both modes), netlists, SPEF, stand-alone SDC per mode, flat timing reports and pin tables, each read back |
| `make own-checks` | flat timing with port budgets and port register skew, epoch, reset and scan netlist simulations, four-state run, reset cone, floorplan and IR targets |
| `make model` | the replay-protocol models (outside CI) |

`build/` holds every result and is never committed. The tools and the step
that each one runs are listed in [tools/README.rst](tools/README.rst). The
layout runs on OpenROAD-flow-scripts with the project's own floorplan, macro
and pin placement, power grid, scan, clock-tree and repair scripts as hooks
(`flow/`).

The project needs the machine's `signoff` command, which is its sign-off:
only a run that ends in `SIGNOFF PASS` signs a level off. Items that are not
met yet stand in `signoff/pending`, one row each with its figure and cause.
The list is empty. The reset crossing item that stood there as the command's
fault was the design's: with the reset bypass gone, the top's crossings item
passes. The project's `make reset-cone` still runs beside it.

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
