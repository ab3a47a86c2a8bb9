l1d_top multiplexer regions half the channel high
=================================================

The first global route of the top overflowed by about 21,000, two thirds of
it around the command multiplexers of slices 1 and 3 just west of the cut
(run record "l1d_top clock tree and global route"). Each of their regions
was 21.6 x 30.2 um and took both queue heads and the release command
register, 1,848 select inputs, for 616 outputs. Commit ``0c0e6b4`` makes
every command multiplexer region 60.5 um high, half the channel, and
changes nothing else. The regions still guide global placement only.

Both placements below were made by ``make place-l1d_top`` with the same
RTL (``5be04b0``) and the placed partition views of 01:23 to 01:25. Each was
then routed globally in a scratch session (``build/l1d_top/grt_place5`` and
``grt_place6``) with the flow's layers and layer adjustment, three overflow
iterations, no repair and ideal clocks, so that the two can be compared
before any tree.

=========================  ======================  ===============
Figure                     ``registered-outputs``  ``mux-regions``
=========================  ======================  ===============
commit                     ``5be04b0``             ``0c0e6b4``
setup WNS, placement       -2.6 ps                 -1.1 ps
setup TNS, placement       -4.6 ps                 -1.1 ps
hold WNS at FF             +1.6 ps                 +1.6 ps
placed utilization         57.1%                   57.0%
SLVT share                 2.0%                    3.1%
placed cells               47,036                  44,479
electrical violations      12                      44
global route overflow      20,903                  2,541
setup WNS, route estimate  -308.9 ps               -206.0 ps
setup TNS, route estimate  -236.2 ns               -84.6 ns
=========================  ======================  ===============

The overflow of the second route::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2691410       1176369           43.71%             5 /  0 / 1160
  M4             2626147        999809           38.07%             5 /  0 / 883
  Total         14660225       4559450           31.10%            17 /  8 / 2541

What is left lies in x 300 to 350 um and y 120 to 200 um, still around the
multiplexers of slices 1 and 3. The only negative slack of the second
placement is -1.1 ps, from the release command register to the tag of the
configuration delay line. Its electrical violations are slews left by
setup repair, the worst 677 ps against 320 ps at a flop of the
configuration delay line, as in the first placement.

The second placement is the top's placement of record, and the
specification's measured port delays come from it.

Bench
-----

At commit ``3f88ee2``, with the release partition's D51 fix in the
checkout, all 12 bench runs pass with the bench built with Verilator's
``--assert``, and no assertion fires. The workload run prints load hits
2.000, release 1.000 rows a cycle and hit latency 7. ``signoff run
--only design,bench,coverage`` passes design and bench and reaches 100% of
lines and branches, and its coverage check fails only because the pending
row for coverage now covers nothing.

Not checked
-----------

The clock tree, a global route with repair and detailed routing were not
run on the second placement before the end of the working time. The timing
of the route estimates has no tree and no repair, so it shows only how much
the detours of congestion cost. The congestion report was read for the
position of the overflow and not net by net.
