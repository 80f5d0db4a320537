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

Both levels are **signed off**: the partition and the top each give
`SIGNOFF PASS` in a whole sign-off run on layouts built from one set of
sources (record `signoff_closure`), and the project's own checks pass on those
layouts. The RTL changed after the first full pass for the core reset
distribution (one synchronizer at the top, no test bypass) and two review
weaknesses, and is frozen again at commit `9cf5f3b`. The release bars
(`signoff run --release`) also pass at both levels on these builds, but release
1.0 from a clean clone with an empty build folder has not been run yet.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). Both
levels were rebuilt after the reset change from commit `5839cd6` (the top's
shift constraints at `df5fd2c`, which left its routed netlist as it was), and
the whole sign-off runs are those of the closure record. Figures that touch the
SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at SS | 1.111 ns | setup and hold met in every mode and corner at both levels: partition +89.7 ps setup, +6.0 ps hold; top +86.6 ps setup, +8.9 ps hold | `signoff_closure` |
| Flat setup and hold at SS and FF | slack at least 0 | SS setup +75.5 ps, hold +16.2 ps; FF setup +435.0 ps, hold +5.7 ps | `own_checks` (closure layouts) |
| Partition port budgets in flat timing, all four placements | every port within its budget | 100 port rows at each corner, 0 misses at SS and FF (table in the budget document) | `own_checks` |
| Port register skew across each partition boundary, flat | within 5% of the period (55.6 ps) | 36.7 ps at worst at SS, 28.7 ps at FF, 160 rows each | `own_checks` |
| Epoch reaches all clusters | same cycle, at most 3 cycles after the timebase | same cycle in all four, 3 cycles, on the synthesized and routed netlists | `own_checks` |
| Core reset release | every `core_clk` register in the same cycle | same cycle at the top's copy and the four partitions' input registers, on the synthesized and routed netlists (19 reset changes, 364 cycles compared); checked at the pins in every testbench run | `own_checks`, testbench `reset_core` |
| Scan chains | every chain shifts, partitions' chains reachable from the top | 8 partition chains (5,444 flops) and 12 top chains (26,422 flops) shift at their stitched lengths; top chains 0 to 7 pass all four partitions | `own_checks` |
| Control outputs after reset | none unknown | 0 unknown samples in 500 cycles, RTL and synthesized netlist | `own_checks` |
| Correlator load, live tracking of 64 channels | under 50% | 44.71% | testbench `workload` |
| Updates per cycle in a replay burst | at least 0.95 | 0.956 | testbench `workload` |
| Partition utilization | 56% | 57.5% routed (cells, taps and SRAMs over the core) | `own_checks` (targets) |
| Channels between partitions | at most 10 um | 9.83 um | `own_checks` (targets) |
| SLVT share | at most 32% per level | 11.8% partition, 1.8% top | `own_checks` (targets) |
| Static IR drop | 3% per rail: 1.0% partition, 2.0% top | partition 0.36% VDD, 0.36% VSS; top 1.43% VDD, 1.29% VSS; 1.79% VDD and 1.65% VSS in total | `signoff_closure` |
| Partition cells | about 26,000 (at most 52,000 by the limits) | 31,284 synthesized with TAPS = 3, 35,885 routed | `signoff_closure` |
| Top cells | about 10,000 (at most 20,000 by the limits) | 12,439 synthesized, 17,757 routed | `signoff_closure` |
| Partition die | at most 22,600 um2, about 1.5:1 | 122.53 x 183.33 um, 22,463 um2, 1.50:1 | `signoff_closure` |
| Top die | at most 126,500 um2 | 333.23 x 377.73 um, 125,871 um2 | `signoff_closure` |
| Routing | no DRC marker | 0 router markers at both levels; 0 judged DRC markers at both levels (the deck's sampled windows) | `signoff_closure` |
| Sign-off | SIGNOFF PASS at every level | partition: **SIGNOFF PASS**; top: **SIGNOFF PASS** | `signoff_closure` |
| Testbench | every run passes | 12 of 12 runs pass. Partition: 99.5% of lines, 99.1% of branches, 96.7% of mutants and 100% of control mutants caught; top: 99.6%, 99.1%, 100% and 95% (the one control survivor is argued equivalent in the testbench README) | `signoff_closure` |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks that run on every landing (this is the test command) |
| `make place-cluster`, `make place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make final-cluster`, `make final-top` | clock tree, routing, GDS, extraction and the partition's views |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off runs, the own checks and the hand-off views (`RELEASE=1` adds the release bars to the sign-off runs) |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, Liberty, netlists, SPEF, stand-alone SDC per mode, flat timing reports and pin tables |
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
