The walker's log path, two latency rules and the layouts that follow
====================================================================

Logs that list lines twice
--------------------------

A spread release whose log lists 32 of its 64 lines twice, as x, y, x for
each pair of lines of one slice, was driven at the top's ports with L2
always ready and each step started once the one before had returned. On
the RTL of 71c0248 its 128 rows were written back over 150 cycles:

.. code-block:: text

   3526 the release of 64 lines listed 96 times drained 128 rows at 0.853 rows per cycle
   ERROR at edge 3525: the release whose log lists 32 of its 64 lines twice drained 0.853 rows per cycle

A trace of the walker in a scratch copy of the bench showed two losses.
The walker read the next log word only once its four entries were taken,
and a slice whose held lines had all been cleaned dropped
``cmd_slot_request`` until the walker placed its next line, so the first
drain of that line waited for a promise made four edges later. Reading the
next word ahead alone left the rate at 0.853, because the walker was
already waiting on full slots with entries in hand. With the slot requests
for buffered entries as well it is 0.970 (ad1f254). What remains is the
walker waiting at an entry whose slice holds two lines still being
drained, while the entries behind it are of other slices.

The same construction over 8 to 128 lines in steps of 8 (scratch sweep,
not kept in the bench):

==========  ===============  ===============
Lines       71c0248          ad1f254
==========  ===============  ===============
8           0.941            1.000
16          0.970            0.941
24 to 128   0.848 to 0.901   0.955 to 0.973
==========  ===============  ===============

The specification (Release rate) now states 0.94, and the review run
checks it on the 64-line case (D57, 0.970) and on the 16-line case
(0.941). ``make test`` passes 12 of 12 with the workload figures
unchanged: 2.000 hits a cycle, 1.000 and 0.311 rows a cycle, latency 7.
The simulation assertion that a log word never arrives while the spare
buffer holds one failed, as it should, on a scratch copy whose walker
reads without waiting for the spare buffer to empty:

.. code-block:: text

   %Error: l1d_release_walk.sv:323: Assertion failed in l1d_tb.dut.u_release.u_walk: 'assert' failed.

Contention from miss-queue events
---------------------------------

A scratch bench case loaded four present lines of slice 1 on port 0 in
every cycle and, at the twentieth load, sent a release of a scope with no
logged line on port 1 (accepted at edge 235 of that run). Port 0 returned
nothing at edges 243 and 248, r + 8 and r + 13: the release's grant and
the cycle around the ask for slice 1's fence. In that run the fence was
asked for after a cycle without a port grant that came before the event
logic's own stop was due; no ``evq_drop`` was raised. The event logic's
rule, as read from ``rtl/l1d_top_event.sv``: after eight cycles in which no
waiting queue head could be asked it drops every slot promise for one
cycle and stops the port grants into the waiting slices four edges later,
so such stops come at most once in eight cycles. One stop asks for one
slice's head, and none is asked while the miss table is full, so no fixed
count per event holds. The interface specification (Latency) names the
stop and the other port's release grant (3b63f11).

A lone miss during a walk
-------------------------

The bound of the interface specification (Latency) was derived step by
step from the release partition's command choice and the top's slot
promises (a2560b5, where the steps are listed) and measured in a scratch
bench case, not kept, with L2 always ready and answering reads after 6
cycles:

==========================================  =======  ==========
Walk and victim                             Loads    Worst
==========================================  =======  ==========
every tag, dirty victims                    24,534   104 cycles
log of 240 lines, dirty victims             10,261   102 cycles
every tag, clean victims                    10,775   80 cycles
==========================================  =======  ==========

700 runs, 52,185 lone loads in all, none over the derived 119 cycles. The
allowances for cycles without a promised slot rest on these measurements,
not on a stated rule. The same runs showed that a fill loses its merging
slot to its own slice's walk drain when that slice's turn falls to the
walk (2,357 of 3,858 traced fills, 4 cycles each), and that a port can
wait up to 5 cycles without a release command in its slot while promises
hold the slice's tag write credits.

Clock arrivals of the top's groups, estimated and extracted
-----------------------------------------------------------

``make probe-port-skew`` on the top of run ``present-partitions`` gives the
mean arrival at SS of each clock gate's or the register tree's flops on
three sets of parasitics (the placement estimate and the global route's
SPEF on its global route database, the flow's extraction on its final):

==============================  =========  ============  =========
Group                           estimate   global route  extracted
==============================  =========  ============  =========
register tree                   570.7 ps   631.3 ps      590.6 ps
``u_queue1`` entry 0 gate       660.0 ps   708.0 ps      658.3 ps
``u_queue0`` entry 1 gate       663.0 ps   717.6 ps      662.2 ps
``u_release_gate``              692.1 ps   736.6 ps      697.7 ps
``u_return1`` R6 gate           706.6 ps   762.7 ps      723.7 ps
all registers, mean             670.7 ps   725.0 ps      676.8 ps
==============================  =========  ============  =========

The global route's parasitics put the top's registers about 54 ps later
than the estimate and the extraction do, while the slices' clock pins moved
by about 3 ps (381.3 ps at global route, 332.5 ps extracted for
``u_slice1``). The global route's repair therefore works on launching
clocks that are late by that much. The final's worst path is not a clock
matter: from ``u_queue1.entry0_n[256]`` (clocked at 699.6 ps) it passes
seven buffers and a command multiplexer whose input wire, driven by a BUFx12
with 67 fF, takes 291.7 ps with the cell, to ``u_slice1/cmd_data[184]``.
On the global route database the like net of its worst path
(``place60351``, half perimeter 110 um) has guides on M2 and M3 over most
of its length, whose resistance is about twice that of M4 and M5.

Partitions of run log-path
--------------------------

The release partition was built from synthesis on its RTL of ad1f254, on 4
threads and 8 to route, beside the slice's flow. The slice was built twice
from synthesis: once with a hold repair margin of 5 ps after the tree
(80ae5a1), and again with the 10 ps of before (ec65e01), which is the slice
of record. Its final database is byte-identical to that of a build from the
tree stage of 65b1700 made earlier in the same session, which gave the
figures of the scratch run ``stray-sinks``.

=====================  =================  =================  =================
Figure                 release partition  slice, 5 ps        slice, 10 ps
=====================  =================  =================  =================
setup at SS            +13.5 ps           -3.1 ps            -3.1 ps
hold at SS             +10.7 ps           -3.8 ps            +15.4 ps
hold at FF             +2.0 ps            +0.1 ps            +2.6 ps
cells                  47,120             41,498             42,151
SLVT share             1.1%               5.2%               4.6%
clock skew at SS       40.0 ps            68.8 ps            71.9 ps
=====================  =================  =================  =================

With the 5 ps margin the global route still found 622 end points under zero
hold after the margin's own pass and inserted 1,020 buffers in the pass
that may cost setup. The worst inputs into R2 kept their three hold
buffers, and scan links into ``r3_data[187]`` and ``r3_data[134]`` were
left at -3.8 ps and -2.3 ps of hold at SS, which the ECO's swaps to RVT
could not mend, so the margin went back.

Whole sign-off runs (``make check-signoff-LEVEL``, figures in
``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS l1d_release: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL l1d_slice (not signed off): 24 passed; failed: gatesim, clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The release partition's run was made twice, on the bench of 9ef6259 and of
4ad537f (with case m99), with the same verdict and mutant figures (28 of 30,
16 of 20). The slice's ``clocks`` check failed only because its pending row
had nothing left to hold (slew 51.8 ps at TT against 60 ps), and the row is
removed. ``slack`` is open on -3.0 ps at SS on 2 end points. ``gatesim``
failed in every run from the second seed and from all ones on the walker's
new assertion, which fired from random state before reset; it now waits
for four edges of reset (c372b74). The synthesized netlists of the release
partition and the top are byte-identical before and after that change.

The top of the present RTL
--------------------------

The top's flow ran on the views of both partitions' finals of run
``log-path`` (placement 798 s and tree stage 859 s on 6 threads). It
started while the slice was being built again, on views made from a copy
of the slice's final of the same flow; the views made afterwards from the
rebuilt finals are byte-identical, so make's stamps of the top hold.

==============  ===============================================================
Stage           Figures
==============  ===============================================================
placement       -3.2 ps of setup at SS, -20.0 ps of hold
tree            -408.1 ps and -214.3 ps before repair, -57.8 ps and +2.1 ps
                after it; insertion 736.9 ps and skew 343.5 ps at SS
global route    -295.8 ps and -76.8 ps before repair, -63.2 ps and +3.2 ps
                after it on the written parasitics; then ANT-0008 after the
                incremental route, every net routed again (11 minutes, zero
                overflow): -171.9 ps (TNS -52.2 ns) and -45.0 ps at FF on the
                new route's estimate, 157 electrical violations, insertion
                796.3 ps and skew 439.6 ps at SS
==============  ===============================================================

The first timing session stopped on ANT-0008 in ``check_antennas``. A
scratch session on the same database with the incremental route alone,
without the repair, kept its routes and found no antenna violation, so the
repair's changes are what leave the router without routes; why was not
found. The timing session of ba2f0f1 routes every net again in that case,
and was run by hand on the first session's database, with the stage's
stamp written first, so that make takes its result as the stage's.

The detailed route ended with 0 violations after 5,335 s on 12 threads
(peak 29.7 GB), and the final stage ran from the filled layout without the
ECO stage (``make final-l1d_top ECO.l1d_top=0``):

==============  ===============================================================
Stage           Figures
==============  ===============================================================
final           -250.4 ps of setup at SS (TNS -62.7 ns) from
                ``u_queue1.entry0_n[359]`` into ``u_slice1``; -25.0 ps of hold
                at SS and -51.3 ps at FF from ``u_slice1`` into
                ``u_return1.r6_data[350]``; 430 electrical violations;
                insertion 754.1 ps and skew 437.8 ps at SS; 58,294 cells,
                8.3% SLVT
==============  ===============================================================

No sign-off run, scan shift, reset simulation or flat timing ran on it.

Mutants of the slice
--------------------

The slice's whole sign-off run of run ``log-path`` caught 27 of 30 mutants
and 18 of 20 in control logic. Its survivors were run against the check's
own mutated netlist (``+signoff_mutant=N``) in a bench compiled with the
check's own commands. Case s16 (1bb7d51) kills mutant 16: a release must
not return before the victim rows of a line evicted into pending entry 10
reach L2, while the miss table is full and the eviction's event still waits
in the slice's miss queue.

.. code-block:: text

   ERROR at edge 166989: the release returned at edge 166989 before row 0 of the evicted line b4f3848f8a80 reached L2
   BENCH FAIL (8 errors)

``signoff run --only lock,design,bench,mutants`` at a706533 then caught 28
of 30 and 18 of 20. Mutants 21, 26, 92 and 98 change no outcome at the
top's ports; the argument for each is in the commit of 1bb7d51.
