# Freistadt-L1

Freistadt-L1 is the 64 KB write-back L1 data cache of one GPU compute unit,
implemented in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).
Two request ports from the load-store unit each take one access per cycle,
and two return ports deliver rows into the vector register file without
ever stalling. 128-byte lines interleave over four slices, so the two
requesters see four banks, and a hit returns exactly seven cycles after it
was accepted, from every slice. Stores allocate without fetch, every line
that a store dirties is logged in one of four release scopes, and a release
writes its scope's dirty rows back to L2 before it returns.

The design has three levels. `l1d_slice` is placed four times from one
netlist and holds 16 KB of data in four 256x128 SRAMs, its tags in four
32x46 and its dirty masks in one 256x64. `l1d_release` is placed once and
holds the release logs in four 64x64 register files, the miss table, the
write-back buffer and the L2 channels. `l1d_top` holds the input queues,
the per-slice arbiters, both crossbars, the configuration decoder and the
reset pipeline.

![Top floorplan: slices 0 and 1 and the release partition on the north band, the crossbar channel, slices 2 and 3 on the south band](doc/layout.png)

The picture is the top's floorplan at commit 3f1bbda (`make floorplan-l1d_top`), drawn by
`flow/lib/place_picture.tcl` at 700 pixels: the partitions in blue, the
regions of the input queues (west), the command multiplexers of the east
slices (middle) and the return registers (east) in grey. The slice's final
layout is in `doc/l1d_slice.png` (flow of cd42e66, RTL of 5517474, run
record `runs/2026-12-21_l1d_slice_signoff.rst`) and the release partition's
global route in `doc/l1d_release.png` (run record
`runs/2026-12-21_l1d_release_clock_tree.rst`). The top has no layout beyond
its placement yet.

**The design is not signed off.** Only the slice has a final layout and a
whole sign-off run, which misses setup at its inputs and its IR-drop share.
The release partition stops at global routing and the top at placement.
Every open item stands in `signoff/pending` with its figure.

## Targets and measured figures

The figures below come from the runs named in the last column (rows of
`runs/runs.csv` and the run records beside it). Timing figures rest on the
typical-only views of the SRAM and register-file macros with a 10% derate,
so they are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | slice final layout, extracted: setup -95.4 ps at SS and -15.5 ps at TT, all at the R2 inputs (register paths +0.4 ps), hold met at every corner; release partition at global route: setup -26.2 ps, hold +4.0 ps, ready for detailed routing; top best placement: -137.6 ps | sign-off run `l1d_slice_full` on the final slice (cd42e66); runs.csv rows budget-820 final, scan-in-stage grt (b97f56f), result-records place (c0fd17a) |
| Scan shift | 100 MHz, full scan | 16 top chains of 3,022 to 3,023 flops through the partitions' chains (slice 3 chains, release partition 4 chains); shift through the slice's final netlist passes; shift slack at SS +4,609 ps | `make scan-shift-l1d_slice` on the final slice; top placement 536ee8b |
| Uncertainty | setup 30 ps, hold 8 ps | in every SDC; sign-off `sdc` passes on the final slice | `l1d_slice_full`, cd42e66 |
| Port budgets | 400 ps at requests, 450 ps at returns, 550 ps each way at L2 | top ports as specified; partition budgets derived again from the placed top: the top needs 946 to 1,006 ps before a slice input (budget 820), 850 to 901 ps after a slice output (500), 962 ps before a release input (780) and 874 ps after a release output (600); only the L2 budget holds (554 ps against 570) | `make budgets-l1d_top` on result-records (c0fd17a), doc/plan.rst 'Port budgets' |
| Hit latency | exactly 7 cycles from every slice, both ports | 7 on RTL; 7 with the slice's final netlist in all four places (sign-off `gatesim`); not yet on the release partition's or the top's final netlist | `l1d_slice_full`, cd42e66 |
| Load hits | 2 a cycle, both ports on different slices | 2.000 | bench workload run, 15d52d7 |
| Release drain | 1 dirty row a cycle, lines spread over the slices | 1.000; lines all in one slice: 0.336 | same run |
| Outline | rectangle about 3:2, wide west to east | 544.3 x 362.9 um (1.500), on the top's floorplan | `scripts/check_targets.tcl` on the top's floorplan, record runs/2026-12-21_scripts.rst (27b9b52) |
| Utilization | 54% slice, 55% release partition | slice 54.7% at the floorplan (60.8% final); release partition 56.1% at its floorplan, over the 1.0 point tolerance | `scripts/check_targets.tcl` on the floorplans of the slice's final run (36ea094) and of the release partition with a tie cell per load (e7fe06c), record runs/2026-12-21_scripts.rst |
| Plain channels | at most 12 um | slice 3.9 um (between tag macros); top 10.4 um (between slices 2 and 3) | `scripts/check_targets.tcl` on the final slice (cd42e66) and the top's floorplan, record runs/2026-12-21_scripts.rst (2dadbaf, 27b9b52) |
| Routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 power only | slice routed on M2 to M6, sign-off `routing` passes | `l1d_slice_full`, cd42e66 |
| SLVT share | at most 32% of cells at every level | slice 2.3% final; release partition 2.0% at global route; top 5.2% placed | runs.csv rows budget-820 final (cd42e66), scan-in-stage grt (b97f56f), result-records place (c0fd17a) |
| Static IR drop | at most 3%, shared 1.0% per partition and 2.0% at the top | slice 1.33% on VDD and 1.30% on VSS (over its share); release partition and top not analysed | `l1d_slice_full`, cd42e66 |
| Synthesized cells | slice about 23,000, release 18,000, top 13,000 | slice 31,645 (8,080 flops), release partition 33,962 (10,284 flops), top 25,691 (5,741 flops); limits 46,000, 36,000, 26,000 | synthesis steps of the landing checks on a clean clone, 4aa4cd7 |
| Protocol models | model-checked before the release RTL | message model 7,714,260 states, pipeline model 7,392,188 states, no error | `make model` at eba9e59 |
| Bench | self-checking, 12 runs under 40 s | 11 of 12 runs pass in about 8 s; the review run fails on its D51 case, an open design fault, so mutants and coverage cannot run (both passed before that case joined) | sign-off function checks, 15d52d7 |

## Closed and open

Closed: the specification, the interface specification, the partition
interfaces and the design-review table; both Murphi models (`make model`);
the RTL of all three levels at full size; the self-checking testbench with
its reference model and a directed case for every design-review row that a
bench can reach; the constraints of every level in both modes; the slice
taken to a final layout and GDS with a whole sign-off run; the scan chains
of all three levels, the top's 16 chains running through the partitions'
chains; the project's own checks (scan shift, four-state reset simulation,
flat timing, the targets that sign-off does not measure), each seen to fail
on its bad inputs in `tests/cases`; `make handoff` and `make signoff`.

Open:
- the top's timing: its best placement misses by 137.6 ps against the
  placement goal of -50 ps. The worst paths run from the release
  partition's command through the port slots into every slice's wide-field
  selects, and from each slice's `evq_nonempty` into the fence and the port
  grants of every slice in the same cycle, which the partition interfaces do
  not allow for (runs/2026-12-21_l1d_top_placement.rst);
- the partition port budgets: the placed top needs more than every
  partition budget except the L2 one, so the interfaces or the pipeline
  must change before the budgets can hold;
- the slice's R2 inputs: with an input budget of 820 ps and a minimum input
  delay of 0, hold at the inputs costs more setup than the slice has
  (runs/2026-12-21_l1d_slice_input_budget.rst). A minimum input delay that
  the top's shortest paths guarantee would close it;
- the slice's IR drop of 1.33% against its share of 1.0%;
- the release partition: global route at -26.2 ps setup and +4.0 ps hold,
  no detailed route yet, and 56.1% utilization at its floorplan. Its global
  route was made from a copy of the flow library that lacked the zero-margin
  hold pass of 9bb63d6 and had two changes that have since joined the
  checkout (the register files' clock pins in the clock figures, and empty
  GDS cells allowed for `fakeregfile`), so `make` from the checkout builds
  its clock tree and global route again;
- the top's clock tree, routing and GDS, flat timing of all three levels,
  the reset and scan shift simulations on the final netlists of the
  release partition and the top, and their hand-off views;
- `make signoff` has not been run from a clean checkout;
- design review D51: a victim row dropped by a full write-back buffer and
  read again can reach L2 after a newer copy of its line. The review run's
  D51 case shows it and fails, so mutants and coverage cannot run;
- four surviving mutants that the new review cases should catch and do not
  (a promise during a bubble request, the four-slot hold-off counter, a
  miss-table read not held behind a victim of its set, and the owed-rows
  check of the pending table), and review cases D34, D36 and D44 that reach
  only part of their failing situation;
- RTL freeze is not declared, because the top's timing still calls for RTL
  changes;
- synthesized cell counts are 38% to 98% above the planned figures, within
  the sign-off size limits; the top is 309 cells under its limit, and small
  RTL changes have taken it over;
- a release can wait behind a stream of later stores that miss in one slice
  (5,860 cycles in one bench experiment), because no rule bounds how long a
  fence waits for a miss-table credit.

## Using the repository

The tools are the ones installed on the build machine: the sign-off command
`signoff` (version 1.6d), which is the project's sign-off and the only
judge of it; OpenROAD and OpenSTA; Yosys with read_slang; Verilator and
Icarus Verilog; KLayout; and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the landing checks that `.ci/run` calls (bench, mutants and coverage through sign-off, the slice through placement, the floorplan check and its rejected cases, the early sign-off run of every level) |
| `make test` | every bench run with Verilator, one line each and a closing count |
| `make bench RUN=workload` | one bench run, with its figures |
| `make model` | the two Murphi models of the protocol and the slice pipeline (outside CI, about five minutes) |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL` | the flow's stages for `l1d_slice`, `l1d_release` or `l1d_top` |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `fill-LEVEL`, `eco-LEVEL`, `final-LEVEL` | the later stages: clock tree, global and detailed routing, fill, ECO on the routed database, and the final database, netlist, GDS and extracted parasitics |
| `make scan-shift-LEVEL` | a pattern shifted through every chain of the final netlist |
| `make views-l1d_slice`, `views-l1d_release` | partition abstracts and timing models for the top |
| `signoff run signoff/LEVEL.toml --out build/signoff/NAME` | the sign-off of one level |
| `make handoff` | the hand-off views of every level (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/handoff` |
| `make signoff` | every level from the checkout to GDS, then the sign-off command and the project's own checks (hours) |
| `make check-scripts-bad` | each bad input in `tests/cases` must fail the project's own checks |

`build/` holds every result and is never committed; `make` rebuilds each
result from the committed files.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: the ports and registers of the top, and the outcome wherever requests meet
- `doc/partitions.rst`: the ports and cycles between the levels
- `doc/design_review.rst`: the faults found in the plan, their fixes and the tests that cover them
- `doc/integration.rst`: the hand-off views and integration notes
- `runs/`: the table of flow runs and a record of each run that decided something
