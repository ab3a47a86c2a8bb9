Freistadt-L1 interface
======================

``l1d_top`` connects to the load-store unit through two request ports on
its west edge, to the vector register file through two return ports on its
east edge, and to L2 through a request and a response channel on its north
edge. All ports are synchronous to ``clk``. Every output comes from a flop,
and every input is captured in a flop before it is used, except that
``rst_n`` also resets the ready flops directly.

Ports
-----

``N`` is 0 or 1.

================  ====  =====  =========================================================
Port              Dir   Width  Description
================  ====  =====  =========================================================
``clk``           in    1      core clock, 1.0 GHz
``rst_n``         in    1      synchronous active-low reset of the whole cache
``reqN_valid``    in    1      a request is present
``reqN_ready``    out   1      the port's input queue has a free entry
``reqN_opcode``   in    4      {kind[1:0], scope[1:0]}
``reqN_addr``     in    48     physical byte address
``reqN_data``     in    512    store data, byte i in bits [8i+7:8i]
``reqN_be``       in    64     byte enables, bit i for byte i of the row
``reqN_tag``      in    8      request tag, returned unchanged
``retN_valid``    out   1      a return is present in this cycle
``retN_data``     out   512    load data or configuration data, byte i in bits [8i+7:8i]
``retN_status``   out   2      ``STATUS_OK`` (2'd0) or ``STATUS_ERROR`` (2'd1)
``retN_tag``      out   8      tag of the request that this return answers
``l2_req_valid``  out   1      an L2 request is present
``l2_req_ready``  in    1      L2 accepts the request
``l2_req_write``  out   1      1 for a write-back, 0 for a read
``l2_req_addr``   out   48     row address, bits [5:0] zero
``l2_req_data``   out   512    write-back data
``l2_req_mask``   out   64     bytes to write, bit i for byte i
``l2_rsp_valid``  in    1      an L2 response is present
``l2_rsp_ready``  out   1      the cache accepts the response
``l2_rsp_addr``   in    48     row address of the read that this response answers
``l2_rsp_data``   in    512    row data
``l2_rsp_mask``   in    64     valid bytes of the response, all ones
``scan_en``       in    1      scan shift enable, 0 in functional operation
``scan_in``       in    16     scan chain inputs
``scan_out``      out   16     scan chain outputs
================  ====  =====  =========================================================

The port timing is given against ``clk`` at the slow corner.

=====================================  ============  ======
Ports                                  Constraint    Value
=====================================  ============  ======
``reqN_*`` inputs                      input delay   400 ps
``reqN_ready``, ``retN_*``             output delay  450 ps
``l2_req_ready``, ``l2_rsp_*`` inputs  input delay   550 ps
``l2_req_*``, ``l2_rsp_ready``         output delay  550 ps
=====================================  ============  ======

Requests
--------

A request is transferred at an edge at which ``reqN_valid`` and
``reqN_ready`` are both high. Until it is transferred, a request may be
withdrawn or changed. ``reqN_ready`` does not depend on ``reqN_valid`` in
the same cycle, and it stays high under a stream of one request per cycle as
long as the requests are granted at once.

====  ================  ===============================================  ===================================================
Kind  Constant          Operation                                        Fields used
====  ================  ===============================================  ===================================================
0     ``KIND_LOAD``     read the enabled bytes of the row at addr[47:6]  ``addr[47:6]``, ``be``, ``tag``
1     ``KIND_STORE``    write the enabled bytes into scope opcode[1:0]   ``addr[47:6]``, ``data``, ``be``, ``tag``
2     ``KIND_RELEASE``  write back scope opcode[1:0] to L2               ``tag``
3     ``KIND_CONFIG``   read or write the register at addr[7:0]          ``addr[7:0]``, ``data[31:0]``, ``be[3:0]``, ``tag``
====  ================  ===============================================  ===================================================

Fields that a kind does not use are ignored, and so is the scope of a load.
A load or a store must enable at least one byte. The addressing of rows,
slices and sets is given in the specification.

Returns
-------

Every request gets exactly one return, on its own port, carrying its tag.

=============  =============  ==============================================================
Request        Status         Data
=============  =============  ==============================================================
load           ``STATUS_OK``  the row, with the enabled bytes valid and the others undefined
store          ``STATUS_OK``  undefined
release        ``STATUS_OK``  undefined
configuration  see below      register value in [31:0], zeros in [511:32]
=============  =============  ==============================================================

``retN_valid`` is high for one cycle per return and the return ports never
stall. The cache does not interpret the tag. Returns of one port can come
in a different order from the requests, because a miss returns after
younger hits.

Latency
~~~~~~~

A load or store accepted at edge ``a`` is returned at edge ``a + 7``
(``retN_valid`` is sampled high at that edge) when it hits and meets no
contention. It is never returned earlier.

A load hits when its line is in the cache, no access to the line waits in
the miss table, and every byte that it enables is valid. A byte is valid
once it has been filled from L2 or stored since the line was allocated. A
store to a row that holds no dirty byte, however, leaves valid only its own
bytes of that row, unless they and the row's valid bytes cover the row. A
store hits when its line is in the cache, no access to the line waits in the
miss table and no release holds the line between its first drain read and
its clean. A store to a missing line also hits when its set has an invalid
or clean way that no waiting access or release is using, and no line
evicted from its set is still waiting for its dirty rows to be written back,
because it allocates without fetch.

A request meets contention, and is returned whole cycles later, when an
older request of its port is still queued, when the other port wins its
slice in the round-robin or has a release granted, when its slice lacks a
credit or takes an empty cycle that it asks for to write back its
store-merge buffer or its tag write buffer, or that the top makes to take a
miss or a fence from the slice's miss queue (one cycle, at most one in every
eight while the queue holds an event), when a release command takes its
slice, when its port's return slot is taken, or while an access to its slice
that found every way of its set in use waits in the miss table. The release partition takes at most
four consecutive slots of a slice while a port request waits for it.

A load that misses while a release walk runs, with no other miss
outstanding, no other port traffic and L2 always ready and answering reads
after 6 cycles, returns within 119 cycles of its acceptance, whether the
walk reads the log or every tag and whether its victim is invalid, clean or
dirty. The bench run ``test=review`` checks this bound in its case D56, with
loads sent one after another under four walks of 128 lines spread over the
slices, and in its case D36; the loads of both take invalid ways.

Return slots
~~~~~~~~~~~~

Each port carries at most one return per cycle. A hit uses the slot that its
grant reserved. A replayed miss, a release completion, a configuration
result and an error return each take a slot that the top frees by granting
that port nothing in one cycle. For a configuration access or an error
return that is the cycle in which it leaves the input queue, so it is
returned like a hit, at ``a + 7`` without contention. For a replay or a
completion it is an extra cycle, which delays the port's next request by one
cycle. A release returns at least 7 cycles after it is accepted and after L2
has accepted its last request.

Ordering
--------

Requests on one port are performed in that port's order, and a request
accepted after another request's return is ordered after it, whatever its
port. Every other pair of requests on different ports may be performed in
either order. Stores to one row are returned in the order in which they are
performed. The table gives the outcome wherever requests meet on one
address or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two loads on both ports to one row, both at the head of their queue
       in the same cycle
     - They share one read and return in the same cycle on both ports with
       the same data. If the row misses, both are replayed together after
       the fill.
   * - A load and a store, or two stores, on both ports to one row in the
       same cycle
     - The slice's round-robin arbiter orders them, so the order is free.
       A load returns either none or all of the store's bytes. Two stores
       leave the row as if one had been performed after the other.
   * - A store and a load to one row on one port
     - Performed in port order. A younger load returns the older store's
       bytes, and an older load never returns a younger store's bytes.
   * - A store and a load to one row on different ports in different
       cycles
     - Ordered only when one was accepted after the other's return,
       otherwise free.
   * - Any access to a line that has an access waiting in the miss table
     - It joins behind the waiting accesses and is performed after them, in
       arrival order, once the fill or clean that they wait for is done.
   * - Misses of both ports to one row
     - One L2 read serves both.
   * - Both ports to one slice in the same cycle, different rows
     - The round-robin grants one, and the other follows one cycle later
       when nothing else contends.
   * - A fill and a store to one row
     - The store's bytes win. The fill supplies only the bytes of the row
       that are not valid.
   * - A store to a line that a release is draining
     - The store is held in the miss table from the line's first drain
       read until its clean. It then dirties and logs the line again, so
       it belongs to the next release of its scope, and it returns after
       the clean. Later accesses to the line, loads included, wait behind
       it. A load with no store waiting ahead of it is not delayed by the
       drain.
   * - A load of a line that was evicted with dirty rows
     - The L2 read is sent after the write-back of the evicted rows, so the
       load returns the bytes that were written before the eviction.
   * - A load or store to a set whose four ways all wait for a fill or are
       held by a release
     - It waits until a way of the set is free and is then performed. Later
       accesses to its line wait behind it and are performed after it, in
       arrival order.
   * - A release arriving while another release runs
     - It is queued and served after it. Releases are served and returned
       in the order of their acceptance, across both ports.
   * - A write of ``CFG_FORCE_WALK`` and a release of an affected scope
     - A release accepted after the write's return uses the new value.
       Otherwise the order is free.
   * - A read of ``CFG_LOG_STATUSn`` and stores of scope n
     - The value includes every append of a store returned before the read
       was accepted. Stores not yet returned may or may not be counted.

Releases
~~~~~~~~

A release of scope s covers every store of scope s accepted before it on its
own port, and every store of scope s accepted on the other port at the same
edge as the release or earlier. When the release returns, L2 has accepted
every byte written by the stores that it covers, either in a write-back of
that store's row or in a later write-back of the same row. Stores that it
does not cover, and stores of other scopes, may also have reached L2 by
then.

A store appends one entry to the log of its scope when its line was not yet
logged in that scope. After a release of scope s returns, the log of scope s
holds no entry appended by a store that the release covers. A release whose
log overflowed, or whose ``CFG_FORCE_WALK`` bit is set, walks every tag of
every slice and writes back every dirty row of the cache.

The target rate of a release of lines spread over the four slices is one row
per cycle. The specification defines the rate and gives the rates that the
testbench measures, for spread lines and for lines that all sit in one
slice.

Configuration registers
-----------------------

Configuration accesses are served on port 0. ``addr[7:0]`` selects the
register and the upper address bits are ignored. An access with ``be[3:0]``
not zero is a write of the bytes of ``data[31:0]`` that ``be[3:0]`` enables,
and any other access is a read. Unused register bits read as zero and ignore
writes.

===================  =========  ===========  ==========  =====  ===================================================
Register             addr[7:0]  Bits         Access      Reset  Meaning
===================  =========  ===========  ==========  =====  ===================================================
``CFG_FORCE_WALK``   0x00       [3:0]        read/write  0      bit s makes every release of scope s walk every tag
``CFG_LOG_STATUS0``  0x10       [8:0], [16]  read-only   0      entries in the log of scope 0 (0 to 256), overflow
``CFG_LOG_STATUS1``  0x14       [8:0], [16]  read-only   0      entries in the log of scope 1, overflow
``CFG_LOG_STATUS2``  0x18       [8:0], [16]  read-only   0      entries in the log of scope 2, overflow
``CFG_LOG_STATUS3``  0x1c       [8:0], [16]  read-only   0      entries in the log of scope 3, overflow
===================  =========  ===========  ==========  =====  ===================================================

The overflow bit is set when an append finds 256 entries in the log, and it
is cleared when the next release of that scope takes its snapshot. The
entries that a release walks are counted, and take room in the log, until
its walk has ended; the count then drops by their number.

A configuration access returns ``STATUS_OK`` with the register's value after
the access in ``data[31:0]`` and zeros in ``data[511:32]``. It returns
``STATUS_ERROR`` (2'd1) with all data bits zero, and changes no register, in
these cases:

* the address is none of the five above
* the access is a write to ``CFG_LOG_STATUS0`` to ``CFG_LOG_STATUS3``
* the access arrives on port 1

Every other return of the cache carries ``STATUS_OK`` (2'd0).

Reset
-----

The cache has one clock domain, so ``rst_n`` resets all three levels
together, and no part of the cache can be reset alone. ``rst_n`` must stay
low for at least four consecutive edges. The table counts the edges at which
``rst_n`` is sampled low from 1, and gives the values that the load-store
unit and L2 sample at those edges.

=========  ========================================================================
Edge       Ports
=========  ========================================================================
1          ``reqN_ready`` can still be high. No request is accepted.
2 onwards  ``reqN_ready`` is low.
1 to 4     ``retN_valid``, ``l2_req_valid`` and ``l2_rsp_ready`` can still be high.
5 onwards  ``retN_valid``, ``l2_req_valid`` and ``l2_rsp_ready`` are low.
=========  ========================================================================

A request that has not been returned at edge 1 is dropped and never
returned, and so is a request presented at edge 1 while ``reqN_ready`` is
high. Returns and L2 transfers at edges 1 to 4 fall inside the reset, and
the load-store unit and L2 must ignore them. The table holds for a reset
that starts while the cache is running, during the count after another
reset, or at power-up.

The edge at which ``rst_n`` is first sampled high again is edge 0.
``reqN_ready`` and ``l2_rsp_ready`` are low at edges 0 to 39 and high at
edge 40 (``RESET_TO_READY``), which is the first edge at which a transfer
can be accepted. ``retN_valid`` and ``l2_req_valid`` stay low until a
request accepted after the reset causes them. After reset the cache holds no
line, every log is empty with its overflow bit clear, and ``CFG_FORCE_WALK``
is zero. A request accepted at edge 40 is handled like any other, and a load
then misses.

L2 must be reset with the cache. A response to a read sent before the reset
must not be delivered after it, and write-backs that L2 had not accepted,
and dirty bytes still in the cache, are lost.

L2 channels
-----------

Both channels transfer at an edge at which valid and ready are both high.
While ``l2_req_valid`` is high and the request has not been accepted, the
cache holds every ``l2_req_`` field steady.

* The cache sends its requests in order, and L2 must perform them in that
  order, so a read that follows a write-back of the same row sees the
  written bytes.
* A read (``l2_req_write`` low) asks for one whole row at ``l2_req_addr``.
  ``l2_req_data`` and ``l2_req_mask`` are undefined.
* A write-back (``l2_req_write`` high) carries one row. ``l2_req_mask`` is
  never zero and names exactly the bytes that this cache wrote since the
  row's last write-back. L2 must not change the bytes outside the mask. A
  write-back can carry bytes of several scopes.
* L2 answers every read with one response, in the order of the reads, with
  ``l2_rsp_addr`` equal to the read's address and ``l2_rsp_mask`` all ones.
  At most eight reads are outstanding.
* ``l2_rsp_ready`` never waits for ``l2_req_ready``, so L2 may hold
  ``l2_req_ready`` low until the cache has accepted a response. It can be
  low for other reasons, such as during reset.
* Once it has risen after a reset, ``l2_rsp_ready`` falls only after a
  response has met a store that enters the miss table, because both write
  the entry data and the store goes first. The response then waits in a
  hold register, and one such store holds ``l2_rsp_ready`` low for at most
  one cycle.

Scan
----

``scan_en`` is held at 0 in functional operation. With ``scan_en`` at 1
the cache is in shift mode, with a 10 ns clock, and chain k shifts from
``scan_in[k]`` to ``scan_out[k]``. The assignment of the chains to the
levels is in the specification. The cache must be reset after scan use
before it takes requests.
