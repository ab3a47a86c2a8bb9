Sign-off scripts of the project's own
=====================================

These runs brought up the checks that a sign-off run of the project adds to
the sign-off command: the four-state reset simulation
(``scripts/reset_sim.tcl``), flat timing across the levels
(``scripts/flat_timing.tcl``), the targets that the command does not measure
(``scripts/check_targets.tcl``), the hand-off views (``make handoff``) and
``make signoff``, which runs them all. Two final databases of the slice
were used. The first is that of its first routed run (synthesized from
commit ``4511d76``, before the clean queue was dropped). The second was
written at 01:52 by the slice's new flow run from the current RTL, without
the ECO stage. Each was copied aside as it appeared, and every figure on it
below comes from that copy. The release partition and the top had no final
database, so their final-netlist checks did not run.

Results
-------

===============================  ===========================================  ===========================================================
Check                            Database or netlist                          Result
===============================  ===========================================  ===========================================================
reset, ``l1d_slice``             final netlist, first and second              RESET PASS, 7 control outputs known at edges 0 to 119
reset, ``l1d_release``           synthesized netlists of 19:12 and 23:22      RESET PASS, 7 control outputs
reset, ``l1d_top``               synthesized top, slice and release           RESET PASS, 6 control outputs, on both sets
flat, slice alone                first final netlist and SPEF                 func FAIL, shift PASS (table below)
flat, slice alone                second final netlist and SPEF                func FAIL at SS, shift PASS (table below)
utilization, ``l1d_slice``       floorplan of 22:42                           54.7% (target 54% within 1.0), PASS
utilization, ``l1d_release``     floorplan of 22:42                           55.9% (target 55% within 1.0), PASS
utilization, ``l1d_release``     floorplan of 23:23, a tie cell per load      56.1% (target 55% within 1.0), FAIL
SLVT share, ``l1d_slice``        first final database                         0.9% of 40,547 cells, PASS
SLVT share, ``l1d_slice``        second final database                        2.3% of 43,677 cells, PASS
plain channels, ``l1d_slice``    both final databases                         widest 3.9 um, between the tag macros of ways 2 and 0, PASS
plain channels, ``l1d_top``      floorplan, in place of the final database    widest 10.4 um, between ``u_slice2`` and ``u_slice3``, PASS
outline, ``l1d_top``             floorplan, in place of the final database    544.3 x 362.9 um, 1.500 west to east, PASS
IR drop                          first sign-off report of the slice           FAIL, the ``ir`` check has no figure
hand-off views, ``l1d_slice``    both final databases                         GDS, netlist, SPEF, SDCs, LEF of 1,368 pins, three Liberty models
===============================  ===========================================  ===========================================================

Flat timing of the slice alone, worst slack in ps, with the constraints of
the checkout (820 ps of input budget, raised from 700 after the first layout
was built). The sign-off run of the second database ran at the same time.

==========================  ================  ================  ==================
Mode and corner             First database    Second database   Sign-off, second
==========================  ================  ================  ==================
func slow, setup / hold     -192.2 / +12.5    -94.8 / +14.4     -95.4 / +14.4
func fast, setup / hold     -37.5 / +2.3      +28.8 / +0.8      +29.1 / +1.0
shift slow, setup / hold    +4632.9 / +28.2   +4605.0 / +23.2   +4609.1 / +14.4
shift fast, setup / hold    +4782.3 / +8.4    +4776.8 / +4.8    +4774.2 / +1.0
==========================  ================  ================  ==================

In func mode the script agrees with the sign-off run within 0.6 ps. In
shift mode its hold slack is 3.8 to 8.8 ps better, because the sign-off run's
worst shift-mode hold path is the func mode's path through a D pin, which
the script does not report with ``scan_en`` held at 1. The cause was not
found, so shift-mode hold from this script is optimistic by that much.
Both databases miss at SS on the inputs into R2. The second one's worst path
runs from ``cmd_data[109]`` into ``r2_data[109]``::

   820.0 1129.4 ^ input external delay
        -94.8   slack (VIOLATED)

Flat timing
-----------

The first version of the script read the SDC before the SPEF, as the flow's
final stage does. The port budgets count from the mean clock arrival at the
registers, which the SDC takes while it is read, so without parasitics the
reference was 15.2 ps later than with them and the second database read
-104.9 ps at SS against the sign-off run's -95.4 ps. The script now reads
the parasitics, then the SDC, then the parasitics again, because loads that
the SDC sets are timed wrongly until the SPEF is read again. It then reads
-94.8 ps. The flow's own final report gives -89.7 ps on the same layout.

The top had no final database, so the reading of a partition's SPEF by
``-path`` was tried on a wrapper netlist that holds the slice as
``u_slice0``, with a SPEF for the wrapper's own port nets written for the
trial (1 ohm and 1 fF each). Read with the wrapper's SPEF first, every net
that crosses the slice's edge carried both parts (``cmd_be[0]`` 2.31 fF, the
wrapper's 1.00 and the slice's 1.31), and no driver was partly annotated.
Read the other way round, the wrapper's SPEF replaced the slice's part of all
1,366 such nets::

   Found 1366 partially unannotated drivers.
    cmd_be[0]
     u_slice0/hold9083/A

The script now reads the top's SPEF first. It also missed the numbered
warnings of ``read_spef`` (``Warning 1650: ... net u_slice0 not found``),
which the annotation check would still have caught, and it now fails on them
directly. The wrapper and its SPEF are not kept. The script leaves out the
118 outputs that drive no load (the clock tree's dummy loads and buffers left
by repair), since its first run failed on them, and fails on any other net
without parasitics. A session takes about a minute for the slice on two
threads.

Reset simulation
----------------

The simulation of a final slice shows every control output unknown before
the first reset edge and known from the second, and ``init_done`` rising at
edge 32, as the tag clear takes. A partition's simulation took under half a
minute in Icarus and the top's two and a half minutes. The top was simulated
twice: first from the synthesized top of an older run with partitions
synthesized at 22:41, and again from the netlists that the synthesis stages
had written by 23:35.

Targets
-------

The release partition's floorplan was rebuilt during these runs with a tie
cell for each constant load, and the check then read 56.1%, just over the
tolerance of its target. The flow's own floorplan report gives the same
figure.

The top's floorplan database was checked in place of its final one, to run
the channel and outline checks on partitions. The gaps of 4.8 um on both
sides of the release partition and of 10.4 um between slices 2 and 3 are
plain channels, while the 121 um between the bands is faced by the slices'
pin edges and is not judged as one.

The sign-off run of the second slice database printed its ``ir`` items at
1.33% on VDD and 1.30% on VSS, over the slice's own share of 1.0%, which that
run judges. It was still running at 03:10 and had not written its
``report.json``, so the targets check could not read the figure, and the sum
with the top's drop was not formed.

Hand-off views
--------------

The hand-off models of the slice are timed with the clock propagated through
the slice's own tree. On the second database ``res_valid`` leaves 376.5 ps
after the clock at the slow corner, 279.2 ps at typical and 223.4 ps at fast
(the smallest table entry), against 129.3 ps and 62.6 ps in the placement
views with an ideal clock. The sign-off run's SS, TT and FF parasitics of
the first layout are one and the same file, equal to the final stage's SPEF,
so the models read that one.

The top's views were tried on a copy of its placed database with the
partitions' placement views, since its final database did not exist. The
slow timing model was written with the partitions' models of that corner in
36 s, and the abstract has 3,612 pins with obstructions up to M7.

Bad inputs
----------

``make check-scripts-bad`` runs every case and passes only when each check
fails with the failure that the case names. It passed on both slice
databases.

==================================  ===================================================================================
Case                                Failure
==================================  ===================================================================================
``reset_unreset_valid.v``           ``RESET FAIL res_valid unknown at 120 edges from edge 0``
``flat_wrong_instance.tcl``         ``FLAT FAIL shift slow: read_spef -path u_release ...: path instance 'u_release' not found``
``flat_half_period.tcl``            ``FLAT FAIL shift slow: setup WNS -4895.0 ps``, with the clock at 0.5 ns
``targets_moved_macro.tcl``         ``FAIL l1d_slice channels: plain channels over 12.0 um: 20.1 um between g_data\[1\].u_data.u_ram and u_mask.u_ram``
``targets_no_ir.json``              ``FAIL l1d_slice ir: ... report.json has no ir section``
==================================  ===================================================================================

The flat cases run in shift mode, the one that the slice passes. The sum of
the IR drops was also run once on three reports written by hand with made-up
drops (0.8%, 0.6% and 2.3%), which it failed at 3.10%. Those files are not
kept, because no real report had an ``ir`` figure.

Not run
-------

``make signoff`` was not run, since it rebuilds every level for hours. Flat
timing of the top waits for the top's final database, and so do the reset
simulations of the final release partition and top, the hand-off views of
those two levels, and the outline check on a final database. The IR drop
cannot be checked until each level's sign-off run reports its ``ir`` figure.
