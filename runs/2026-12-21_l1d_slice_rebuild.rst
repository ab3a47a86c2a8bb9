Partitions rebuilt at the flow of a later commit
================================================

Commit d415428 changed ``flow/lib/closure.tcl`` (the share of violating end
points that setup repair works on, which stays 100% for every level but the
top), so the stamps of the slice's stages from the clock tree on changed. A
copy of the slice's build folder (the signed-off layout of 505e213 and every
stage before it) was brought up to date with ``make final-l1d_slice
BUILD=...`` at 6 threads. Since each stamp names its files by path, and the
copy lies in another folder, every stage after synthesis ran again, from
the floorplan on; synthesis, whose stamp names only source files, did not.

===========  ==========  ============================================
Stage        Time        Compared with the signed-off build
===========  ==========  ============================================
floorplan    40 s        metrics identical
placement    268 s       metrics identical; chain record identical
clock tree   393 s       metrics identical
global route 607 s       metrics identical
route        2,813 s     metrics identical
fill         72 s        metrics identical
ECO          154 s       metrics identical (the same 96 swaps)
final        193 s       metrics identical; DEF and netlist identical
                         byte for byte; the GDS differs only in its
                         header (byte 18, the date of the stream)
===========  ==========  ============================================

The final metrics of both builds read setup +10.5 ps at SS and hold -1.7 ps
at FF in the flow's own extraction (sign-off read +5.6 and +2.0 ps on the
same layout, run ``l1d_slice_full``). A build folder moved to another path
rebuilds every stage after synthesis, since the stamps hold the paths.

Release partition
-----------------

A copy of the release partition's build folder was brought up to the
global route in the same way (``make grt-l1d_release BUILD=...``, 4
threads). The first attempt was stopped during the floorplan stage's
shift-mode check; make then took the floorplan database, already written,
as done, so that check did not run in the copy.

===========  ==========  ============================================
Stage        Time        Compared with the signed-off build
===========  ==========  ============================================
floorplan    16 s        metrics identical
placement    179 s       metrics identical; chain record identical
clock tree   396 s       metrics identical
global route 616 s       metrics identical
===========  ==========  ============================================

Its detailed route and later stages were not run again.
