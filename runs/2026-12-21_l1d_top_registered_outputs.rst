l1d_top placement with registered partition outputs
===================================================

The best placement of the top with every path timed had missed the
placement goal of -50 ps by 87.6 ps (row ``result-records``, -137.6 ps). Its
failing paths started at partition outputs that steered the top's decisions
in the same cycle, and at queue heads far from the byte lanes of slice 1
(run record "l1d_top placement with grants from flops"). The runs below
placed the top again with ``make place-l1d_top`` on four threads, with the
partitions' placed views of 01:23 to 01:25 (LEF of 23:41 and 23:42), which
the make commands kept as they were. Timing is at SS with the func
constraints, 30 ps of setup uncertainty, 5% derates, ideal clocks and
placement parasitics, and rests on the typical-only SRAM views, so every
figure is an estimate.

Changes
-------

Commit ``5d45218`` changes the top's RTL and leaves every partition port as
it was:

* The release partition's command is loaded into a release command register
  in the top (one for all four slices, clock-gated on a valid operation or
  clean) before a slice takes it. A promise made at edge ``e`` now stands for
  the slot of edge ``e + 4``. The arbiter's promise pipeline has a third
  stage, the hold-off rule counts three promises in flight, and the event
  logic's eight-cycle drop blocks port grants four edges after it.
* Each slice's ``evq_nonempty`` is registered in the event logic. A slice
  asked at one of the last three edges is not asked again. The
  specification gives the argument that the late copy is safe.
* The wide command fields of each slice are picked by three selects
  (release command, port 0, port 1), one-hot but for a shared load, which
  takes both ports, so each bit is one AND-OR gate from flops. Synthesis went from 25,691 to 22,860
  cells, with 6,413 flops against 5,741.

The first floorplan of ``5d45218`` stopped on an unconstrained endpoint::

  Warning: There is 1 unconstrained endpoint.
    rel_fields_n[653]$_DFF_P_/D
  Error: floorplan.tcl, 7 timing checks in mode func:

That flop held bit 2 of the release command's operation. The release
partition never sends a fence, so its netlist ties ``cmd_op[2]`` low and its
timing model has no arc to the pin. Commit ``5be04b0`` keeps only the two
low bits of the operation and adds simulation assertions: a release command
arrives only in a slot promised four edges before, and the event logic
selects at most one release-bound result a cycle, always the one that is
bound.

Placement
---------

The first setup repair started from -446.3 ps and ended at +0.3 ps, and the
second, on the legal placement, at +0.2 ps::

     Iter | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
        0*|       0 |       0 |        0 |      0 |     0 |    +0.0% | -446.328 |   -23287.1 |  -519976.9 |   2577 | u_slice1/cmd_be[62]
     final|     132 |    1715 |        8 |      1 |    38 |    -0.0% |    0.290 |    -3755.6 |        0.0 |      0 | u_event.event_q_n\[634\]$_DFF_P_/D

After the last legalization the worst path runs from a slice's result kind
into the event logic's miss-table count::

  Startpoint: u_slice1 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_event.miss_count[3]$_SDFF_PN1_
     1   24.2  193.5  280.8  280.8 ^ u_slice1/res_kind[1] (l1d_slice)
                14.7    0.0  949.3 v u_event.miss_count[3]$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L)
                              -2.6   slack (VIOLATED)

===========================  =================  =====================
Figure                       ``result-records``  ``registered-outputs``
===========================  =================  =====================
commit                       ``c0fd17a``        ``5be04b0``
setup WNS at SS              -137.6 ps          -2.6 ps
setup TNS                    -101,401.7 ps      -4.6 ps
hold WNS at FF               +1.6 ps            +1.6 ps
placed utilization           57.3%              57.1%
SLVT share                   5.2%               2.0%
placed cells                 50,545             47,036
synthesized cells            25,691             22,860
electrical violations        43                 12
===========================  =================  =====================

The worst slack of each kind of path in ``registered-outputs``:

================================================  ========
Path                                              Slack ps
================================================  ========
slice result kind to the miss-table count          -2.6
queue head to the configuration delay line         -0.8
queue head valid through a select to slice 1       -0.3
queue head data to the far byte lanes of slice 1   +18.8
release command register to the slices             +2.8
release command register to ``relreq``             +7.3
release outputs to the top                         +136.2
``evq_nonempty`` to its registered copy            +341.7
================================================  ========

Five endpoints have negative slack, all above -3 ps, and the shift mode had
every endpoint constrained. The 12 slew violations were left by setup
repair, the worst at a flop of the configuration delay line (668 ps against
320 ps), for the repair after the clock tree.

Port budgets
------------

``make budgets-l1d_top`` on this placement measures no path that runs from
one partition through the top to another. The specification's port budgets
section gives the delays of each interface against its budget.

Clock tree on the placed views
------------------------------

``make cts-l1d_top`` on this placement (flow of ``a887304``) built the tree
and was stopped before its repair, since the figures before repair could not
be repaired::

  top flops: mean clock arrival 5864.5 ps at SS
  u_slice1/clk: 4283.9 ps at SS
  u_slice3/clk: 6096.0 ps at SS
  before repair: insertion_slow_ps 5872.1 skew_slow_ps 2709.6 ... wns_slow_ps -2951.3 hold_fast_ps -4764.6

A view written from a placed partition has no tree, so its clock pin carries
the partition's whole clock net (1,218 fF in the slice's SS view, 1,555 fF in
the release partition's) and no insertion delay. Each leaf buffer of the
top's macro tree drove one of these pins, and the clock gates that shared
it, so the top's tree is meaningful only with views of partitions that have
their own trees.

Not checked
-----------

The bench passes 11 of 12 runs on the RTL of ``5be04b0`` with the committed
partitions, and the review run fails on its D51 case only. The workload run
prints load hits 2.000, release 1.000 rows a cycle and hit latency 7, and
the release of lines all in one slice fell from 0.336 to 0.311 rows a cycle.
The assertions were checked by building the bench with Verilator's
``--assert``: none fired in the 12 runs, and with the promise checked two
edges before instead of three, the arbiter's assertion failed in the
release, misses and workload runs. The bench as ``make test`` builds it does
not enable assertions. The placed views are older than the partitions'
current databases. Clock tree, routing and extracted timing of the top were
not reached with this placement.
