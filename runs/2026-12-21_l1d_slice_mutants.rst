l1d_slice mutants and the slice bench cases
===========================================

The sign-off item ``mutants`` of the slice draws 30 mutants over all slice
modules and 20 in its control logic, and the bench must catch 26 and 14 of
them. The last run, ``l1d_slice_full`` on commit ``cd42e66``, judged the
slice by the workload run alone and caught 15 and 10. Every survivor of that
draw was run again by hand against all 12 bench runs, from the mutated
netlist of that run (``+signoff_mutant=N``), with the release partition's
D51 fix of ``3728e25`` in place. The draw depends only on the slice RTL,
which did not change. The folders are under ``build/signoff/`` of the
checkout that ran them.

Survivors and their cases
-------------------------

With all 12 runs, 25 of 30 and 17 of 20 were caught. The new cases stand in
``tb/l1d_tb_slice_cases.sv`` and run in the misses, release, config and
review runs.

=====================================================  =============================================  ======================================
Mutant                                                 Situation that shows it                        Case
=====================================================  =============================================  ======================================
1: set match of pending entry 11 inverted              an access to a present line whose tag equals   a hit beside twelve pending lines of
                                                       that of a pending line of another set          its tag (misses run)
30: logged bit read through the tag write bypass       a store one cycle after the replay that        stores beside replayed loads of a
out of range                                           unpins its line, which appends again           logged line append once (config run)
27: way of pending entry 10 written without its bit 0  a walk drain of the evicting line's way, and   a logged line evicted behind a full
                                                       the victim drain that clears the owed rows     miss table (release run)
29: owed row 1 of pending entry 10 kept after its      a store that must allocate without fetch once  same case
drain                                                  the victim rows are written back
16: owed rows of pending entry 10 not written at       the release must include the evicted rows      same case, read answered soon
insert
104: set check of owed rows stuck at 0                 a store made while the evicted rows are owed   same case
                                                       must not allocate without fetch
23: bit 16 of the tag write buffer's entry 1, way 0    a load of a line whose allocation still        loads of lines allocated while a walk
                                                       waits in the buffer behind a clean             drains their slice (review run, D44)
=====================================================  =============================================  ======================================

The first version of the case for mutant 1 passed because an earlier case
of the misses run leaves entry 11 valid under that mutant, so the case now
starts from an empty cache. The eviction case needs a full miss table, so
that the fence and a later miss take the entries that free up while the
evicting load's event waits, and the victim pointer is moved by spacer
stores so that V sits in every way at every pending depth from 4 to 10. The
timing of the two stores against the walk decides which of the pending-entry
mutants shows, so the case runs once with the new line's read answered after
60 cycles and the second store made after the release, and once with the
read answered after 300 cycles and the second store made during it.

Results
-------

``signoff run signoff/l1d_slice.toml --only mutants -j 2``:

==============  =======  ===================  ===============  ================================
Run             Commit   All modules (26/30)  Control (14/20)  Survivors
==============  =======  ===================  ===============  ================================
before          cd42e66  15 (50.0%)           10 (50.0%)       workload run alone
by hand         81d965d  25                   17               1, 21, 26, 27, 30; 92, 98, 104
bench_slice_1   4a0fac5  26 (86.7%)           18 (90.0%)       21, 23, 26, 29; 92, 98
bench_slice_2   0200daa  26 (86.7%)           18 (90.0%)       16, 21, 23, 26; 92, 98
bench_slice_3   ee056b4  27 (90.0%)           18 (90.0%)       21, 23, 26; 92, 98
bench_slice_6   72d4012  28 (93.3%)           18 (90.0%)       21, 26; 92, 98
bench_slice_8   84234e6  28 (93.3%)           18 (90.0%)       21, 26; 92, 98
bench_slice_10  6db43ab  28 (93.3%)           18 (90.0%)       21, 26; 92, 98
==============  =======  ===================  ===============  ================================

A second draw (``--seed 2``) shows how the cases serve other mutants:

==============  =======  ===================  ===============  ================================
Run             Commit   All modules (26/30)  Control (14/20)  Survivors
==============  =======  ===================  ===============  ================================
bench_slice_7   85e9cca  25 (83.3%)           20 (100%)        17, 20, 22, 27, 29
bench_slice_9   84234e6  27 (90.0%)           20 (100%)        17, 22, 27
==============  =======  ===================  ===============  ================================

Mutant 29 of that draw (bit 26 of the previous command's line tag stuck at
0) needs tags with upper bits set, which no test had, so new line tags now
set all 34 bits. Mutant 20 (the count of pending entry 1 decremented from a
wrong value) leaves a line pinned after four joined accesses, so the joins
at every pending depth now end with a hit on their idle line. Survivors 17
(a reset value of ``res_rtag0``), 22 (``res_victim`` of a victim drain) and
27 (a row miss of a load reported as a line miss) change only fields that
the top or the release partition does not read in those cases.

The run ``by hand`` is the mutated netlist of ``l1d_slice_full`` simulated by
the 12 runs of that commit, the review run without its D51 case, with each
survivor switched on in turn. It is not a sign-off run. ``bench_slice_10``
reports::

  FAIL  mutants      2 of 3 items passed, 446 s
          fail pending/*: nothing fails under the pending row l1d_*:mutants: remove the row

Mutant 23 (bit 16 of the tag write buffer's word for entry 1, way 0) was
caught by the second random run before the top's and the release
partition's changes of ``5d45218`` and ``3728e25``, and not in
``bench_slice_3``. Only a port access registered while two tag writes wait
reads entry 1, and the slice asks for empty cycles as soon as they wait, so
a case with port traffic alone did not reach it. During a walk the release
commands read one way each and the cleans add tag writes, so the D44 case
now goes on with stores that allocate new lines in the walked slice and
same-port loads of them, which must return the stored bytes. From the RTL,
mutant 21 changes only the way that a join of a line without a way reports, which the
release partition uses for the hold check of a replayed store, and mutants
26 (a store read as a row miss), 92 (the result set loaded without a result)
and 98 (the merge buffer's clock gate enable without the reset) change no
value that the top passes on: the release partition treats a load's row and
line misses alike, and the top reads the result fields only with their
valid. No proof of this was run.

Two more cases came with the review run: the D34 case also walks logged
lines whose partial row 0 is being filled, so that a fill and the clean of
its own row reach a slice two to five cycles apart, and the D36 case also
sends lone loads to each slice during a walk, which must return within 13
cycles (four release slots and two empty cycles of a bubble request); they
returned within 11 in every slice. ``bench_slice_10`` ran with both.

The item fails only on the pending row ``l1d_*:mutants``, which covers the
release partition too. The 12 bench runs pass in 10.2 s together (``make
test`` at ``00ab591``, on a machine loaded by flow runs), the review run
taking 4.3 s.
Coverage and the other sign-off items were not run.
