Surviving mutants
=================

The sign-off runs of every level left mutants that the bench did not catch:
6 at the top, 5 in the slice's run and 7 in the release partition's. Each
was read against the RTL, and the bench gained cases for those whose effect
reaches a port. The sign-off bench may hold at most 12 runs, so the new
cases joined the release run (``+test=release``) and no run was added.

Each sign-off mutant changes one loop index of a generate loop, which
``mutated.v`` in the run folder names. A first plant by hand in every index
was caught while the sign-off mutant was not, so the later plants took the
exact index from that file.

Results
-------

``signoff run signoff/LEVEL.toml --only mutants -j 3`` on the bench of
b0b96a8:

==================  =============  =============  ==================
Level               All modules    Control logic  Before
==================  =============  =============  ==================
``l1d_top``         28 of 30       18 of 20       28 of 30, 16 of 20
``l1d_slice``       28 of 30       18 of 20       28 of 30, 17 of 20
``l1d_release``     26 of 30       17 of 20       26 of 30, 17 of 20
==================  =============  =============  ==================

The figures before are those of the whole runs ``l1d_top_full`` (2894129),
``l1d_slice_full`` (505e213) and ``l1d_release_full`` (0fc5ea1).

Caught now:

==============================  ===============================================================
Mutant                          Case that catches it
==============================  ===============================================================
top 107, pending entry 8 of     the eviction behind pending lines, repeated with the slices
slice 1                         shifted by one so that depth 8 falls in slice 1
top 108, walk slot 7            a release whose clean waits for a late fill must return while
                                L2 holds a later read; a whole line is logged first so that the
                                waiting line takes the upper walk slot
slice 104, pending entry 1      a store beside a line evicted from the second pending entry
==============================  ===============================================================

Not caught
----------

These were argued from the RTL. No proof of equivalence was run for any of
them, so each stays a survivor.

- No effect at the ports found: top 94 (a second register-file read while
  the tail word is still in flops, which then supply it), release 97 (the
  read-word register, used only in the cycle after a read), release 13
  (bit 0 of slice 0's order register, which is always set), release 91 (no
  result but an event carries the fence kind), slice 26 (the changed event
  kind reaches only return results, which the top never forwards to the
  release partition), slice 92 (the result set is read only with a valid
  result) and slice 98 (merge-buffer entry 0 has no reset and is read only
  while valid).
- Order or timing that the specification leaves free: top 23 (release
  commands take other empty cycles; the bubble request checker of
  ``make test`` catches it in 11 of 12 runs on a scratch copy, but the
  sign-off bench may not reach inside the design), release 8
  (``l2_rsp_ready`` one cycle later), release 26 and 100 (walk order and
  speed).
- Not reached: release 2 and slice 21. Scratch copies without the whole
  clean-waits-for-fill check, without the whole replay hold-back, or with
  the join way replaced by a counter still passed all 12 runs, so either
  that logic is redundant or the bench never meets the hazard. Which one
  was not settled.
- Top 99 makes a release wait for a store of its scope accepted after it.
  A case for it passed on the RTL and on the mutant, and was not kept, since
  the specification does not forbid that wait.
- Top 27 needs entry 6 to hold a victim whose line entry 7 reloads while the
  victim's rows wait at a full write-back buffer. That case was not built.
