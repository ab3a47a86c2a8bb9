Partitions laid out again after the RTL mends of D53 to D56
===========================================================

The RTL changed after the freeze for four faults found by driving the top
at its ports with legal input (design-review rows D53 to D56). Each has a
bench case in the review run that fails on the RTL before its mend; each
was run once more on the merged RTL with only its own mend taken out:

======  ==================================================================
Row     Review run with only this mend taken out (merged RTL)
======  ==================================================================
D53     7 of 16 rows stored during a walk are not in L2 after their release
D54     both schedules hang: 12 and 17 requests never return
D55     up to 55 of 60 hits of a slice take 8 to 19 cycles instead of 7
D56     lone misses return after 131 to 290 cycles, against 80
======  ==================================================================

With every mend in, ``make test`` passes 12 of 12 runs, and the workload
figures are those of the RTL before (2.000 load hits a cycle, 1.000 and
0.311 rows a cycle, hit latency 7). The D56 case returns its lone misses
within 78 cycles against the specified 80.

A random search of 11,950 schedules of loads and stores to one set in each
of two slices (and 4,000 with four slices), with L2 answering after 100 to
170 cycles, found no hang, although in about 3,500 of them the miss table
was full while two or more slices had an access waiting for a way. The
search was a scratch task of the bench and is not kept. The count in the
specification (Miss table) bounds the waiting entries to two a slice, so
four slices at once could fill the table; that case is open.

The build machine was replaced again before this run (15 cores at
2.45 GHz, 47 GB), and the build folder was empty. The stages below ran on
the flow's thread counts of each level.

Slice
-----

The first layout of the new slice RTL (commit 04607ea's slice, flow of
5133d07) ended with 62 pins over the slew limit at SS, all loads of one
placement buffer (``place3121``, BUFx5 SLVT, 102 loads) at up to 356 ps
against 320 ps:

.. code-block:: text

   _30908_/B                             320.00  356.19  -36.19 (VIOLATED)

The global route's estimate had met the limit, as it had for every earlier
slice build. The slice's ``setup.tcl`` now gives repair_design a 20% slew
margin, as the top's does with 30%. Placement and the tree stage came out
the same, the global route's repair added 5 cells, and the routed layout
has no electrical violation.

That layout left hold at FF at -5.0 ps on 20 end points, port inputs into
R2 behind their hold buffers (``cmd_data[386]`` into ``r2_data[386]``), and
the release partition's left -2.3 ps on three scan links (``QN`` of
``cmd_data[3]`` straight into the ``SI`` of a miss-table flop). The
partitions' ECO stage now also swaps the LVT cells of each path under 2 ps
of hold to RVT in place, launching flop first, as long as every path
through the cell keeps 12 ps of setup (``swap_for_hold`` in
``flow/lib/swap.tcl``). A flavour swap keeps the footprint, so no wire
moves. The slice's hold then read -1.7 ps and the release partition's
+2.0 ps, and the slice's setup +0.7 ps.

The slice's whole sign-off run on that layout failed on slack alone:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 291 s
         fail setup/func/SS: -0.022379 ns (at least 0), scan_in[0] to r2_data[14]$_DFF_P_/SI; 323 of 17010 endpoints miss, by 1.94 ns in all

Sign-off's input delay counts from ``res_data[414]``, clocked at
312.5 ps, where the flow's counted from 292.0 ps. The SDC picks the
register nearest the mean clock arrival as it is read, and the partitions'
ECO and final stages read it before the extracted parasitics, so they
chose another register and timed every port path about 20 ps too
optimistically (earlier builds were about 5 ps apart). Both stages now read
the SDC again after the parasitics. On the same routed layouts the ECO then
read -37.7 ps (TNS -2.87 ns) in the slice and -19.9 ps in the release
partition before its swaps. The ECO's setup swap also stopped on a port
end point (``get_pins`` of ``cmd_data[106]``), and now leaves ports to the
repairs before it.

=============  ==========================  ==========================
Stage          l1d_slice                   l1d_release
=============  ==========================  ==========================
synthesis      31,649 cells                34,710 cells (10,383 flops)
placement      -0.3 ps, 267 s              -1.6 ps, 371 s
clock tree     +3.5 / -0.2 ps, 509 s       -5.6 / +4.7 ps, 659 s
global route   -20.9 / +0.3 ps, 671 s      -1.9 / +4.9 ps, 956 s
route          0 violations, 2,223 s       0 violations, 2,713 s
ECO            -37.7 to -3.3 ps setup      -19.9 to +4.1 ps setup
               1,195 SLVT, 2 RVT swaps     28 SLVT, 21 RVT swaps
final          -3.3 / +3.0 ps, 42,528      +4.1 / +2.0 ps, 46,897
               cells, 4.5% SLVT            cells, 0.8% SLVT
=============  ==========================  ==========================

Figures are setup at SS and hold at FF on the flow's estimates, and on its
extraction from the fill stage on; the stage times are of the slice's
second layout (with the slew margin) and the release partition's first.
The slice's setup misses end at its inputs into R2 (``scan_in[0]`` into
the ``SI`` of ``r2_data[14]`` and ``cmd_data`` bits), whose budget of
820 ps leaves them 150 ps, and the swaps could not close them.

Sign-off
--------

``make signoff`` started at 21:58 UTC on these finals. It wrote the
partition views and ran the partitions' whole sign-off runs (``-j 4``,
``--record``) and their scan and reset checks beside the top's flow. When
this record was written (22:35):

- ``l1d_slice_full`` had failed slack and clocks and passed 21 other
  checks (among them bench, coverage, electrical, ir, lvs, routing); its
  setup equals the flow's to the tenth of a ps:

  .. code-block:: text

     FAIL  slack        35 of 36 items passed, 571 s
           fail setup/func/SS: -0.00325 ns (at least 0), cmd_data[10] to r2_data[10]$_DFF_P_/D; 3 of 17010 endpoints miss, by 0.007074 ns in all
     FAIL  clocks       8 of 10 items passed, 1366 s
           fail slew/func/TT: 82.443 ps (at most 60), held_set[0][9]$_DFFE_PP_/CLK; 7 of 8080 pins over

- ``l1d_release_full`` had passed all of the 18 checks that it had reached,
  slack among them;
- the slice's scan shift and reset simulation had passed.

The slice's run then ended SIGNOFF FAIL on those two checks, with 25
passed (gatesim, rtl, drc and mutants at 28 of 30 and 18 of 20 among
them, static drop 0.646%); both partitions' scan shift and reset
simulations passed. The release partition's run ended SIGNOFF FAIL on mutants alone, with 26
checks passed, slack among them:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2268 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

One of its five survivors (17, the slice decode of ``mt_no_way``) is in the
logic of the D54 mend. No better test was written before this landed.

The top
-------

The top's flow started beside them on the views of these finals. Its
placement read -3.4 ps of setup and +1.6 ps of hold, in 1,270 s on 6 threads; its tree stage was running
when this record was written. No layout, flat timing or sign-off run of the
top on the present RTL exists yet.
