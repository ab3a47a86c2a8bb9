Release partition mutants
=========================

The sign-off item ``mutants`` of ``l1d_release`` draws 30 mutants over the
release partition's modules and 20 more in its control logic, and judges
them with the twelve runs of the top's testbench. The last whole run of the
partition judged them with the workload run alone and caught 16 of 30 and
12 of 20. With every run in place the bench caught 26 and 17 of that draw,
but the review run failed on its D51 case, so the item could not pass until
the D51 fix (``3728e25``) joined.

Survivors and the tests that now catch them
-------------------------------------------

Each survivor was reproduced in a scratch copy of the RTL with the change
that the sign-off run reported, and the runs were repeated against it. The
new cases are in the release run and the L2 hold-off run.

* ``force_walk[release_scope]`` stuck at 1 makes every release walk every
  tag. No port check saw it, because a release may write back more than it
  covers. The interface specification fixes the log levels, though: a
  store appends only when its line is not yet logged in its scope, a
  release of an empty log walks nothing, and a clean clears the logged bits
  of every scope. The release run now reads all four log levels through a
  sequence of such stores and releases, and the mutant reads 6 where 4 is
  due.
* Bit 1 of the fence mark of miss-table entry 0 inverted leaves a store
  that waits for its dirty victim unmarked for a release queued behind
  another one. The release run now holds L2, queues one to three releases
  of scope 3, and puts a store of scope 2 with a dirty victim and a release
  of scope 2 behind them, at miss-table depths 0 to 3. The mutant's release
  returns while a byte of the store is missing in L2.
* A walk that misses a duplicate log entry (``line_match`` with its slice
  compare stuck at 0) was caught only by the random runs. The release run
  now logs each of two lines per slice twice in a row, so that the
  duplicate meets the line in either slot, and the walk then writes the
  row back twice. The scratch mutant is caught in each of the eight slots.

Every run now also checks that an L2 read serves a load of its row that
has not returned, because stores allocate without fetch. The release run
further fills a log to 254 and 255 entries and adds a pair of appends in
one cycle, walks logs that start and end inside a log word, walks one set
in every slice and way, queues joins behind a miss in the upper miss-table
entries, and replays loads that miss their row again with nothing left to
wake them. The L2 hold-off run reloads an evicted line during a victim
drain of its set (once through the way that a fill frees and once after
finding no way), repeats the dropped victim row of D51 in slices 1 to 3,
and evicts dirty lines of full sets while a walk runs and L2 is seldom
ready.

Results
-------

All figures come from ``signoff run signoff/l1d_release.toml --only mutants
-j 2`` on RTL of ``1c4d337``, except the first three rows. The second and
third rows used a copy of the configuration whose bench left out the review
run, which failed on D51. The last three rows are a second draw
(``--seed 2``), which shows how the bench fares on mutants that the default
draw does not pick.

======================================  ====================  ==========  ==============  ==========================
Bench                                   RTL                   All         Control logic   Sign-off folder
======================================  ====================  ==========  ==============  ==========================
workload run alone                      before the D51 fix    16 of 30    12 of 20        ``l1d_release_function``
11 runs, bench of ``81d965d``           before the D51 fix    26 of 30    17 of 20        ``bench_release_0``
11 runs, bench of ``fa7060f``           before the D51 fix    27 of 30    17 of 20        ``bench_release_1``
12 runs, bench of ``1860969``           ``1c4d337``           25 of 30    17 of 20        ``bench_release_2``
12 runs, bench of ``babac78``           ``1c4d337``           26 of 30    17 of 20        ``bench_release_3``
12 runs, bench of ``0692e54``           ``1c4d337``           26 of 30    17 of 20        ``bench_release_5``
12 runs, bench of ``cd71733``           ``1c4d337``           26 of 30    17 of 20        ``bench_release_6``
12 runs, bench of ``ec9f5e9``           ``1c4d337``           26 of 30    17 of 20        ``bench_release_7``
seed 2, bench of ``ac6ecbc``            ``1c4d337``           21 of 30    16 of 20        ``bench_release_seed2``
seed 2, bench of ``a67102e``            ``1c4d337``           21 of 30    16 of 20        ``bench_release_seed2b``
seed 2, bench of ``cd71733``            ``1c4d337``           22 of 30    16 of 20        ``bench_release_seed2c``
======================================  ====================  ==========  ==============  ==========================

The D51 fix changed the draw: two mutants of the old draw left it, and the
fence mark and the slot match of entry 6 joined it. The twelve runs take
9.6 s together. The victim cases run in the L2 hold-off run, which ends at
132,000 edges, and the release run ends at 40,000, both inside the bench's
watchdog of 200,000 edges.

The top's own draw, which includes mutants of both partitions, gave 27 of
30 and 16 of 20 with the benches of ``babac78``, ``cd71733`` and ``ec9f5e9``
(``bench_top_1`` to ``bench_top_3``). Its survivors are the bubble
request in the promise of slice 1 and the hold-off count of slice 2, which
show only when the release partition sends one slice more than four
commands in a row while a port waits, which no case reaches; the set
compare of miss-table entry 7 against one other entry; and in control
logic a register-file read of the tail word, an extra fence mark, the
slice's owed-row flag and the walk's rows-done test.

Survivors left
--------------

No test can catch the seven survivors of the default draw, because none of
them breaks a rule that the specification states.

* ``order`` of slice 0 set with the choice in a cycle without a choice:
  bit 0 of that register is set from reset and after every grant, so the
  change never shows.
* ``evt_kind_q == RES_EVENT`` stuck at 1 in the fence decode: no slice
  result other than an event carries ``EV_FENCE``.
* The log's read-word register loaded in every cycle: its value is used
  only in the cycle after a read.
* ``slot_match`` of entry 6 and walk slot 7 stuck at 0: it feeds the
  replay hold-back of a store to a held line, whose replay comes back as
  ``EV_HELD`` without it, and the clean's wait for a pending fill. A
  scratch copy without that wait for every entry passed all twelve runs,
  because a fill merges under the valid bytes of a cleaned row exactly as
  under its dirty mask.
* ``l2_rsp_ready`` stuck at 1 in the response room: the ready output falls
  for one more cycle when the response hold register is in use.
* A duplicate log entry that waits for a free slot before it is dropped,
  and the newer-line flag of walk slot 2 inverted: both change only the
  order and speed of the walk, which the specification leaves free.

The second draw leaves more, and shows where the bench is thin. Five of
its thirteen survivors show nothing at the ports: a stale log entry walked
again, a log word written to the register file before it is complete, the
write-back port register loaded while idle, and two checks that are
stricter than the design needs. Three change only the order of walk drains
or of walk against miss-table commands, which is free. Two invert an
entry's no-way flag or its update, so that the flag toggles or follows
other events, which only repeats a replay. Three can be reached by a test: the owed and
read-back victim rows of entries 4 and 5 when a dropped row meets a full
write-back buffer, and the victim wait of walk slot 4 against entry 2.
Sixteen rounds of the dirty-victim case (``cd71733``) catch the owed-row
mutant of entry 4, and scratch copies of it in entries 3 to 6, which
leaves 22 of 30.

The pending row ``l1d_*:mutants`` covers nothing at this level now, and
sign-off fails the run on that row alone.
