l1d_top placement with grants from flops
========================================

These runs placed the top again after changes to its RTL, its scan chains
and its partition views, with ``make place-l1d_top`` on four threads. Timing
is at the slow corner with the func constraints, 30 ps of setup uncertainty,
5% derates, no scan exception, ideal clocks and placement parasitics. Paths
into and out of a partition end at its timing model, whose SRAM and regfile
delays rest on typical-only views, so every figure here is an estimate. The
partition views were written from the partitions' placed databases of the
same hour.

Queue head to command select
----------------------------

The second placement of the run record "l1d_top placement" missed by
141.3 ps with scan exceptions that were later withdrawn. Every worst path ran
from a queue head through the 42-bit same-row compare and the arbiter's
grant, about 640 ps of logic, into a command select that fanned out to 642
multiplexers. Commit ``641e529`` takes the compare and the grant's late terms
out of that path, and leaves every port cycle as it was:

* The same-row flag of the two queue heads is a flop. It is loaded with the
  heads, from the compare of whichever pair the heads will hold after the
  edge (the head kept, the second entry or the request on the port), so it
  always equals the compare of the two heads.
* The wide fields of a slice command (line tag, set, row, byte enables and
  data) are selected from the release operation, the credits, the port slots
  and the round-robin bit alone. They differ from the grant's choice only in
  cycles whose command the slice does not read (no command, a clean, a
  fence) or in which both ports load one row. The valid, operation, ports,
  scope and request tags still follow the grant exactly.

The first placement with these changes (row ``same-row-flag``) ended at
-20.4 ps, within the placement goal of -50 ps. Its worst path ran from a
queue head through the configuration decode into the first stage of the
configuration delay line::

  Startpoint: u_queue0.entry0_n[584]$_DFF_P_
  Endpoint: u_config.data0[0][1]$_SDFF_PP0_
     1    3.5   34.3  133.7  829.2 v _37489_/Y (OA211x2_ASAP7_75t_SL)
                              -20.4   slack (VIOLATED)

Partition outputs
-----------------

That figure left out every path after a partition output. The partition
views were written from placed databases, whose clock net has no buffer, and
each model carried that net's delay as its clock tree path (2,020 ps in the
slice's SS view, 1,837 ps in the release partition's). With the top's ideal
clock, OpenSTA takes the tree path off the clock-to-output arc, so a slice
output arrived at -1,752 ps::

  0.0    0.0 ^ u_slice0/clk (l1d_slice)
  -1752.3 -1752.3 ^ u_slice0/res_kind[1] (l1d_slice)
          1260.9   slack (MET)

The top's delay after that pin was 1,461 ps on a chain of seven weak
buffers, because repair never saw it. Commit ``c0fd17a`` sets the tree path
of views written before the clock tree to zero, since a placed partition has
no tree, and the arcs then give the outputs 200 to 270 ps at SS.

With the outputs timed, R6 and the event register would have waited for each
slice's result kind before their 512 and 700 multiplexers. Commit
``f356778`` selects their slice from the top's own record of the commands in
R2 to R5, as the specification's crossbar section describes, and the result
kind reaches only their clock gates. A scratch copy of the RTL with checks
added showed in all twelve bench runs that the record names exactly the
slice whose result is taken whenever one is taken. With this change,
synthesis folded the two wide-field selects into every multiplexer and
added 1,300 cells, which took the top over its limit of 26,000 cells, so
commit ``4cf96ea`` keeps each select as one net (25,491 cells).

The placement with timed outputs (row ``result-records``) missed by 137.6 ps
with 856 endpoints below -50 ps. Its categories of failing paths were:

==============================================  ========  =============================
Path                                            Worst ps  Cause
==============================================  ========  =============================
release command to the wide-field selects       -137.6    port slots from the release
                                                          command, then the select's
                                                          620 loads
``evq_nonempty`` to the fence and every slice   -124.4    unregistered slice output
queue head to the far byte lanes of slice 1     -99.3     600 um of wire
queue head to the configuration delay line      -90.6     grant into the first stage
``init_done`` to ``req1_ready``                 -89.9     unregistered slice output
==============================================  ========  =============================

The release path ran::

  Startpoint: u_release (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_slice1 (rising edge-triggered flip-flop clocked by clk)
     1    1.5   18.6  224.9  224.9 ^ u_release/cmd_slice[0] (l1d_release)
     1    7.5   41.8   46.6  566.6 v _30840_/Y (OR3x2_ASAP7_75t_SL)
    11    7.3   20.2   34.6  709.8 v place49599/Y (BUFx6f_ASAP7_75t_R)
                22.3    1.7 1038.4 ^ u_slice1/cmd_be[35] (l1d_slice)
                            -137.6   slack (VIOLATED)

Commit ``9369998`` brings the port slots into each select at its last gate,
with the rest of the select settled from flops. Commit ``cd9f9bf`` registers
the slices' ``init_done`` before the ready count reads it (every slice raises
it four edges before the count ends, so the first accepted transfer keeps its
edge), and loads the configuration read value into the delay line on every
edge and clears it at the line's end, so the grant no longer reaches the
line's first stage. The twelve bench runs pass after each change, and the
workload run prints load hits 2.000, hit latency 7 and release 1.000.

The placement with these changes (row ``port-slots-last``) came out worse,
at -196.4 ps. Its worst paths still ran from the release partition's
``cmd_slice`` through the port slots, now into the last gate of each select,
and then through a buffer of fanout 64 and 175 ps of wire to the far byte
lanes of slice 1::

  Startpoint: u_release (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_slice1 (rising edge-triggered flip-flop clocked by clk)
     1    1.6   16.3  216.9  216.9 v u_release/cmd_slice[0] (l1d_release)
    64   82.5  161.7   45.1  576.6 ^ place49990/Y (BUFx6f_ASAP7_75t_SL)
     1   10.4   80.0  145.7  722.3 ^ _31302_/Y (AND3x2_ASAP7_75t_L)
     1    4.9   24.9  120.0 1092.3 ^ place48876/Y (BUFx6f_ASAP7_75t_R)
                            -196.4   slack (VIOLATED)

The gain of the restructured select is smaller than the spread between two
placements of nearly the same netlist, so the second figure does not measure
the change. The same run showed a chain end far from its pin::

  Startpoint: g_arbiter[0].u_arbiter.missq_count[0]$_SDFF_PN1_
  Endpoint: scan_out[6] (output port clocked by clk)
                             -180.7   slack (VIOLATED)

Scan chains
-----------

The top's placement now has a script of its own (commit ``b238b66``), which
stitches each of the 16 chains from its ``scan_in`` pin through top flops
to a partition chain and from there through top flops to its ``scan_out``
pin. Each top flop goes to the leg whose straight line passes nearest, and a
leg is walked as a serpentine along its line. In the run above, the east leg
of chain 6 was left with a flop of the arbiter 620 um from ``scan_out[6]`` as
its last, so commit ``536ee8b`` reserves for each chain the free flop nearest
its ``scan_in`` pin as its first and the free flop nearest its ``scan_out``
pin as its last, never the first stage of the reset synchronizer. The whole
chains have 3,022 to 3,023 flops (182 and 146 top flops around a slice chain
of 2,693 to 2,694, 251 and 200 around a release chain of 2,571). Links
inside a leg still reach 100 to 600 um where the nearest-leg rule runs out
of flops near a line. They are flop-to-flop wires, timed in func mode like
any other, and need no exception.

Fourth placement
----------------

Commit ``b342367`` takes a waiting release completion straight from the
completion queue into the port slots, which is the same function with two
fewer levels, and commit ``536ee8b`` reserves the chain ends and repairs
setup a second time on the legal placement. The first repair ended at
-267.0 ps and the second took it to -199.6 ps. The result (row
``second-repair``) is -202.4 ps. The worst path again starts at the release
partition's ``cmd_slice``, and its multiplexer drives a far pin of slice 1
through 190 ps of wire with no buffer::

  Startpoint: u_release (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_slice1 (rising edge-triggered flip-flop clocked by clk)
     1    1.6   19.1  225.1  225.1 ^ u_release/cmd_slice[0] (l1d_release)
    10   21.1   48.8   40.1  759.6 v clone72564/Y (BUFx4f_ASAP7_75t_SL)
     1   49.6  152.7  105.5  930.7 v _31736_/Y (AO32x2_ASAP7_75t_SL)
               589.4  188.6 1119.3 v u_slice1/cmd_data[272] (l1d_slice)
                            -202.4   slack (VIOLATED)

The partition views give their inputs no transition limit, so electrical
repair does not see the 589 ps of slew at the pin, and the placement reports
a single slew violation elsewhere.

The netlist of that run had 26,841 cells, because the small change to the
port slots again led synthesis to fold the selects into every multiplexer,
so commit ``bed589e`` takes that change back (25,691 cells). The other
changes of these runs stay.

A last trial (row ``wire-length-trial``) repeated long wires by length in
electrical repair (150 um at most), since the worst wire above was not a
slew violation. Its first setup repair ended at -282.8 ps against -267.0 ps
without it, so it was stopped during the second repair and not kept.

Results
-------

=====================  ===============  ======  ========  ======  ====  ======
Run                    Views            WNS ps  TNS ns    placed  SLVT  cells
=====================  ===============  ======  ========  ======  ====  ======
``same-row-flag``      tree path 2 ns   -20.4   -0.2      57.2%   5.0%  49,651
``result-records``     tree path zero   -137.6  -101.4    57.3%   5.2%  50,545
``port-slots-last``    tree path zero   -196.4  -202.5    57.3%   3.6%  51,259
``second-repair``      tree path zero   -202.4  -270.3    57.1%   6.7%  47,151
=====================  ===============  ======  ========  ======  ====  ======

Only the first run met the placement goal of -50 ps, and it did so because
the paths after the partition outputs were not timed. With every path timed,
the best run is ``result-records`` at -137.6 ps, and the goal is not met.
Hold read 1.6 ps or more at the fast corner with ideal clocks in every run,
and the shift mode had every endpoint constrained. The top's delays at the
partition interfaces, and the budgets that they miss, are given in the
specification's port budgets section.

Not checked
-----------

The clock tree, global and detailed routing, extracted timing, IR drop and
the shift mode's slack were not run for the top. The release partition had
no final database before the end of these runs, so the views stayed those of
the placed partitions. The CI floorplan check traces a chain only through
buffers and flops, so it cannot yet follow the top's chains through the
partitions, and the scan shift simulation has not been run on the top. The
stitched chains were checked only by the stitching script's own balance
check and by the shift mode's constraint check after placement. The record
of commands that selects R6 and the event register was compared with the
result selects in simulation only, by checks in a scratch copy of the RTL
that are not part of the bench.
