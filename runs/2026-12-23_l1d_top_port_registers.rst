The top's port skew and clock slew, and a run with the earlier register tree
=============================================================================

Run ``grt-estimate`` left the top's final layout with two misses in the
sign-off's clocks check (run ``l1d_top_timing``, timing group alone):
port skew of 100.1 ps at SS, 1,278 of 3,614 port registers over the 50 ps
allowed, and 174.4 ps of clock slew at TT on 56 register clock pins, where
60 ps are allowed. This record gives their causes as measured, the changes
to the top's tree stage that follow from them, and run ``port-registers``,
the first top run whose tree stage takes the earlier register tree.

Port skew on the final of run grt-estimate
------------------------------------------

``make probe-port-skew`` (``flow/probes/port_skew.tcl``) groups the top's
register clock pins by the clock gate, or the register tree, above them and
gives each group's earliest, mean and latest arrival at SS against the mean
over all of them, which the port budgets count from. On the final layout of
run ``grt-estimate`` with the sign-off's SS parasitics, and on that run's
tree stage database with the placement estimate:

=============================  =========  ====================  ====================
Group                          Registers  Tree stage: mean,     Final, sign-off SPEF:
                                          offset               mean, offset
=============================  =========  ====================  ====================
``u_queue0.u_entry0_gate``     641        717.9 ps, -39.1       704.6 ps, -59.4
``u_queue1.u_entry0_gate``     635        717.3 ps, -39.8       704.6 ps, -59.5
``u_queue1.u_entry1_gate``     635        733.8 ps, -23.2       726.1 ps, -38.0
``u_queue0.u_entry1_gate``     641        759.4 ps, +2.3        744.3 ps, -19.7
register tree                  424        776.4 ps, +19.4       769.2 ps, +5.2
``u_return0.u_r6_gate``        522        770.3 ps, +13.3       821.1 ps, +57.1
``u_return1.u_r6_gate``        522        772.3 ps, +15.2       799.4 ps, +35.4
all registers                  6,413      757.0 ps              764.0 ps
=============================  =========  ====================  ====================

The register that sign-off names, ``u_queue0.entry0_n[362]``, is one of
the 1,276 flops behind the two entry-0 clock gates, which came out about
40 ps early at the tree stage and 60 ps early once routed. The tree stage's
own balance had put both groups at or above 746.3 ps; its log shows them
there before repair. Both gates are ``ICGx1_ASAP7_75t_SL`` in that run's
databases from the tree stage on, where the flow places them as LVT: the
setup repair swapped them to SLVT to meet their enables (the worst paths
of that stage end there), and the faster gate clocks its whole tree
earlier. The flow's own port-register list (``port_flops``, registers
reached from a port through buffers alone) held 2,311 registers and left
the entry-0 flops out, since their D inputs pass a multiplexer; so the
flow's port offset figure did not show this.

Clock slew on the same final
----------------------------

The pin that sign-off names, ``u_return1.r6_data[1]``, hangs on
``clknet_leaf_26_u_return1.r6_clk``: a BUFx8 leaf driving four flops and a
dummy load of the tree builder, one of them 125 um from the others (133 um
half perimeter). The tree builder was asked for leaf clusters of at most
30 um. On that run's tree stage database, 20 leaf nets spanned more than
60 um, 15 of them on R6 (``clknet_leaf_14_u_return1.r6_clk``: 20 flops over
144.2 um), the rest on the release command register, R7 and the register
tree. The same leaves stand, with the same spans, in the final layout.

Changes to the top's tree stage
-------------------------------

In ``flow/l1d_top/clock.tcl``:

- Long leaves: each leaf net whose flops span more than 60 um (half
  perimeter) is split at the widest gap along its longer side until each
  group is within 60 um, and each group gets a BUFx8 at its centre, so
  all of the leaf's flops keep one stage count; dummy loads stay on the
  leaf. A session on the tree stage database of the first attempt below
  split the same 20 leaves into 2 to 4 groups each.
- Registers of the register tree on port paths: the first attempt below
  showed that with the register tree advanced, its flops sat 107.5 ps
  before the mean and its five port registers, delayed back to their
  arrival before the advance, 80 ps after it. The stage now finds every
  register of the register tree with a timing path from an input port or
  to an output port (one search each way), which gave 18: the five next to
  a port, and the queues' ``head_from_second``, ``older0``, ``older1`` and
  head valid flags and an arbiter's ``same_row`` register, which sit behind
  logic. Each is delayed back towards 30 ps before the mean, the first
  round at a nominal stage and later rounds at the stage delay measured on
  that register; the top is estimated once a round rather than once a
  buffer. A first version searched once per register and had not ended
  after about eight minutes, when it was stopped; the single search each
  way took 9.8 s on the first attempt's database. Sign-off counts 3,614
  port registers; the 2,311 of ``port_flops``, the 1,276 entry-0 flops and
  these 13 make 3,600, so its list holds 14 registers that no figure here
  accounts for.
- Clock gates keeping their flavour was tried and dropped: with every
  clock gate marked dont_touch once the tree was built, setup repair ended
  at -76.3 ps (87 violating end points, the worst at the enable of
  ``u_queue1.u_entry0_gate``), and the electrical repair after it stopped
  the stage with RSZ-3006, since it could not buffer the scan enable net
  at a gate's SE pin. Nothing in the flow now keeps repair from swapping a
  gate to SLVT; the gates' flavour is read again on each layout
  (``make probe-port-skew`` and the netlist).

First attempt (stopped after its tree stage)
--------------------------------------------

The flow of the register tree advance (67a9fa5) with the stage-count
mend to the delay-back loop ran from the floorplan, since ``setup.tcl``
is an input of every top stage: place 829 s (+3.0 ps, as before), tree
stage 924 s on 6 threads. The tree stage read -66.0 ps of setup at SS
(TNS -0.37 ns) and +1.3 ps of hold after repair, the figures of the hand
trial, with 55,359 cells. No clock gate was swapped. The register tree's
root moved up past five buffers (119.8 ps) and each of the five port
registers got six stages, which left them 30 to 36 ps later than before
the advance: the flow's port offset read 82.1 ps at SS. ``make
probe-port-skew`` on that database gave the register tree's 424 flops a
mean 107.5 ps before the mean of all (421 over 50 ps). The run was stopped
in its global route to take the changes above.

Second attempt (stopped in its global route)
--------------------------------------------

With the changes above (4ff58d3), the tree stage ran again on the same
placement: 1,188 s on 6 threads, -67.4 ps of setup at SS (TNS -0.53 ns),
+3.5 ps of hold, 54,691 cells. It split 20 leaves and found 18 registers
of the register tree on port paths, which one round of two to three stages
(six for ``rst_n_q1``) brought to 739.4 to 774.1 ps at SS against a target
of 733.7 ps; the balance's own figures put every gated group between
758.8 and 781.9 ps before repair.

``make probe-port-skew`` on the stage's database told another story. The
mean of all registers read 729.0 ps, 36.8 ps below the first attempt's,
and the groups lay between -69.1 ps (register tree, 217 flops over 50 ps)
and +34.6 ps (event register) from it, with ``u_queue1.u_entry0_gate`` at
-46.5 ps and ``u_queue1.u_entry1_gate`` at -29.9 ps. The setup repair had
swapped the clock root's buffer ``clkbuf_0_clk`` and three BUFx12 below
it, a leaf buffer, seven of the balance's BUFx4 delay buffers and the
clock gate of ``u_queue1`` entry 0 to SLVT. The first attempt's database
holds no such swap. Every buffer and inverter that drives a clock net is
now marked dont_touch at the end of the top's tree script, after a
global_connect (a session on the first attempt's database held 578). The
clock gates stay free, so a gate may still be swapped.

A make mistake
--------------

The probe targets named a database as a make prerequisite. ``make
probe-port-skew`` with ``DB=`` pointing elsewhere still made
``build/l1d_top/6_final.odb`` up to date, beside the running top make, and
with the default ``VIEW_STAGE`` it wrote the partitions' views from their
placed databases (zero tree path), then placed the top again on them and
began its tree stage. The bash job was stopped but the make went on until
it was found at 05:03. The views were written again from the partitions'
finals (``make views-l1d_slice views-l1d_release VIEW_STAGE=6_final``,
3.4 minutes), and the top's run starts again at its floorplan. The probe
targets now have no prerequisite and take their database as ``DB`` or the
build folder's file.

Run port-registers
------------------

The flow of c74c2d7, from the floorplan on the partitions' final views, on
6 threads (8 to 12 for the route):

- place: 850 s, +3.0 ps of setup with ideal clocks, as before;
- tree stage: 1,065 s; 20 leaves split, 18 port-path registers of the
  register tree delayed back (target 733.7 ps at SS), 632 clock tree
  buffers and inverters held. After repair -64.6 ps of setup at SS (TNS
  -0.36 ns) and +0.5 ps of hold, 55,462 cells, 4.9% SLVT; insertion
  764.2 ps and skew 334.6 ps at SS; the flow's port offset 41.0 ps.

``make probe-port-skew`` on its tree stage database (placement estimate):
mean 764.4 ps at SS; every gated group within -6.4 and +19.2 ps of it; the
register tree at -104.6 ps, whose 18 port-path registers were delayed
back; R6 of both return units spread from 719.7 to 832.7 ps (21 and 54
flops over 50 ps; R6 is not on a port path). No clock buffer is SLVT.
The clock gate of ``u_queue1`` entry 0 was swapped to SLVT again by the
repair; its group sits at +7.4 ps.

Its global route (first session) routed with zero overflow in 9.6
minutes (2,757,535 um). The electrical repair that follows took about 105
minutes (05:59 to 07:44): 1,186 slew violations, 1,943 buffers inserted in
1,113 nets, 125 cells resized. A backtrace of the process during it showed
``repair_design`` inserting repeaters along one long wire, each repeater
routed again incrementally (``RepairDesign::repairNetWire``,
``Resizer::resizeToTargetSlew``, ``GlobalRouter::updateDirtyRoutes``). The
stage of run ``grt-estimate``, whose tree stage held neither the split
leaves nor the dont_touch clock buffers, had finished its first session in
about ten minutes.

The second session (``grt_timing.tcl``, 614 s) read -1,543.3 ps of setup
at SS (TNS -63.5 ns) before repair on the written SPEF, -61.6 ps (TNS
-2.6 ns) and +4.6 ps of hold after it, and -1,385.2 ps of setup (TNS
-43.4 ns), +3.5 ps of hold and 37 electrical misses once the changed nets
were routed and estimated again; insertion 810.4 ps and skew 430.9 ps at
SS. The detailed route started on that database at 07:54 and was stopped
at 08:17, since a route of it can't meet timing. Where the -1.4 ns comes
from was not looked into.

While the first session ran, three scratch sessions ran the same first
part (global route and electrical repair, the script with the database
named, 4 threads, on the partitions' views written again from their
finals) and were stopped at the session's end:

=================================  ===========  ==============================
Tree stage database                Route        Electrical repair
=================================  ===========  ==============================
run port-registers, as written     8.2 min      first pass unfinished after
                                                about 30 min
run port-registers, dont_touch     8.2 min      first pass unfinished after
cleared on its 632 instances                    about 30 min
run grt-estimate                   8.1 min      first pass unfinished after
                                                about 14 min
=================================  ===========  ==============================

So the tree stage database of run ``grt-estimate`` is slow in this step now
too, and clearing the held clock buffers does not make it quick; none of
the three was run to its end. What differs from the run ``grt-estimate``
was not found. The partitions' views were written again this session
after the make mistake below; a sign-off run on them gave the same figures
as before on the grt-estimate final, but the views were not compared with
the earlier ones, which are gone.

The whole sign-off run on the final of run grt-estimate
--------------------------------------------------------

``signoff run signoff/l1d_top.toml --out build/signoff/l1d_top_full -j 7
--record`` on the final layout of run ``grt-estimate`` (9f91af1), with the
partitions' views written again from their finals: SIGNOFF OPEN, 27
checks passed in 7,208 s, open slack and clocks; frozen, antenna, rebuilt,
faults and record not applicable. drc, lvs, routing, ir, electrical,
power, grid, placement, macros, gatesim, equiv, crossings, mutants,
coverage, bench, sdc, constrained, exceptions, corners, parasitics,
levels and goals pass.

- slack: setup -209.4 ps at SS (2,797 of 16,741 end points, worst
  ``_31783_`` into the enable of ``u_queue1.u_entry0_gate``), hold -5.9 ps
  at FF in both modes (7 end points, from ``u_release/cmd_rtag0[7]``);
- clocks: port skew 100.1 ps at SS (1,278 of 3,614 over 50 ps) and
  65.8 ps at TT (1 over), 44.7 ps at FF; clock slew 174.4 ps at TT on 56
  of 6,413 pins;
- the figures equal those of the sign-off runs of the timing and ir
  groups alone on the same layout.

``make check-targets`` then read the three levels' whole runs: TARGETS
PASS. Utilization 54.7% and 55.1% at the partitions' floorplans; SLVT
1.9%, 0.9% and 5.3% (57,694 cells at the top); widest plain channels
3.9, 0.3 and 10.4 um; the top's aspect 1.500; IR drop 2.35% in all, from
the top's 1.36% and the release partition's 0.99%, against 3.0%. The
top's floorplan that it read is that of run ``port-registers``, whose
inputs differ from those of ``grt-estimate`` only in the register tree
setting of ``setup.tcl``, which only the tree stage reads; the two
floorplans were not compared.
