l1d_release victim order and minimum input delay
================================================

These runs took the release partition from synthesis with the fix of
design review D51 (commit ``3728e25``) through detailed routing. Timing is
at SS for setup and FF for hold with the func constraints, 30 ps of setup
uncertainty and 5% derates. The regfile timing rests on typical-only views,
so every slack here is an estimate.

Tree from the checkout
----------------------

The last global route of this level came from a copy of the flow library.
The checkout's library now has both of that copy's changes and the
zero-margin hold pass, and it rebuilt the tree of the placement of
``81d965d`` to the copy's figures (-14.1 ps setup, +4.8 ps hold) in
18 minutes. The global route was stopped there for the RTL fix.

Victim order (D51)
------------------

Walk drains of a set now wait while the miss table holds a victim entry of
that set, and victim drains wait for older victim entries of their set.
Synthesis gave 34,321 cells (10,356 flops) against 33,962 (10,284), and the
floorplan 54.7%, since its height is now rounded up to the regfile grid
(commit ``c73bd17``; 56.1% before, target 55% within 1.0). Placement is
unchanged in character. The tree and the global route missed setup on the
inputs from the top::

  Startpoint: evt_data[402] (input port clocked by clk)
  Endpoint: evt_data_q[402]$_DFF_P_
                        780.0 1110.2 ^ input external delay
       1    3.8   34.0   38.1 1172.5 ^ hold_input_0_3617453/Y (BUFx2_ASAP7_75t_R)
       1    3.2   29.8   44.1 1216.6 ^ hold_input_1_3618700/Y (BUFx2_ASAP7_75t_R)
       1    2.8   26.9   41.1 1257.6 ^ hold_input_2_3619942/Y (BUFx2_ASAP7_75t_R)
                              -44.0   slack (VIOLATED)

With a minimum input delay of 0, each input from the top was 24 ps short of
hold at FF before repair, and the level's clock script put up to three
BUFx2 stages behind each input port (125 ps at SS). The global route ended
at -44.0 ps with 1,157 failing endpoints. Detailed routing passed its gate
and was stopped after 55 minutes in favour of the run below.

Minimum input delay
-------------------

Every input from the top leaves a top flop. On the placed top of commit
``5be04b0`` at FF with ideal clocks, the earliest arrival at any of the 746
such pins of the release partition was 34.1 ps (``evt_ev_kind[1]`` from
the event register), and at the slices 120 ps or more. These inputs now get
a minimum input delay of 30 ps in both modes, as the slice's do. A chain
link of the top is a plain wire from a flop, so ``scan_in`` gets 20 ps, and
``scan_en`` and the L2 inputs, which come from the top's own ports, keep 0.
The sign-off budgets carry the same minimums.

The level's clock script still adds BUFx2 stages until each input has
15 ps of hold at FF, so 2,367 stages remain, mostly one or two an input,
but setup now meets at the tree and at the global route.

Results
-------

=====================  ======  ======  =========  ========  ===  =======  ====
Run                    Stage   WNS ps  TNS ps     hold ps   ovf  area     SLVT
=====================  ======  ======  =========  ========  ===  =======  ====
``checkout-tree``      cts     -14.1   -68.6      +4.8           7,288.0  1.8%
``victim-order``       place   -8.5    -11.1      -1.0           6,436.5  0.2%
``victim-order``       cts     -18.5   -55.8      +2.4           7,344.6  1.4%
``victim-order``       grt     -44.0   -2,779.3   +5.0      0    7,413.1  2.4%
``input-minimum``      cts     +4.3    0.0        +3.1           7,236.7  0.5%
``input-minimum``      grt     +0.8    0.0        +5.0      0    7,264.4  0.9%
=====================  ======  ======  =========  ========  ===  =======  ====

Area is the standard-cell area in um2. The ``input-minimum`` runs were made
from a second checkout with the constraint change of ``c77bda4`` on top of
``d2f87e3``, whose RTL, flow and constraint files of this level equal those
of ``c77bda4``, and with its own build folder.

Detailed routing
----------------

Detailed routing of the ``input-minimum`` global route started at 08:00 on
four threads. Its first pass left 16,603 violations, against 11,309 on the
slice, and took 50 minutes while the machine was shared with the slice's
routing and sign-off run. The second pass took about an hour and left
2,168. The third pass was halfway, at 1,938, when this record was written
at 10:15, so the partition has no routed database, GDS or sign-off run
yet. The slice's route went from 1,491 after its second pass to 19 after
its fourth, so this one is on a similar course, only slower.

Not checked
-----------

No run of this record was judged by the sign-off command, and the reset and
scan shift simulations have not been run on this netlist. The 15 ps hold
target of the input stages was not revisited with the minimum input delay,
so most inputs still carry one or two BUFx2 stages that hold may not need.
