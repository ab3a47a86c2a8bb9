l1d_top on the partitions' final views
======================================

The top was placed and given its clock tree on views written from the
final layouts of both partitions (slice 505e213 before its flop swaps for
the placement, after them for the tree; release partition 0fc5ea1), with
the placement settings of 330200d and the tree script of fc2a8c7. The
views were written one corner to a session, with the tree path kept and
the SPEF of each final stage.

Placement
---------

Run ``final-views`` placed the top with routability mode in global
placement and the gap between slices 2 and 3 reserved for the first reset
flop. It met setup within 1.3 ps (TNS -2.1 ps) with ideal clocks, at 57.2%
utilization and 3.1% SLVT, 45,652 placed cells.

Clock tree
----------

``flow/l1d_top/clock.tcl`` builds the tree, buffers clock wires longer than
100 um, and then delays each group of flops (below a clock gate or the
register tree) and each partition at its own clock pin with BUFx4 stages
until its mean arrival at SS meets that of the latest partition's flops.
Three rounds brought every group to 733 to 761 ps at SS::

  groups 650.7 to 764.3 ps at SS, target 713.2 ps
  groups 704.1 to 764.3 ps at SS, target 724.9 ps
  groups 713.4 to 761.9 ps at SS, target 740.7 ps

The groups are balanced, but each clock gate stands at the root of its
group's tree and is clocked ahead of its flops by that tree's depth, so
every enable path, launched at about 740 ps, must reach its gate's ENA
pin well before the gate's own clock edge. Before repair the worst path
missed by 301.5 ps (``u_return1.u_r6_gate.u_icg/ENA``) and 2,703 endpoints
failed. Setup repair (546 cells upsized, 1,903 swapped in flavour, 78
buffers) brought the stage to:

==========================  ===============
Figure                      4_cts
==========================  ===============
setup WNS at SS             -93.0 ps
setup TNS                   -82,797 ps
hold WNS at FF              +4.1 ps
insertion at SS / FF        746.3 / 443.7 ps
skew at SS / FF             362.6 / 220.8 ps
port flops from the mean    38.3 ps at SS
cell area                   7,124.4 um2
SLVT share                  6.1%
==========================  ===============

Hold repair inserted 770 buffers and left no hold miss.

A scratch session on the tree database (placement parasitics) read the
enables of eight of the ten gates short, from -101.5 ps
(``u_queue0.u_entry1_gate``) to -28.6 ps, and the two R7 gates and the
release command gate met. In the path below, slice 3's output reaches the
R6 gate of return port 1 at 1,591.6 ps, and the gate is clocked at
1,586.8 ps, about 160 ps before the 748.4 ps of its own flops::

  u_slice3/clk (l1d_slice)                                   535.6
  u_return1.u_r6_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)         1591.6
  u_return1.u_r6_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)         1586.8
                                          data required     1518.9
                                                   -72.7   slack (VIOLATED)

A second scratch session tried moving every gate down its tree: one copy
of the gate ahead of each leaf buffer (214 copies for the ten gates), the
original gate removed and its tree clocked ungated. The copy ahead of the
first leaf of the event register was clocked at 618.2 ps, only 31 ps
later than the original gate, because the loaded leaf buffers take most of
the remaining 140 ps. Each enable net then drove 14 to 32 gates across the
channel unbuffered, and setup fell to -902.2 ps, so the copies would also
need enable buffering to gain those 31 ps. The enables that miss carry
slice outputs (``res_kind`` leaves slice 3 549.8 ps after its clock pin)
through about 310 ps of top logic. Moving the gates down their trees does
not close them, and the remaining choices are a later clock for the gated
groups that capture slice outputs or an enable registered one cycle
earlier in the RTL. Neither was tried, and the scratch script is not part
of the flow.

An early sign-off run on this database (``signoff run signoff/l1d_top.toml
--early build/l1d_top/4_cts.odb``) passed lock, taps, exceptions,
constrained and sdc on 36,852 timed endpoints, with ideal clocks and no
parasitics, as such a run reads them.

Global route
------------

The first global route of this tree (from 14:31) needed 14 of the router's
50 extra iterations and 26.8 minutes, and then had no overflow on any
layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2675808       1215073           45.41%             0 /  0 /  0
  M3             3452115       1215048           35.20%             0 /  0 /  0
  M4             2612409       1024933           39.23%             0 /  0 /  0
  M5             2565436        565137           22.03%             0 /  0 /  0
  M6             1680786        498598           29.66%             0 /  0 /  0
  M7             1601935        113645            7.09%             0 /  0 /  0
  Total         14588489       4632434           31.75%             0 /  0 /  0

Its log printed nothing more for the next half hour, in the repair that
follows the route, and the run was stopped there by mistake, read as a
router that had not converged. A second run, started at 15:35, first wrote
the partitions' timing models again, although nothing they are made from
had changed, and they came out the same. It then began the top's
floorplan and placement again, since the slice's models had changed with
its flop swaps after the top was placed, and naming the tree database as
up to date with ``-o`` does not keep make from bringing the stages before
it up to date. It was stopped at 15:50, and the tree database was kept.
