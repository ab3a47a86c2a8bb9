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

![Placed top: slices 0 and 1 and the release partition on the north band, the crossbar channel with the input queues and command multiplexers, slices 2 and 3 on the south band](doc/l1d_top.png)

The picture is the top's placement of run `mux-regions` (commit 0c0e6b4),
drawn by `make picture-l1d_top` (`flow/lib/place_picture.tcl`) and scaled
to 700 pixels and 32 colours with ImageMagick `convert`. The slice's final
layout is in `doc/l1d_slice.png` (flow of 69256c9, RTL of 5517474, run
record `runs/2026-12-21_l1d_slice_minimum_delay.rst`) and the release
partition's last global route with a picture in `doc/l1d_release.png`
(b97f56f, run record `runs/2026-12-21_l1d_release_clock_tree.rst`).

**The design is not signed off.** The slice has a final layout and a whole
sign-off run, which misses setup by 18.0 ps at 24 of its R2 data inputs.
The release partition meets setup and hold at global route and was in
detailed routing when these figures were taken. The top meets its
placement goal, but its clock tree needs the partitions' final views and
its global route overflows. Every open item stands in `signoff/pending`
with its figure. The figures below are those of the commits and runs named
in each row, up to commit 7655d92 and the runs of 2026-12-21.

## Targets and measured figures

Timing figures rest on the typical-only views of the SRAM and register-file
macros with a 10% derate, so they are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | slice final layout, extracted: setup -18.0 ps at SS on 24 R2 data inputs, TT met, hold +2.0 ps; release partition at global route: setup +0.8 ps, hold +5.0 ps, no overflow; top placed: -1.1 ps with every path timed, trial clock tree -133.2 ps setup and -69.9 ps hold | sign-off run `l1d_slice_minimum` (flow 69256c9); runs.csv rows input-minimum grt (c77bda4), mux-regions place and mux-regions-cts (0c0e6b4) |
| Scan shift | 100 MHz, full scan | 16 top chains of 3,022 to 3,023 flops through the partitions' chains (slice 3 chains, release partition 4 chains); shift through the slice's final netlist passes | `make scan-shift-l1d_slice` on the final slice (69256c9); top placement 536ee8b |
| Uncertainty | setup 30 ps, hold 8 ps | in every SDC; sign-off `sdc` passes on the final slice | `l1d_slice_minimum`, 69256c9 |
| Port budgets | 400 ps at requests, 450 ps at returns, 550 ps each way at L2 | top ports as specified. Partition budgets (doc/plan.rst 'Port budgets'): inputs from the top keep a minimum of 30 ps, scan_in 20 ps. The placed top needs 902 to 915 ps before a slice input (budget 820), 574 to 733 ps after a slice output (500), 878 ps before a release input (780) and 684 ps after a release output (600); only the L2 budget holds (554 ps against 570). No path crosses the top from one partition to another | `make budgets-l1d_top` on mux-regions (0c0e6b4) |
| Hit latency | exactly 7 cycles from every slice, both ports | 7 on RTL; 7 with the slice's synthesized and final netlists (69256c9) in all four places, every run from zeros, three random starts and all ones; not yet on the release partition's or the top's final netlist | bench workload run 3f88ee2; sign-off run `l1d_slice_gatesim` (`--only gatesim`, 24 of 25 items, the other being its pending row, since removed), 597fde3 |
| Load hits | 2 a cycle, both ports on different slices | 2.000 | bench workload run, 3f88ee2 |
| Release drain | 1 dirty row a cycle, lines spread over the slices | 1.000; lines all in one slice: 0.311 (0.336 before the top's release command register) | same run |
| Outline | rectangle about 3:2, wide west to east | 544.3 x 362.9 um (1.500), on the top's floorplan | `scripts/check_targets.tcl` on the top's floorplan, record runs/2026-12-21_scripts.rst (27b9b52) |
| Utilization | 54% slice, 55% release partition | slice 54.7% at the floorplan (60.0% final); release partition 55.1% at its floorplan (56.1% before its height was rounded up) | floorplan reports of the slice (69256c9) and of the release partition (c77bda4); `scripts/check_targets.tcl` not run on them since |
| Plain channels | at most 12 um | slice 3.9 um (between tag macros); top 10.4 um (between slices 2 and 3) | `scripts/check_targets.tcl` on the final slice (cd42e66) and the top's floorplan, record runs/2026-12-21_scripts.rst (2dadbaf, 27b9b52) |
| Routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 power only | slice routed on M2 to M6, sign-off `routing` passes | `l1d_slice_minimum`, 69256c9 |
| SLVT share | at most 32% of cells at every level | slice 1.6% final; release partition 0.9% at global route; top 3.1% placed | runs.csv rows input-minimum final (69256c9), input-minimum grt (c77bda4), mux-regions place (0c0e6b4) |
| Static IR drop | at most 3%, shared 1.0% per partition and 2.0% at the top | slice 0.59% on VDD and 0.61% on VSS (1.33% before the tag macros' own M5 straps); release partition and top not analysed | `l1d_slice_minimum`, 69256c9 |
| Synthesized cells | slice about 23,000, release 18,000, top 13,000 | slice 31,645 (8,080 flops), release partition 34,321 (10,356 flops), top 22,860 (6,413 flops); limits 46,000, 36,000, 26,000 | synthesis at 4aa4cd7 (slice), 3728e25 (release), 5be04b0 (top) |
| Protocol models | model-checked before the release RTL | message model 7,770,158 states, pipeline model 7,392,188 states, no error | message model at 1c4d337, pipeline model at eba9e59 |
| Bench | self-checking, 12 runs under 40 s | 12 of 12 runs pass in about 10 s | `make test` at 7655d92 |
| Mutants | 85% of 30 and 70% of 20 in control logic | slice 28 and 18, release partition 26 and 17, top 27 and 16 | `--only mutants` runs bench_slice_10 (6db43ab), bench_release_7 (ec9f5e9), bench_top_3 (ec9f5e9) |
| Coverage | 90% of lines and branches | top and release partition 100% of lines and branches; nothing uncovered in the slice | sign-off coverage at fcc5e05 (top), bench-release runs (release), `l1d_slice_minimum` (slice) |

## Closed and open

Closed: the specification, the interface specification, the partition
interfaces and the design-review table (D1 to D52); both Murphi models
(`make model`); the RTL of all three levels at full size; the
self-checking testbench with its reference model and a directed case for
every design-review row that a bench can reach, passing all 12 runs; the
mutant and coverage bars at every level; the constraints of every level in
both modes, with minimum input delays at the partitions; the top's
placement within the goal of -50 ps with every path timed; the slice taken
to a final layout and GDS with a whole sign-off run, its IR drop within
its share; the scan chains of all three levels, the top's 16 chains
running through the partitions' chains; the project's own checks (scan
shift, four-state reset simulation, flat timing, the targets that sign-off
does not measure), each seen to fail on its bad inputs in `tests/cases`;
`make handoff` and `make signoff`.

RTL freeze is declared at commit c9098d9: the slice's RTL of 5517474, the
release partition's of 3728e25 and the top's of 5be04b0 with the assertion
change of c9098d9, which changes no netlist. A later RTL change needs a
reason from a report, a review or a failing test.

Open:
- the slice's setup at SS: -18.0 ps on 24 R2 data inputs, whose hold
  stages sit ahead of input buffers that drive long wires to R2 flops far
  from their pins. Guiding the R2 flops into a band along the pin edge, as
  the release partition does, should close it;
- the release partition: detailed routing, fill, final database, GDS and a
  whole sign-off run. The run in progress is the `input-minimum` global
  route (+0.8 ps setup, +5.0 ps hold);
- the top's clock tree, routing and GDS. The trial tree on views of the
  partitions' trees left -133.2 ps of setup and -69.9 ps of hold (insertion
  707 ps, skew 424 ps), with clock gates 300 ps ahead of their flops, and a
  global route without repair overflowed by 2,541. The tree needs views
  written from the partitions' final databases;
- the partition port budgets: the placed top needs more than every
  partition budget except the L2 one. The top closes against the
  partitions' real delays, but a partition that used its whole budget would
  leave the top up to 270 ps short;
- flat timing of all three levels, the reset and scan shift simulations on
  the final netlists of the release partition and the top, their hand-off
  views, and `make signoff` from a clean checkout;
- `runs/signoff.csv` has no row of the slice yet, since no whole run was
  made with `--record`;
- `rtl/l1d_release.sv` still says in a comment that a promised slot is
  taken at edge e+3 (now e+4); it is left until the release partition's
  layout is done, since any change to that file rebuilds the partition;
- synthesized cell counts are 32% to 91% above the planned figures, within
  the sign-off size limits;
- a release can wait behind a stream of later stores that miss in one slice
  (5,860 cycles in one bench experiment), because no rule bounds how long a
  fence waits for a miss-table credit, and a walk slot can likewise wait
  behind a stream of evictions in its set;
- mutants that survive: seven in the release partition's draw (none breaks
  a rule of the specification), two in the slice's, three at the top; with
  another draw (`--seed 2`) the release partition catches only 22 of 30.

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
