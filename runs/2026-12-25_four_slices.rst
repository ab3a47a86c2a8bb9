Four slices without a way, the release partition's survivors and the top on the present partitions
===================================================================================================

The miss table with four slices waiting for a way
-------------------------------------------------

The count in the specification (Miss table) left one case open after the
mend of D54: four slices at once, each with two entries waiting for a way.
A directed case of the bench now reaches it on the RTL of c8e07bf. It loads
four lines of set 5 in every slice on port 0, then a fifth line of that set
twice, and each of the four lines again on port 1, while L2 answers its
reads in rounds of four after 60, 100, 65 and 75 cycles. Each fifth-line
load leaves its slice as ``EV_NO_WAY`` and its second load joins it, so the
table holds eight entries that wait for a way, while each miss queue holds
the four joins that keep the ways of its set pinned. The top asks for a
queue head only while an entry is free, so nothing moves again:

.. code-block:: text

   ERROR at edge 1672: D54: load #21 ... accepted 148 has not returned 1500 cycles after the last request
   BENCH FAIL (24 errors)

It failed the same way with seeds 1, 2, 3, 7 and 19, and in 40 of 40 runs
with 15 cycles of jitter on every L2 latency and on the start of port 1.
A loose random search of other schedules (340 runs, scratch, not kept)
found none, as the earlier search had not.

The mend is in the top alone (e9521b9), so that both partitions keep their
RTL and layouts. The top's event logic asks a slice outside the no-way
state for its queue head only while fewer than two other slices are in
that state or were asked at one of the last four edges, since the kind of
a head is known only once it reaches the top's event register. At most
four entries then wait for a way. While a slice is held back only by asks
in flight, no other slice outside the state is asked; a first version
without that rule let two slices asked in turn keep a third one out. The
eight-cycle slot drop leaves out slices held back by two slices in the
state. A simulation assertion checks that at most two slices are at risk.

=====================================  ===============  ===============
Bench run                              c8e07bf          e9521b9
=====================================  ===============  ===============
four slices (review case, d54)         24 loads lost    passes
three slices and misses of a fourth    not written      passes
``make test``                          12 of 12         12 of 12
workload: hits, releases, latency      2.000, 1.000,    2.000, 1.000,
                                       0.311, 7         0.311, 7
=====================================  ===============  ===============

Neither Murphi model covers more than one slice, so the rule is not
model-checked. The bench's simulated times of the other runs moved by at
most 1.5% (``test=l2hold``, 135 against 133 us). Where two asks are in
flight, a third slice waits three to four cycles even with no slice in the
no-way state; no measured figure changed, and no run measures the miss
rate under that load.

The release partition's surviving mutants
-----------------------------------------

The whole sign-off run of run ``rtl-mends`` left five of 30 mutants of the
release partition alive. Each was applied by hand to a scratch copy of the
RTL and every bench run passed on it. Three now have cases in the review
run, each failing on its mutant and passing on the RTL:

=========  ===========================================  ===============================================
Mutant     What it changes                              Review case, failure on the mutant
=========  ===========================================  ===============================================
17         entry 5's slice bit inverted where it sets   an access without a way at every table depth,
           ``mt_no_way``, so the top stops the wrong    with hits of the other slices: 46 of 48 hits
           slice                                        not at a + 7 at depth 5
8          ``l2_rsp_ready`` low for a second cycle      a store that meets six L2 responses, moved one
           after a response meets a store               cycle a round: low for 2 cycles
27         a log entry listed twice waits for a walk    a release whose log lists half of its lines
           slot of its slice                            twice: 0.256 rows a cycle, against 0.9
=========  ===========================================  ===============================================

The two cases of mutants 8 and 27 rest on two rules that the interface
specification (L2 channels) and the specification (Release rate) now
state. Mutant 13 sets bit 0 of the first command order register on every
edge, a bit that is already set from reset on whenever no slice is chosen,
because the top raises ``slot_ok_smb`` only with ``slot_ok``; sign-off
drives the partition's inputs freely and will report it. Mutant 2 stops
the hold of one walk slot from withholding a replayed store of one entry,
which then comes back as ``EV_HELD``, and lets that slot's clean pass a
pending fill that later writes the same bytes; no specified outcome
changes, and no case catches it.

The whole sign-off run of the release partition at 933da09 (same layout,
bench with the three cases) caught 28 of 30 and 16 of 20 in control logic
and failed only because the pending row of the mutant check was still
listed. The row is gone. The run again at c1da0cd, whose bench holds the
top with the four-slice rule, is SIGNOFF PASS with 26 checks passed and the
same mutant figures (``--record``, figures in ``runs/signoff.csv``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2149 s
   SIGNOFF PASS l1d_release: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Slice clock slew and the inputs into R2
---------------------------------------

The slice's whole sign-off run of run ``rtl-mends`` failed its clock slew
on 7 pins at TT. A TT session on the final layout named two causes, both
present in the tree stage's database already:

- ``held_set[0][9]`` hung on the trunk net ``clknet_3_3_0_clk_regs``
  (82.4 ps), which also drives 17 leaf buffers and 3 SRAM clock buffers;
- the leaf net ``clknet_leaf_8_r3_data_clk`` held 20 flops from x = 27 to
  174 um, four of them 111 um from their leaf buffer (up to 77.4 ps).

The slice's tree stage now moves each flop on a net that drives more than
one tree buffer, or more than 40 um from its leaf buffer, to the nearest
leaf net with the same clock source (8224a91). On the placement of run
``rtl-mends`` it moved 8 flops, and a scratch build from there to a final
layout (run ``stray-sinks``) gave:

===========================  ==============  ==============
Slice                        rtl-mends       stray-sinks
===========================  ==============  ==============
skew at SS, tree stage       119.1 ps        66.5 ps
skew at SS, final            115.8 ps        71.9 ps
clock pins over 55 ps at TT  14 (82.4 ps)    none
setup at SS, final           -3.3 ps (3)     -3.1 ps
===========================  ==============  ==============

The TT figures come from a session on each final's own extraction, not
from sign-off, which did not run on the scratch build. It is not the
slice of record: the top was laid out on the views of run ``rtl-mends``.

The setup misses are the inputs into R2 in both builds. On the worst of
them (``cmd_data[449]``) sign-off's input delay puts the data at
1,132.6 ps, three BUFx2 hold buffers and the input buffer take 92 ps at SS,
and the capturing flop is clocked 37 ps ahead of the register that the
budget counts from, which leaves -3.1 ps. The same path keeps +29.6 ps of
hold at FF once routed, while the global route's estimate read +21.6 ps.
A scratch step at the end of the global route that removes such buffers
while hold keeps 5 ps removed only 3, on the route's estimates, and left
-15.5 ps at that stage (against -17.1 ps); it was not kept.

The top on the present partitions
---------------------------------

The top's flow ran on the views of both partitions' finals of run
``rtl-mends``, with the top's RTL before the four-slice rule (c8e07bf), on
6 threads and 12 to route (stage metrics in ``build/l1d_top/reports``):

==============  ===============================================================
Stage           Figures
==============  ===============================================================
placement       -3.4 ps of setup at SS, +1.6 ps of hold, 1,270 s
tree            -357.2 ps and -228.5 ps before repair, -34.0 ps and +1.5 ps
                after it; insertion 671.4 ps and skew 367.1 ps at SS; 1,039 s
global route    zero overflow; -258.6 ps and -46.7 ps before repair, -145.0 ps
                (TNS -71.3 ns) and +2.2 ps after it; 75 electrical violations
                left; insertion 728.3 ps and skew 422.4 ps at SS
detailed route  0 violations after the second run, started alone
final           from the filled layout: -225.8 ps of setup at SS (TNS
                -103.9 ns), -9.8 ps of hold at SS and -15.6 ps at FF, 160
                electrical violations, 57,028 cells, 7.2% SLVT
==============  ===============================================================

The worst path at the global route runs from the input queue register
``u_queue1.entry0_n[278]``, clocked 758.1 ps after the clock port at SS,
through the command multiplexer of ``u_slice1`` (an AO221 of 276.6 ps
driving 10.3 fF) into ``u_slice1/cmd_data[206]``, whose clock pin the tree
reaches at 381.3 ps and whose model counts 177.1 ps of setup behind it. The
top's registers are clocked about 90 ps after the slices' own flops.

The first detailed route ran beside two scratch routes of the slice (16 and
15 GB) and was stopped by the kernel's out-of-memory handler in its ninth
pass, with 292 violations left, after two hours:

.. code-block:: text

   Out of memory: Killed process 1101 (openroad.bin) total-vm:23602140kB, anon-rss:22979196kB

The scratch routes had outlived the ``make`` that started them. The route
was started again alone, with the final stage set to take the filled
layout (``make final-l1d_top ECO.l1d_top=0``), since the top's ECO stage
routes the whole top again and does not fit in the session. No sign-off
run has run on this final yet. Its scan shift and reset simulation pass
(``make check-scan-l1d_top check-reset-l1d_top``). Flat timing with the
partitions' finals fails at every corner on hold and at SS on setup:

.. code-block:: text

   FLAT FAIL func slow: setup WNS -245.1 ps, hold WNS -30.0 ps
   FLAT FAIL func fast: setup WNS 123.1 ps, hold WNS -25.0 ps
   FLAT FAIL shift slow: setup WNS 5997.2 ps, hold WNS -34.7 ps
   FLAT FAIL shift fast: setup WNS 7112.6 ps, hold WNS -23.6 ps

In shift mode the script timed all 49,140 scan inputs, the first top
layout that its new check has read.
