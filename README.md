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

The picture is the top's final GDS of run `present-partitions` (commit
c8e07bf), drawn by its final stage (`flow/lib/picture.py`) and scaled to
700 pixels and 32 colours with ImageMagick `convert`. It holds the
partitions' final layouts of the present RTL and the top's RTL before the
four-slice rule of its event logic. The rows of L2 port buffers lie between
the release partition and the north edge. The partitions' final layouts,
drawn the same way, are in `doc/l1d_slice.png` and `doc/l1d_release.png`
(run `rtl-mends`, record `runs/2026-12-24_rtl_mends.rst`).

**The design is not signed off.** The RTL changed after the freeze for
five faults found by driving the top at its ports with legal input
(design-review rows D53 to D56): a store that allocated an invalid way held
by a walk was never written back, the miss table could fill with entries
that wait for events still queued behind it and hang the miss path (with
one slice, and with four slices at once), load hits returned at a + 8 while
a miss of another slice waited, and a lone miss could wait for nearly a
whole release walk. Each has a case in the bench's review run that fails
on the RTL before its mend. The four-slice case was mended last, in the
top's RTL alone (e9521b9), so that both partitions kept their RTL and
layouts.

Both partitions were laid out on their present RTL from an empty build
folder (run `rtl-mends`, flow of 424abc7, record
`runs/2026-12-24_rtl_mends.rst`). The slice's final layout reads -3.3 ps of
setup at SS on 3 end points (its inputs into R2) and +3.0 ps of hold at FF,
and its whole sign-off run (`l1d_slice_full` of that run) is SIGNOFF FAIL
on slack and on clock slew (82.4 ps at TT on 7 clock pins, against 60 ps),
with its 25 other checks passed. The release partition's final reads +4.1
ps and +2.0 ps, and its whole sign-off run (`l1d_release_full` at c1da0cd,
whose bench has cases for three of the mutants that its earlier run left
alive) is SIGNOFF PASS, with 26 checks passed, mutants 28 of 30 and 16 of
20 in control logic among them. Scan shift and the reset simulation pass on
both partitions.

The top was laid out on both partitions' finals, with its RTL before the
four-slice rule (run `present-partitions`, c8e07bf, record
`runs/2026-12-25_four_slices.rst`), to a final layout from its filled
layout, without its ECO stage. Its detailed route ended with 0 router
violations, and the final stage reads -225.8 ps of setup at SS (TNS -103.9
ns), -9.8 ps of hold at SS and -15.6 ps at FF on its own extraction, with
160 electrical violations. Its scan shift (16 chains through the
partitions' chains) and reset simulation pass. Flat timing with the
partitions' finals fails: func -245.1 ps of setup and -30.0 ps of hold at
SS (from `u_queue1.entry0_n[256]` into `u_slice1/r2_data[184]`), -25.0 ps
of hold at FF, and shift mode, which now times all 49,140 scan inputs,
-34.7 ps of hold at SS and -23.6 ps at FF. No sign-off run has run on it
yet. The top's other figures below are of its layouts of the earlier RTL
(runs `strip-blockages`, 61a4e07, and `grt-estimate`, 9f91af1), and are
marked as such.

## Targets and measured figures

Timing figures rest on the typical-only views of the SRAM and register-file
macros with a 10% derate, so they are estimates. Each row names the run and
commit of its figures. Figures of runs and commits before run `rtl-mends`
(424abc7) are of the RTL before the mends of D53 to D56.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | present RTL: slice final layout, extracted, setup -3.3 ps at SS on 3 end points (TNS -7.1 ps, `cmd_data[10]` into `r2_data[10]`) and hold +3.0 ps at FF; release partition final layout +4.1 ps and +2.0 ps; sign-off reads the same setup on both. Top on the present partitions, its RTL before the four-slice rule: global route -145.0 ps of setup at SS (TNS -71.3 ns) and +2.2 ps of hold after repair; final layout from the filled layout -225.8 ps of setup at SS and -15.6 ps of hold at FF on the flow's extraction, without sign-off. Earlier RTL: top final layout of run strip-blockages (61a4e07) -176.6 ps setup at SS (1,603 end points), -32.0 ps hold at SS and -27.5 ps at FF in sign-off, flat func at SS -187.6 ps and -37.4 ps | runs.csv rows rtl-mends (424abc7) and present-partitions (c8e07bf); whole sign-off runs `l1d_slice_full` and `l1d_release_full` of run rtl-mends (runs/signoff.csv); runs.csv row present-partitions grt; `l1d_top_full` on 61a4e07 |
| Scan shift | 100 MHz, full scan | slice 3 chains of 2,693 to 2,694 flops, release partition 4 chains of 2,589, top 16 chains of 3,067 to 3,069 flops through the partitions' chains; a pattern shifted through every chain passes on all three final netlists | `make scan-shift-LEVEL` on the finals of 505e213, 0fc5ea1 and 5d0893d (top), `scripts/scan_shift.tcl` on the top's finals of runs grt-estimate (9f91af1) and strip-blockages (61a4e07), and `make check-scan-LEVEL` on both partitions' empty build (f6851a4) |
| Uncertainty | setup 30 ps, hold 8 ps | in every SDC; sign-off `sdc` passes on both partitions' finals | `l1d_slice_full` (505e213), `l1d_release_full` (0fc5ea1) |
| Port budgets | 400 ps at requests, 450 ps at returns, 550 ps each way at L2 | top ports as specified. Partition budgets (specification, Port budgets): inputs from the top keep a minimum of 30 ps, scan_in 20 ps. The placed top needs 910 to 928 ps before a slice input (budget 820), 678 to 763 ps after a slice output (500), 901 ps before a release input (780), 654 ps after a release output (600), and 599 and 606 ps at the release partition's L2 inputs and outputs (570), which now pass a port buffer. No path crosses the top from one partition to another | `make budgets-l1d_top` on port-buffers (5d0893d) |
| Hit latency | exactly 7 cycles from every slice, both ports | 7 on the present RTL (every bench run checks it). On final netlists so far only on the earlier RTL: 7 with each partition's netlist in place of its RTL in all four slice places, and the top's final netlist with its partitions, in every gate-level run from zeros, three random starts and all ones | `make test` and CI's sign-off run (149ead3); sign-off `gatesim` in runs `l1d_slice_full` (505e213), `l1d_release_full` (0fc5ea1) and `l1d_top_full` (5d0893d and 9f91af1) |
| Load hits | 2 a cycle, both ports on different slices | 2.000 | bench workload run, 3f88ee2 |
| Release drain | 1 dirty row a cycle, lines spread over the slices | 1.000; lines all in one slice: 0.311 (0.336 before the top's release command register) | same run |
| Outline | rectangle about 3:2, wide west to east | 544.3 x 362.9 um (1.500), on the top's floorplan | `scripts/check_targets.tcl` on the top's floorplan, record runs/2026-12-21_scripts.rst (27b9b52) |
| Utilization | 54% slice, 55% release partition | present RTL: slice 54.7% at the floorplan (60.3% final); release partition 55.5% at the floorplan (65.3% final) | floorplan and final stage metrics of run rtl-mends |
| Plain channels | at most 12 um | slice 3.9 um (between tag macros); release partition 0.3 um; top 10.4 um (between slices 2 and 3) | `scripts/check_targets.tcl` on the partitions' finals (505e213, 0fc5ea1) and on the top's floorplan (27b9b52) |
| Routing layers | partitions M1 to M6, top M1 to M7, M8 and M9 power only | both partitions routed on M2 to M6 and the top on M2 to M7, each with 0 router violations; sign-off `routing` passes on all three | `l1d_slice_full` (505e213), `l1d_release_full` (0fc5ea1), `l1d_top_full` (9f91af1, run grt-estimate, and 61a4e07, run strip-blockages) |
| SLVT share | at most 32% of cells at every level | present RTL: slice 4.5% (of 42,528 cells), release partition 0.8% (of 46,897). Earlier RTL: top 6.4% final (57,321 cells) | runs.csv rows rtl-mends (424abc7); strip-blockages final (61a4e07) |
| Static IR drop | at most 3%, shared 1.0% per partition and 2.0% at the top | slice 0.61% (4.28 mV); release partition 0.99% (6.94 mV), on 0fc5ea1 and again on the empty build; top 0.90% on VDD and 0.81% on VSS on the final of run strip-blockages (61a4e07, `l1d_top_full`), 1.89% in all with the worst partition by `make check-targets`; 1.36% and 1.25% on the final of run grt-estimate, 2.35% in all (3.45% and 4.45% on the earlier grid of 5d0893d) | `l1d_slice_full` (505e213 and f6851a4), `l1d_release_full` (0fc5ea1 and f6851a4), `l1d_top_full` (9f91af1, run grt-estimate, and 61a4e07, run strip-blockages); `make check-targets` on those three runs and again with the strip-blockages run |
| Synthesized cells | slice about 23,000, release 18,000, top 13,000 | slice 31,649 (8,080 flops), release partition 34,710 (10,383 flops), top 22,943 (6,437 flops); limits 46,000, 36,000, 26,000 | synthesis of the present RTL, run `rtl-mends` |
| Protocol models | model-checked before the release RTL | message model 7,770,158 states, pipeline model 7,392,188 states, no error | message model at 1c4d337, pipeline model at 7c567ed (its victim choice skips held ways, as the slice's does) |
| Bench | self-checking, 12 runs under 40 s | 12 of 12 runs pass in about 13 s, the longest (review, with the cases of D53 to D56, the four-slice miss-table case and the cases of three mutants of the release partition) in about 4 s, with the port checker of the bubble request bound | `make test` at e9521b9 and 33634e3 |
| Mutants | 85% of 30 and 70% of 20 in control logic | present RTL: slice 28 and 18, release partition 28 and 16, top 28 and 17. Before the release partition's new cases: 25 and 16 | `l1d_slice_full` of run rtl-mends; `l1d_release_full` at c1da0cd; the top's function checks at e9521b9 (`signoff run --only lock,design,bench,mutants,coverage`); record `runs/2026-12-25_four_slices.rst` |
| Coverage | 90% of lines and branches | present RTL: the top's run reads 100% of lines and 99.7% of branches (the two missed are the else branches of the assertions' reset counters), and the slice's coverage check passes | CI's sign-off run of the top (149ead3); `l1d_slice_full` and `l1d_release_full` of run rtl-mends |

## Closed and open

Closed: the specification, the interface specification, the partition
interfaces and the design-review table (D1 to D56); both Murphi models
(`make model`); the RTL of all three levels at full size, clean under
`make lint`; the self-checking testbench with its reference model, a
directed case for every design-review row that a bench can reach and a
port checker of the bubble request bound, passing all 12 runs; the
coverage bar at every level and the mutant bar at every level on the
present RTL (the release partition's with bench cases for three survivors of its earlier run); the release partition's whole sign-off run
(SIGNOFF PASS, `l1d_release_full` at c1da0cd); the constraints of every
level in both modes, with minimum input delays at the partitions; both partitions'
final layouts and GDS of the present RTL (run `rtl-mends`), on which
sign-off's setup now equals the flow's; the partitions' ECO stage, which swaps cells in place on the routed layout,
to SLVT for setup and to RVT for hold; the scan chains of all three levels;
the project's own checks, each seen to fail on its bad inputs in
`tests/cases`, flat timing among them, which in shift mode now fails unless
every chain link is timed;
the targets `make handoff` and `make signoff`.

RTL freeze was declared at commit c9098d9. The RTL changed after it only
for the faults of rows D53 to D56 (slice victim choice, the miss table and
walk, the release partition's command choice and slot requests, and the
top's grant stop, arbiters and the asks of its event logic), each with a
bench case that fails without its mend. A later RTL change needs a reason from a report, a review or a
failing test.

Open:
- the top's layout: no sign-off run of the top's final layout of the
  present partitions yet (it reads -225.8 ps of setup at SS on the flow's
  extraction), so the top's sign-off figures below are of its layouts of
  the earlier RTL (flat timing, scan and reset on it are in the status
  above). On the final of run `strip-blockages` (61a4e07) its whole
  sign-off run read -176.6 ps of setup at SS (1,603 end points), -32.0 ps
  of hold at SS and -27.5 ps at FF, 84.6 ps of clock slew at TT on 20 pins
  and 67 pins over the slew limit at SS, and flat timing read -187.6 ps and
  -37.4 ps at SS in func mode. The top's layout does not include the
  four-slice rule of its event logic either;
- the top's ECO stage was not run on this layout, for the time it takes
  (it routes the whole top again after its repair, because an ECO route of
  the changed nets alone stopped on pins without access point (DRT-1231)
  at flops that it had not touched), and on the earlier RTL its route
  ended with 27 violations (record `runs/2026-12-23_l1d_top_eco.rst`);
- the top's clock tree: at its global route the worst path's launching
  queue register is clocked 758 ps after the clock port at SS, and the
  slice that captures it 381 ps at its clock pin plus about 290 ps inside,
  so the top's paths into the slices' command inputs lose about 90 ps
  (insertion 728 ps and skew 422 ps at SS);
- the top's global route: nets in the crossbar channel above `u_slice3`
  are routed three to five times their half perimeter (record
  `runs/2026-12-23_l1d_top_strip_blockages.rst`), which the repair cannot
  shorten;
- the slice's setup (-3.3 ps on 3 inputs into R2) and clock slew (82.4 ps
  at TT on 7 pins): the tree stage since 8224a91 moves the stray flops that
  caused the slew, and a scratch build of it read -3.1 ps and no clock pin
  over 55 ps at TT, but it is not the slice of record, so `make` now
  builds a slice other than the one whose figures stand here. The inputs
  into R2 keep hold buffers that the routed layout no longer needs (record
  `runs/2026-12-25_four_slices.rst`);
- the top's event logic holds the whole queue of a third slice while two
  slices wait for a way, so that slice's misses and fences return later,
  and while two asks are in flight a third slice waits three to four
  cycles even when no slice waits for a way. No bench figure changed, but
  no run measures the miss rate under that load. The rule is argued in the
  specification (Miss table) and asserted in simulation; neither Murphi
  model covers more than one slice, and the count still assumes that an
  entry waits for no other queued event;
- the partition port budgets: the placed top needs more than every
  partition budget (910 to 928 ps before a slice input against 820, 599
  and 606 ps at the release partition's L2 ports against 570). The top
  closes against the partitions' real delays, but a partition that used
  its whole budget would leave the top up to 263 ps short;
- `make signoff` has not run to its end: the top's flow and its sign-off
  run take longer than a working session;
- while the release partition has work for a slice but sends it nothing
  (a walked line waiting for its drain results, for example), its unused
  slot promises can still hold up to four of that slice's five tag write
  credits, so hits into that slice can return late;
- the D56 case returns lone misses within 78 cycles against the specified
  80, a small margin for later changes;
- a release can wait behind a stream of later stores that miss in one
  slice (5,860 cycles in one bench experiment), because no rule bounds how
  long a fence waits for a miss-table credit, and a walk slot can likewise
  wait behind a stream of evictions in its set;
- synthesized cell counts are 38% to 93% above the planned figures, within
  the sign-off size limits;
- mutants that survive on the present RTL: the top's run at e9521b9 reads
  28 of 30 and 17 of 20, the slice's run 28 and 18, and the release
  partition's run 28 of 30 and 16 of 20. Of the release partition's survivors, 13 sets
  a bit of a command order register that is already set whenever no slice
  is chosen, since the top raises `slot_ok_smb` only with `slot_ok`, and 2
  lets one walk slot's clean pass a pending fill of one entry, after which
  the fill writes the same bytes; no specified outcome tells either apart
  (record `runs/2026-12-25_four_slices.rst`). The release rate for logs
  that list lines twice (0.9 rows a cycle) was set from the 0.970 that the
  bench measures;
- the bubble request checker runs only under `make test`, since the
  sign-off bench may not reach inside the design, and five of the twelve
  runs never offer a port command while a bubble request is held;
- the release partition's clock script still adds BUFx2 input stages up to
  a 15 ps hold target, which the minimum input delay may no longer need.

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
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `fill-LEVEL`, `eco-LEVEL`, `final-LEVEL` | the later stages: clock tree, global and detailed routing, fill, the ECO that swaps cells of slow paths to SLVT and of short ones to RVT in place on the routed partitions, and the final database, netlist, GDS and extracted parasitics (from the ECO stage for the partitions; `ECO=0` or `ECO=1` decides for every level, `ECO.l1d_top=0` for one) |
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

`.ci/run` passed with an empty HOME on a fresh clone of commit c046fd2 (12 of 12 steps, about 9 minutes on an idle machine), and before on 149ead3 (about 14 minutes, beside both partitions' sign-off runs and the top's flow), 99e2d71, 6f85c82 (about 24 minutes, the same), c1142ae (about 18 minutes, beside both partitions' flows), 0ee4f21 (about 11 minutes) and 46e2ad6 (about 8 minutes, beside the top's ECO route on 12 threads).

`build/` holds every result and is never committed; `make` rebuilds each
result from the committed files.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: the ports and registers of the top, and the outcome wherever requests meet
- `doc/partitions.rst`: the ports and cycles between the levels
- `doc/design_review.rst`: the faults found in the plan, their fixes and the tests that cover them
- `doc/integration.rst`: the hand-off views and integration notes
- `runs/`: the table of flow runs and a record of each run that decided something
