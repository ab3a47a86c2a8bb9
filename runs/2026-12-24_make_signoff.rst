make signoff from an empty build folder on a slower build machine
=================================================================

The build machine was replaced again, and the build folder with it. This
record gives the run ``make-signoff``: every level built again from the
committed files, this time with ``make signoff`` itself driving every step
after the partitions' first one.

- 2026-12-23 21:47 UTC: ``make -j 2 final-l1d_slice final-l1d_release``
  (the first line of ``make signoff``) on the empty build folder, with
  ``make synth-l1d_top`` beside it, at c1142ae. ``.ci/run`` ran on a fresh
  clone of c1142ae beside them from about 22:00 to 22:18 (12 of 12 steps
  passed).
- 2026-12-24 00:08:25 UTC: ``make signoff`` started, once both had ended.
  Its first line found the partitions built and did nothing; it then wrote
  the partition views, and ran the top's flow (``top-built``) beside the
  partitions' hand-off views and checks.

The flow and RTL are those of c1142ae, whose only change to a stage is
that the top's ECO stage keeps its layout with the router's violations
(see below); the partitions' stages are those of f6851a4.

The machine
-----------

15 cores of an AMD EPYC at 2.0 GHz and 47 GB. At the same thread counts
the partitions' stages took 1.8 to 3.6 times as long as on the machine of
the first earlier empty build (record ``2026-12-22_empty_build.rst``): the
slice's placement 504 s against 187 s, its tree stage 865 s against 243 s
(both beside the CI run), its detailed route 3,895 s against 1,633 s, the
release partition's detailed route 4,762 s against 2,183 s. The
partitions took 2 hours 21 minutes side by side, where they had taken
60.5 minutes. The top's flow took about 4 hours on the machine before
this one; at these rates it takes about 9 hours, longer than this working
session, so ``make signoff`` cannot end in it.

Partitions
----------

=============  ========================  ========================
Stage          l1d_slice                 l1d_release
=============  ========================  ========================
synthesis      31,645 cells              34,321 cells
floorplan      79 s                      32 s
placement      -3.9 ps, 504 s            -8.5 ps, 437 s
clock tree     +5.8 / -0.1 ps, 865 s     +4.3 / +3.1 ps, 1,095 s
global route   -10.0 / -0.2 ps, 903 s    +0.8 / +5.0 ps, 1,406 s
route          0 violations, 3,895 s     0 violations, 4,762 s
fill           110 s                     65 s
ECO            223 s                     205 s
final          +10.5 / -1.7 ps, 271 s    +12.6 / +0.9 ps, 224 s
=============  ========================  ========================

Figures are setup at SS and hold at FF on the flow's estimates, and on its
extraction from the fill stage on (stage metrics in
``build/LEVEL/reports``). Every figure of the slice equals that of its
earlier builds. The release partition's equal those of the first empty
build of f6851a4 (its final +12.6 ps and +0.9 ps, 414 SLVT cells), not
those of the second (+14.5 and +1.5 ps): on the same 8 threads its
detailed route gave one of the two layouts seen before.

Partition checks inside make signoff
------------------------------------

Beside the top's flow, ``make signoff`` wrote each partition's hand-off
views and ran its checks:

- ``signoff run signoff/l1d_slice.toml`` (-j 4, 00:20 to 00:53): SIGNOFF
  PASS, 28 checks passed; setup +5.6 ps, hold +2.0 ps, the figures of the
  earlier builds;
- ``signoff run signoff/l1d_release.toml`` (-j 4, 00:21 to 01:08):
  SIGNOFF PASS, 28 checks passed; setup +12.6 ps, hold +0.9 ps;
- scan shift and the reset simulation of both partitions: PASS.

These two runs were made before ``make signoff`` passed ``--record``, so
their figures are not in ``signoff.csv``; they are in the run logs
(``build/handoff/logs/check-signoff-LEVEL.log``).

The top
-------

The top's views of the partitions come from these finals. Its stages so
far (stage metrics in ``build/l1d_top/reports``):

- placement: -0.6 ps of setup, -15.9 ps of hold, 1,504 s on 6 threads;
- tree stage: -62.1 ps (TNS -0.94 ns) and +2.0 ps after repair, from
  -364.2 and -244.4 ps; insertion 730.6 ps and skew 328.1 ps at SS;
  2,543 s;
- global route: zero overflow; -170.9 ps of setup (TNS -74.1 ns) and
  +1.9 ps of hold after the repair on the route's parasitics, from -227.5
  and -65.1 ps; 53 electrical violations left (65 before); about 32
  minutes for the route and its electrical repair and 1,575 s for the
  timing session;
- detailed route: started at 02:26 UTC on 12 threads; its first pass
  left 45,743 violations (43,755 in run ``strip-blockages``), and it was
  in its second pass when this record was written.

The release partition's final is not the one that run ``strip-blockages``
read, so the top's flow does not repeat that run: its placement read
-0.6 ps and -15.9 ps where run ``port-registers``, on the earlier views,
read +3.0 and -18.4 ps, and its global route -170.9 ps where run
``strip-blockages`` read -176.7 ps.

What stands where the ECO's route left its violations
-----------------------------------------------------

The second ECO route of run ``eco`` left 19 of its 27 violations on a line
at x = 351.8 to 353.4 um, y = 147 to 237 um. A session on this run's
placed top (``3_place.odb``, placed by the floorplan and placement
scripts of run ``strip-blockages`` on this run's partition views) finds
there:

- a tap column at x = 351.4 um, with a tap in each of the 167 rows of that
  span;
- the east edge of the command multiplexer regions of ``u_slice1`` and
  ``u_slice3`` at x = 352.5 um, the west edge of ``u_slice1``, against
  which global placement packs those cells: by cell area, 2 um columns of
  the channel hold 27% at x = 350 to 352 um and 18% on each side, against
  5 to 11% elsewhere between x = 330 and 376 um.

The regions are taken away after global placement, and the ECO's resized
and new cells are legalized with every other cell locked, so the ECO adds
cells at that edge. That this is the cause of the violations was not
shown: the ECO's database of run ``eco`` was never written, and this run
has not reached its ECO.

Scratch: an ECO route of the changed nets alone on the slice
-------------------------------------------------------------

To time a detailed route of only the nets that an ECO changes, a scratch
session ran the top's ECO stage on the slice's filled layout with a setup
margin of 40 ps and a hold margin of 10 ps, so that it changes cells, and
took away only the wires of the changed nets (3 threads, beside the other
runs).

- With the flow's ``repair_modes``, OpenROAD crashed in its setup repair
  (signal 11 in ``rsz::Resizer::stitchTrees``, called from the buffer
  removal move). With ``-skip_buffer_removal`` the repair ran: 1,318 cells
  resized for setup (-18.2 to +14.4 ps), 28 for hold, and 665 cells of
  another master in all, whose nets are 1,334.
- None of those nets had a wire left when the stage came to take them
  away: the repair and the legalization had already removed them.
- The detailed route's pin access took 10 min 46 s, and its first pass
  went over the whole die in 26 minutes and left 2,725 violations, its
  second 599. In its third pass it stopped on ``[ERROR DRT-1231] Pin
  push_event\[675\]$_DFF_P_/D does not have access point`` and the same
  for ``r4_word\[132\]$_DFF_P_/SE``, as the top's first ECO stopped on
  an R6 flop.
- A second scratch session wrote the database after the same repair and
  legalization. Both flops, and every cell within 1 um of them in their
  rows, have the master, place and orientation that they have on the
  filled layout; only the filler cells beside them are gone, as the stage
  takes every filler away. So the route stops on pins of cells that the
  ECO did not touch, on the slice as on the top, and why was not found.

- A third scratch session ran the same stage from the slice's routed
  database before fill (``5_2_route.odb``), which never held a filler:
  the same 2,725 and 599 violations, and the same stop on the same two
  pins. The fill stage is not the cause, and the fault repeats exactly.

This gives a case of the fault on a partition that stops within about 50
minutes on 3 threads of this machine, where the top's took 55 minutes of
12 threads on the faster one. The top's ECO stage keeps routing the whole
top again.
