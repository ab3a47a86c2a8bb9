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

The picture is the top's final GDS of run `strip-blockages` (commit
61a4e07), drawn by its final stage (`flow/lib/picture.py`) and scaled to
700 pixels and 32 colours with ImageMagick `convert`. The rows of L2 port
buffers lie between the release partition and the north edge. The
partitions' final layouts, drawn the same way, are in `doc/l1d_slice.png`
(commit 505e213, record `runs/2026-12-21_partition_finals.rst`) and
`doc/l1d_release.png` (the empty build of f6851a4, which passes its
sign-off, record `runs/2026-12-22_empty_build.rst`).

**The design is not signed off.** The build machine was replaced three
times. On the latest, slower machine `make signoff` was started on an empty
build folder (run `make-signoff`, record `runs/2026-12-24_make_signoff.rst`,
flow of c1142ae): both partitions came out with the figures of the earlier
builds and again pass their whole sign-off runs (SIGNOFF PASS, 28 checks
each), with scan shift and the reset simulation; the top's flow was still
running when this was written, and at this machine's speed it takes longer
than a working session. After the first two replacements both partitions were
each time built again from an empty build folder with the flow of f6851a4
(records `runs/2026-12-22_empty_build.rst` and
`runs/2026-12-22_l1d_top_grt_estimate.rst`). Each build passes its whole
sign-off run (SIGNOFF PASS, 27 checks each: `l1d_slice_full` and
`l1d_release_full`, figures recorded in `runs/signoff.csv`), with scan
shift, the reset simulation and the hand-off views, and every bad input in
`tests/cases` is still rejected. The slice came out equal to its final of
505e213 both times. The release partition's detailed route gave +12.6 ps
of setup at SS and +0.9 ps of hold at FF on the first of these builds, and
+14.5 and +1.5 ps, the figures of its final of 0fc5ea1, on the second: on
the same 8 threads it did not give the same layout both times, and why was
not looked into.

The top's last final layout is that of run `strip-blockages` (commit
61a4e07, record `runs/2026-12-23_l1d_top_strip_blockages.rst`): the tree
stage of c74c2d7 (register tree earlier, its port-path registers delayed
back, long leaves split, clock buffers held), routing blockages over the
partitions' open edges, and an electrical repair after global routing on
the route's SPEF (17 s where it had taken 105 minutes). Routed with no
violation. Its whole sign-off run (`l1d_top_full`) is SIGNOFF FAIL with
25 checks passed, port skew among them (100.1 ps on the earlier final):
slack open (setup -176.6 ps at SS on 1,603 end points; hold -32.0 ps at SS
and -27.5 ps at FF), clocks open on clock slew alone (84.6 ps at TT on 20
pins, was 174.4 on 56), electrical failed (slew on 67 pins at SS, the
worst 509.6 ps, on a few nets that the global route took three to five
times their half perimeter), and levels failed, because the partitions'
final stage had run again for a change to `flow/lib/final.tcl` (their GDS
equal to the judged ones but for the dates they carry). Both partitions'
whole sign-off runs then passed again on those GDS (SIGNOFF PASS, 27
checks each), and a sign-off run of the top's levels check alone
(`l1d_top_levels`) passes. Scan shift, the reset simulation and `make
check-targets` (TARGETS PASS, 1.89% of drop in all, the top's 0.90%) pass
on it; flat timing
fails (func -187.6 ps setup and -37.4 ps hold at SS; at FF +144.8 ps and -33.2 ps, shift hold -23.8 ps).

Since 9020310 the top's flow ends in its routed ECO stage
(`flow/lib/eco_route.tcl`, record `runs/2026-12-23_l1d_top_eco.rst`): on
the flow's extraction it first buffers the clock loads whose slew at SS
exceeds 150 ps (7 buffers, all in the R6 trees, whose far leaves caused
the clock slew misses), then repairs. On the filled layout of run
`strip-blockages` its repair read -76.1 ps of setup at SS (from -176.6,
951 end points left) and +2.7 ps of hold (224 hold buffers), by its own
timing, which counts no wire on the nets that it makes. Its first
detailed route stopped on a pin without access point (DRT-1231) at an
untouched flop; since 46e2ad6 the stage routes the whole top again from
the global route's guides. That second route ended after its 57th pass with
27 violations (26 on M1, 19 of them on one line at x = 352 um in the
channel), which the stage refuses, so `make final-l1d_top` now stops in
the ECO stage, no final layout of the ECO exists, and none of these
figures has been judged by sign-off. Since c1142ae the stage keeps its
layout with the router's violations where the level routes past its gate
(`route_gate 0`, as the top's main route does), so that the final and its
sign-off run measure them; that stage has not run yet. The line of
violations lies on a tap column (x = 351.4 um) at the east edge of the
command multiplexer regions of `u_slice1` and `u_slice3` (x = 352.5 um),
where global placement packs the most cell area of the channel; that this
causes them was not shown. The earlier final
of run `grt-estimate` (9f91af1) had SIGNOFF OPEN with 27 checks passed.
Every open item stands in `signoff/pending` with its figure. The figures below are those of the commits and runs named
in each row.

## Targets and measured figures

Timing figures rest on the typical-only views of the SRAM and register-file
macros with a 10% derate, so they are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | slice final layout, extracted: setup +5.6 ps at SS, hold +2.0 ps at FF (505e213, and again on the empty build of f6851a4); release partition final layout: setup +14.5 ps, hold +1.5 ps on 0fc5ea1 and on the second empty build, +12.6 and +0.9 ps on the first; top final layout of run strip-blockages (61a4e07): sign-off reads -176.6 ps setup at SS (1,603 end points), -32.0 ps hold at SS and -27.5 ps at FF (40), flat func at SS -187.6 ps and -37.4 ps; earlier top final of run grt-estimate (9f91af1): -209.4 ps setup at SS (2,797 end points) and -5.9 ps hold at FF (7), the flow's extraction the same; flat with the partitions' finals -214.0 ps setup and +0.6 ps hold at SS, +124.8 ps and -11.2 ps at FF; top tree stage of run port-registers (c74c2d7) -64.6 ps setup (TNS -0.36 ns) and +0.5 ps hold after repair; earlier top final of 5d0893d -227.0 ps and -118.7 ps in sign-off | sign-off runs `l1d_slice_full` and `l1d_release_full` (both empty builds, f6851a4 and 9f91af1) and `l1d_top_full` (61a4e07, run strip-blockages; before it 9f91af1, run grt-estimate); runs.csv rows grt-estimate, port-registers and strip-blockages; flat timing by `scripts/flat_timing.tcl` on the grt-estimate final |
| Scan shift | 100 MHz, full scan | slice 3 chains of 2,693 to 2,694 flops, release partition 4 chains of 2,589, top 16 chains of 3,067 to 3,069 flops through the partitions' chains; a pattern shifted through every chain passes on all three final netlists | `make scan-shift-LEVEL` on the finals of 505e213, 0fc5ea1 and 5d0893d (top), `scripts/scan_shift.tcl` on the top's finals of runs grt-estimate (9f91af1) and strip-blockages (61a4e07), and `make check-scan-LEVEL` on both partitions' empty build (f6851a4) |
| Uncertainty | setup 30 ps, hold 8 ps | in every SDC; sign-off `sdc` passes on both partitions' finals | `l1d_slice_full` (505e213), `l1d_release_full` (0fc5ea1) |
| Port budgets | 400 ps at requests, 450 ps at returns, 550 ps each way at L2 | top ports as specified. Partition budgets (doc/plan.rst 'Port budgets'): inputs from the top keep a minimum of 30 ps, scan_in 20 ps. The placed top needs 910 to 928 ps before a slice input (budget 820), 678 to 763 ps after a slice output (500), 901 ps before a release input (780), 654 ps after a release output (600), and 599 and 606 ps at the release partition's L2 inputs and outputs (570), which now pass a port buffer. No path crosses the top from one partition to another | `make budgets-l1d_top` on port-buffers (5d0893d) |
| Hit latency | exactly 7 cycles from every slice, both ports | 7 on RTL, and 7 on the final netlists: each partition's in place of its RTL in all four slice places, and the top's final netlist with its partitions, in every gate-level run from zeros, three random starts and all ones | sign-off `gatesim` in runs `l1d_slice_full` (505e213), `l1d_release_full` (0fc5ea1) and `l1d_top_full` (5d0893d, and again on 9f91af1, run grt-estimate) |
| Load hits | 2 a cycle, both ports on different slices | 2.000 | bench workload run, 3f88ee2 |
| Release drain | 1 dirty row a cycle, lines spread over the slices | 1.000; lines all in one slice: 0.311 (0.336 before the top's release command register) | same run |
| Outline | rectangle about 3:2, wide west to east | 544.3 x 362.9 um (1.500), on the top's floorplan | `scripts/check_targets.tcl` on the top's floorplan, record runs/2026-12-21_scripts.rst (27b9b52) |
| Utilization | 54% slice, 55% release partition | slice 54.7% at the floorplan (60.0% final); release partition 55.1% at the floorplan (65.0% final) | `scripts/check_targets.tcl` on the final layouts of 505e213 and 0fc5ea1 |
| Plain channels | at most 12 um | slice 3.9 um (between tag macros); release partition 0.3 um; top 10.4 um (between slices 2 and 3) | `scripts/check_targets.tcl` on the partitions' finals (505e213, 0fc5ea1) and on the top's floorplan (27b9b52) |
| Routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 power only | both partitions routed on M2 to M6 and the top on M2 to M7, each with 0 router violations; sign-off `routing` passes on all three | `l1d_slice_full` (505e213), `l1d_release_full` (0fc5ea1), `l1d_top_full` (9f91af1, run grt-estimate, and 61a4e07, run strip-blockages) |
| SLVT share | at most 32% of cells at every level | slice 1.9%, release partition 0.9% (both again on the empty build) and top 6.4% final (57,321 cells; 5.3% of 57,694 on the final of run grt-estimate) | runs.csv rows slvt-swap-flop final (505e213), slvt-swap final (0fc5ea1), strip-blockages final (61a4e07); `make check-targets` |
| Static IR drop | at most 3%, shared 1.0% per partition and 2.0% at the top | slice 0.61% (4.28 mV); release partition 0.99% (6.94 mV), on 0fc5ea1 and again on the empty build; top 0.90% on VDD and 0.81% on VSS on the final of run strip-blockages (61a4e07, `l1d_top_full`), 1.89% in all with the worst partition by `make check-targets`; 1.36% and 1.25% on the final of run grt-estimate, 2.35% in all (3.45% and 4.45% on the earlier grid of 5d0893d) | `l1d_slice_full` (505e213 and f6851a4), `l1d_release_full` (0fc5ea1 and f6851a4), `l1d_top_full` (9f91af1, run grt-estimate, and 61a4e07, run strip-blockages); `make check-targets` on those three runs and again with the strip-blockages run |
| Synthesized cells | slice about 23,000, release 18,000, top 13,000 | slice 31,645 (8,080 flops), release partition 34,321 (10,356 flops), top 22,888 (6,413 flops); limits 46,000, 36,000, 26,000 | synthesis at 29e4a17 (slice, release) and d992043 (top), with the frozen RTL |
| Protocol models | model-checked before the release RTL | message model 7,770,158 states, pipeline model 7,392,188 states, no error | message model at 1c4d337, pipeline model at eba9e59 |
| Bench | self-checking, 12 runs under 40 s | 12 of 12 runs pass in about 10 s, with the port checker of the bubble request bound (worst wait 2 edges over 5,994 requests) | `make test` at cf33664 |
| Mutants | 85% of 30 and 70% of 20 in control logic | slice 28 and 18, release partition 26 and 17, top 28 and 18 | `--only mutants` runs at -j 3 on the bench of b0b96a8, record `runs/2026-12-22_mutant_survivors.rst` |
| Coverage | 90% of lines and branches | 100% of lines and branches at both partitions; the top's run reads 100% of lines and 99.7% of branches (617 of 619; the two missed are the else branches of the assertions' reset counters) | runs `l1d_slice_full` (505e213), `l1d_release_full` (0fc5ea1) and `l1d_top_full` (5d0893d, and again on 9f91af1) |

## Closed and open

Closed: the specification, the interface specification, the partition
interfaces and the design-review table (D1 to D52); both Murphi models
(`make model`); the RTL of all three levels at full size, clean under
`make lint`; the self-checking testbench with its reference model, a
directed case for every design-review row that a bench can reach and a
port checker of the bubble request bound, passing all 12 runs; the mutant
and coverage bars at every level; the constraints of every level in both
modes, with minimum input delays at the partitions; both partitions taken
from an empty build folder to final layouts and GDS, each passing its whole
sign-off run (SIGNOFF PASS: `l1d_slice_full` on 505e213,
`l1d_release_full` on 0fc5ea1), with scan shift, the four-state reset
simulation and the targets that sign-off does not measure passing on their
finals, and built again from an empty build folder at f6851a4, where both
pass their whole sign-off runs, scan shift and the reset simulation again
(the targets check, which also reads the top, passed on it together
with the top's final of run `grt-estimate`); the ECO stage that swaps
cells in place on the routed partitions; the scan chains of all three
levels; the top's final layout and GDS of run `grt-estimate` (9f91af1),
with a port buffer at every switching port, on which scan shift, the reset
simulation and, in one whole sign-off run (`l1d_top_full`), the checks
lock, size, structure, design, bench, coverage, equiv, rtl, gatesim,
mutants, grid, placement, lvs, drc, macros, routing, corners, parasitics,
power, ir, electrical, sdc, constrained, exceptions, crossings, levels and
goals pass;
the top's final layout and GDS of run `strip-blockages` (61a4e07), with
the partitions' open edges blocked, on which port skew now passes and 25
checks pass in the whole sign-off run of that layout, electrical no longer
among them (see Open);
the project's own checks, each seen to fail on its bad inputs in
`tests/cases` (rerun today on the slice final); the targets `make handoff`
(run for every level) and `make signoff` (not yet run as one command).
The global route's repair and the route gate are settings of each level's
`setup.tcl`, so that the stamps record them.

RTL freeze is declared at commit c9098d9: the slice's RTL of 5517474, the
release partition's of 3728e25 and the top's of 5be04b0 with the assertion
change of c9098d9, which changes no netlist. A later RTL change needs a
reason from a report, a review or a failing test. Since then the
simulation-only reset counters of the arbiter's and the event register's
assertions were given their zero in an initial block instead of their
declaration, for two PROCASSINIT warnings of `make lint`; the top's
synthesized netlist of that RTL is byte for byte the one before.

Open:
- the top's timing. On the final of run `grt-estimate` (9f91af1) the
  whole sign-off run reads -209.4 ps of setup at SS and -5.9 ps of hold at
  FF (see above). On the earlier final layout of 5d0893d sign-off read -227.0
  ps of setup at SS (2,703 end points, from the arbiters' promise
  registers and the release command register into the slices' command
  inputs) and -118.7 ps of hold at FF (977 end points, most into the R6
  registers). The three causes found on its global route (record
  `runs/2026-12-22_l1d_top_port_buffers.rst`: clock gate clusters up to
  379 um across, the SDC read before the parasitics, no timing repair after
  global routing) are answered by the flow of 7d4a845 and f6851a4, whose
  runs reached global routing at -197.4 and -186.8 ps of setup and were cut
  off in detailed routing. That repair after global routing timed the nets
  that it made or changed with no wire, and read -82.0 ps where the routed
  layout then read -186.8 ps (record `runs/2026-12-22_empty_build.rst`);
  since 9f91af1 those nets get the placement estimate. In run
  `grt-estimate` the repair's figure (-159.6 ps) then came within 20 ps of
  the routed one (-179.7 ps), but its setup repair took about 45 minutes
  instead of 370 s and gained little (record
  `runs/2026-12-22_l1d_top_grt_estimate.rst`). After the tree, 1,558 of
  the 1,650 setup misses end at the slices' command inputs, launched by top
  registers that the tree clocks with the partitions' flops; the worst
  launching register has 218 ps to spare at its own input. In a scratch
  trial a register tree about 105 ps earlier cut setup TNS before repair
  from -191.8 to -77.9 ns, for about a tenth more hold misses. Since
  67a9fa5 the top's tree stage clocks the register tree about 100 ps
  earlier (`register_tree_advance`) and delays its five port registers
  back; a trial of that tree stage by hand read -66.0 ps of setup (TNS
  -0.4 ns) and +1.3 ps of hold after repair, where the flow before it read
  -124.9 ps (TNS -52.0 ns) and +4.2 ps. Run `port-registers` (c74c2d7)
  took the tree stage to -64.6 ps and +0.5 ps; its global-route stage
  read -1,385.2 ps (see below), and it has not reached a final layout. The final of run `grt-estimate` reads -209.4 ps of setup and
  -5.9 ps of hold in its whole sign-off run. The final of run
  `strip-blockages` reads -176.6 ps and -32.0 ps. The routed ECO stage is
  part of the top's flow since 9020310; on that final its repair reached
  -76.1 ps and +2.7 ps by its own timing, and its detailed route ended with
  27 violations (see above), so the top's flow stops there. The setup misses left by that repair end
  at the slices' command inputs (`u_slice1/cmd_data[511]` the worst);
- the top's clock slew: 84.6 ps at TT on 20 clock pins against 60 ps on
  the final of run `strip-blockages` (174.4 ps on 56 on that of
  `grt-estimate`), all below the far leaves of the R6 trees, which the ECO
  stage now buffers; no routed layout with those buffers exists yet. Port skew passes there (100.1 ps before); the repair
  may still swap a clock gate to SLVT (it swapped the entry-0 gate of
  `u_queue1`, whose group sits 0.5 ps from the register mean on the final);
- the top's global route: the 105-minute electrical repair and the
  -1,385 ps of run `port-registers` are explained and answered (record
  `runs/2026-12-23_l1d_top_strip_blockages.rst`), but about 20 nets in the
  crossbar channel above `u_slice3` are still routed far longer than their
  half perimeter, which the repair cannot shorten (sign-off's electrical
  check fails on them: 67 pins over the slew limit at SS), and the R6 registers'
  clock arrivals spread from 615.7 to 916.6 ps at SS on the final. A
  coarser count on the first global route of that run's tree stage finds
  95 such nets, most of them starting in the band just above the pin edges
  of `u_slice2` and `u_slice3` where the R6 registers stand; a trial with a
  lower routing adjustment over the channel
  (`set_global_routing_region_adjustment`) gave the router negative
  resources on M3 to M7 and was stopped;
- the partition port budgets: the placed top needs more than every
  partition budget, the L2 ones now too (599 and 606 ps against 570), since
  the port buffers that sign-off asks for were not planned. The top closes
  against the partitions' real delays, but a partition that used its whole
  budget would leave the top up to 263 ps short;
- `make signoff` has not been run to its end from a clean checkout; it
  takes longer than a working session. Since a6e0b63 it runs the
  partitions' checks beside the top's flow instead of after it. On the
  two earlier new build machines both partitions were built from an empty build
  folder by its first step (`make -j 2 final-l1d_slice
  final-l1d_release`, about an hour), then its view, hand-off and
  partition check steps, and the top by its own targets (records
  `runs/2026-12-22_empty_build.rst` and
  `runs/2026-12-22_l1d_top_grt_estimate.rst`). Run `make-signoff` started
  it on an empty build folder of the latest machine, whose partition stages took 1.8
  to 3.6 times as long, and reached the top's detailed route (record
  `runs/2026-12-24_make_signoff.rst`);
- the top's ECO stage routes the whole top again after its repair, about
  80 minutes on the machine before the latest. A scratch ECO of the changed nets
  alone on the slice stopped in its third pass on pins without access
  point (DRT-1231) of two flops that it had not touched, as the top's
  first ECO did, and the same from the routed database before fill; the
  repair's buffer removal move crashed OpenROAD there (signal 11) with a
  40 ps setup margin;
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
| `make ci` | the test command: the landing checks that `.ci/run` calls (bench, mutants and coverage through sign-off, `make lint`, `make test` with the bench's port checkers, the slice through placement, the floorplan check and its rejected cases, `make check-strip-blockages`, the early sign-off run of every level) |
| `make test` | every bench run with Verilator, one line each and a closing count |
| `make bench RUN=workload` | one bench run, with its figures |
| `make model` | the two Murphi models of the protocol and the slice pipeline (outside CI, about five minutes) |
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL` | the flow's stages for `l1d_slice`, `l1d_release` or `l1d_top` |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `fill-LEVEL`, `eco-LEVEL`, `final-LEVEL` | the later stages: clock tree, global and detailed routing, fill, the ECO that swaps cells of slow paths to SLVT in place on the routed partitions, and the final database, netlist, GDS and extracted parasitics (from the ECO stage for the partitions; `ECO=0` or `ECO=1` decides for every level) |
| `make scan-shift-LEVEL` | a pattern shifted through every chain of the final netlist |
| `make views-l1d_slice`, `views-l1d_release` | partition abstracts and timing models for the top |
| `signoff run signoff/LEVEL.toml --out build/signoff/NAME` | the sign-off of one level |
| `make handoff` | the hand-off views of every level (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/handoff` |
| `make signoff` | every level from the checkout to GDS, then the sign-off command and the project's own checks; the partitions' checks run beside the top's flow (hours) |
| `make probe-grt-estimate-LEVEL` | shows the wire that the repair after global routing gives a net that it makes: must fail without the placement estimate and pass with it |
| `make probe-top-paths` | the top's setup misses after the tree, by kind and by partition input bus, with the worst path (`DB=` for another database) |
| `make probe-port-skew` | the top's registers' clock arrivals at SS by clock gate or register tree against their mean, and how many lie over 50 ps from it (`DB=`, `SPEF_SLOW=` for a slow-corner SPEF) |
| `make check-scripts-bad` | each bad input in `tests/cases` must fail the project's own checks |
| `make check-strip-blockages` | the top's blockages over the partitions' open edges on a small abstract in `tests/cases`: a good one gets its strips, one with a pin in an open strip is rejected |

`.ci/run` passed with an empty HOME on a fresh clone of commit 99e2d71 (12 of 12 steps, about 22 minutes on the slower latest machine, beside the top's detailed route on 12 threads), and before on 6f85c82 (about 24 minutes, the same), c1142ae (about 18 minutes, beside both partitions' flows), 0ee4f21 (about 11 minutes) and 46e2ad6 (about 8 minutes, beside the top's ECO route on 12 threads).

`build/` holds every result and is never committed; `make` rebuilds each
result from the committed files.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: the ports and registers of the top, and the outcome wherever requests meet
- `doc/partitions.rst`: the ports and cycles between the levels
- `doc/design_review.rst`: the faults found in the plan, their fixes and the tests that cover them
- `doc/integration.rst`: the hand-off views and integration notes
- `runs/`: the table of flow runs and a record of each run that decided something
