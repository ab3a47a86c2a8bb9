Bubble request bound at the slice ports
=======================================

A slice asks for empty command cycles with ``bubble_req``, a flop that it
loads at an edge ``k``. The top registers it at ``k + 1`` in the slice's
arbiter, and while that copy is high it registers no port command into the
slice and loads no ``slot_ok`` bit for it (Partition interfaces, section
Credits, and Freistadt-L1 specification, section Arbiters). A release
command already promised through ``slot_ok`` still arrives, up to edge
``k + 5`` for a promise loaded at ``k + 1``, since a promise loaded at edge
``e`` is the command slot of edge ``e + 4``. Seen at the ports, a request
loaded at edge ``k`` is therefore honoured from edge ``k + 2`` on, for as
long as the top's copy stays high. This is the two-cycle bound that the pipeline
model checks ("a bubble request is honoured within two cycles", Freistadt-L1
specification, section Protocol models). Design review D44 asked for it to
be measured at the ports.

Checker
-------

``tb/l1d_tb_bubble.sv`` (commit ``46ca3e4``) is bound into the bench's top
and watches, for each of ``u_slice0`` to ``u_slice3``, the inputs
``cmd_valid``, ``cmd_clean_valid``, ``cmd_replay`` and ``cmd_op`` and the
output ``bubble_req``, and the ``slot_ok`` input of ``u_release``. A load,
store or fence without ``cmd_replay`` is a port command, and any other
command or clean is new unless ``slot_ok`` of its slice was loaded four
edges before it. At every edge after reset the checker fails the run when a
new command or a ``slot_ok`` bit falls inside the bound. For each rise of
``bubble_req`` it also measures the wait, which is the number of edges from
the edge that loaded the request to the edge from which the top gave the
slice neither. A failure goes through the bench's error count, so the run
ends in ``BENCH FAIL``, and it prints the ports of the last eight edges.
Every run prints ``FIGURE bubble_requests``, ``FIGURE bubble_wait_cycles``
and both figures for each slice, so a run that never raised a request shows
it.

With the checker first written into ``tb/l1d_tb.sv``,
``signoff run signoff/l1d_top.toml --only design,bench`` passed all 12
runs but failed its design check::

  FAIL  design       13 of 14 items passed, 7 s
          fail bench/inside: 21 places where the bench reaches inside the design: tb/l1d_tb.sv:128 dut.u_slice3, ...

The checker therefore stands in its own file, which ``tb/tb.mk`` adds to
the bench that ``make test`` builds and which the sign-off bench does not
list. The same command then gave ``PASS design`` (14 of 14 items) and
``PASS bench`` (15 of 15 items), with no bubble figures.

Results
-------

All 12 runs of ``make test`` pass, in 10.3 s of processor time together
by the simulator's own report. Waits are in edges, and the last column
gives requests and worst wait for slices 0 to 3.

==============================  ========  ==========  ==========================
Run                             Requests  Worst wait  By slice
==============================  ========  ==========  ==========================
``test=hits``                   5         2           1/2, 1/2, 1/2, 2/2
``test=stores``                 59        2           15/2, 14/2, 15/2, 15/2
``test=misses``                 315       2           77/2, 83/2, 80/2, 75/2
``test=release``                1,094     2           257/2, 288/2, 308/2, 241/2
``test=config``                 16        1           0/0, 0/0, 0/0, 16/1
``test=l2hold``                 499       2           98/2, 124/2, 138/2, 139/2
``test=reset``                  22        2           5/2, 9/2, 3/2, 5/2
``test=review``                 2,071     2           585/2, 532/2, 483/2, 471/2
``test=random,seed=1``          662       2           178/2, 183/2, 154/2, 147/2
``test=random,seed=2``          634       2           154/2, 161/2, 162/2, 157/2
``test=random,seed=19,narrow``  469       2           86/2, 122/2, 126/2, 135/2
``test=workload``               148       2           131/2, 6/2, 3/2, 8/2
==============================  ========  ==========  ==========================

The checker saw 5,994 requests over the 12 runs. The worst wait equals the
bound of 2 edges at every slice in every run but ``test=config``, whose 16
requests were all in slice 3 and were each honoured at the first edge.

Bad input
---------

Three copies of ``rtl/l1d_top_arbiter.sv`` were changed in a scratch folder
under ``build/`` and built in place of the checkout's file with
``make test TB_RTL=...``:

* ``delay``: ``bubble_req`` passes through one more register before
  ``bubble_q``, so the top honours a request one edge late;
* ``slot``: ``!bubble_q`` is dropped from ``promise_next``, so ``slot_ok``
  ignores the request;
* ``port``: ``!bubble_q`` is dropped from ``slice_open``, so port grants
  ignore the request.

=========  ==========================  ===========================
Arbiter    Bench of ``b1fd968``        Bench with the checker
=========  ==========================  ===========================
checkout   12 of 12 pass               12 of 12 pass
``delay``  12 of 12 pass               0 of 12 pass, worst wait 3
``slot``   not run                     0 of 12 pass, worst wait 3
``port``   not run                     5 of 12 pass, worst wait 4
=========  ==========================  ===========================

The first failure of ``test=review`` on ``delay``::

  ERROR at edge 295: slice 0 got slot_ok at edge 294, with bubble_req high from edge 292
    before edge 288 slice 0: bubble_req 0 slot_ok 1 command release, promised
    before edge 289 slice 0: bubble_req 0 slot_ok 1 command none
    before edge 290 slice 0: bubble_req 0 slot_ok 1 command release, promised
    before edge 291 slice 0: bubble_req 0 slot_ok 1 command release, promised
    before edge 292 slice 0: bubble_req 0 slot_ok 1 command release, promised
    before edge 293 slice 0: bubble_req 1 slot_ok 0 command none
    before edge 294 slice 0: bubble_req 0 slot_ok 1 command release, promised
    before edge 295 slice 0: bubble_req 0 slot_ok 1 command release, promised
  ERROR at edge 295: slice 0: the bubble request loaded at edge 292 was honoured only from edge 295

On ``port``, the runs ``test=hits``, ``test=stores``, ``test=config``,
``test=reset`` and ``test=workload`` still pass. The change only lets a
port be granted while the top holds a bubble request, so in these runs no
port request was ready for a slice at such an edge, and they test the bound
for ``slot_ok`` alone.
In the seven others the first failure is a port command two edges after a
request, for example in ``test=review``::

  ERROR at edge 3493: slice 2 got a new command at edge 3493, with bubble_req high from edge 3491
    ...
    before edge 3492 slice 2: bubble_req 1 slot_ok 1 command release, promised
    before edge 3493 slice 2: bubble_req 0 slot_ok 1 command port
  ERROR at edge 3494: slice 2: the bubble request loaded at edge 3491 was honoured only from edge 3494

Not checked
-----------

The sign-off command's bench, gate-level and mutant runs do not include the
checker, because its file is not among the sign-off bench's files. Verilator
runs the bench in two states, so the checker's failure on an unknown port
value has not been reached. The ``port`` copy shows that five runs never had
a port request ready for a slice while the top held its bubble request, so
only seven runs test that half of the bound. A wait longer than 64 edges
would be cut short, although each of its edges is still checked against the
bound. The pairing of a release command with the promise four edges before
it is taken from the specification, and the RTL's own assertion in the
arbiter checks the same pairing inside the top.
