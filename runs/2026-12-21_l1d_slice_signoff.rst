l1d_slice final layout and sign-off run
=======================================

The slice was routed, filled and finished from the global route described in
the record of its R2 inputs, with ``ROUTE_GATE=0 make route-l1d_slice``,
``make fill-l1d_slice`` and ``make final-l1d_slice ECO=0``. The layout comes
from the flow of commit ``cd42e66`` and the RTL of commit ``5517474``. The
ECO stage was not run, because its repairs would route every net again (about
85 minutes) and its setup repair can only trade the R2 inputs' setup against
their hold. The SRAM timing rests on typical-only views, so every slack here
is an estimate.

Detailed route
--------------

The router took 83 minutes on 6 threads and ended clean::

  [INFO DRT-0199]   Number of violations = 12831.
  [INFO DRT-0199]   Number of violations = 2026.
  [INFO DRT-0199]   Number of violations = 1392.
  ...
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

It left 315,291 um of signal wire (M2 65,000, M3 130,300, M4 60,800, M5 44,500
and M6 14,700 um) and 440,509 vias. The fill stage placed 251,882 fillers.

Final layout
------------

The final stage wrote ``build/l1d_slice/6_final.odb``, ``6_final.v``,
``6_final.def``, ``6_final.gds`` and ``6_final.spef``, and timed the extracted
layout at both corners in func and, for hold, in shift.

============================  ==================  =================
Figure                        Global route        Final, extracted
============================  ==================  =================
setup WNS at SS               -94.4 ps            -89.7 ps
setup TNS                     -26,773 ps          -24,523 ps
setup WNS at FF               +33.7 ps            +37.4 ps
hold WNS at FF                -3.6 ps             -5.9 ps
hold WNS at SS                +14.8 ps            +14.4 ps
hold WNS in shift at FF       -3.6 ps             -5.9 ps
register paths, setup at SS   -16.6 ps            +0.4 ps
register paths, hold at FF    +8.7 ps             +2.9 ps
insertion SS/FF               321.8/187.9 ps      287.8/170.0 ps
skew SS/FF                    73.2/66.6 ps        65.3/59.1 ps
port flops from the mean      26.7/23.3 ps        21.7/19.4 ps
SRAM clocks from the mean     50.6/48.4 ps        43.3/42.9 ps
cells                         43,677              43,677
cell area                     6,211 um2           6,211 um2
utilization                   60.8%               60.8%
SLVT share                    2.3%                2.3%
electrical violations         0                   0
============================  ==================  =================

Every setup miss in the final layout starts at an input port (659 endpoints,
worst ``cmd_data[109]`` into ``r2_data[109]``), and so does every hold miss
(19 endpoints, worst ``cmd_data[38]`` into ``r2_data[38]``). The outputs keep
103.4 ps of setup and 47.6 ps of hold.

Scan shift
----------

``make scan-shift-l1d_slice ECO=0`` shifted 256 random bits more than the
longest chain through the three chains of the final netlist::

  chain 0: 2693 flops, 257 bits compared
  chain 1: 2693 flops, 257 bits compared
  chain 2: 2694 flops, 256 bits compared
  SCAN PASS

Layout picture
--------------

``doc/l1d_slice.png`` is ``build/l1d_slice/reports/6_final.png`` of this run,
scaled to 560 pixels and 32 colours.

Sign-off run
------------

``signoff run signoff/l1d_slice.toml --out build/signoff/l1d_slice_full -j 2``
ran on this layout with the machine shared by three other flows. These items
fail on the design itself:

- ``slack``: setup in func misses by 95.4 ps at SS (660 of 17,010 endpoints,
  28.26 ns in all) and by 15.5 ps at TT (7 endpoints), every one an R2 input,
  worst ``cmd_data[109]`` into ``r2_data[109]``. The cause is the 820 ps input
  budget with a minimum input delay of 0, as the record of the R2 inputs
  shows. Hold passes at every corner in both modes, although the flow's own
  timing reads -5.9 ps at FF on the same inputs.
- ``ir``: the static drop is 1.33% on VDD and 1.30% on VSS against the
  partition's 1.0%, both worst at ``g_tag[3].u_tag.u_ram`` in the middle of
  the slice. The grid has not been sized for the drop yet, and the cause was
  not analysed further.
- ``design``: ``designs/l1d_slice.json`` lists ``rtl/l1d_regfile_64x64.sv``
  among the slice's own files, so ``fakeregfile_64x64`` counts as a macro of
  the slice's RTL that its ``macros`` list leaves out. The wrapper belongs
  with the release partition's files in the bench's list.

The ``[[macro]]`` entry of ``fakeregfile_64x64`` let the bench build, and the
twelve runs pass on the RTL of all four slices. ``equiv`` proved the final
netlist equal to the synthesized one with the chains marked as stitched in
the layout, and the constant ``res_status`` outputs are now listed with their
reason, so ``structure`` passes its own items. Bench, size, lock, equiv,
structure, grid, lvs, crossings, power, routing, placement, coverage,
parasitics, electrical, corners, gatesim, macros, exceptions, constrained,
clocks, sdc, rtl and drc pass every item of their own. Each of them, and ``antenna``, still fails one item, because its row in
``signoff/pending`` now covers nothing for the slice.

The run ended ``SIGNOFF FAIL`` after 84 minutes. ``mutants`` also fails:
15 of 30 mutants over all modules and 10 of 20 in control logic were caught,
against 26 and 14 (survivors such as
``u_pending_table.early_set_match[11]`` inverted); the cause was not
examined. ``record`` is open, because the run was not started with
``--record`` and ``runs/signoff.csv`` has no row for the slice. Sign-off read
a hold slack of +1.0 ps and 56.5 mW of power.

Partition views
---------------

``make -o build/l1d_slice/6_final.odb views-l1d_slice VIEW_STAGE=6_final
ECO=0`` wrote the abstract and the three timing models from this layout into
a folder of its own. Without ``ECO=0`` (and the ``-o``), make takes the
final database to depend on the ECO stage and starts that stage first.

Not checked
-----------

The ECO stage did not run. Flat timing with the top was not run on this
layout.
