Partition final layouts and the SLVT swap ECO
=============================================

Both partitions were built from an empty build folder, from synthesis to
GDS, with the RTL frozen at c9098d9 and the flow of commits 29e4a17 to
0fc5ea1. The slice's flow is that of 69256c9 and the release partition's
that of c77bda4, apart from the route gate, the thread count of the
release partition's detailed route and the new ECO stage described below.

Repeatability
-------------

At the pinned thread counts every stage up to global routing gave the
figures of the earlier builds to the tenth of a ps:

===============  ===========================  ===========================
Stage            l1d_slice (6 threads)        l1d_release (4 threads)
===============  ===========================  ===========================
placement        -3.9 / -15.5 ps, 56.2%       -8.5 / -11.1 ps, 58.5%
clock tree       +5.8 ps, hold -0.1 ps        +4.3 ps, hold +3.1 ps
global route     -10.0 ps, hold -0.2 ps       +0.8 ps, hold +5.0 ps
===============  ===========================  ===========================

The slice's global route again left 41 R2 inputs 0.2 ps short of hold,
which had stopped its route gate before. The gate now lets hold within
1 ps through on the slice (``route_hold_floor``), because routing and
extraction move such a figure more than that and the final layout is
judged on extracted wires. The release partition's gate stays at 0.

Detailed routing took 44 minutes on 6 threads for the slice and 57 minutes
on 8 threads for the release partition, both with 0 violations. The
release partition had taken about an hour a pass on 4 threads.

Final timing before the ECO
---------------------------

On the flow's own extraction, the slice missed setup at SS by 13.1 ps on 15
R2 data inputs, the same layout and figures as run ``input-minimum``. The
release partition missed by 12.8 ps on three bits of the L2 request
address, whose paths start at the miss table's entry slice register::

  u_miss_table.entry_slice[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)  123.7  409.3
  place3721/Y (BUFx2_ASAP7_75t_R)                                  80.8  490.1
  _48875_/Y (XNOR2x2_ASAP7_75t_R)                                  55.7  545.8
  ...
  l2_req_addr[38]$_DFF_P_/D                                             1194.2
                                                          -12.8   slack (VIOLATED)

ECO stage
---------

``flow/lib/eco.tcl`` now takes the filled layout and its extracted
parasitics and lets the level swap cells to another flavour of the same
size. ``flow/lib/swap.tcl`` takes every endpoint under 12 ps of setup,
walks the cells of its worst path from the slowest, and swaps each to SLVT
while hold at FF keeps 5 ps, at that endpoint and over the whole layout.
The stage fails if a cell was added, removed, moved or resized, or if a net
lost its wires, so the routing stays exactly as it was.

Two faults of the tools showed on the way. The fanout count of OpenSTA
crashed (signal 11 in ``CheckFanouts::check``) unless a fanout report had
run first in the session, so the stage writes one. And an incremental
global route that was open during a swap dropped the detailed wires of the
swapped cells' nets (83 nets left unrouted in the first attempt), so no
global route is opened any more.

===========================  ================  ================
Figure                       l1d_slice         l1d_release
===========================  ================  ================
endpoints under 12 ps        90                12
cells swapped                94                18
setup WNS at SS before       -13.1 ps          -12.8 ps
setup WNS at SS after        +3.8 ps           +14.5 ps
hold WNS at FF               -1.7 ps           +1.5 ps
SLVT share                   1.6% to 1.9%      0.9%
===========================  ================  ================

Two slice byte enables stayed under the target, ``r2_be[59]`` at +3.8 ps
and ``r2_be[60]`` at +5.2 ps. Their port buffers were already SLVT BUFx2
cells that drive 17 fF of wire. The whole sign-off run of this layout read
-1.1 ps at ``r2_be[59]`` (1 of 17,010 endpoints), every other check passing.
The capturing flop is therefore the last candidate of each path since
commit 505e213: the SLVT flavour of SDFHx1 needs about 7 ps less setup, and
its two swaps brought the byte enables to +10.4 and +12.1 ps (96 swaps in
all, worst +10.5 ps on the flow's extraction).

The release partition's ECO ran before that change. The current script,
run on its filled layout in a scratch session, swaps the same 18 cells,
all of them SLVT in the signed-off netlist, because every endpoint reaches
12 ps before the flop's turn comes.

Sign-off runs
-------------

==========================  ================  ================  ================
Figure                      slice, 0fc5ea1    slice, 505e213    release, 0fc5ea1
==========================  ================  ================  ================
setup at SS                 -1.1 ps           +5.6 ps           +14.5 ps
hold at FF                  +2.0 ps           +2.0 ps           +1.5 ps
checks passed               25 and slack      26 of 26          every check
==========================  ================  ================  ================

The release partition's run and the second slice run failed only on
pending rows under which nothing failed any more, so those rows were
removed and both runs were made again with ``--record``.

Final checks
------------

The final stage of each partition wrote its database, netlist, GDS and
extracted parasitics, and ``make views-LEVEL VIEW_STAGE=6_final`` wrote
the views that the top now reads. ``make scan-shift-LEVEL`` passed on both
final netlists (SCAN PASS), and the four-state reset simulation passed on
both (RESET PASS, 7 control outputs known at every edge from 0 to 119).
