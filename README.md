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

The design is **not signed off**. Both levels reach GDS and have whole
sign-off runs at the frozen RTL. The partition gives `SIGNOFF PASS`. The top
gives `SIGNOFF OPEN`: every check passes but the reset crossing item, which is
the command's own fault and stands in `signoff/pending` (see below). The RTL is
frozen at commit `a59798f`: a later change needs a reason from a sign-off
report, a review finding or a failing test.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
Layout figures are from both levels rebuilt at the frozen RTL, the top with
the power grid of commit `d0f2cd1`. Figures that touch the SRAMs rest on their
typical-only views and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at SS | 1.111 ns | setup and hold met in every mode and corner at both levels: partition +71.4 ps setup, +6.3 ps hold; top +62.8 ps setup, +7.0 ps hold | `signoff_head`, `signoff_top` |
| Flat setup and hold at SS and FF | slack at least 0 | SS setup +51.9 ps, hold +19.8 ps; FF setup +425.1 ps, hold +9.1 ps | `own_checks` (flat timing) |
| Partition port budgets in flat timing, all four placements | every port within its budget | 104 port rows at each corner, 0 misses at SS and FF | `own_checks` |
| Port register skew across each partition boundary, flat | within 5% of the period (55.6 ps) | 20.1 ps at worst at SS, 12.6 ps at FF, 152 rows each | `own_checks` |
| Epoch reaches all clusters | same cycle, at most 3 cycles after the timebase | same cycle in all four, 3 cycles, on the synthesized and routed netlists | `own_checks` |
| Scan chains | every chain shifts, partitions' chains reachable from the top | 8 partition chains and 12 top chains shift at their stitched lengths; top chains 0 to 7 pass all four partitions | `own_checks` |
| Control outputs after reset | none unknown | 0 unknown samples in 500 cycles, RTL and netlist | `own_checks` |
| Correlator load, live tracking of 64 channels | under 50% | 44.71% | testbench `workload` |
| Updates per cycle in a replay burst | at least 0.95 | 0.956 | testbench `workload` |
| Partition utilization | 56% | 56.3% placed, 57.1% routed (cells, taps and SRAMs over the core) | CI at `1092348`, `own_checks` (targets) |
| Channels between partitions | at most 10 um | 9.79 um | `own_checks` |
| SLVT share | at most 32% per level | 11.6% partition, 2.0% top | `own_checks` (targets) |
| Static IR drop | 3% per rail: 1.0% partition, 2.0% top | partition 0.42% VDD, 0.33% VSS; top 1.43% VDD, 1.32% VSS; 1.86% in total at worst (VDD) | `signoff_head`, `signoff_top` |
| Partition cells | about 26,000 (at most 52,000 by the limits) | 31,423 synthesized with TAPS = 3 | `taps_sizing`, CI at `1092348` |
| Top cells | about 10,000 (at most 20,000 by the limits) | 12,663 synthesized | `signoff_top` |
| Partition outline | about 1.5:1 | 122.36 x 183.06 um die, 1.50:1 | `signoff_head` |
| Die | | 332.86 x 377.19 um | `signoff_top` |
| Routing | no DRC marker | 0 router markers and 0 judged DRC markers at both levels | `signoff_head`, `signoff_top` |
| Sign-off | SIGNOFF PASS at every level | partition: **SIGNOFF PASS**; top: **SIGNOFF OPEN** (28 checks pass, reset crossing item open) | `signoff_head`, `signoff_top` |
| Testbench | every run passes | 12 of 12 runs pass. Partition: 99.5% of lines, 98.9% of branches, 96.7% of mutants and 95% of control mutants caught; top: 99.6%, 98.9%, 100% and 95% | `signoff_head`, `signoff_top` |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks that run on every landing (this is the test command) |
| `make place-cluster`, `make place-top` | synthesis, floorplan, power grid, scan and placement of a level |
| `make final-cluster`, `make final-top` | clock tree, routing, GDS, extraction and the partition's views |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off runs and the own checks |
| `make own-checks` | flat timing with port budgets and port register skew, epoch and scan netlist simulations, four-state run, reset cone, floorplan and IR targets |
| `make model` | the replay-protocol models (outside CI) |

`build/` holds every result and is never committed. The tools and the step
that each one runs are listed in [tools/README.rst](tools/README.rst). The
layout runs on OpenROAD-flow-scripts with the project's own floorplan, macro
and pin placement, power grid, scan, clock-tree and repair scripts as hooks
(`flow/`).

The project needs the machine's `signoff` command, which is its sign-off:
only a run that ends in `SIGNOFF PASS` signs a level off. Items that are not
met yet stand in `signoff/pending`, one row each with its figure and cause.
The one row left is the command's own. At the top its reset crossing check
reads each partition by its timing view, so it takes the partition's
`core_rst_n` pin for a load that is not a synchronizer. It also follows
`sample_rst_n` through the consensus input of the hazard-free reset bypass gate
that synthesis builds, which has no effect while `test_mode` is low. The
project's `make reset-cone` stands in: it folds the functional mode's
constants into the routed netlists and shows that each reset pin reaches only
its own synchronizer and the partitions' reset pins.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the engine and
  correlator, sizes, floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, protocols, address maps and
  registers
- [doc/budgets.rst](doc/budgets.rst): the partition port budgets
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests
  that cover them
- [formal/README.rst](formal/README.rst): the replay-protocol models
- [tb/README.rst](tb/README.rst): the testbench and its runs
- [runs/](runs/): the run table (`runs.csv`) and the records of runs that
  decided something
