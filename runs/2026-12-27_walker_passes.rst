The walker's log passes and stage registers, and the release partition laid out again
====================================================================================

Release rates
-------------

Bench run ``test=release`` ends with releases of 32 lines of each slice, of 64
lines of slice 0 and of slice 3 stored as two tags in each set, and of spread
lines stored in other orders, with L2 always ready and each step started once
the one before has returned. The RTL of 283870d (the walker with one line
register) was built beside this bench in a scratch folder; ``f84e8aa`` is the
walker with log passes, stage registers and the command choice by walk drains:

====================================================  ==========  ==========
Release, rows per cycle                               283870d     f84e8aa
====================================================  ==========  ==========
32 lines of one slice (each slice)                    0.303       0.320
64 lines of slice 0 or 3, two tags in each set        0.299       0.314
64 lines in blocks of 16, slice by slice              0.992       1.000
128 lines slice by slice (case A)                     0.483       0.977
256 lines slice by slice (case B)                     0.365       0.966
256 lines in runs of 32 lines of one slice (case C)   0.534       0.988
6 random orders of 64 lines                           1.000       1.000
log-order case, 6 random logs listing 32 lines twice  1.000       1.000
====================================================  ==========  ==========

On 283870d the run fails 9 cases (the six one-slice releases against 0.311,
and A, B and C against 0.95); on f84e8aa it passes. The same run over seeds 1
to 40 on f84e8aa (40 runs, 480 random releases) passes in every seed: every
random store order and every random log that lists lines twice reads 1.000,
and the lowest figure of any case is B's 0.966 in every seed.

With the log passes and stage registers alone (the command choice by least
recently served slice), A read 0.952, B 0.945 and C 0.975. The slices whose
lines come first in the log had drained more rows by the time the walker
read the last slice's lines, and the last slice then drained alone at the
one-slice rate. With the slice that has drained fewer rows going first, the
slices end together, and what is left is the start of the log: at one word
a cycle, the walker reads 16 words of slice 0 in case B before it reaches
slice 1's lines.

The workload run reads 1.000 rows per cycle spread and 0.311 in one slice
(was 0.296).

Sign-off's mutants
------------------

``signoff run signoff/l1d_release.toml --only design,bench,coverage,mutants``
on the RTL and bench of ef328f7 (4 minutes): bench 12 of 12, lines 100%,
branches 99.7% (the else branch of the walker's assertion reset counter),
mutants 27 of 30 and 15 of 20 with one proved equivalent. Survivors: 2, 13,
23, 91, 98, 99, 102 and 109. 98 is new: ``log_end`` without its stage term.
Planted by hand in a scratch copy, it passes ``make test``, also with the
l2hold case written for it (three lines of one slice, L2 held from 0 to 40
edges after the release): the older held line's clean frees a slot, and the
staged line is placed, before the newer line's last row is done, so the walk
does not end with a line staged in these inputs.
