l1d_top with L2 port buffers and legal clock delay names
=========================================================

The top was taken again from synthesis to its final layout (run
``port-buffers``, commit 5d0893d) on the partitions' final views. Three
faults of the earlier pass (``runs/2026-12-21_l1d_top_full_pass.rst``)
called for it.

- The sign-off run found 1,247 ports with no buffer between the port and
  logic. All of them were L2 ports, which the floorplan had made plain wires
  to the release partition's pins and set ``dont_touch``, so
  ``buffer_ports`` passed over them. The release partition now stands 16
  rows (4.32 um) below the north edge of the core, the nets are no longer
  ``dont_touch``, and ``buffer_ports`` gives each a buffer in those rows.
  The six constant ``l2_req_addr`` bits and six unread ``req1_addr`` bits
  stay without one.
- 34 clock delay buffers had the names of their own output nets, which no
  Verilog or SPEF reader takes. Buffers and nets now get different stems.
- The global route's repair and the route gate were switches on make's
  command line, which no stamp records. They are now settings of the
  level's ``setup.tcl``: the top repairs only slew and capacitance after
  global routing (``grt_repair design``) and is routed with its misses
  (``route_gate 0``).

Stages
------

=============  =========  =========  ==========  ===============================================
Stage          Setup, SS  Hold, FF   Time        Notes
=============  =========  =========  ==========  ===============================================
placement      -0.1 ps    -18.3 ps   944 s       ideal clocks; 47,522 cells
clock tree     -92.0 ps   +4.1 ps    1,292 s     -346.3 and -147.7 ps before repair; insertion
                                                 761.0 ps, skew 387.5 ps at SS
global route   -244.0 ps  -107.0 ps  1,652 s     zero overflow; 11 slew and capacitance misses
                                                 left of 1,640 in the pass before; insertion
                                                 815.5 ps, skew 509.2 ps at SS
route          n/a        n/a        4,675 s     8 threads; 32,541 violations after the first
                                                 pass, then 10,030, 8,448, 813, 125, 36, 15, 15
                                                 and 0; no antenna violation
fill           n/a        n/a        524 s       2,717,327 fillers
final          -241.0 ps  -118.6 ps  903 s       flow's extraction; TNS -291.4 ns; 1,651 slew
                                                 and capacitance misses; insertion 769.7 ps,
                                                 skew 511.5 ps at SS
=============  =========  =========  ==========  ===============================================

The final's worst setup path starts at ``req1_addr[36]``, whose input delay
counts from an R6 flop clocked at 964.2 ps (see below). No SPEF node was
left unplaced, where the pass before left 696.

The budgets of the placed top (``make budgets-l1d_top``) read 599 ps before
the release partition's L2 inputs and 606 ps after its L2 outputs, against
570 ps. The earlier placement, whose L2 nets were plain wires, read 554 ps.

Why the top loses its timing after the tree
-------------------------------------------

The global route of this run was read in scratch sessions (scripts and logs
outside the repository) to find why setup falls from -92 ps after the tree
to -244 ps, and hold from +4 ps to -107 ps.

The top's register groups are balanced at the tree stage on placement
parasitics, with clock wires estimated as M5. On the global route the clock
gate of ``u_return0``'s R6 register sits behind a leaf of the upper tree
(``clkbuf_leaf_2_clk``, 49 fF, 84 ps of slew) that drives it over a long
wire: the first delay buffer at the gate costs 108.6 ps, and R6's flops are
clocked at 1,001.9 ps at SS against a mean of 815.5 ps. The tree builder's
log shows that it clusters the macro sinks in groups of up to four within
379.3 um. A scratch tree of the same placement with those clusters held
within 50 um (``-macro_clustering_max_diameter 50``) gave these figures,
the stock figures beside them:

==============  ============  ==============  ============  ==============
Figure at SS    Tree, stock   Tree, 50 um     Global route  Global route,
                                              stock         50 um
==============  ============  ==============  ============  ==============
setup           -92.0 ps      -97.1 ps        -244.0 ps     -239.2 ps
hold at FF      +4.1 ps       +3.1 ps         -107.0 ps     -48.9 ps
insertion       761.0 ps      732.1 ps        815.5 ps      772.5 ps
skew            387.5 ps      385.6 ps        509.2 ps      454.5 ps
==============  ============  ==============  ============  ==============

The hold lost between the tree and the global route halves, and setup
stays where it was. The setting was found after this run's
tree stage and is not in it.

The top's SDC counts its port budgets from the register nearest the mean
clock arrival, which the sign-off procedure ``at_mean_arrival`` picks when
the SDC is read. The global route stage reads the SDC before it has any
parasitics, and picked an R6 flop of ``u_return0``. With parasitics that
flop is clocked 186 ps after the mean, so every port path is timed 186 ps
late there: ``l2_req_ready`` misses by 220.2 ps into the release partition
through its port buffer (32.5 ps), and the L2 outputs gain as much.

Repair on extracted parasitics
------------------------------

Repair at global route took an hour for setup and had not finished hold
after 75 minutes in the pass before. Two scratch trials repaired instead
against parasitics that were written once and read back, so that no change
is estimated by routing it again:

- the global route's own estimate written as SPEF: setup repair of the worst
  fifth of the end points took 370 s (-238.3 to -205.7 ps, TNS -195.8 to
  -69.0 ns, the worst end point being ``l2_req_ready`` above) and hold
  repair 70 s (-106.2 to +5.0 ps). That SPEF was written without the
  platform's layer resistances, and estimated again with them after an
  incremental global route the layout read -161.7 ps setup and -137.3 ps
  hold, so the hold repair had worked against the wrong clock wires;
- the routed and extracted final layout of the pass before: hold repair
  took 171 s in func and 14 s in shift, and left -16.8 ps where setup had no
  room. Its detailed route of the 1,885 changed nets ran over the whole die
  (684,344 guides) and was stopped by the machine's memory limit at 40% of
  its first pass, beside the main run's route.

Checks of the project on the final layout
-----------------------------------------

=====================================  ======  =====================================================
Check                                  Result  Figures
=====================================  ======  =====================================================
``make scan-shift-l1d_top``            pass    16 chains of 3,067 to 3,069 flops through the
                                               partitions' chains, 256 to 258 bits compared each
``make check-reset-l1d_top``           pass    6 control outputs known at every edge from 0 to 119
``make check-flat-func-slow``          fail    setup -268.1 ps, hold -95.4 ps
``make check-flat-func-fast``          fail    setup +108.8 ps, hold -124.3 ps
``make check-flat-shift-slow``         fail    setup +8,756.2 ps, hold -47.1 ps
``make check-flat-shift-fast``         fail    setup +9,120.7 ps, hold -32.8 ps
``make handoff-l1d_top``               done    GDS, LEF, netlist, SPEF, SDC and a Liberty view per
                                               corner, each in a session of its own
=====================================  ======  =====================================================

The flat timing script first stopped on the six unread ``req1_addr`` inputs,
whose nets carry no parasitics. It counted a port as a loaded driver, so it
now looks up a port's net as it does a pin's and leaves out those that
drive nothing. Flat timing of func at SS misses setup from the release
command register into slice 1's byte enables, where the slice's flops are
clocked at 669.9 ps and the top's flop at 819.1 ps, and misses hold from
slice 3's result register into ``u_return0``'s R6 register, clocked at
978.2 ps.

Sign-off
--------

The whole run ``l1d_top_full`` (``--record``, ``-j 8``, about 115 minutes)
ended in SIGNOFF FAIL with 17 checks passing, among them drc (the deck on
407 of 2,035 windows), lvs and routing. Gatesim, power (277.6 mW on the
workload at TT) and parasitics passed every item and failed only on their
pending rows from the pass before, which are removed. The netlist is now
read by every check. The record check wrote the run's 16 figures to
``runs/signoff.csv``.

==============  ===========================================================
Check           Result on the final of 5d0893d
==============  ===========================================================
slack           setup -227.0 ps at SS (2,703 end points), hold -118.7 ps at
                FF (977 end points), both modes
clocks          port skew 62.5 ps at SS on one register; clock slew 139.9 ps
                at TT on 18 R6 clock pins
electrical      1,646 pins over the slew limit at SS, worst 571 ps on the R6
                gates' SE pins; the port buffer item passes
ir              3.45% on VDD and 3.37% on VSS against 2.0%
structure       six unread ``req1_addr`` inputs not listed
equiv, rtl      the chains were declared as inserted in synthesis, so the
                comparison expected them in the synthesized netlist
crossings       the slices' tied ``res_status`` outputs taken as asynchronous
levels          the partitions' passing runs predated a change of
                simulation-only RTL that their benches read
==============  ===========================================================

The settings that structure, equiv, rtl and crossings lacked were added
(the chains inserted at layout, the partitions' ``scan_in`` held at 0 with
``scan_en``, the six address bits allowed as unread, the tied outputs as a
static crossing), and runs of those checks alone (``l1d_top_netlist`` and
``l1d_top_crossings``) then passed on the same layout. The whole run was
not repeated with them. ``make check-targets`` passes every target but the
total IR drop (4.45% against 3.0%).

Both partitions were then run whole again on their unchanged finals
(``l1d_slice_full`` and ``l1d_release_full`` at 334fe3a, ``-j 7`` each,
about 25 and 30 minutes). Each passed with 27 checks, and the figures that
they recorded equal those of their earlier runs. The hierarchy check then
passed in a run of its own (``l1d_top_levels``).
