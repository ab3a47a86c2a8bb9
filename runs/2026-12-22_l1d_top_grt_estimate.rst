Second empty build, and the top with a wire on every repaired net
=================================================================

The build machine was replaced again, and the build folder with it, so
every level was built again from the committed files. The partitions' flow
is that of f6851a4; the top's run ``grt-estimate`` has the flow of 9f91af1.

The repair after global routing
-------------------------------

The top repairs setup and hold after global routing in a session of its
own (``flow/lib/grt_timing.tcl``), against the global route's parasitics
written as SPEF, because repair with the global route as its estimate
routed every change again and took an hour for setup alone. Up to
f6851a4 that session made no estimate of its own, so a net that the repair
made or changed had no SPEF entry and was timed with no wire. In run
``empty-build`` the repair read -82.0 ps of setup after it had run and
-186.8 ps once the changed nets were routed and estimated again.

``make probe-grt-estimate-l1d_slice`` (``flow/probes/grt_estimate.tcl``)
shows it on the slice's global route. It writes the route's parasitics as
SPEF, reads them in a second session and buffers half the loads of a
14-pin net:

===============================  ==================  =====================
Second session                   New net's wire      Untouched net's wire
===============================  ==================  =====================
SPEF alone (as up to f6851a4)    0.000 fF            11.204 fF, as in SPEF
placement estimate, then SPEF    4.009 fF            11.204 fF, as in SPEF
===============================  ==================  =====================

The probe fails on the first (``GRT ESTIMATE FAIL: the new net ... has no
wire``) and passes on the second. Since 9f91af1 the session makes the
placement estimate before it reads the SPEF: the SPEF's parasitics stand on
every net that it holds, and each net that the repair makes or changes is
estimated from its Steiner tree.

Build notes
-----------

- ``grt_timing.tcl`` was an input of every level's global-route stamp,
  though only the top runs it, so the change above would have routed both
  partitions again. It is now an input only where ``grt_repair`` is
  ``spef``. Rewriting the partitions' stamps by hand to match left them
  newer than their databases, and make ran both partitions' global routes
  again; the release partition's came out byte for byte the same, the
  slice's did not (16 bytes shorter), so the slice was routed again, and
  that route came out byte for byte the same as before, so fill, ECO and
  final did not run again. The lesson kept: a stamp is never written by
  hand.
- A make that checked the slice's scan shift beside this rerun started the
  same detailed route a second time, because two makes read one stamp
  chain; it was stopped. Each make now writes its stamps through a scratch
  file of its own (9f32d93), and ``make signoff`` runs the partitions'
  checks only once their finals are built.

The top's misses after the tree
-------------------------------

Run ``grt-estimate`` placed the top at +3.0 ps (46,913 cells, 835 s on 6
threads) and left the tree stage at -124.9 ps of setup at SS (TNS
-52.0 ns) and +4.2 ps of hold at FF, from -428.0 and -126.1 ps before
repair, with 756.9 ps of insertion and 334.1 ps of skew at SS (1,896 s).
Placement and tree stage equal those of run ``spef-repair``, which ran on
views of the same release layout.

``make probe-top-paths`` (``flow/probes/top_paths.tcl``) sorted the setup
misses of that tree stage's database, on its own placement estimate with
the clock wires as M5 (worst -124.9 ps, as the stage reads):

- 1,558 end at the slices' command inputs, 84 at top registers and 8 at
  clock gate enables;
- by input bus, the worst are ``u_slice1/cmd_data`` (-86.3 ps, 463 end
  points), ``u_slice1/cmd_set`` (-77.2 ps), ``u_slice1/cmd_be``
  (-73.7 ps), ``u_slice2/cmd_data`` (-67.1 ps, 173) and
  ``u_slice3/cmd_data`` (-61.4 ps, 430), all launched by top registers of
  the arbiters and the release command register;
- the worst path runs from the arbiter register ``_31783_`` into the
  enable of ``u_queue1.u_entry0_gate``: the register is clocked at
  815.3 ps at SS and has 218.1 ps to spare at its own D input, while the
  gate is clocked about 300 ps earlier than the registers behind it.

The register tree reaches its leaves through a chain of fifteen BUFx12
delay buffers that the tree builder put ahead of it to meet the partitions'
insertion, then the hand balancing's BUFx4 stages. The launching registers
of the command paths are thus clocked with the partitions' flops, and none
of the slack at their inputs is used. Clocking those registers earlier
(useful skew) is the change that these figures point to; it was not tried
in this run.

A trial of an earlier register tree
-----------------------------------

A scratch session (script outside the repository) read the tree stage's
database before repair (``4_1_tree.odb`` of run ``grt-estimate``), moved
the register tree's root buffer (``clkbuf_regs_0_clk``) up the chain of
nineteen single buffers above it, read the SDC and timed it on the
placement estimate with clock wires as M5. Nothing was repaired, so the
figures compare only with each other:

=====================  ==========  ==========  =======================  =====================
Register tree          Setup TNS   Worst hold  Setup misses (partition  Hold misses (register
                       at SS                   / register / gate)       / partition)
=====================  ==========  ==========  =======================  =====================
as built               -191.8 ns   -126.1 ps   2,428 / 131 / 9          2,780 / 89
4 buffers earlier      -77.9 ns    -218.2 ps   1,780 / 197 / 7          2,890 / 202
(about 105 ps)
8 buffers earlier      -90.1 ns    -297.0 ps   1,780 / 240 / 7          3,505 / 350
(about 210 ps)
=====================  ==========  ==========  =======================  =====================

The worst setup path before repair (-428.0 ps) is not on the register
tree and did not move. The worst hold is that of either corner (at FF alone
-84.7, -138.1 and -184.6 ps). With
the register tree about 105 ps earlier, setup TNS before repair falls to
two fifths, and the hold misses grow by about a tenth, mostly into the
partitions. An earlier register tree of about 100 ps, with the hold repair
that it needs, is the next change for the top's tree; it is not in the flow
yet.

The top's global route with the estimate
----------------------------------------

The first session of the global-route stage routed with zero overflow. The
second read the written SPEF with the placement estimate under it:

====================================  ==========  ============  ==========
Point in the second session           Setup WNS   Setup TNS     Hold WNS
                                      at SS       at SS         at FF
====================================  ==========  ============  ==========
before repair, on the SPEF            -190.4 ps   -175.0 ns     -87.8 ps
after repair, on SPEF and estimate    -159.6 ps   -102.6 ns     +2.8 ps
after the incremental route,          -179.7 ps   -178.0 ns     -4.7 ps
estimated from the global route
====================================  ==========  ============  ==========

The gap between the repair's own figure and the routed one fell from
104.8 ps (-82.0 to -186.8 ps, run ``empty-build``) to 20.1 ps, so the
repair now stops on figures close to those that follow. It did not gain
much: setup repair, which works on the worst fifth of the violating end
points, took about 45 minutes instead of 370 s and moved the worst slack
by 10.7 ps once routed, and TNS read 3 ns worse after the stage than
before it, with 1,176 hold buffers added for hold. The repair's time and
its small gain point back at the tree: the misses that it is asked to
remove come from registers clocked with the partitions' flops (see above),
which no repair after global routing moves. The stage took 3,272 s for
both sessions; 0 electrical misses remain, with 803.8 ps of insertion and
420.5 ps of skew at SS. Detailed routing started at 23:43 on 12 threads.

The top's tree stage with an earlier register tree
--------------------------------------------------

The change, kept apart from the running flow on a branch of its own, moves
the register tree's root (``clkbuf_regs_0_clk``) up the chain of single
buffers above it until it is clocked ``register_tree_advance`` (100 ps)
earlier at SS, removes the buffers that it passes, and delays the register
tree's port registers back at their own clock pins. Five of the 2,311 port
registers hang on the register tree: ``req0_ready``, ``req1_ready``,
``ret0_valid``, ``ret1_valid`` and ``rst_n_q1``; 419 other registers do.

Its tree stage was run once by hand, on 3 threads beside the top's detailed
route, from the placed database of run ``grt-estimate`` (outside make, into
a build folder of its own). The root moved past five buffers, 119.8 ps
earlier at SS, and each of the five port registers got six BUFx4 stages.

=========================  ====================  ====================
Tree stage                 grt-estimate          earlier register
                           (as built)            tree (trial)
=========================  ====================  ====================
setup before repair, SS    -428.0 ps,            -428.0 ps,
                           TNS -191.8 ns         TNS -80.5 ns
hold before repair         -126.1 ps             -239.1 ps
setup after repair, SS     -124.9 ps,            -66.0 ps,
                           TNS -52.0 ns          TNS -0.4 ns
hold after repair, FF      +4.2 ps               +1.3 ps
cells                      54,508                55,359
insertion / skew at SS     756.9 / 334.1 ps      765.6 / 349.6 ps
port registers' offset     50.1 ps               82.1 ps
from the mean at SS
run time                   1,896 s, 6 threads    1,264 s, 3 threads
=========================  ====================  ====================

Setup after the tree's repair came to -66.0 ps with TNS -0.4 ns, where
the flow as built left -124.9 ps and -52.0 ns, for 851 more cells. The
port registers' offset from the mean (the flow's own figure) rose to
82.1 ps, where sign-off allows 50 ps of port skew: six stages at a nominal 20 ps delayed them
more than the 119.8 ps that the root gained. The change was then made to
delay each port register back one stage at a time, measuring its arrival
after each, until it lies within half a stage of its arrival before the
advance.

With that change a second trial of the same kind gave the same setup and
hold (-66.0 ps, TNS -0.4 ns, +1.3 ps; 55,353 cells, 1,493 s on 3
threads). Each port register got five stages and came within 3.4 to
11.5 ps of its arrival before the advance; the port registers' offset from
the mean read 57.8 ps at SS (50.1 ps as built): the 419 registers that
moved earlier pull the mean about 8 ps earlier, away from the port
registers on the clock gates' trees. Skew at SS read 325.3 ps (334.1 ps as
built). The change joined the flow with ``register_tree_advance`` at
100 ps, after run ``grt-estimate`` had passed its tree stage, so that run
does not have it; no run has taken it past the tree stage yet.

The top's route and final stage
-------------------------------

Detailed routing of run ``grt-estimate`` took 78.8 minutes on 12 threads
and ended with no violation and no antenna violation (42,478 violations
after the first pass, then 14,807, 12,704, 1,930, 678 and down to 0 in the
fifteenth). Fill took 438 s and the final stage 703 s. The earlier
register tree was merged while this run was routing, so its fill and final
stages ran under the ``setup.tcl`` of 67a9fa5, whose only change is the
setting that the tree stage reads; their stamps record that file, so a
later make of the top starts again at the tree stage.

=====================================  ==================  ==================
Final stage, flow's extraction         port-buffers        grt-estimate
                                       (5d0893d)           (9f91af1)
=====================================  ==================  ==================
setup at SS                            -241.0 ps           -209.4 ps
setup TNS at SS                        -291.4 ns           -218.4 ns
hold at FF                             -118.6 ps           -5.9 ps
slew and capacitance misses            1,651               0
insertion / skew at SS                 769.7 / 511.5 ps    763.8 / 432.0 ps
cells                                  not recorded        57,694
SLVT share                             5.0%                5.3%
=====================================  ==================  ==================

Setup read -179.7 ps at global route and -209.4 ps on the extraction of the
final layout, 29.7 ps worse, where the partitions' final stages read
better than at global route.

Checks on the top's final of run grt-estimate
---------------------------------------------

These were run on the final layout by hand commands, not through make,
because the merged register-tree change would have started make's top
flow again at the tree stage. Nothing was run whole; the top's whole
sign-off run (drc, lvs, gatesim and the rest) is still to do on this
layout.

=====================================  ===================================================
Check                                  Result
=====================================  ===================================================
``signoff run ... --only timing``      SIGNOFF FAIL (``l1d_top_timing``, 2,844 s, -j 4):
                                       corners, parasitics, sdc, constrained and exceptions
                                       pass; slack open: setup -209.4 ps at SS (2,797 end
                                       points), hold -5.9 ps at FF (7); clocks open: port
                                       skew 100.1 ps at SS (1,278 of 3,614 port registers
                                       over 50 ps) and 65.8 ps at TT, clock slew 174.4 ps
                                       at TT on 56 clock pins; electrical fails only on its
                                       pending row, since nothing under it fails any more
``signoff run ... --only ir``          ``l1d_top_ir``: 1.363% on VDD and 1.252% on VSS
                                       against the top's 2.0%, worst in slice 2; it fails
                                       only on its pending row, which is now removed
scan shift (scripts/scan_shift.tcl)    first failed to build: setup repair had swapped two
                                       clock gates to ICGx1_ASAP7_75t_SL, for which the
                                       simulations had no model; with the model, SCAN PASS
reset simulation                       same first failure; then RESET PASS
flat timing, func                      -214.0 / +0.6 ps at SS, +124.8 / -11.2 ps at FF
flat timing, shift                     hold -0.1 ps at SS, +1.4 ps at FF
=====================================  ===================================================

The port skew is new: the final's port registers lie up to 100 ps from the
mean arrival, where the layout of 5d0893d had one register over 50 ps.
Its cause was not looked into. signoff/pending now has the figures of this
layout for slack, clocks and flat timing. The ir and electrical rows are
removed, and the targets row says that the check was not run here.
