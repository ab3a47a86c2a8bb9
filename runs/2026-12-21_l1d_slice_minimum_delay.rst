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

The flow's own drop analysis (OpenROAD ``analyze_power_grid``) on the placed
database of the earlier run, with that sign-off run's power of each instance
and the kit's resistances, fed at the M6 pins, read 9.34 mV (1.33%) on the
old grid and 3.50 mV (0.50%) on VDD and 3.48 mV (0.50%) on VSS on the new
one. These are estimates for choosing the grid, not sign-off figures.
