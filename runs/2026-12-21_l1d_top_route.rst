l1d_top placement, clock tree and global route on the partitions' routed views
==============================================================================

These runs took the top from synthesis through its clock tree and global
route with the flow of commit ``29e4a17`` and the changes named below, on
four threads. The partitions came from the builds of this day: placed
databases of 11:21 for the first placement, and global routes of 11:37
(slice, setup -10.0 ps, insertion 321.9 ps at SS) and 11:43 (release
partition, +0.8 ps, 294.1 ps) for everything after it. Both partition
databases were copied into the top's build and named up to date on make's
command line, so no partition stage ran. Timing is at SS for setup and FF
for hold with the func constraints, 5% derates and placement or
global-route parasitics. Paths into and out of a partition end at its timing
model, whose SRAM and regfile delays rest on typical-only views, so every
slack here is an estimate.

Partition views
---------------

``flow/lib/views.tcl`` times a database on the SPEF beside it. A global
route has none, so its view is written with an ideal clock. Such a view
leaves the partition's own tree out of every arc, and its tree path is
shorter than with the clock propagated. For the slice at SS:

==========================================  =============  ================
Figure of the slow view                     ideal clock    clock propagated
==========================================  =============  ================
max clock tree path                         227.6 ps       337.2 ps
min clock tree path                         172.2 ps       254.0 ps
``res_kind[0]`` clock to output at 1.44 fF  174.1 ps       445.2 ps
==========================================  =============  ================

The trial tree of the run record "l1d_top multiplexer regions half the
channel high" read such a view of the release partition, so its outputs
arrived a whole partition tree too early there. That fits its hold misses
of -69.9 ps at the L2 output ports, which the views below do not show. For
these runs the parasitics of each partition's global route were written as
``5_1_grt.spef`` beside its copy (``estimate_parasitics -global_routing
-spef_file``, the estimate that the partition's own global-route stage
times on), so ``views.tcl`` took its path for routed databases and
propagated the clock. The release partition's slow view then gives a tree
path of 287.3 ps. The same change inside ``views.tcl`` is still open,
because the flow library is shared with the partitions' builds.

Placement
---------

The first placement (placed views, commit ``4d9b737`` with global
placement in routability mode) met setup within 4.1 ps. A global route of
it without repair, as in the earlier run records (three overflow
iterations, ideal clocks), overflowed by 3,712, and 2,948 of that lay on
nine nets that cross slice 3, where the top has no horizontal layer::

  net75299: wire75300/A @468.612,41.58 wire75301/Y @274.752,65.34
  _00507_: u_return0.r6_data\[75\]/SI @271.62,86.4 ... u_return0.r6_data\[6\]/QN @270.486,85.59

Global placement had put 228 cells, 53 of them R6 data flops, into the
10.4 um gap between slices 2 and 3, pulled there by the slices' pin rows
and by R7 at the east end. A soft placement blockage over the gap stopped
global placement with GPL-0301 (213% in the region of slice 0's command
multiplexers), because the placer counted the blockage's whole area in
every region. Commit ``330200d`` makes the gap a region of its own that
holds only ``rst_n_q1``, beside the reset pin, and the placer keeps every
other cell out of it. The same global route of the new placement
overflowed by 750, 637 of it in the channel at x 320 to 360 um, around the
cut and the command multiplexers of slices 1 and 3.

=========================  ================  =========================
Figure                     first placement   ``reset-region``
=========================  ================  =========================
partition views            placed            global routes, propagated
setup WNS                  -4.1 ps           -4.6 ps
setup TNS                  -5.0 ps           -46.6 ps
cells                      45,617            46,010
placed utilization         57.2%             57.2%
SLVT share                 2.7%              2.6%
slew violations            34                13
overflow, route check      3,712             750
=========================  ================  =========================

The slews left are on the flops of the configuration delay line (up to
622 ps against 320 ps) and are repaired after the tree.

Clock tree
----------

The clock script of commit ``29e4a17`` was first run in a scratch session
on the first placement with the propagated views. The tree builder put the
five partition pins and the ten clock gates on one macro tree, pulled each
partition ahead by the tree path of its view, and then padded the other
branches with 66 delay buffers towards the latest one (13 on the event
gate's branch, 19 ahead of the register tree). The partitions came out
where they should (slices 411 to 434 ps against a target of 424 ps, the
release partition 34 ps late), but the groups of top flops spread from 721
ps (the queue entry0 gates) to 838 ps (the event gate), and each gate's
clock pin sat 140 to 210 ps ahead of its flops.

Commit ``fc2a8c7`` keeps that tree and balances it by hand. Every group of
flops below a clock gate or below the register tree, and every partition,
is delayed at its own clock pin by BUFx4 stages until its mean arrival at
SS meets that of the latest partition, whose flops are clocked at its
pin's arrival plus the tree path of its slow view. The gates are LVT,
which takes about 17 ps off their enable setup. The first run of this
(``tree-lvt``) left nine leaf inputs of the register tree at 500 to 530 ps
of slew, because that tree spans the whole die for 424 ungated flops, and
after repair ``rst_n_q1`` was clocked 123.5 ps after the mean. Clock wires
over 100 um now get buffers (``repair_clock_nets``) before the balance,
which cleared both (``tree-clock-wires``).

==================================  =============  =============  ====================
Figure at SS                        builder alone  ``tree-lvt``   ``tree-clock-wires``
==================================  =============  =============  ====================
placement                           first          reset-region   reset-region
top flop groups before repair       721 to 838 ps  779 to 820 ps  792 to 821 ps
port registers from the mean        69.2 ps        95.3 ps        39.9 ps
setup WNS before repair             -464.2 ps      -274.1 ps      -269.9 ps
hold WNS before repair              -149.5 ps      -176.0 ps      -144.6 ps
setup WNS after repair                             -185.3 ps      -158.2 ps
setup TNS after repair                             -248.9 ns      -88.0 ns
hold WNS after repair                              -47.0 ps       -2.7 ps
electrical violations after repair                 9              0
cells after repair                                 50,835         50,514
SLVT share after repair                            5.8%           4.6%
==================================  =============  =============  ====================

In ``tree-clock-wires`` the mean arrival of the top's flops is 791.8 ps at
SS and 475.3 ps at FF. Setup repair then swapped the delay buffers of the
two queue entry0 branches to SLVT, which clocks those 1,276 flops about 60
ps earlier than the balance left them, so after repair the top's flops
spread from 699 to 844 ps.

The worst path after the tree runs from an ungated flop clocked at 874 ps
through the grant logic to the enable of a queue entry gate, whose clock
pin is at 560 ps::

  Startpoint: _31783_ (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_queue1.u_entry0_gate.u_icg
                      874.0  874.0   clock network delay (propagated)
                      559.9 1559.9   clock network delay (propagated)
                            -158.2   slack (VIOLATED)

The hold miss left is at ``u_release/l2_req_ready``, whose net is a plain
wire between the pin and the partition and takes no buffer. Its slack
follows the release partition's clock pin, which the balance sets with the
other partitions: -47.0 ps in ``tree-lvt`` and -2.7 ps in
``tree-clock-wires``.

Global route
------------

``make grt-l1d_top`` on the tree of ``tree-clock-wires`` at the layer
adjustment of 0.25 was stopped after 16 of the global router's 50 extra
iterations against overflow (30 minutes). A scratch global route of the
same database without pin access or repair reached one overflow after 10
such iterations at 0.2, and commit ``53905c9`` sets 0.2. The stage then
routed with no overflow after 10 iterations, with 29.5% of the derated
resources used::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2838039       1213118           42.74%             0 /  0 /  0
  M4             2628916       1028155           39.11%             0 /  0 /  0
  Total         15328050       4518580           29.48%             0 /  0 /  0

Electrical repair against the routes then buffered 437 nets (832
buffers). Setup repair took 53 minutes on 3,919 endpoints, from -273.3 ps
(TNS -299.9 ns) to -167.7 ps (TNS -179.6 ns), and ended on the enable of
a queue entry gate as after the tree::

  final |  232 |  2189 |  144 |  53 |  35 |  +0.0% | -167.708 | -48388.8 | -179573.9 | 3861 | u_queue1.u_entry0_gate.u_icg/ENA

Hold repair against the routes then started on 2,843 endpoints at
-110.0 ps (``u_return1.r6_tag[1]``) and was stopped after 14 minutes, at
the end of the working time, so the stage wrote no database and no
figures. Its second run should start from this tree with the adjustment
of 0.2. What limits setup is the same at every stage since the tree: the
clock gates are clocked 130 to 200 ps ahead of their flops, so the grant
logic into the queue entry gates and the result kinds into the R6 gates
lose that much of the cycle, and the command selects into the slices
follow them.

Not checked
-----------

Detailed routing, fill and the final stage were not run, because the
global-route stage ended too late for them, so there is no DRC count, no
extracted timing and no sign-off run of the top. The global route misses
its own gate in any case: setup is beyond -50 ps, and hold at
``u_release/l2_req_ready`` needs either margin inside the release
partition or its clock pin earlier. The partition views rest on the
partitions' global-route estimates, not on extraction, and the tree will
need balancing again on views of the routed partitions. The congestion
report of the global route was read for totals only. The bench was not
run, because no RTL changed.
