Second empty build, and the top with a wire on every repaired net
=================================================================

The build machine was replaced again, and the build folder with it, so
every level was built again from the committed files. The partitions' flow
is that of f6851a4; the top's run ``grt-estimate`` has the flow of 9f91af1.

The repair after global routing
-------------------------------

The top repairs setup and hold after global routing in a session of its
own (``flow/lib/grt_timing.tcl``), against the global route's parasitics
written as SPEF, because repair with the global route as its estimate
routed every change again and took an hour for setup alone. Up to
f6851a4 that session made no estimate of its own, so a net that the repair
made or changed had no SPEF entry and was timed with no wire. In run
``empty-build`` the repair read -82.0 ps of setup after it had run and
-186.8 ps once the changed nets were routed and estimated again.

``make probe-grt-estimate-l1d_slice`` (``flow/probes/grt_estimate.tcl``)
shows it on the slice's global route. It writes the route's parasitics as
SPEF, reads them in a second session and buffers half the loads of a
14-pin net:

===============================  ==================  =====================
Second session                   New net's wire      Untouched net's wire
===============================  ==================  =====================
SPEF alone (as up to f6851a4)    0.000 fF            11.204 fF, as in SPEF
placement estimate, then SPEF    4.009 fF            11.204 fF, as in SPEF
===============================  ==================  =====================

The probe fails on the first (``GRT ESTIMATE FAIL: the new net ... has no
wire``) and passes on the second. Since 9f91af1 the session makes the
placement estimate before it reads the SPEF: the SPEF's parasitics stand on
every net that it holds, and each net that the repair makes or changes is
estimated from its Steiner tree.

Build notes
-----------

- ``grt_timing.tcl`` was an input of every level's global-route stamp,
  though only the top runs it, so the change above would have routed both
  partitions again. It is now an input only where ``grt_repair`` is
  ``spef``. Rewriting the partitions' stamps by hand to match left them
  newer than their databases, and make ran both partitions' global routes
  again; the release partition's came out byte for byte the same, the
  slice's did not (16 bytes shorter), so the slice was routed again, and
  that route came out byte for byte the same as before, so fill, ECO and
  final did not run again. The lesson kept: a stamp is never written by
  hand.
- A make that checked the slice's scan shift beside this rerun started the
  same detailed route a second time, because two makes read one stamp
  chain; it was stopped. Each make now writes its stamps through a scratch
  file of its own (9f32d93), and ``make signoff`` runs the partitions'
  checks only once their finals are built.
