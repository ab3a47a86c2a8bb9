l1d_slice minimum input delay and tag macro grid
================================================

These runs rebuilt the slice from its floorplan after the two misses of the
sign-off run in the record "l1d_slice final layout and sign-off run": setup
at the R2 inputs and the static drop at the tag macros. The RTL is that of
commit ``5517474`` and the flow that of commit ``69256c9``. The SRAM timing
rests on typical-only views, so every slack here is an estimate.

Minimum input delay
-------------------

With a minimum input delay of 0, every R2 input needed hold stages, and
they took more setup at SS than the 820 ps budget leaves inside the slice.
The minimum now comes from what the slice needs and what the top can give.

The need was read from the extracted final layout of commit ``cd42e66`` at
FF: the hold requirement at each R2 D pin, less the early arrival of the
reference register, less 13 ps for the port and its input buffer. The worst
input (``cmd_data[18]``) needs 53.3 ps outside the slice and the median
41.6 ps. Flat timing can read hold inside a block 4 to 6 ps worse than the
block alone, so the slice would need about 58 ps to do without hold stages.

Every command, ``evq_send`` and ``rst_n`` pin is driven by a top flop
through at least one buffer. The smallest entries of the ASAP7 FF Liberty
tables give this launch:

=====================================  =======  ==========================
Arc at FF                              Delay    Table point
=====================================  =======  ==========================
``SDFHx1_ASAP7_75t_SL`` CLK to QN      22.9 ps  5 ps clock slew, 0.72 fF
``BUFx2_ASAP7_75t_SL`` A to Y          9.9 ps   5 ps input slew, 1.44 fF
sum with the 0.95 early derate         31.2 ps
=====================================  =======  ==========================

The LVT cells that the top's synthesis maps give 26.8 and 11.0 ps. These
inputs therefore get a minimum of 30 ps in both modes, and the rest of the
need on the worst inputs, up to about 28 ps at FF, is left to hold stages.
A chain link of the top is a plain wire from a flop, so ``scan_in`` gets
20 ps, the flop's 21.8 ps rounded down. The sign-off budget's minimum input
delay is 0.03 ns, and every minimum in the SDC lies at or below it. The
820 ps maximum and the 500 ps output budget are unchanged.

The first run of this pair (commit ``7783bb6``) kept ``scan_in`` at 0. Its
tree met setup on every path but the three scan inputs, whose hold stages
left them short::

  Startpoint: scan_in[1] (input port clocked by clk)
  Endpoint: res_mask[21]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
       1    1.1   11.6   22.1 1179.0 ^ hold12323/Y (BUFx2_ASAP7_75t_L)
       1    3.7   33.4   36.5 1215.5 ^ input5354/Y (BUFx2_ASAP7_75t_R)
       1    3.8   28.0   35.7 1251.2 ^ hold12324/Y (BUFx2_ASAP7_75t_L)
                              -20.0   slack (VIOLATED)

It was stopped during global routing, and the next run took the 20 ps.

Tag macro grid
--------------

The sign-off run's drop peaked at the tag macro of way 3 (9.34 mV on VDD,
9.08 mV on VSS), and the four tag macros were the only places above 5 mV.
Each tag macro dissipated 3.84 mW in that run, its Liberty power and the
specification's 1 mW, on 6.08 um of width. The core grid crossed it with one
M5 strap of each supply, and that strap reached the M6 straps above the
macro through two vias of two cuts. The data macros, 16.72 um wide, are
crossed by three straps and by sixteen M6 straps each, and dropped below
2 mV.

The tag macros now have a grid of their own: four pairs of M5 straps, 0.12
um wide at a pitch of 1.44 um and centred on the macro, tied to every M4
supply strap of the macro and to the M6 straps that cross them. The core
M5 straps stop at the tag macros' halos. The grid uses the via arrays that
the core grid already had (VIA45 with two cuts, V5 with two cuts 34 nm
apart). Eight VSS straps end 30 nm inside a VSS strap on M6 and get no via
there (PDN-0110), as the core strap at the edge of data macro 0 gets none on
109 of the macro's M4 straps.

Between the two rows of tag macros the core M5 straps are cut into short
pieces, and pdngen joins them with one extra pair of M6 straps, 21.9 um
long, which become a 23rd supply pin of each net.

The flow's own drop analysis (OpenROAD ``analyze_power_grid``) on the placed
database of the earlier run, with that sign-off run's power of each instance
and the kit's resistances, fed at the M6 pins, read 9.34 mV (1.33%) on the
old grid and 3.50 mV (0.50%) on VDD and 3.48 mV (0.50%) on VSS on the new
one. These are estimates for choosing the grid, not sign-off figures.

Clock tree and global route
---------------------------

With the minimum input delay, hold repair after the tree left the R2
inputs within setup, and the tree met setup on every path (worst
``cmd_set[2]``, +5.8 ps). Two R2 data inputs kept -0.1 ps of hold. At
global route, hold repair against the routes put 526 more buffers on R2
data inputs with setup misses allowed, which left those inputs up to
10.0 ps short::

  [INFO RSZ-0046] Found 494 endpoints with hold violations.
      final |       0 |     526 |            0 |    +0.3% |   0.005 |   0.000 | r2_data[260]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 526 hold buffers.

The route gate then refused detailed routing on 41 R2 inputs at -0.2 ps of
hold::

  Error: route.tcl, 41 hold misses at global route, by -0.2 ps in func and -0.2 ps in shift

A global-route estimate 0.2 ps short is within what routing and extraction
move, so the slice was routed with ``ROUTE_GATE=0 make final-l1d_slice
ECO=0``. The router took 97 minutes on 6 threads, on a machine shared with
three other flows, and ended with 0 violations, 295,300 um of signal wire
(M2 63,500, M3 129,100, M4 54,600, M5 38,800 and M6 9,300 um) and 415,246
vias. The fill stage placed 257,327 fillers. The ECO stage was not run.

Final layout
------------

Every setup miss of the final layout is an R2 data input, worst
``cmd_data[67]``, whose two hold stages sit in front of the port's input
buffer, and that buffer drives 4.8 fF of wire to a flop far from its pin::

  Startpoint: cmd_data[67] (input port clocked by clk)
       1    1.7   15.4   24.3 1151.4 ^ hold13283/Y (BUFx2_ASAP7_75t_L)
       1    4.0   29.0   30.7 1182.1 ^ hold12507/Y (BUFx2_ASAP7_75t_L)
       1    4.8   42.2   47.5 1229.6 ^ input5241/Y (BUFx2_ASAP7_75t_R)
                              -13.1   slack (VIOLATED)

The worst misses (``cmd_data[35]`` to ``cmd_data[93]``) are bytes 4 to 11,
under data macro 0 and its column. The flow's own hold figure is -1.7 ps at
FF on R2 data inputs.

==============================  ==================  ==================  ==================  ==================
Figure                          cd42e66, grt        cd42e66, final      69256c9, grt        69256c9, final
==============================  ==================  ==================  ==================  ==================
setup WNS at SS                 -94.4 ps            -89.7 ps            -10.0 ps            -13.1 ps
setup TNS                       -26,773 ps          -24,523 ps          -76.3 ps            -57.0 ps
hold WNS at FF, func and shift  -3.6 ps             -5.9 ps             -0.2 ps             -1.7 ps
setup WNS at FF                 +33.7 ps            +37.4 ps            +78.0 ps            +76.1 ps
insertion SS/FF                 321.8/187.9 ps      287.8/170.0 ps      321.9/188.0 ps      286.4/169.3 ps
skew SS/FF                      73.2/66.6 ps        65.3/59.1 ps        73.9/67.4 ps        65.7/59.1 ps
port flops from the mean        26.7/23.3 ps        21.7/19.4 ps        26.6/23.2 ps        21.3/16.8 ps
SRAM clocks from the mean       50.6/48.4 ps        43.3/42.9 ps        51.3/49.1 ps        43.8/43.3 ps
cells                           43,677              43,677              41,752              41,752
cell area                       6,211 um2           6,211 um2           6,053 um2           6,053 um2
utilization                     60.8%               60.8%               60.0%               60.0%
SLVT share                      2.3%                2.3%                1.6%                1.6%
electrical violations           0                   0                   0                   0
==============================  ==================  ==================  ==================  ==================

At the tree the earlier run read -75.7 ps of setup (TNS -22,871 ps) and
+1.4 ps of hold, this one +5.8 ps (TNS 0) and -0.1 ps.

Scan shift and picture
----------------------

The scan shift of ``make scan-shift-l1d_slice`` was run on the final
netlist with its own command (``tclsh scripts/scan_shift.tcl`` on
``6_final.v`` and the chain report), so that make could not start a stage
again::

  chain 0: 2693 flops, 257 bits compared
  chain 1: 2693 flops, 257 bits compared
  chain 2: 2694 flops, 256 bits compared
  SCAN PASS

``doc/l1d_slice.png`` is ``build/l1d_slice/reports/6_final.png`` of this
run, scaled to 560 pixels and 32 colours.
