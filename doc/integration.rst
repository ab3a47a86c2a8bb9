Integration notes
=================

Freistadt-L1 is handed to chip integration as one hard macro, ``l1d_top``.
It contains four placements of the partition ``l1d_slice`` and one of
``l1d_release``, all built from this repository, and the top's own logic
between them. It has one clock, one synchronous reset and one supply pair,
and it is connected to the load-store unit on its west edge, to the vector
register file on its east edge and to L2 on its north edge. The ports and
their behaviour are given in the interface specification, and the sizes
that these notes quote are derived in the specification.

Hand-off views
--------------

Every level is handed off as a set of views of its own, because the top's
GDS, netlist and SPEF hold ``l1d_slice`` and ``l1d_release`` as cells, and
those of the partitions complete them. ``make handoff`` writes the views of
all three levels into ``build/handoff`` from the final stage of each level as
it stands, and it stops when a file of a final stage is missing. ``make
signoff`` builds the final stages first.

============  =============================================================  =========================================
View          File under build/handoff                                       Source
============  =============================================================  =========================================
GDS           ``LEVEL.gds``                                                  ``6_final.gds`` of the final stage
netlist       ``LEVEL.v``                                                    ``6_final.v``
SPEF          ``LEVEL.spef``                                                 ``6_final.spef``
LEF abstract  ``LEVEL.lef``                                                  ``write_abstract_lef`` on ``6_final.odb``
Liberty       ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``  ``write_timing_model`` on ``6_final.odb``
SDC           ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``                        ``constraints/``
============  =============================================================  =========================================

The abstract blocks every routing layer up to the level's top layer apart
from the pins. Each timing model is written in an OpenROAD session of its
own with only its corner's Liberty loaded, because with several corners
loaded every model gets the slow corner's clock-to-output. The session reads
the func SDC without its ``set_driving_cell`` lines, because
``write_timing_model`` would count the driver into every arc and the top
would count it again. The clock is propagated through the level's own tree,
so every arc includes the level's insertion delay. ASAP7 has one set of
extraction rules, so the one SPEF of the final stage serves all three
corners. The models of the top read the partitions' models of the same
corner, so the partitions are handed off first. Every figure of a model
rests on the typical-only views of the SRAMs and register files and is an
estimate.

Both partitions have been handed off from the final layouts that pass
their sign-off runs, the slice from commit 505e213 and the release
partition from commit 0fc5ea1. The top has no final database yet.

The stages of every level have make targets of their own, with ``LEVEL``
one of ``l1d_slice``, ``l1d_release`` and ``l1d_top``. Each stage reruns
only when the content of one of its inputs changes. ``make synth-all``
synthesizes the three levels.

==========================================  ====================================  ============================================
Target                                      Stage                                 Output
==========================================  ====================================  ============================================
``synth-LEVEL``                             synthesis to scan flops               ``1_synth.v``
``floorplan-LEVEL``                         outline, macros, pins, power grid     ``2_floorplan.odb``
``place-LEVEL``                             placement, scan stitching             ``3_place.odb``
``cts-LEVEL``                               clock tree and repair                 ``4_cts.odb``
``grt-LEVEL``                               global routing                        ``5_1_grt.odb``
``route-LEVEL``                             detailed routing                      ``5_2_route.odb``
``fill-LEVEL``                              fill and extraction                   ``5_3_fill.odb``, ``5_3_fill.spef``
``eco-LEVEL``                               timing ECO on the routed layout       ``5_4_eco.odb``
``final-LEVEL``                             final database and views              ``6_final.v``, ``.gds``, ``.spef``, ``.def``
``views-l1d_slice``, ``views-l1d_release``  partition abstract and timing models  ``build/views``
``handoff``, ``handoff-LEVEL``              hand-off views                        ``build/handoff``
``scan-shift-LEVEL``                        shift simulation through every chain  report under ``scan_shift``
``check-floorplan-LEVEL``                   floorplan and scan targets            check on the floorplan and placement
``signoff``                                 every level to GDS, and every check   ``build/handoff/results.txt``
==========================================  ====================================  ============================================

The top reads the partitions through their abstracts and timing models in
``build/views``. ``views-l1d_slice`` and ``views-l1d_release`` build them
from the placed partitions (``VIEW_STAGE`` 3_place) until the partitions are
routed, and from the final stage with its SPEF when ``VIEW_STAGE`` is
6_final, as ``make signoff`` sets it.

Sign-off run
~~~~~~~~~~~~

``make signoff`` builds the final stages of both partitions and their views
from those stages. It then builds the top's final stage while the
partitions' hand-off views and checks run beside it, then the top's hand-off
views and checks, and the targets check last, since that reads every
level's sign-off reports. It stops at the first build step that fails; each
check runs whatever the others give, and the result of each is listed in
``build/handoff/results.txt``. A check that cannot run fails.

=============================  ============================================================  ====================================
Check                          What passes                                                   Target
=============================  ============================================================  ====================================
``check-signoff-LEVEL``        ``signoff run signoff/LEVEL.toml`` ends ``SIGNOFF PASS``      ``build/signoff/LEVEL_full``
``check-scan-LEVEL``           ``make scan-shift-LEVEL`` ends ``SCAN PASS``                  every chain of the final netlist
``check-reset-LEVEL``          ``scripts/reset_sim.tcl`` ends ``RESET PASS``                 control outputs after reset
``check-flat-MODE-CORNER``     ``scripts/flat_timing.tcl`` ends ``FLAT PASS``                setup and hold of all three levels
``check-targets``              ``scripts/check_targets.tcl`` ends ``TARGETS PASS``           targets that sign-off does not measure
=============================  ============================================================  ====================================

The reset simulation runs the level's final netlist in Icarus, the top
together with the partitions' final netlists, with four-state cell models
that Yosys writes from the typical Liberty files at build time and the SRAM,
register-file and clock-gate models of ``tb/models``. ``rst_n`` is held low
for eight cycles and released, ``scan_en`` stays low, every valid input stays
low, ``l2_req_ready`` stays high and every other input takes a random value
each cycle. Counting the first edge at which ``rst_n`` is sampled high as
edge 0, the control outputs must hold no x or z at any edge from 0 to 119.

=================  ==========================================================================================
Level              Control outputs
=================  ==========================================================================================
``l1d_top``        ``req0_ready``, ``req1_ready``, ``ret0_valid``, ``ret1_valid``, ``l2_req_valid``, ``l2_rsp_ready``
``l1d_slice``      ``init_done``, ``res_valid``, ``crd_missq``, ``crd_smb``, ``crd_tagwb``, ``bubble_req``, ``evq_nonempty``
``l1d_release``    ``cmd_valid``, ``cmd_clean_valid``, ``cmd_smb_request``, ``cmd_slot_request``, ``mt_credit``, ``mt_no_way``, ``done_valid``, ``l2_req_valid``, ``l2_rsp_ready``
=================  ==========================================================================================

Flat timing reads the top's final netlist with the partitions' final
netlists in OpenSTA, links one hierarchy, and reads the top's SPEF and then
each partition's, with ``-path`` for each of its instances. The order
matters, because a partition's SPEF read after the top's joins every net that
crosses the partition's edge, while the top's read last would replace the
partition's part of those nets. The parasitics are read before the
constraints, whose port budgets count from the mean clock arrival at the
registers, and again after them, since the loads that the constraints set
are timed wrongly until they are. It runs in one session
for each mode and corner, with the top's SDC of that mode and the 10% derate
of the partitions' typical-only macros. In shift mode the ``scan_en``
constant is moved to the scan flops as described under Scan. Every net with
a load must carry parasitics, setup and hold must be timed into the SI pin
of every scan flop in shift mode, and setup and hold slack must not be
negative.

The targets check reads each level's databases and sign-off report.

=====================  ==================================================================  ===================================
Target                 Measured                                                            Limit
=====================  ==================================================================  ===================================
utilization            cell and macro area over core area at the floorplan, partitions     54% slice, 55% release partition, within the tolerance of the level's setup
SLVT share             SLVT cells over all cells of the level's own final database         at most 32%
plain channel          a gap between two macros, or two partitions at the top, that no     at most 12 um
                       other one enters and that no signal pin faces
outline                die width over height of the top, wide west to east                 1.5 within 5%
static IR drop         the top's drop plus the larger of the partitions' drops, from the   at most 3%
                       ``ir`` figures of the three sign-off runs
=====================  ==================================================================  ===================================

Each level's own share of the drop (1.0% in a partition, 2.0% at the top)
is a limit of its sign-off configuration, so the sign-off run judges it. A
cell in a partition sees the top's drop and its own partition's, never that
of the other partition.

Outline and pins
----------------

The outline is a rectangle of 557.3 x 371.5 um, wide west to east, for the
slice abstract that the top reads today. It follows the slice abstract, and
the specification gives the rule and the smaller outline that the slice's
current netlist will give. The top routes signals on M1 to M7, and M8 and
M9 carry only its power grid.

=====  =========================================================================  ======
Edge   Pins                                                                       Layers
=====  =========================================================================  ======
west   ``req0_*``, ``req1_*``, from the south-west corner upwards                 M4, M6
east   ``ret0_*``, ``ret1_*``, from the south-east corner upwards                 M4, M6
north  ``l2_req_*``, ``l2_rsp_*``, above the release partition                    M3, M5
south  ``scan_en`` and ``scan_in`` at the west end, ``scan_out`` at the east end  M3, M5
south  ``clk`` and ``rst_n`` between slices 2 and 3                               M3, M5
=====  =========================================================================  ======

Request and return pins sit in pairs on M4 and M6 in slots of 0.192 um,
with the data bytes of both ports interleaved in byte order from the south
corner upwards and the controls after them. The L2 pins lie straight above
the release partition's own L2 pins. Each is joined to its partition pin
by a short vertical wire through a port buffer, which stands in the 16 rows
(4.32 um) between the partition and the north edge of the core.

Clock and reset
---------------

``clk`` is the only clock. It runs at 1.0 GHz in functional operation and at
100 MHz in scan shift, with 30 ps of setup and 8 ps of hold uncertainty in
both modes. The clock tree inside the macro starts at the ``clk`` pin on
the south edge. The port budgets below are referenced to the clock as it
arrives at a register of the macro near the mean insertion delay, so the
chip's side of every port is timed against that arrival. The insertion
delay is not known until the top's clock tree has been built. There is no
generated clock and no other clock domain.

``rst_n`` is a synchronous, active-low reset that the top registers twice
before it reaches the partitions, so it must be synchronous to ``clk`` and
meet the input delay of the table below. It must stay low for at least four
consecutive edges. Counting the first edge at which it is sampled high
again as edge 0, the request ports and ``l2_rsp_ready`` are first ready at
edge 40 (``RESET_TO_READY``). The interface specification gives the value of
every port at each edge of the reset. L2 must be reset together with the
cache, and the cache must be reset after scan use before it takes requests.

Power
-----

The supply pins are the VDD and VSS straps of the top's grid on M9, 1.6 um
wide at a pitch of 21.6 um, over the whole outline. M8 carries straps of the
same width at 5.4 um that cross them. The chip's grid connects to the M9 straps from
above.

The static IR-drop limit of 3% of each rail is measured from the macro's
supply pins and shared between the levels: 2.0% in the top's grid and 1.0%
in each partition. The drop analysis takes 4 mW for each
``fakeram_256x128``, 2 mW for the ``fakeram_256x64`` and 1 mW for every
other macro, and the cell power from the testbench's workload run.

Port budgets
------------

The top's constraints give every port the budget of the compute unit around
the cache, in both modes, against ``clk``. The minimum delays are 0 ps.
Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF. Every
input is captured in a flop and every output comes from a flop, except that
``rst_n`` also resets the ready flops directly.

====================================================================  ============  ======
Ports                                                                 Constraint    Value
====================================================================  ============  ======
``req0_*``, ``req1_*`` inputs, ``rst_n``, ``scan_en``, ``scan_in``    input delay   400 ps
``req0_ready``, ``req1_ready``, ``ret0_*``, ``ret1_*``, ``scan_out``  output delay  450 ps
``l2_req_ready``, ``l2_rsp_*``                                        input delay   550 ps
``l2_req_*`` outputs, ``l2_rsp_ready``                                output delay  550 ps
====================================================================  ============  ======

``l2_req_addr[5:0]`` are constant zero, because L2 moves whole rows, and
the constraints state them as such. In shift mode the same delays apply
against the 10 ns clock.

Scan
----

The macro has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Every
flop is a mux-D scan flop, and ``scan_en`` at 1 selects shift and enables
every clock gate. ``scan_en`` must be held at 0 in functional operation.

The shift SDC holds the ``scan_en`` port at 1. With the kit's view of
``ICGx1_ASAP7_75t_R``, OpenSTA passes no clock edge through a clock gate
whose SE is held at 1, so the flops behind the gates are unclocked and
their chain links untimed when the SDC is timed as it stands. The shift SDC
must therefore be timed with the constant removed from the ``scan_en`` port
and set to 1 on the SE pin of every scan flop (the ``SDF*`` cells) of all
three levels, which leaves the gates' SE pins free and their clocks
propagating. A clock-gate view that passes the clock while SE is 1 can be
used instead.

========  =============  ==================================
Chains    Partition      Partition flops in each chain
========  =============  ==================================
0 to 2    ``u_slice0``   2,693 to 2,694
3 to 5    ``u_slice1``   2,693 to 2,694
6 to 8    ``u_slice2``   2,693 to 2,694
9 to 11   ``u_slice3``   2,693 to 2,694
12 to 15  ``u_release``  2,851 to 2,852
========  =============  ==================================

Each partition stitches its chains by location after global placement, and
the top's own flops are shared out over all 16 chains so that they are
balanced within 10%. ``make scan-shift-LEVEL`` shifts a pattern through every
chain of a level's final netlist, and it has not run for the top.

Open items
----------

The cache is not signed off, and the views above are complete only for the
slice. Its final layout misses setup by 18.0 ps at 24 of its R2 data inputs
and meets hold and its share of IR drop. The release partition meets setup
and hold at global routing and has no final layout yet. The top meets its
placement goal, but its clock tree waits for the partitions' final views,
and its global route overflows. The placed top needs more delay than every
partition budget gives except at L2, so the budgets in the specification
are not yet ones that integration can rely on. The chain lengths above are
those of the slice's final layout (69256c9) and of the release partition's
placement with the D51 fix (c77bda4). ``signoff/pending`` lists every open sign-off item with its
figure, and ``runs/runs.csv`` the runs behind them.
