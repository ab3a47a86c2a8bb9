l1d_release scan chains, clock tree and global route
====================================================

These runs took the release partition from synthesis through global
routing with four scan chains. The first placement ran with
``make place-l1d_release`` from the checkout. Every later stage ran with
``make grt-l1d_release`` from an export of the commit named in its row of
the run table, because the flow library cannot time this level as
committed (see `Flow library`_). Timing is at SS for setup and FF for hold
with the func constraints and placement or global-route parasitics. The
regfile timing rests on typical-only views, so every slack here is an
estimate. No run reached detailed routing, so there is no final database,
GDS or whole sign-off run of this level yet.

Flow library
------------

The library's clock figures read the clock pin ``clk`` of every macro.
The ``fakeregfile_64x64`` has two clock pins, ``rclk`` and ``wclk``, so the
first tree stopped right after it was built::

  [WARNING STA-0363] pin 'g_log\[0\].u_log.u_file.u_ram/clk' not found.
  Error: cts.tcl, 25 Empty command name ""

In the export, ``clock_figures`` reads ``clk``, ``rclk`` and ``wclk``
wherever a macro has them. The final stage needs a second change for this
level, because its GDS stream allows empty cells only for ``fakeram.*`` and
the regfiles have no GDS either, so the export allows ``fake.*``. Neither
change touches the slice, and the library in the checkout has neither yet.

Scan chains
-----------

``flow/lib/scan.tcl`` stitches four chains of equal length after global
placement, each a serpentine band from west to east with both ends at the
south edge. The top's 16 chains then balance within 10% once the top's
flops are shared out over them. Placement with the tie cells gave:

=====  ======  ===========================================  =========================================
Chain  Flops   First flop                                   Last flop
=====  ======  ===========================================  =========================================
0      2,571   ``g_flight[3].queue[7][1]``                  ``evt_data_q[133]``
1      2,571   ``evt_data_q[189]``                          ``evt_vtag_q[1]``
2      2,571   ``rtr_mid_q[0]``                             ``evt_mask_q[53]``
3      2,571   ``evt_ltag_q[20]``                           ``u_miss_table.entry_vtag[221]``
=====  ======  ===========================================  =========================================

Event register
--------------

The event row and mask (576 flops) had a clock gate enabled by
``evt_valid``, straight from a port with 780 ps of budget outside. A gate is
clocked ahead of its flops by their own subtree, which on the slice put its
R2 gates 190 ps ahead, as much as the whole 190 ps that the budget leaves
here. The registers now load in every cycle like the other event fields,
which is safe because they are read only under ``evt_valid_q``, and the 12
bench runs pass. The gate was removed before any tree was built, so its
miss was not measured here.

Tie cells
---------

Synthesis leaves one tie cell for every constant. Its net ran from the L2
pins to the south edge, and the first tree's electrical report showed it::

  _53805_/A                             320.00 3061.79 -2741.79 (VIOLATED)

The floorplan now gives every constant load a tie cell of its own (123 low
and 256 high, most of them on the regfiles' write masks), and the
electrical violations went from 7 to 0.

Hold on the inputs from the top
-------------------------------

The inputs from the top have 780 ps outside and are registered next to
their pins. Their input delay counts from a reference register at the
tree's mean, and the 5% derates apply to both clock paths in full, since
the two share almost nothing. The input register is clocked late against
the reference at FF and early at SS, so the derates cost 36 ps of setup at
SS and 24 ps of hold at FF::

  Startpoint: evt_mask[60] (input port clocked by clk)
                      311.9  311.9   clock network delay (propagated)
     1    1.1   39.9  111.2 1206.3 v hold12797/Y (HB4xp67_ASAP7_75t_R)
                      276.3 1276.3   clock network delay (propagated)
                             -19.7   slack (VIOLATED)

That leaves about 90 ps of setup at SS against a hold miss of 25 ps at FF.
The resizer's hold cell is HB4xp67, which takes 108 ps at SS, so it fits in
no input path. With a hold margin of 10 ps the first tree ended at -19.7 ps
of setup and -24.6 ps of hold. With 5 ps the resizer put no hold cell on
any input and left 696 endpoints failing::

  [INFO RSZ-0046] Found 696 endpoints with hold violations.
      final |       0 |       0 |            0 |    +0.0% | -26.476 | -8511.671 | evt_mask_q[56]$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

``flow/l1d_release/clock.tcl`` now puts BUFx2 stages behind the port buffer
of every input that misses hold, before the library's repair. A BUFx2 is
2.2 times slower at SS than at FF, against 2.6 for the HB cells, so it buys
more hold for the same setup. On ``evt_data[1]`` three stages took hold from
-25.4 to +8.4 ps and setup from 94.7 to 13.3 ps.

At global route the library's setup repair took 33 of the stages out again
and left the inputs 7.5 ps short of hold, so detailed routing did not
start. The stages are now ``dont_touch``, with their supplies connected
first, since ``global_connect`` passes over such cells and the next tree
stopped on 35 unconnected supply pins. Hold goes to 15 ps at FF where setup
keeps 20 ps at SS, because detailed routing waits for hold but lets setup
in within 50 ps.

Input registers at the south edge
---------------------------------

With the stages kept, hold was met at global route (+1.0 ps), but setup
missed by 93.5 ps, again on the inputs. Global placement had drawn their
registers towards their loads, so the stages drove long wires::

  Startpoint: evt_data[103] (input port clocked by clk)
     1    7.3   60.3   53.8 1197.6 ^ hold_input_0_296525/Y (BUFx2_ASAP7_75t_R)
     1    7.4   62.2   67.6 1265.2 ^ hold_input_1_297755/Y (BUFx2_ASAP7_75t_R)
     1    4.1   37.1   57.6 1322.8 ^ hold_input_2_298736/Y (BUFx2_ASAP7_75t_R)
                             -93.5   slack (VIOLATED)

The floorplan now guides the 725 registers of the top's inputs into a band
8.64 um high along the south edge, under their pins, for global placement
only. After the tree this took setup from -44.2 to -13.5 ps with hold at
+4.8 ps, and the port registers from 36.2 to 17.3 ps off the mean at SS.
At global route setup missed by 29.4 ps, within the 50 ps that detailed
routing allows, but one hold path was left 2.0 ps short, so detailed
routing did not start. It is the chain's first hop, from ``scan_in[0]``,
which the func constraints time like the other inputs from the top, to its
first SI pin, 16 fF of wire away::

  Startpoint: scan_in[0] (input port clocked by clk)
     1   16.1   48.3   26.9  178.7 v input5369/Y (BUFx2_ASAP7_75t_R)
                55.7    9.3  188.1 v g_flight[0].queue[2][3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                              -2.0   slack (VIOLATED)

Its setup at the tree was below the 20 ps that the input stages keep, so it
got no stage, and the resizer's HB4 cell fits it no better than the other
inputs. The scan inputs now get stages whatever their setup. With that, the
global route of commit ``b97f56f`` met every condition of detailed routing:
no overflow, setup -26.2 ps (TNS -269.6 ps), hold +4.0 ps in func and in
shift, no electrical violation, 67.1% utilization and 2.0% SLVT. Detailed
routing was not started, because it could not have finished in the time
left.

Result
------

=======================  ===========  ==========  ===========  ===========  ==========  ==========
Figure                   first tree   margin 5    stages kept  stages kept  band        band
                         (2143c28)    (e7fe06c)   (55acefe)    (55acefe)    (7409615)   (7409615)
Stage                    tree         tree        tree         global       tree        global
=======================  ===========  ==========  ===========  ===========  ==========  ==========
setup WNS at SS          -19.7 ps     +5.1 ps     -44.2 ps     -93.5 ps     -13.5 ps    -29.4 ps
setup TNS                -184.0 ps    0           -1,033.5 ps  -3,184.7 ps  -64.3 ps    -302.0 ps
hold WNS at FF           -24.6 ps     -26.8 ps    +4.7 ps      +1.0 ps      +4.8 ps     -2.0 ps
electrical violations    7            0           0            0            0           0
insertion SS/FF          291/166 ps   298/170 ps  298/170 ps   309/177 ps   280/160 ps  290/166 ps
skew SS/FF               34/24 ps     61/39 ps    61/39 ps     68/41 ps     72/43 ps    73/45 ps
port flops from mean SS  16.6 ps      36.2 ps     36.2 ps      39.7 ps      17.3 ps     19.7 ps
overflow                                                       0                        0
utilization              65.6%        64.5%       66.0%        66.3%        66.9%       67.1%
SLVT                     0.8%         0.7%        1.9%         2.2%         1.8%        2.0%
=======================  ===========  ==========  ===========  ===========  ==========  ==========

Before repair, each tree missed setup by 152 to 169 ps at clock-gate
enables, which are clocked ahead of their flops (the write-back buffer's
``u_first_gate`` in the first tree, a miss-table data gate in the last),
and setup repair closed those paths. Placement with the band ended at
-0.3 ps with ideal clocks, against +29.6 ps without it.

The picture ``doc/l1d_release.png`` is the global route of the band run
(commit ``7409615``), drawn by ``flow/lib/place_picture.tcl`` and scaled to
480 pixels: the four regfiles halfway up at the west end, the input band
along the south edge. It is not a final layout.

Sign-off runs
-------------

``signoff run --only design,bench`` and a run of ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants`` at ``-j 2`` gave:

- ``design`` fails: "3 macros of the RTL are missing from "macros":
  fakeram_256x128, fakeram_256x64, fakeram_32x46". The level's design file
  lists the SRAM wrappers among its sources but not their macros.
- ``bench`` passes through the top, with 2 load hits a cycle, 1 row a cycle
  on release and a hit latency of 7.
- ``mutants`` fails: 16 of 30 caught over all modules (85% needed) and 12 of
  20 in control logic (70% needed). The survivors lie in the miss table and
  the walker, for example ``allocate[index] | replayed[index]`` stuck at 1.
- ``coverage`` is open: 87.17% of branches against 90%.

An early run on the global route with the stages kept passed ``sdc``,
``constrained``, ``exceptions`` and the tap rule in both modes, with the
scan ports at 5 ns in shift mode.

Not checked
-----------

Detailed routing, fill, ECO, the final database, the GDS, the scan shift
simulation and the whole sign-off run were not reached. The global route of
``b97f56f`` is the start for them. Shift mode was timed
only by the flow's hold repair and the early run.
