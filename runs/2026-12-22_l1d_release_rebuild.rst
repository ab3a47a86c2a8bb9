Release partition rebuilt through its final stage
=================================================

The copy of the release partition's build folder that had been brought up
to its global route at d415428 was taken on through the final stage with
``make final-l1d_release BUILD=...`` at 4 threads (8 to route), with the
flow of 5d0893d. That commit rewrote the global route script's repair
switch, so the global route ran again too. The release partition keeps the
full repair there, as before.

============  ==========  ============================================
Stage         Time        Compared with the signed-off build (0fc5ea1)
============  ==========  ============================================
global route  634 s       metrics identical
route         2,531 s     metrics identical
fill          45 s        metrics identical
ECO           130 s       metrics identical (the same swaps)
final         150 s       metrics identical; DEF and netlist identical
                          byte for byte
============  ==========  ============================================

The SPEF differs only in its ``*DATE`` line. The GDS has the same 7,909,179
records, and they are equal once the dates of the library and of each
structure are set aside. The route gate passed without being set aside:
the global route reads +0.8 ps of setup at SS and +5.0 ps of hold at FF.

With the slice's rebuild (``runs/2026-12-21_l1d_slice_rebuild.rst``), both
partitions now give their signed-off layouts again from the flow at the
head. Neither partition's sign-off run was repeated on the copies.
