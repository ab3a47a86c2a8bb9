l1d_top clock tree and global route
===================================

The top's clock tree (``flow/l1d_top/clock.tcl``) was run for the first
time, on the placement of row ``registered-outputs`` (commit ``5be04b0``,
setup -2.6 ps with ideal clocks), with the flow of commit ``a887304``.

Views
-----

The tree built on the partitions' placed views was stopped before its repair
(row ``tree-on-placed-views``). Such a view has no tree, so its clock pin
carries the partition's whole clock net (1,218 fF at SS in the slice's view,
1,555 fF in the release partition's) and no insertion delay, and the top's
macro tree drove those pins with single leaf buffers::

  top flops: mean clock arrival 5864.5 ps at SS
  u_slice1/clk: 4283.9 ps at SS
  u_slice3/clk: 6096.0 ps at SS

The second run read views written by ``flow/lib/views.tcl`` with the tree
path kept, in ``build/l1d_top/views_tree``, from copies of the slice's final
database (06:01 copy of the database of 01:52, timed on its own SPEF) and of
the release partition's global route (database of 03:15, placement
parasitics). Their clock pins load 9.0 and 2.3 fF, and their tree paths at
SS are 310 and 214 ps. The LEF abstracts stayed those of the placement.
``make cts-l1d_top`` and ``make grt-l1d_top`` ran with ``VIEWS`` set to that
folder and with the placed database named as up to date, so that neither
the placement nor a partition was built again. The top's placement and
these views come from different builds of the partitions, so the figures
below are a trial of the tree and not the top's final timing.

Clock tree
----------

The tree put the five partition clock pins and the ten clock gates on one
macro tree of 15 sinks and the 424 ungated flops on a register tree, and
built a tree of its own under each clock gate (522 to 692 sinks)::

  u_slice0/clk: 373.0 ps at SS
  u_release/clk: 494.3 ps at SS
  before repair: insertion_slow_ps 694.4 skew_slow_ps 396.1 ... macro_offset_slow_ps 321.9 ... wns_slow_ps -495.5 hold_slow_ps -168.2

Repair took setup from -495.5 to -211.6 ps and inserted 3,286 hold buffers,
and hold stayed 53.5 ps short at the L2 ports, whose nets carry no buffer by
design.

======================  =============  ============
Figure                  before repair  after repair
======================  =============  ============
setup WNS at SS         -495.5 ps      -211.6 ps
setup TNS               -542.7 ns      -336.8 ns
hold WNS (SS, FF)       -168.2 ps      -53.5, -46.5 ps
insertion at SS         694.4 ps       667.8 ps
skew at SS              396.1 ps       431.9 ps
macro offset at SS      321.9 ps       335.7 ps
cells                   47,036         51,088
SLVT share              2.0%           5.2%
utilization             57.1%          57.4%
======================  =============  ============

The worst setup path starts at a top flop that the tree clocks at 803 ps and
ends at slice 0's ``cmd_valid``, whose capture lies about 400 ps earlier::

  Startpoint: _31727_ (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by clk)
                        803.3  803.3   clock network delay (propagated)
                      313.3 1313.3   clock network delay (propagated)
                      119.1 1402.3   library setup time
                            -211.6   slack (VIOLATED)

Before repair the worst paths ended at the enables of the clock gates, which
the tree clocks at 410 to 530 ps so that the flops behind them see the
clock at about 750 to 800 ps. The enables of the queue entries (from the
grants), of R6 and of the release-bound event register (from the slices'
result kinds) then have about 300 ps less than a cycle. The setup misses
come from the tree's skew and not from the placement, which met setup with
ideal clocks.

Global route
------------

``make grt-l1d_top`` on this tree was stopped after 20 minutes in the
global router's extra iterations against overflow, at 6 of 50 and about
five minutes each, since it could not finish in the time left. A scratch
global route of the same database with three such iterations and no repair
(``build/l1d_top/grt_trial``) gave the figures::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2691384       1198233           44.52%             8 /  1 / 9433
  M3             3467959       1295248           37.35%             1 /  8 / 4149
  M4             2626147       1030902           39.26%             6 /  0 / 4085
  Total         14660199       4914473           33.52%            20 / 18 / 21150
  wns max -421.33
  worst slack min -174.17

Of the overflow in the congestion report, 15,232 lies in x 300 to 360 um and
y 80 to 160 um, around the command multiplexers of slices 1 and 3 just west
of the cut and over the pin edge of slice 3, and a third of it is
horizontal overflow over the partition, where the top has no horizontal
layer. Each of those multiplexer regions, 21.6 x 30.2 um, takes 1,848 select
inputs (both queue heads and the release command register) and drives 616
outputs, which the horizontal tracks of 30 um cannot carry. The channel's
track count of the specification counts only the wires that cross the cut.
Commit ``0c0e6b4`` makes each multiplexer region half the channel high.
