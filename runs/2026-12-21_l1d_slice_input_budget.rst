l1d_slice R2 inputs under the 820 ps budget
============================================

These runs took the slice from synthesis to global route with
``make grt-l1d_slice`` after two changes. The R2 byte enables and data
(``r2_be``, ``r2_data``) now load on every edge without a clock gate
(commit ``5517474``), and the input budget outside the slice went from 700 to
820 ps (commit ``36ea094``), which leaves the slice 150 ps of the cycle after
the 30 ps of uncertainty. The SRAM timing rests on typical-only views, so
every figure here is an estimate.

R2 clock gates
--------------

The enables of the two R2 gates were decoded from ``cmd_valid`` and
``cmd_op``, and the gates were clocked about 190 ps ahead of their flops, so
that path missed by 60 to 150 ps in every earlier run. The flops behind them
now take ``cmd_be`` and ``cmd_data`` on every edge. Only commands that carry
data read them, and ``r3_be`` and ``r3_data`` are still gated by enables
that come from R2 flops. No other gate enable comes from a port: the
remaining ten gates take their enables from R2, R3 or R4 flops. The twelve
bench runs pass, and the workload run prints load hits 2.000, hit latency 7
and release 1.000.

Placement
---------

Placement met setup within 4 ps, and the inputs into R2 had room to spare
with ideal clocks::

  Startpoint: r4_prev_same_set$_DFF_P_
  Endpoint: u_pending_table.entry_count[0][15]$_DFFE_PP_
                                -3.9   slack (VIOLATED)

Hold at the inputs after the tree
---------------------------------

With the tree built, every input into R2 fails hold at the fast corner, and
hold repair with its 10 ps margin left 661 of them untouched::

  [INFO RSZ-0046] Found 661 endpoints with hold violations.
      final |       0 |       0 |            0 |    +0.0% | -36.423 | -18227.451 | r2_data[42]$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The budget counts from the mean clock arrival, with a minimum input delay of
0. A hold check therefore sets the reference's early arrival against the R2
flop's late one, and both carry the 5% derate over the whole insertion delay
(about 18 ps at FF). Uncertainty (8 ps) and the flop's hold time (6.5 ps)
come on top. On the tree of this run the R2 flops sit 13 ps after the mean at
FF and a little ahead of it at SS, so ``r2_data[42]`` needs 50 ps of delay
at FF between port and D pin and has only 13 ps. At SS the same path has
84.5 ps of setup slack with the flow's estimates, and 65 ps once the clock
wires are taken as M5 wires, as the tree stage does.

A delay element in that path costs far more at SS than it gains at FF. Cells
put in front of R2 data pins in a scratch session on the tree's database
gave these changes:

=====================  ============  ============  =====
Cell                   hold at FF    setup at SS   ratio
=====================  ============  ============  =====
BUFx2 RVT              +11.3 ps      -25.1 ps      2.2
HB1xp67 LVT            +10.3 ps      -21.9 ps      2.1
BUFx3 LVT              +9.6 ps       -19.0 ps      2.0
BUFx2 LVT              +9.7 ps       -19.1 ps      2.0
BUFx2 SLVT             +8.5 ps       -15.6 ps      1.8
two BUFx2 RVT          +22.6 ps      -53.2 ps      2.4
=====================  ============  ============  =====

Closing about 40 ps of hold at FF therefore takes 80 to 90 ps of setup at SS,
where 65 ps are left. By the same ratios, clocking the R2 flops earlier
would gain little, because each ps earlier takes about as much setup room as
it saves in hold buffers, and the port registers must stay near the mean at
sign-off. One trial that hung the input flops one level higher in the tree
made them later, not earlier (hold -56.9 ps on ``r2_data[42]``).

Fix in the flow
---------------

The flow's hold repair keeps its margin pass. Endpoints that it leaves
because setup has no room are repaired afterwards with zero margin and with
setup misses allowed, since a hold miss fails at every frequency. That pass
was first run with the resizer's own choice, RVT ``BUFx2``, and then with
only LVT buffers offered, which was kept (commit ``9bb63d6``).

==========================  ==========  ============  ========  ==========
Tree stage                  setup WNS   setup TNS     hold WNS  cell area
==========================  ==========  ============  ========  ==========
margin pass only            +5.8 ps     0             -36.5 ps  5,975 um2
then RVT buffers            -101.7 ps   -29,228 ps    +0.7 ps   6,115 um2
then LVT buffers            -75.7 ps    -22,871 ps    +1.4 ps   6,140 um2
==========================  ==========  ============  ========  ==========

Global route
------------

At global route, setup repair removed 1,161 of those buffers again to bring
setup back, and hold repair then put 1,659 in, so the stage took 40 minutes.
It ended with overflow 0, no electrical violation, setup -94.4 ps and hold
-3.6 ps, both at R2 inputs::

  Startpoint: cmd_data[109] (input port clocked by clk)
                      820.0 1159.5 ^ input external delay
       1    1.9   16.8   24.8 1187.9 ^ hold15488/Y (BUFx2_ASAP7_75t_L)
       ...
       1    5.2   36.4   37.5 1341.0 ^ hold14178/Y (BUFx2_ASAP7_75t_L)
                              -94.4   slack (VIOLATED)

All 661 failing setup endpoints start at an input port. Every path between
registers meets setup but one (``bubble_req``, -16.6 ps), outputs keep 56.6
ps, and internal hold keeps 8.7 ps.

Detailed routing waits for setup within 50 ps and hold met. The misses here
come from the budget and not from the layout, so the slice was routed with
``ROUTE_GATE=0``, which prints each miss and leaves the default gate as it
was. The 820 ps budget with a minimum input delay of 0 is about 90 ps more
than the slice can take at its R2 inputs with hold met. A minimum input delay
that the top's shortest wires guarantee, or about 730 ps, would close it.

Not checked
-----------

The cell trials ran on the tree's database with placement parasitics, and
each cell was tried on one endpoint. The RVT-buffer run was a trial of the
working tree and was not committed. Flat timing with the top was not run.
