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

![Final top layout: slices 0 and 1 and the release partition on the north band, the crossbar channel with the input queues and command multiplexers, slices 2 and 3 on the south band, each partition drawn from its own GDS](doc/l1d_top.png)

The picture is the top's final GDS of run `full-pass-no-repair` (commit
2894129), drawn by its final stage (`flow/lib/picture.py`) and scaled to
700 pixels and 32 colours with ImageMagick `convert`. The partitions'
final layouts, drawn the same way, are in `doc/l1d_slice.png` (commit
505e213) and `doc/l1d_release.png` (commit 0fc5ea1); their run record is
`runs/2026-12-21_partition_finals.rst`.

**The design is not signed off.** The release partition passes its
sign-off (SIGNOFF PASS, run `l1d_release_full` of 0fc5ea1) and the slice
passes its own (SIGNOFF PASS, run `l1d_slice_full` of 505e213). The top
was placed and given its clock tree again on the partitions' final views
(run `full-pass`, commit d415428): its tree stage misses setup by 93.8 ps
at SS and meets hold by 4.1 ps. Its global route reaches zero overflow,
but the repair after it did not end in three hours, so the tree database
was routed a second time without that repair (`GRT_REPAIR=0`, commit
2894129). That layout routed with no violation and reached its final stage
and GDS: on the flow's own extraction it misses setup by 230.6 ps at SS
(TNS -265.5 ns) and hold by 87.4 ps at FF, with 3,355 slew and capacitance
misses. Its netlist names 34 clock delay buffers like their own nets, which
the simulators, the sign-off run's Yosys and the SPEF reader reject, so its
scan shift, reset simulation and flat timing fail. Its whole sign-off run
(`l1d_top_full` on 2894129) passes drc, lvs, routing, grid, antenna,
placement, macros, sdc, constrained, exceptions, corners and levels on the
top's layout. It misses slack (setup -230.6 ps at SS, hold -87.4 ps at
FF), clocks (port skew 78.7 ps), electrical (3,353 slew pins, 1,247
unbuffered ports) and parasitics. Every check that reads the netlist stops
on the names. Its verdict is FAIL, because the pending rows of the twelve
passing checks still stood; those rows are now removed. Every open item
stands in `signoff/pending` with its figure. The figures below are those of the commits and runs named
in each row, up to commit 2894129 and the runs of 2026-12-21.

## Targets and measured figures

Timing figures rest on the typical-only views of the SRAM and register-file
macros with a 10% derate, so they are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | slice final layout, extracted: setup +5.6 ps at SS, hold +2.0 ps at FF; release partition final layout: setup +14.5 ps, hold +1.5 ps; top on the final views: placed +0.2 ps, clock tree -93.8 ps setup (TNS -16.8 ns) and +4.1 ps hold; global route without repair -239.0 ps and -79.2 ps hold on global-route parasitics; final layout without that repair -230.6 ps setup (TNS -265.5 ns) at SS and -87.4 ps hold at FF on the flow's extraction | sign-off runs `l1d_slice_full` (505e213) and `l1d_release_full` (0fc5ea1); runs.csv rows full-pass place and cts (d415428), full-pass-no-repair grt and final (2894129) |
| Scan shift | 100 MHz, full scan | slice 3 chains of 2,693 to 2,694 flops, release partition 4 chains of 2,589; a pattern shifted through every chain of both final netlists passes; the top's 16 chains of 3,067 to 3,069 flops run through the partitions' chains; their simulation on the top's final netlist does not build, since 34 clock delay buffers share their names with their nets | `make scan-shift-LEVEL` on the finals of 505e213, 0fc5ea1 and 2894129 (top); chain report of the top's placement full-pass (d415428) |
| Uncertainty | setup 30 ps, hold 8 ps | in every SDC; sign-off `sdc` passes on both partitions' finals | `l1d_slice_full` (505e213), `l1d_release_full` (0fc5ea1) |
| Port budgets | 400 ps at requests, 450 ps at returns, 550 ps each way at L2 | top ports as specified. Partition budgets (doc/plan.rst 'Port budgets'): inputs from the top keep a minimum of 30 ps, scan_in 20 ps. The placed top needs 902 to 915 ps before a slice input (budget 820), 574 to 733 ps after a slice output (500), 878 ps before a release input (780) and 684 ps after a release output (600); only the L2 budget holds (554 ps against 570). No path crosses the top from one partition to another | `make budgets-l1d_top` on mux-regions (0c0e6b4) |
| Hit latency | exactly 7 cycles from every slice, both ports | 7 on RTL, and 7 with the final netlist of each partition in place of its RTL in all four slice places, every gate-level run from zeros, three random starts and all ones; not yet on the top's final netlist | sign-off `gatesim` in runs `l1d_slice_full` (505e213) and `l1d_release_full` (0fc5ea1) |
| Load hits | 2 a cycle, both ports on different slices | 2.000 | bench workload run, 3f88ee2 |
| Release drain | 1 dirty row a cycle, lines spread over the slices | 1.000; lines all in one slice: 0.311 (0.336 before the top's release command register) | same run |
| Outline | rectangle about 3:2, wide west to east | 544.3 x 362.9 um (1.500), on the top's floorplan | `scripts/check_targets.tcl` on the top's floorplan, record runs/2026-12-21_scripts.rst (27b9b52) |
| Utilization | 54% slice, 55% release partition | slice 54.7% at the floorplan (60.0% final); release partition 55.1% at the floorplan (65.0% final) | `scripts/check_targets.tcl` on the final layouts of 505e213 and 0fc5ea1 |
| Plain channels | at most 12 um | slice 3.9 um (between tag macros); release partition 0.3 um; top 10.4 um (between slices 2 and 3) | `scripts/check_targets.tcl` on the partitions' finals (505e213, 0fc5ea1) and on the top's floorplan (27b9b52) |
| Routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 power only | both partitions routed on M2 to M6 and the top on M2 to M7, each with 0 router violations; sign-off `routing` passes on all three | `l1d_slice_full` (505e213), `l1d_release_full` (0fc5ea1), `l1d_top_full` (2894129) |
| SLVT share | at most 32% of cells at every level | slice 1.9% and release partition 0.9% final; top 6.3% after its clock tree | runs.csv rows slvt-swap-flop final (505e213), slvt-swap final (0fc5ea1), full-pass cts (d415428) |
| Static IR drop | at most 3%, shared 1.0% per partition and 2.0% at the top | slice 0.61% (4.28 mV); release partition 0.99% (6.94 mV); top not analysed | `l1d_slice_full` (505e213), `l1d_release_full` (0fc5ea1) |
| Synthesized cells | slice about 23,000, release 18,000, top 13,000 | slice 31,645 (8,080 flops), release partition 34,321 (10,356 flops), top 22,888 (6,413 flops); limits 46,000, 36,000, 26,000 | synthesis at 29e4a17 (slice, release) and d992043 (top), with the frozen RTL |
| Protocol models | model-checked before the release RTL | message model 7,770,158 states, pipeline model 7,392,188 states, no error | message model at 1c4d337, pipeline model at eba9e59 |
| Bench | self-checking, 12 runs under 40 s | 12 of 12 runs pass in about 10 s, with the port checker of the bubble request bound (worst wait 2 edges over 5,994 requests) | `make test` at cf33664 |
| Mutants | 85% of 30 and 70% of 20 in control logic | slice 28 and 18, release partition 26 and 17, top 28 and 18 | `--only mutants` runs at -j 3 on the bench of b0b96a8, record `runs/2026-12-22_mutant_survivors.rst` |
| Coverage | 90% of lines and branches | 100% of lines and branches at every level; the top's run of 2894129 reads 100% of lines and 99.7% of branches | sign-off coverage at fcc5e05 (top), runs `l1d_slice_full` (505e213), `l1d_release_full` (0fc5ea1) and `l1d_top_full` (2894129) |

## Closed and open

Closed: the specification, the interface specification, the partition
interfaces and the design-review table (D1 to D52); both Murphi models
(`make model`); the RTL of all three levels at full size; the
self-checking testbench with its reference model, a directed case for
every design-review row that a bench can reach and a port checker of the
bubble request bound, passing all 12 runs; the mutant and coverage bars at
every level; the constraints of every level in both modes, with minimum
input delays at the partitions; both partitions taken from an empty build
folder to final layouts and GDS, each passing its whole sign-off run
(SIGNOFF PASS: `l1d_slice_full` on 505e213, `l1d_release_full` on
0fc5ea1), with scan shift, the four-state reset simulation and the targets
that sign-off does not measure passing on their finals; the ECO stage that
swaps cells in place on the routed layouts; the top's placement within the
goal of -50 ps on the partitions' final views; the scan chains of all
three levels; the project's own checks, each seen to fail on its bad
inputs in `tests/cases` (rerun today on the slice final); the targets `make handoff` (run for both partitions) and `make signoff` (not yet run as one command). Partition views of a stage with a tree but without extracted parasitics
are timed with the clock propagated, and make writes a partition's views
only when their stamp changes. The final stage draws each partition in the
top's GDS from the partition's own GDS (on a scratch stream of the top's
placement the merged cells match the partitions' GDS on every layer), and
the scan shift of the top counts each chain with the partition chain that
it passes, from the partition's own record. The top's final GDS of
2894129 was streamed so; its scan shift counted the chains as expected but
did not build on that netlist (see below).

RTL freeze is declared at commit c9098d9: the slice's RTL of 5517474, the
release partition's of 3728e25 and the top's of 5be04b0 with the assertion
change of c9098d9, which changes no netlist. A later RTL change needs a
reason from a report, a review or a failing test. Since then the
simulation-only reset counters of the arbiter's and the event register's
assertions were given their zero in an initial block instead of their
declaration, for two PROCASSINIT warnings of `make lint`; the top's
synthesized netlist of that RTL is byte for byte the one before.

Open:
- the top's timing: its tree stage on the partitions' final views leaves
  -93.8 ps of setup at SS (TNS -16.8 ns), with 735.6 ps of insertion and
  361.8 ps of skew. Of the misses of the tree before it, 1,822 of about
  1,900 started at one flop, a copy of the completion read pointer's low
  bit that a late leaf of the register tree clocks 85 ps after that tree's
  mean, through the slot arbitration into the command multiplexers of all
  four slices; the clock gate enables come next. Clocking such flops from
  higher in their tree through a buffer of their own clocked every one of
  them later, since the upper tree's nets are far away, and was not kept.
  The path needs a register stage between the completion queue and the
  arbitration, an RTL change, or leaf buffers of their own near the upper
  tree (record `runs/2026-12-21_l1d_top_full_pass.rst`);
- the top's routing: the repair after its global route took about an hour
  for setup (-228.4 to -124.1 ps on global-route parasitics) and then had
  not ended its hold repair of 1,379 end points (-93.7 ps) after 75 minutes.
  Routed without that repair, the tree database reads -239.0 ps of setup,
  -79.2 ps of hold at FF and 1,640 slew and capacitance misses on
  global-route parasitics; its detailed route on 8 threads ended with no
  violation after 88.6 minutes (32,174 after the first pass, 10,328 and
  9,216 after the next two, then 1,348 and fewer). Its final stage reads
  -230.6 ps of setup at SS, -87.4 ps of hold at FF and 3,355 slew and
  capacitance misses on the flow's extraction, with 747.1 ps of insertion
  and 447.0 ps of skew. Sign-off reads the same setup and hold. The hold
  misses lie on scan links into the R6 registers, which the global route's
  hold repair would have taken. The top's hand-off views were not written;
- the top's final netlist is not legal Verilog: 34 of the 36 delay buffers
  that the top's clock script inserts share their names with their own
  output nets (`clkdelayN`, from `insert_buffer -buffer_name clkdelay
  -net_name clkdelay`). Verilator and Icarus reject it, so the scan shift
  and the reset simulation of the top fail to build, the sign-off run's
  Yosys cannot read it, the final stage's timing could not place 696 nodes
  of its SPEF on those nets (STA-1652), and the flat timing script stops at
  that SPEF in both runs tried (func at SS, shift at FF).
  The clock script needs distinct names, which rebuilds the top from its
  tree stage;
- the partition port budgets: the placed top needs more than every
  partition budget except the L2 one. The top closes against the
  partitions' real delays, but a partition that used its whole budget would
  leave the top up to 270 ps short;
- `make signoff` has not been run from a clean checkout as one command.
  The partitions were built from an empty build folder stage by stage with
  the same targets, which reproduced every earlier figure. Since d415428
  changed `flow/lib/closure.tcl`, a build reruns both partitions from their
  tree stage. A copy of the slice's build in another folder, where the
  stamps' paths differ, ran every stage from the floorplan on again and gave
  identical metrics, chain record, DEF and netlist (record
  `runs/2026-12-21_l1d_slice_rebuild.rst`); a copy of the release
  partition's build gave identical metrics up to its global route, and its
  later stages were not run again;
- synthesized cell counts are 32% to 91% above the planned figures, within
  the sign-off size limits;
- a release can wait behind a stream of later stores that miss in one slice
  (5,860 cycles in one bench experiment), because no rule bounds how long a
  fence waits for a miss-table credit, and a walk slot can likewise wait
  behind a stream of evictions in its set;
- mutants that survive: 2 of 30 and 2 of 20 in control logic at the top,
  2 and 2 in the slice's run, 4 and 3 in the release partition's. Of these
  18 before the latest bench cases, 3 are caught now; 7 were argued to have
  no effect at the ports and 4 to change only order or timing that the
  specification leaves free, without a proof; 2 were not reached, 1 was
  not built and 1 needs a rule that the specification does not state
  (record `runs/2026-12-22_mutant_survivors.rst`). With another draw
  (`--seed 2`) the release partition caught only 22 of 30 on an earlier
  bench;
- the bubble request checker runs only under `make test`, since the
  sign-off bench may not reach inside the design, and five of the twelve
  runs never offer a port command while a bubble request is held;
- the release partition's static drop of 0.99% sits just inside its 1.0%
  share; the release partition's clock script still adds BUFx2 input
  stages up to a 15 ps hold target (2,367 stages), which the minimum input
  delay may no longer need.

## Using the repository

The tools are the ones installed on the build machine: the sign-off command
`signoff` (version 1.6d), which is the project's sign-off and the only
judge of it; OpenROAD and OpenSTA; Yosys with read_slang; Verilator and
Icarus Verilog; KLayout; and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the landing checks that `.ci/run` calls (bench, mutants and coverage through sign-off, `make lint`, `make test` with the bench's port checkers, the slice through placement, the floorplan check and its rejected cases, the early sign-off run of every level) |
| `make test` | every bench run with Verilator, one line each and a closing count |
| `make bench RUN=workload` | one bench run, with its figures |
| `make model` | the two Murphi models of the protocol and the slice pipeline (outside CI, about five minutes) |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL` | the flow's stages for `l1d_slice`, `l1d_release` or `l1d_top` |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `fill-LEVEL`, `eco-LEVEL`, `final-LEVEL` | the later stages: clock tree, global and detailed routing, fill, the ECO that swaps cells of slow paths to SLVT in place on the routed partitions, and the final database, netlist, GDS and extracted parasitics (from the ECO stage for the partitions; `ECO=0` or `ECO=1` decides for every level) |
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
