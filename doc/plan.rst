Freistadt-L1 specification
==========================

Freistadt-L1 is the 64 KB write-back L1 data cache of one GPU compute unit,
built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C). Two request
ports from the load-store unit each take one access per cycle, and two
return ports deliver the results into the vector register file without ever
stalling. The data is split over four slices by line address, so the two
requesters see four banks. This follows the shared, multi-banked scratchpad
of PHIDIAS Deliverable D3.1, System Specification, section 5 (ULP Processor,
Memory Hierarchy), with its banking factor of two, round-robin arbitration
of conflicting requests at each bank, and one read broadcast to every
requester that wants the same word. Energy-Aware Processing Platform
Exploration for Embedded Biosignal Analysis, chapter 4, describes the same
arrangement of a multi-bank data memory shared through a light interconnect
with broadcast reads.

The design has three levels.

===========  ============================  =========================================================================================
Level        Instances                     Contents
===========  ============================  =========================================================================================
l1d_slice    ``u_slice0`` to ``u_slice3``  16 KB of data, tags, dirty masks, store-merge buffer, pending table, miss queue
l1d_release  ``u_release``                 release logs, miss table, write-back buffer, walker, L2 channels
l1d_top      top                           input queues, arbiters, both crossbars, configuration decoder, delay line, reset pipeline
===========  ============================  =========================================================================================

The ports between the levels, the cycle at which each one is valid, the
credit rules, the reset count and the values of the opcodes, result kinds,
event kinds and depths are fixed in the partition interfaces. What is seen
at the top's ports is specified in the interface specification, and the
integration notes describe the hand-off views.

Stores allocate without fetching the line, and a partial store is a
read-merge-write of its row. Every line that a store dirties is logged in
one of four release scopes, and a release request writes the dirty rows of
its scope back to L2 before it returns.

Addressing
----------

A line is 128 bytes and holds two 64-byte rows. Consecutive lines go to
consecutive slices.

=====  =======  ============================================
Field  Bits     Use
=====  =======  ============================================
byte   [5:0]    byte in the row, selected by the byte enable
row    [6]      row in the line
slice  [8:7]    slice 0 to 3
set    [13:9]   32 sets of 4 ways in each slice
tag    [47:14]  34-bit line tag (``ltag``)
=====  =======  ============================================

In its slice a data row is addressed by {set, way, row}, which is 8 bits and
the depth of the data and mask macros.

Pipeline and hit latency
------------------------

Every access crosses the same seven register ranks, whichever slice holds
it, so a hit that is accepted at edge ``a`` returns at edge ``a + 7``. The
wave scheduler relies on this figure for every slice, so no rank may be
skipped for the near slices.

====  =================  ========================================================================
Rank  Where              Work
====  =================  ========================================================================
R1    top, west          two-entry input queue of each port
R2    slice input        command register, loaded by the top's arbiter and crossbar
R3    slice tag macros   the set is read in all four ways
R4    slice data macros  tag compare selects the way, and {set, way, row} reads data and mask
R5    slice output       merge with the store-merge buffer, hit or miss decision, result register
R6    top, channel       return crossbar register, one per port
R7    top, east          return port register
====  =================  ========================================================================

The edge of every rank relative to the grant is given in the partition
interfaces. Nothing after R2 can stall, because the return slot of an access
is fixed when it is granted. The arbiter therefore grants only against
credits, and every resource that an access may need between R2 and R5 is
reserved at the grant.

Top
---

Input queues
~~~~~~~~~~~~

Each port has a two-entry queue in flops. ``reqN_ready`` is the registered
not-full flag of the queue, so it never depends on ``reqN_valid`` in the
same cycle. The slice number and the request kind are decoded when a request
is written, so that the arbiters start from flops.

Arbiters
~~~~~~~~

Each slice has its own arbiter with three sources: port 0, port 1 and the
release partition. Between the ports the arbiter is round-robin. The release
partition has priority through ``slot_ok``, which promises a slice's command
slot four edges ahead. The top makes promises to a slice only while the
release partition asks for its slots (``cmd_slot_request`` or
``cmd_smb_request``), and while it asks, seven cycles in which no promise
could be made stop the port grants into that slice until one is made. A
slice that the release partition has no work for keeps every credit for its
ports, and its hits meet no contention from misses or walks in other slices.
A promise carries a store-merge buffer credit
(``slot_ok_smb``) only when the release partition asks for one for a fill or
a replayed store, so drains, cleans and replayed loads never wait for the
buffer. The top drops a slice's ``slot_ok`` for one cycle
after the release partition has taken four consecutive slots of that slice
while a port request waited for it, and drops every ``slot_ok`` bit for one
cycle when a miss queue has waited eight cycles for the release path.

A grant needs the credits of the partition interfaces' credit table. The top
registers the credits that a slice returns, and its ``bubble_req``, before
the arbiter uses them, so no path runs from a slice output through the
arbiter into a slice input in one cycle. This is why the miss queue and the
tag write buffer are five deep. While the registered bubble request of a
slice is high, the top registers no port command into it and raises no
``slot_ok`` bit for it, so the slice soon gets the empty cycles that its
write-backs need. A promise already made is still honoured. Two loads from
both ports to the same row, at the heads of both queues in the same cycle,
are granted together as one command with both return ports.

A release request is granted as a fence to all four slices, as the partition
interfaces describe. A configuration access is served by the configuration
decoder and takes no slice.

A port is granted nothing in a cycle whose return slot is taken by a replay,
a release completion or a configuration result, because the return ports
cannot stall.

Partition outputs read by the arbiters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top registers every partition output that steers a grant before the
arbiters read it, so that each path across the top starts and ends at a
flop and no partition output reaches the inputs of another slice in the same
cycle.

=======================  ===========================================================
Output                   Registered in the top as
=======================  ===========================================================
release ``cmd_*``        the release command register, one for all four slices
                         (659 flops, the operation without its high bit)
release request flags    two flags in each arbiter, set by either request bit of
                         its slice and by ``cmd_smb_request`` alone
slice ``crd_*``          the credit counters, which add them at the next edge
slice ``bubble_req``     each arbiter's registered bubble request
slice ``evq_nonempty``   a registered copy in the event logic
slice ``init_done``      a registered flag before the ready count
=======================  ===========================================================

The release partition loads its command flops at edge ``e + 2`` for a slot
promised at edge ``e``, as the partition interfaces state. The top loads the
command into its release command register at ``e + 3`` and registers it into
the slice at ``e + 4``. A promise therefore holds its credits one edge
longer, and the hold-off rule counts up to three promises made and not yet
arrived as taken slots. A port waiting for a slice still sees at most four
release slots in a row. The drop of every ``slot_ok`` bit that frees the
release path arrives four edges later, and the event logic waits for it
before it stops port grants into the waiting slices. The register delays
every release command by one cycle and changes no outcome of the interface
specification, because every rule of the release partition counts events
and not cycles, and the commands of one source keep their order. The
release partition sends a command only in a promised slot, which the
arbiter asserts in simulation.

The registered ``evq_nonempty`` is one cycle older than the slice's miss
queue. It decides only when the top asks a slice for its queue head, and
this is safe for these reasons:

* A slice asked for a head that it no longer holds loads nothing, and the
  top restores the miss-table credit when no release-bound result appears,
  so a stale high copy costs one free cycle of the release path.
* A stale low copy delays the ask by one cycle.
* A slice asked at one of the last three edges is not asked again, since its
  copy shows the queue as it was before the head left. The slice loads its
  head two edges after ``evq_send`` and the copy follows one edge later.
* Heads leave each miss queue in order whenever they are asked, so fences
  keep their place behind the events of their slice. A store sends its
  append from R5 at a fixed edge, while a fence granted after it waits in
  the miss queue for an ask, so the registered copy only adds an edge to the
  fence's path and the store's append still arrives first.
* The fence and the port grants read the registered copy through
  ``evq_block`` alone, which only withholds grants for one cycle, so a stale
  copy can cost a cycle of a grant and never grants anything that the
  credits do not allow.

The event logic asserts in simulation that at most one release-bound result
is selected in a cycle and that every release-bound result is the selected
one.

Crossbars
~~~~~~~~~

The request crossbar carries both queue heads along the channel to a
multiplexer for each slice, which selects port 0, port 1 or the release
command register. The multiplexers of slices 1 and 3 stand just west of the
cut east of the release partition, so that one command bus for each of those
slices crosses the cut instead of both queue heads and the release commands.

The wide fields (line tag, set, row, byte enables and data, 616 bits) are
chosen by three select nets for each slice, one for the release command and
one for each port, and each bit is a single AND-OR gate. The selects are
one-hot except for two loads of one row, which take both heads. Their line
and row are then equal and their data is not read, so only their byte
enables combine. The selects start from flops (the promise pipeline, the
release command register, the credits, the round-robin bit, the same-row
flag and the completion queue) and leave out the slot's openness and the
fence, so they differ from the grant's choice only in cycles whose wide
fields the slice does not read. Synthesis keeps each select as one net, so
that every bit maps to one gate (22,860 cells for the top at commit
``5be04b0``, against 25,691 with the two-level selects before it).

The return crossbar selects, for each port, the result of the slice whose R5
holds that port's access, or the head of the delay line, and loads R6. The
top knows the source from its own record of the grants. R7 sits at the east
edge. Results bound for the release partition (drained rows, miss events,
replay events) are merged onto one bus, which is safe because the top allows
only one of them in a cycle.

Configuration decoder and delay line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration decoder holds ``CFG_FORCE_WALK`` in flops and reads the
log status from the release partition's ``log_count`` and ``log_overflow``
outputs. The register map and the access rules are in the interface
specification. A configuration result or an error return enters a delay line
in the cycle in which its access leaves the input queue, which is its port's
own slot. A release completion waits in order until a cycle in which the top
grants its port nothing and presents no replay for it, and enters the delay
line then. Both leave the delay line in the slot of that cycle.

Reset pipeline
~~~~~~~~~~~~~~

``rst_n`` is registered twice in the top and once more at every partition
input. The sequence is described under `Reset sequence`_.

Slice
-----

Macros and tag word
~~~~~~~~~~~~~~~~~~~

A slice contains nine macros, each with one port.

===================  =====  ====================================================
Macro                Count  Contents
===================  =====  ====================================================
``fakeram_256x128``  4      data, macro k holds bytes 16k to 16k+15 of every row
``fakeram_256x64``   1      byte mask of every row
``fakeram_32x46``    4      tag word of way w for each of the 32 sets
===================  =====  ====================================================

The four data macros are read and written together. The tag word uses all 46
bits.

=======  =======  =========================================================
Field    Bits     Meaning
=======  =======  =========================================================
tag      [33:0]   line tag
valid    [34]     the way holds a line
dirty    [36:35]  the row holds bytes not yet written back, one bit per row
full     [38:37]  every byte of the row is valid, one bit per row
logged   [42:39]  the line is in the log of scope s, one bit per scope
pending  [43]     an access to the line waits in the miss table
present  [45:44]  the row holds valid bytes, one bit per row
=======  =======  =========================================================

The mask of a dirty row names its dirty bytes. The mask of a clean row that
is present but not full names its valid bytes. A row that is not present has
no valid bytes, and its mask is ignored, so a new line never inherits the
masks of the line that it replaced.

Tag write buffer
~~~~~~~~~~~~~~~~

Every change of a tag word (allocation, dirty, logged, present or pending
bits, a clean) is decided at R5 and written into a tag write buffer of
``TAGWB_DEPTH`` entries. The buffer writes the tag macro in a cycle whose R2
holds no command. R3 and R4 compare against the buffered words as well as
the macro, and the R5 decision compares against every tag write made at an
earlier R5 decision, including the one at the edge just before. An access
therefore never acts on a tag word that changed after its own compare.

Store-merge buffer
~~~~~~~~~~~~~~~~~~

Every store, partial or full, and every fill passes through the store-merge
buffer. At R5 the row read at R4, or the buffer's own copy when it already
holds the row, is merged with the new bytes and the merged row and mask are
written into the buffer. The buffer writes them back to the data and mask
macros in a cycle whose R3 holds no command that reads them, raises
``bubble_req`` to get such cycles, and returns the credit when the write has
landed. Loads and drains read through the buffer.

The mask, present and full bits that a store or a fill leaves in its row
are given in the partition interfaces, under Store-merge buffer and row
contents.

The depth is the parameter ``SMB_DEPTH`` of ``l1d_slice``, which takes its
value from the package constant ``SMB_ENTRIES``. The top's credit counter
takes the same constant, and the four placements share one netlist, so the
cache has one depth. The start value ``SMB_DEPTH`` of the credit counter in
the partition interfaces is this parameter. The depth is 1. The accepted
range is 1 to 4, and the first synthesis of the slice (run record "l1d_slice
first synthesis") put every depth above the planned 23,000 cells, so the
depth nearest that figure was taken.

=========  ======  =====  ================
Depth      Cells   Flops  Cell area (um2)
=========  ======  =====  ================
1          31,520  8,063  4,914
2          34,243  8,650  5,352
3          36,522  9,238  5,729
4          39,423  9,824  6,113
=========  ======  =====  ================

Flops take 59% of the slice's cell area. The ASAP7 scan flop has only an
inverted output, so each flop needs an inverter, which accounts for most of
the 6,660 inverters of the slice.

With one entry, a store or fill holds the only credit until its write-back
has landed, so rows never merge in the buffer and the next store or fill to
the slice waits for that write-back. Each store therefore costs its slice an
empty data cycle, and a slice takes stores at a lower rate than loads.

Pending table, held lines and miss queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pending table holds ``PENDING_DEPTH`` (13) line addresses, which is the
five entries of the miss queue and the eight of the miss table, so every
line with an outstanding event has an entry. Each entry keeps the line's
way, a count of its accesses that have left as events and not yet completed,
and the dirty rows still owed by the line that its allocation evicted. Every
access that leaves R5 as an event other than a fence enters its line in the
table or adds one to the count, so every later access to that line joins
behind it. A replay that completes subtracts one, and at zero the entry and
the line's pending bit are cleared. The table is checked at the R5 decision
against the line of every access, so an access that follows a miss to the
same line joins it in the same cycle as the miss is decided. The R5 outcomes
(join, held line, row miss, line miss with allocation, no free way) are
listed in the partition interfaces. Up to two lines per slice are held, from
their first drain read until their clean.

Port accesses that cannot complete at R5, and every fence, are written into
the miss queue of ``MISSQ_DEPTH`` entries in arrival order. The top moves
the queue head to the release partition with ``evq_send``. The miss queue
exists because two slices can produce a miss in the same cycle while the
path to the release partition carries one.

Critical path
~~~~~~~~~~~~~

The hardest slice path runs from the tag macros' outputs through the four
34-bit compares and the way encoding to the address pins of the five
row-indexed macros, within one cycle. The macro views give 218 ps from clock
to output and 50 ps of setup. They are typical-only, so both are derated by
10%, and the figures that rest on them are estimates. With 30 ps of setup
uncertainty, 1,000 - 30 - 240 - 55 = 675 ps remain. After the bypass from
the tag write buffer and the 5% OCV derate, about 600 ps are left for
compare, encoding, fan-out and wire. The tag macros therefore sit in the
middle of the slice between the two data pairs, and the row address is
driven by a separate copy for each macro. On the placed slice at depth 1
the path has 164 ps of slack before the clock tree (run record "l1d_slice
tag read to data row path").

Release partition
-----------------

Logs
~~~~

Each scope has a log of 256 entries of 16 bits in a ``fakeregfile_64x64``
(64 words of four entries). An entry is the {slice, set, way} of a line, and
the upper 7 bits are zero. A store that sets the logged bit of its scope
appends the line to that log through the top's ``app_`` lanes. Up to two
appends arrive in one cycle and the regfile has one write port, so each log
gathers appends in a tail word of four entries in flops and writes the
regfile one whole word at a time. The walker reads the tail word from the
flops.

A log whose 256 entries are in use sets its overflow bit and drops further
appends. The entries of a release stay in use until its walk ends, since the
walker may read them more than once, and the log's head then moves to the
snapshot's limit. The snapshot of a release of that scope empties the log and clears
its overflow bit, and the release then walks every tag. A release whose
force-walk bit is set does the same. Appends after the snapshot are kept, so
a line dirtied during that walk is either drained by the walk or logged
again.

Miss table
~~~~~~~~~~

The miss table has ``MISS_ENTRIES`` (8) entries, one for each access that
waits, with its data, byte enables, ports and request tags. Entries of one
line are kept in arrival order, and the first of them owns the line's L2
read. A row miss or a line miss of a load sends one L2 read of the row, and
later misses of the same row join it. A line miss of a store needs no read,
because stores allocate without fetch.

When the line's victim has dirty rows, those rows are drained before the
read is sent. A victim drain (``cmd_victim``) reads the evicted row as
stored, whatever the tag word now says, and the release partition forms its
address from the victim tag of the event. An L2 read waits while a victim
of its set is being drained, so that it never overtakes an owed write-back
of its own row. A replay waits in the same way, because a replay ignores its
line's pending state and the victim may be its own line.

When the fill has been written through the slice's arbiter (``OP_FILL``),
the waiting accesses are replayed in arrival order, one at a time for each
line. The next replay of a line is sent only after the one before it has
passed R5, so a replay that misses again is never overtaken by a younger one
of its line. A replay takes its port's return slot. A replay that cannot
complete comes back as an event and keeps its entry and its place. A
replayed load that finds its row absent comes back as ``EV_MISS_ROW``, and
the table then reads that row. The way stays pinned by the pending bit until
the last replay has passed R5, so a fill never waits for a victim, and
``l2_rsp_ready`` never depends on ``l2_req_ready``.

An access that finds all four ways of its set pending or held
(``EV_NO_WAY``) is replayed after a way of its set is unpinned and after
every clean, because a clean is the only other event that frees a way. The
release partition withholds a replayed store to a line that it knows to be
held, from the first walk drain result of the line until its clean. It
knows this only from an event that reports the way of the store's own
line. A join or an ``EV_NO_WAY`` event does not, so such a store is
replayed and learns of the hold from its ``EV_HELD`` result.

No entry may wait for an event that is still in a slice's miss queue,
because the top asks for a queue head only while an entry is free, and a
table full of such entries would never take that event. Two entries could
otherwise wait for a queued event:

* A walk drain that reports owed victim rows (``res_victim``) while the
  victim's event has not reached the table. The walk treats the drain as
  done, cleans the line, which ends its hold, and keeps the slot without a
  hold until the event arrives. The release waits for that event and for
  its victim rows as for any other reported victim.
* An ``EV_NO_WAY`` access, whose set may be pinned by lines whose events
  are all queued. While the table holds an ``EV_NO_WAY`` access of a slice,
  the top grants no port access and no fence to that slice, from the
  cycle after the event leaves the top's event register. The slice then has
  at most ``MISSQ_DEPTH`` (5) events outside the table.

A set stays pinned only while each of its four ways holds a line with an
access outside the table, because a line whose accesses are all in the
table is filled and replayed and frees its way. Of the slice's five events
outside the table, four must then be such accesses, so at most one access
besides the first ``EV_NO_WAY`` access can enter the table and wait for a
way. The top therefore keeps at most two slices in this state at once. It
asks a slice outside the state for its queue head only while fewer than two
other slices are in the state or were asked at one of the last four edges,
because the kind of a head is known only once it reaches the top's event
register. A slice in the state is asked as before. At most four entries
then wait for a way, and the other four are free or hold accesses that
finish without a queued event, so the slices in the state always get the
events that unpin their ways into the table and leave the state. A slice
that is not asked waits only for one of them to leave it, and its events
then follow in their order. While a slice outside the state is held back by
asks in flight alone, no other slice outside the state is asked, so that
two slices asked in turn cannot keep it waiting. The event logic asserts
the count in simulation. This count assumes that an entry waits for no
other event of a slice's queue, and that only an access taken from a queue
head brings a slice into this state, which is not proven.

Write-back buffer and L2 sequencing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-back buffer holds two rows with their masks and addresses in
flops. L2 reads and write-backs leave on ``l2_req`` in one sequence, in the
order in which they are queued, and each of them, read or write-back, gets a
sequence number. A drained row that is not dirty takes no entry. A drained
row that meets a full buffer is dropped and drained again, which is safe
because a drain read does not change the line. The release partition sends
such a drain again only when an entry is free.

Walker and release queue
~~~~~~~~~~~~~~~~~~~~~~~~

Releases wait in a queue of ``RELQ_DEPTH`` (4) entries and are served one at
a time in arrival order. For each line listed in the log up to the
snapshot, however often, the walker drains both rows of the line at
{slice, set, way} once, the first drain with ``cmd_hold``. It works on one line at a time in each way, and it starts no
line in a way whose earlier clean has not yet been sent. A walk drain of an
invalid way holds that way as well, so that no line is allocated in it before
its clean, which would clear the dirty and logged bits of that line. Once the
buffer has accepted both rows, the walker sends the clean of the line on
``cmd_clean_valid`` next to a later command for the same slice, or alone when
there is none. A full walk visits every way of every set of every slice and
drains every dirty row. The order of the walk is free.

Ordering rules
--------------

The following rules make the cache behave as the interface specification
states. Each of them answers a case of the design review or of the protocol
models.

* Allocation. A load or store whose line is missing allocates a way at its
  R5 decision: an invalid way first, then a clean way, then a dirty way,
  never one that is pending or held. The choice within a class is free. The
  new tag word has the valid and pending bits set and both rows absent. A
  store whose victim is clean or invalid completes at once, so its tag word
  is written with the pending bit clear and its row present and dirty, but
  only while no pending entry of its set owes rows of an evicted line.
  Otherwise it waits in the miss table and is replayed once those rows have
  been drained, because the evicted line may be its own, and a new copy
  written back ahead of the old rows would be overwritten by them in L2.
* Miss order. Once a line is pending, every later access to it, load or
  store, joins the miss table. The accesses of a line are replayed in
  arrival order, one at a time, once the fill, victim drain, clean or free
  way that the line waits for is there. A load that missed therefore never
  returns the bytes of a younger store.
* Victim order. An L2 read waits while any miss-table entry owes the victim
  write-back of its row, so a read never overtakes the write-back of the
  line that it fetches.
* Line hold. From the first drain read of a line until its clean has been
  written, a store to either row of the line leaves R5 as ``EV_HELD`` and
  waits in the miss table. It is replayed after the clean, dirties and logs
  the line again, and so belongs to the next release of its scope. Later
  accesses to the line, loads included, join behind it. A replayed store
  that meets a hold also stays in the miss table, so no command waits at the
  arbiter for a clean that comes from the same source.
* Drain and clean. Drain reads do not change the line. A clean clears the
  dirty bits, the logged bits of every scope and the hold. It is sent only
  after the write-back buffer has accepted both rows, and only when no fill
  is pending for either row of the line.
* Victim drain order. A walk drain waits while the miss table holds a victim
  entry of its set, and the victim drains of an entry wait for every victim
  entry of its set that arrived before its own eviction. A victim row that
  was read and then dropped at a full buffer is no longer owed in the slice,
  so a store can allocate its line again without fetch, and this rule keeps
  every newer copy of the line behind the old row in L2.
* Release snapshot. A release is granted as a fence into all four slices,
  and each fence passes through its slice's miss queue in order. Once the
  release partition has the fence from every slice, every store accepted
  before the release has appended or reached the miss table. The snapshot of
  the log tail is taken when the stores of that scope in the miss table have
  been replayed and have appended.
* Release completion. A walk drain of a way whose victim rows are still owed
  comes back with ``res_victim``. The release partition also counts a walk
  drain as ``res_victim`` while the miss table holds an unfinished victim
  entry for that way, because a victim row that was read and then dropped at
  a full buffer is no longer owed in the slice. A reported way whose victim
  event has not yet reached the miss table is counted once that event
  arrives. The sequence number of the
  release is taken after the walk's last drain has been queued and once the
  rows of every way reported with ``res_victim`` are in the write-back
  buffer. The release returns when L2 has accepted every request up to that
  number.

Protocol models
---------------

Two Murphi models check the rules above at the smallest size at which
requests collide. ``make model`` compiles them with rumur and runs them one
after the other, each with four threads and a limit of 300 s. A model fails
when it finds an error, when a cover point is never reached, and when it
reaches a state that no rule can leave.

The message model (``model/l1d_messages.m``) follows misses, fills, drains,
cleans and releases between the slice, the release partition and L2. Each R5
decision, command and L2 transfer is one atomic step, so it checks the order
of messages and not cycles. The pipeline model (``model/l1d_pipeline.m``)
steps the slice from R2 to R5 one clock at a time, with the tag write buffer
and its compare override, the R5 re-check, the store-merge buffer, the
pending table, the held lines, the miss queue and the top's credits, bubble
requests and ``slot_ok``.

=================  ==============================================  ================================================
Item               Message model                                   Pipeline model
=================  ==============================================  ================================================
size               2 ports, 1 slice, 1 set of 2 ways, 3 lines of   2 ports, 1 slice, 1 set of 2 ways, 3 lines of
                   2 rows of 2 bytes, 1 scope, 4 requests          2 rows of 2 bytes, 3 requests
depths             miss queue 2, miss table 2, command queue 2,    store-merge buffer 2, tag write buffer 2, miss
                   write-back buffer 1 row, 1 L2 read, log of 1    queue 2, miss table 2, pending table 3
                   entry, release queue 2
checks             order of one port's accesses to a row, load     load data against the latest older store, fills
                   data, no L2 read ahead of a write-back of its   and drains against the latest completed store,
                   row, no write-back older than the row that L2   events of a line in grant order, one way per
                   holds, L2 holds every store that a returned     line, credit balance, a bubble granted within
                   release covers, one way per line, unexpected    two cycles, at most 10 cycles without progress
                   messages
run                7,770,158 states in 220 s on two threads        7,392,188 states in 139 s
=================  ==============================================  ================================================

The message model's run was made at commit ``1c4d337`` with the rule of
victim drain order, and the pipeline model's with the commands of ``make
model`` at commit ``eba9e59``. Both found no error and reached every cover
point. The case that the victim drain order rule covers (a dropped victim
row and a new copy of its line) needs six requests, which the message model
does not reach, so that rule is checked by the bench alone. Further runs
found no error either. The message model passed with two scopes (28,072,290
states in 482 s, beyond the time limit of ``make model``) and with a
write-back buffer of two rows (7,582,258 states). The pipeline model passed
with a store-merge buffer of one entry (6.7 million states in 124 s) and
with four full-row requests on one row (0.87 million states), as recorded
with commit ``d7d776b``. With its release partition free to wait without
bound, it passed every safety check and cover point with three requests
(30.3 million states in 586 s), and with two requests a liveness check that
the pipeline can always drain (84,027 states), as recorded with commit
``efa0b00``.

The message model leaves out the store-merge buffer, the tag write buffer,
every credit other than those of the miss queue and the miss table, cycle
timing and the hold-off bounds, more than one slice, the capacity of the
pending table, configuration, ``force_walk``, reset and more than four
requests. Rumur's liveness check did not finish within an hour, so freedom
from deadlock is checked only as the absence of a stuck state.

The pipeline model leaves out the release partition's own timing. By
default its release partition answers at once, which lets the model bound
the cycles without progress, and a fill reads L2 at once. A walk of any
logged way at any time stands in for a release, so logs, scopes, fences,
sequence numbers, the write-back buffer and dropped drains are not modelled.
It returns credits to the top at the R5 edge, without the top's extra
register, and promises a slot one edge ahead instead of three. It leaves out
the hold-off bounds of four slots and eight cycles, loads shared by both
ports, the return slots of R6 and R7, configuration, a reset in mid-traffic
(it restarts only from an empty state) and more than three stores. It also
keeps a last-replay flag that clears the tag word's pending bit while the
pending table keeps the line until its count is zero, which the partition
interfaces do not have. It puts the line evicted with dirty rows into the
pending table until its last dirty row is drained, where the design instead
holds the reads, replays and allocating stores of that set.

The models forced the following choices, which the rules above contain:

* replays keep arrival order within their line, and one replay of a line is
  in flight at a time
* a replayed load that misses its row comes back as ``EV_MISS_ROW``
* ``EV_NO_WAY`` is retried after a clean as well as after an unpin
* store replays to a held line are withheld until its clean
* a clean waits for a fill of either row of its line
* a walk drain of an invalid way holds the way
* the walker handles one line at a time in each way and waits for an
  earlier clean of that way
* a drained row that is not dirty takes no buffer entry
* the sequence number counts reads as well as write-backs
* the snapshot clears both the log and its overflow bit

Victim choice within a class and the walk order are rule parameters of the
message model, so every choice that the RTL may make is covered. Without the
snapshot's wait for stores in the miss table, or without ``EV_HELD``, a
release returns early in that model.

Release rate
------------

The rate of a release is the number of rows written back divided by the
cycles from its first write-back to its last, both included, with L2 always
ready and no other traffic.

A release whose lines are spread over the slices, as consecutive lines are,
has a target of one row per cycle. The release partition sends one command
per cycle. A clean goes in a cycle that carries no operation for its slice,
so it runs at once, and a slot promise holds a store-merge buffer credit only
when the release partition asks for one for a fill or a replayed store. The
bench's workload run at commit ``f84e8aa`` measures 1.000 rows per cycle
(``FIGURE release_rows_per_cycle``).

The walker reads the log one word a cycle, from the snapshot's head to its
limit, and sorts the entries by slice into four queues of 16 entries. A
slice takes its entries of a word together when its queue has room for all
of them. Otherwise it passes over them and over its later entries in that
pass and notes the word; once a pass has read the limit, the next one starts
at the first noted word, and each slice takes entries only from the word it
noted on, so each entry is queued once. A slice whose queue is full
therefore holds up none of the others. Each slice moves its queue head into
a stage register of its own, and each cycle the lowest slice whose stage
holds a line and that has a free slot places that line. The order of the
walk follows the free slots, not the log, so a slice whose two held lines
are still being drained holds up only its own entries. The release
partition asks for slots for the slices of the queued, incoming and staged
entries before their lines are placed. Among the slices offered an
operation, after fills or replayed stores in a merging slot and second rows,
a slice whose walk has drained at least two rows fewer than another slice's
goes first, so that the slices of a spread release finish together.

A line is listed twice in its log when the clean of a release of another
scope has cleared its logged bit and a store has logged it again. It is
walked once: each line that the release stages is marked in a map of the
512 ways, which the snapshot clears, and a queue head whose line is marked
or waits in its slice's stage register is dropped in the cycle in which it
reaches the head, however far apart the two entries stand.

A spread release keeps at least 0.95 rows per cycle in whatever order its
lines were stored, and at least 0.94 rows per cycle when half of its lines
are listed twice with a line of the same slice between the two entries.
What it loses is the start of a log whose first words hold the lines of one
or two slices only, while the walker reads on to the others, at one word a
cycle. The cases that end the bench's release run, at commit ``f84e8aa``,
measure 1.000 for 64 lines stored in blocks of 16 slice by slice, 0.977 for
128 lines stored slice by slice, 0.966 for 256 lines stored slice by slice,
0.988 for 256 lines stored in runs of 32 lines of one slice, and 1.000 for
64 lines listed 96 times with every log word opening with an entry of slice
0, for each of six random store orders and for six random logs that list
eight lines of each slice twice. Over seeds 1 to 40 every one of the 240
random store orders and the 240 such random logs measures 1.000. The review
run's releases whose logs list lines twice measure 1.000.

A release whose lines all sit in one slice is bounded by that slice. The
slice holds at most two lines at a time, and a held line is freed only by
its clean. A hold lasts about 12 to 13 cycles: two drains, eight cycles from
the last drain until its clean can go (through the slice's result register,
the top's event register and the release partition's input and completion
registers), one cycle to free the slot and place the staged line, one to
issue the next line's first drain and one more for the top's release
command register. Two lines per 12 cycles give at most 4 rows in 12 cycles
(0.333). Such a release must keep 0.311 rows per cycle. At commit
``f84e8aa`` the release run measures 0.320 for 32 lines in each slice and
0.314 for 64 lines of slice 0 or slice 3 stored as two tags in each set, and
the workload run 0.311 (``FIGURE release_rows_per_cycle_one_slice``). A
third held line per slice, or a shorter loop, would raise it.

Reset sequence
--------------

There is one clock and one reset, so a reset always covers all three levels.
``rst_n`` is sampled by the first of the top's two reset registers, passes
the second one and is registered once more at the input of every partition.
The edge at which the first register samples ``rst_n`` high is edge 0.

=======  =============================================================================
Edge     Event
=======  =============================================================================
0        the first top reset register samples ``rst_n`` high
1        the second one samples it, and top logic runs from edge 2
2        the partition input registers sample it, and partition logic runs from edge 3
3 to 34  each slice clears its 32 sets and then raises ``init_done``
39       ``req0_ready``, ``req1_ready`` and ``l2_rsp_ready`` are loaded high
40       the first transfer can be accepted (``RESET_TO_READY``)
=======  =============================================================================

A slice clears a set by writing all four tag macros with the valid, dirty,
full, logged, pending and present bits cleared. The count is set by a
counter in the top, and every slice must have raised ``init_done`` by then.
The release partition keeps its own count for ``l2_rsp_ready``, which starts
one edge later with its reset, so that all three ready outputs rise
together. ``req0_ready`` and ``req1_ready`` are also reset straight from
``rst_n``, so that no request is accepted once it is sampled low.
``l2_rsp_ready`` follows three edges later, with the rest of the cache. The
exact window at the ports is given in the interface specification.

Reset is part of every clock-gate enable, so flops behind a gate are reset
as well. The data, mask and log macros are not cleared, because no present
bit and no log entry refers to them after reset.

Configuration registers
-----------------------

The decoder answers configuration accesses. ``CFG_FORCE_WALK``
sets, for each scope, that every release of the scope walks every tag.
``CFG_LOG_STATUS0`` to ``CFG_LOG_STATUS3`` show the fill level and the
overflow bit of each log. The addresses, fields and error rules are in the
register table of the interface specification.

Clocks, modes and scan
----------------------

There is one clock, ``clk``. The SDC sets the two modes by case analysis on
``scan_en``.

=====  =======  ===========  ================
Mode   Period   ``scan_en``  Use
=====  =======  ===========  ================
func   1.0 ns   0            normal operation
shift  10.0 ns  1            scan shift
=====  =======  ===========  ================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. No
timing exception is planned. SLVT cells are kept at or below 32% of the
cells at every level. They enter only through the setup repairs of the flow,
from placement to the top's routed ECO, and through the partitions' ECO
swaps.

Every flop is a mux-D scan flop with a synchronous reset, because ASAP7 has
no scan flop with an asynchronous reset. The top has 16 chains, and each
runs through one partition chain. Each partition stitches its own chains by
location after its global placement, balanced within 10% of each other:
three in the slice and four in the release partition, whose flops would make
three chains about two fifths longer than the slice's. The top shares its own
flops out over all 16 chains so that the whole chains are balanced, and
stitches them after its own global placement.

========  =============  ===============  ==============  ===============
Chains    Partition      Partition chain  Top flops       Whole chain
========  =============  ===============  ==============  ===============
0 to 2    ``u_slice0``   2,693 to 2,694   246 and 196     3,135 to 3,136
3 to 5    ``u_slice1``   2,693 to 2,694   246 and 196     3,135 to 3,136
6 to 8    ``u_slice2``   2,693 to 2,694   246 and 196     3,135 to 3,136
9 to 11   ``u_slice3``   2,693 to 2,694   246 and 196     3,135 to 3,136
12 to 15  ``u_release``  2,851 to 2,852   158 to 159      3,135 to 3,137
                                          and 126
========  =============  ===============  ==============  ===============

The top flops of a chain are given before and after its partition chain, as
the top's placement of run ``slice-queues`` stitched its 6,441 flops. The
top's scan settings count every slice chain as 2,694 flops and every
release chain as 2,852, the longest of each, so its chain report gives
3,136 to 3,137 for every chain, one more than the true length where the
partition chain is one shorter. A top chain starts at its ``scan_in`` pin at the west end of the
south edge, runs through top flops to the partition's ``scan_in`` pin, leaves
the partition's ``scan_out`` pin and runs through top flops again to its
``scan_out`` pin at the east end of the south edge. The first flop of a chain
is the free flop nearest its ``scan_in`` pin and the last one the free flop
nearest its ``scan_out`` pin, never the first stage of the reset
synchronizer. Every other top flop goes to the nearest leg (pin to
partition, or partition to pin) that still has room, measured from the leg's
straight line. The leg before the partition takes the share of the chain's
top flops that the top's flops west of the die centre make up, and the leg
after it the rest. A leg is walked as a serpentine of strips 10 um long
along its line. Every link of a chain is a plain wire from a flop or
partition pin to the next SI or partition pin, so the chains need no timing
exception in func mode.

Clock gates are instances of ``l1d_clock_gate``, with ``test_enable`` on
``scan_en``. Every register group that loads under one enable (queue
entries, store-merge buffer entries, miss-queue and miss-table entries, the
write-back buffer, the log tail words, the return registers) is gated as a
group, and reset is part of every enable.

The clock enters on the south edge between slice 2 and slice 3. The top's
tree gives each partition's clock pin the latency that balances the
partition's own insertion delay against the top's flops, so the skew between
a port register and the register at the other end of the top's wire stays
small. A partition's insertion delay is taken midway between the shortest
and longest clock tree path of its slow view. The four slices have one
abstract and therefore one insertion delay.

Floorplan
---------

Sizes
~~~~~

The macro sizes come from the ASAP7 macro views.

=====================  ===========  =====  =======  ==========
Macro                  Size (um)    Slice  Release  Area (um2)
=====================  ===========  =====  =======  ==========
``fakeram_256x128``    16.72 x 84   4      0        1,404 each
``fakeram_256x64``     16.72 x 42   1      0        702
``fakeram_32x46``      6.08 x 11.2  4      0        68 each
``fakeregfile_64x64``  8.36 x 28    0      4        234 each
=====================  ===========  =====  =======  ==========

The cell counts below are synthesis counts from the first synthesis of each
level, without the SRAM macros. All three lie above the estimates of the
requirements (23,000, 18,000 and 13,000 cells).

===============  ======  ======  =========================================
Level            Cells   Flops   Note
===============  ======  ======  =========================================
``l1d_slice``    31,520  8,063   store-merge buffer depth 1
``l1d_release``  36,337  10,211
``l1d_top``      25,779  5,673   both partitions as black boxes
===============  ======  ======  =========================================

Each partition outline is rounded to a multiple of 0.432 um in width (the
site width of 0.054 um and the M3 and M5 pitches of 0.036 and 0.048 um) and
of 2.16 um in height (rows and M4 tracks). A mirrored placement then keeps
every pin on the top's tracks. Every outline has a margin of 2.16 um around
its core.

The slice's crossbar edge keeps its planned length, 185.3 um of core,
because the top's channel is laid out around it. The pin band under the data
macros takes the height that 54% utilization needs. For the netlist of the
run record "l1d_slice placement" (depth 2, 5,352 um2 of cells and 6,592 um2
of macros) this gave a core of 185.3 x 118.8 um, an outline of 189.6 x 123.1
um, and that abstract is the one that the top's floorplan reads. At depth 1
the same rule gives a core of 185.3 x 114.5 um (``make floorplan-l1d_slice``
at commit ``eba9e59``).

The release partition's core is 146.9 um wide, so that it fills the north
band between slices 0 and 1, and its height follows from 55% utilization.
For the netlist of commit ``eba9e59`` (5,900 um2 of cells and 936 um2 of
regfiles) that is 84.2 um (``make floorplan-l1d_release``), an outline of
151.2 x 88.6 um.

Channel
~~~~~~~

The channel runs west to east across the middle of the die. Its height comes
from the wires that cross it at the worst cut, just east of the release
partition, where nothing but the channel is open to horizontal top wiring.

===============================================================  ===========
Bus at the cut                                                   Signals
===============================================================  ===========
command buses of slices 1 and 3, from their multiplexers         1,314
returns of slices 0 and 2, towards the east edge                 1,046
drained rows and events of slices 1 and 3, towards the release   691
credits, bubble requests, appends and other control              about 50
total                                                            about 3,100
===============================================================  ===========

The horizontal layers M2, M4 and M6 give about 64 tracks per um, of which
about half can be used for signals, so a channel of 120 um offers 3,840
tracks and the cut uses about 81% of them. Without the multiplexers west of
the cut, both queue heads (1,274) and the release commands (658) would cross
it, about 3,720 signals or 97% of the tracks. Top wires over a partition can
run only on M7, which is vertical.

Placement
~~~~~~~~~

The die is two slice bands and the channel high and 3:2 wide, and the
floorplan script of the top derives it from the partition abstracts. The
height is 2 x 123.1 + 120 = 366.2 um, rounded up to 367.2 um of core, so the
die is 371.5 um high. The width is 1.5 x 371.5 = 557.3 um, a core of 553.0
um. Two slices and the release partition take 530.5 um of the north band,
and the 22.5 um left over goes to two gaps of 11.2 um beside the release
partition, within the 12 um limit of plain channels.

===============  ===========  ===============  ===============================
Instance         Orientation  Lower left (um)  Signal pin edge
===============  ===========  ===============  ===============================
``u_slice0``     R0           (2.2, 246.2)     south, facing the channel
``u_release``    R0           (203.0, 280.8)   south for the top, north for L2
``u_slice1``     R0           (365.5, 246.2)   south, facing the channel
``u_slice2``     MX           (83.8, 2.2)      north, facing the channel
``u_slice3``     MX           (283.8, 2.2)     north, facing the channel
===============  ===========  ===============  ===============================

Slices 0 and 1 hang from the north edge with their pin edge down, and slices
2 and 3 stand side by side in the middle of the south band, 10.4 um apart,
mirrored about the x axis. Every pin edge therefore faces the channel, and
every slice keeps its byte lanes in order from west to east with one
abstract, which is why the slices are placed only R0 or MX. The release
partition stands against the north edge of the core between slices 0 and 1.
The channel is 121 um high between the two bands.

The ends of the south band, 81.6 um wide each, hold the top's logic
regions: the input queues and the configuration decoder in the 60 um at the
west end, and R7 with the return valid flops in the 60 um at the east end. A
third region, 21.6 um wide and as high as the channel, stands just west of
the cut and holds the cells that drive the command pins of slices 1 and 3.

A slice abstract rebuilt from the depth-1 netlist lowers the die by the same
rules to 544.3 x 362.9 um, with gaps of 4.8 um beside the release partition.

Pins
~~~~

No top wire can leave the die edge beside a partition below M7, so the
request and return pins start at the south corners, in pairs on M4 and M6 in
slots of 0.192 um, and never reach beside slices 0 and 1.

==========================  =====  =====  ================================================  ======
Interface                   Edge   Pins   Place                                             Layers
==========================  =====  =====  ================================================  ======
``req0_*``, ``req1_*``      west   1,276  123 um upwards from the south-west corner         M4, M6
``ret0_*``, ``ret1_*``      east   1,046  101 um upwards from the south-east corner         M4, M6
``l2_req_*``, ``l2_rsp_*``  north  1,253  straight above the release partition's own pins   M3, M5
``scan_en``, ``scan_in``    south  17     west end of the south edge                        M3, M5
``scan_out``                south  16     east end of the south edge                        M3, M5
``clk``, ``rst_n``          south  2      gap between slices 2 and 3                        M3, M5
==========================  =====  =====  ================================================  ======

The data bytes of both ports are interleaved from the south corner upwards,
and the controls follow them. The top's L2 pins use the layers of the
release partition's own pins, and each joins its partition pin with a short
vertical wire through a port buffer. The partition stands 16 rows (4.32 um)
below the north edge of the core to leave room for those buffers at about a
quarter of the sites.

Every slice has all its signal pins (about 1,370) on the edge that faces the
channel, on M3 and M5. The data pins of byte group k lie centred under the
pin edge of data macro k in byte order, the control pins under the control
region, and the clock pin at the west end of the control region. The release
partition has its 1,253 L2 pins centred on its north edge and about 1,460
other pins centred on its south edge, on M3 and M5, each in byte order from
west to east with the control pins between the two halves.

Inside the slice
~~~~~~~~~~~~~~~~

The ``fakeram`` pins are on one long edge on M4, with the read data in the
lower half, the write data in the upper half and the address and controls at
the top. The macros block M1 to M4, so M5 and M6 cross over them. From west
to east in R0 the slice holds data macros 0 (MY) and 1 (R0) facing a shared
logic column of 28.1 um, the control region, and data macros 2 (MY) and 3
(R0) facing a second column. The control region holds the mask macro, which
backs onto data macro 1 and faces the region, and the four tag macros in two
rows against the back of data macro 2, each pair facing across its compare
logic. The way select therefore starts in the middle of the five
row-indexed macros, and the R5 selects reach every byte lane within about
half the width. The data macros stand at the top of the core, and the pin
band under them holds the port registers.

With the control region at the east end instead, the R5 selects crossed up
to 124 um of the slice and the placement missed by 379 ps (run record
"l1d_slice placement"). The hold requirement of 50 ps at every macro input
is met with buffers next to the pins, and room is left for them.

The release partition keeps its four regfiles at its west end, halfway up,
in two pairs that stand back to back, each pair facing a shared logic column
of 13 um. Both pin edges stay clear of them.

Port budgets
------------

Every partition port is registered next to its pin, so each top wire between
levels carries one flop-to-flop path. The budgets below are the delays
outside the partition, which the partition's constraints use as input or
output delay. Every input that the top drives leaves a top flop through at
least one buffer, which takes at least 31 ps at FF even with SLVT cells and
the 5% early derate, so these inputs have a minimum delay of 30 ps and the
top must keep it. A chain link of the top is a plain wire from a flop, so
``scan_in`` has 20 ps. ``scan_en``, the L2 inputs and every output have a
minimum of 0 ps. With 0 ps at the inputs, the hold stages at the slice's R2
inputs and at the release partition's input registers took more setup at SS
than the budgets leave inside the partitions. On the placed top the earliest
arrival at a partition input is 34 ps at FF.

===============  ===================  ==============  ===============
Partition        Ports                Budget outside  Partition keeps
===============  ===================  ==============  ===============
``l1d_slice``    inputs               820 ps          150 ps
``l1d_slice``    outputs              500 ps          470 ps
``l1d_release``  inputs from the top  780 ps          190 ps
``l1d_release``  outputs to the top   600 ps          370 ps
``l1d_release``  ``l2_*``             570 ps          400 ps
===============  ===================  ==============  ===============

``rst_n`` is timed like the other inputs of its partition, and the scan
ports are timed in shift mode only, with 5 ns outside the partition. The
slice keeps 150 ps of its inputs' cycle because its R2 registers stand at
its pins. The L2 budgets are the 550 ps of the top's L2 ports plus 20 ps
for the wire between the two pins, which was planned without a port
buffer.

A path from one partition through the top to another leaves the top the
cycle less what both partitions keep.

==================  =======================  ==========
From                To                       Top's part
==================  =======================  ==========
slice output        slice input              350 ps
slice output        release input            310 ps
release output      slice input              450 ps
release output      release input            410 ps
==================  =======================  ==========

Measured on the placed top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's delays were measured by ``make budgets-l1d_top`` on the placement
of row ``port-buffers`` of the run table (commit ``5d0893d``), with
ideal clocks, placement parasitics, the func constraints at SS and the
partitions' final views. Before a partition input the delay is the arrival
at the pin from the launching clock edge. After an output it is the delay
from the pin to the capturing flop, setup included. The worst path of each
interface is given.

==========================  ======  ========  ===================================================
Interface                   Limit   Measured  Worst path
==========================  ======  ========  ===================================================
slice inputs, from the top  820 ps  928 ps    completion read pointer copy to ``cmd_data`` of slice 3
slice outputs, to the top   500 ps  763 ps    ``res_data`` to the release-bound event register
release inputs, from top    780 ps  901 ps    completion read pointer copy to ``relreq_rtag``
release outputs, to top     600 ps  654 ps    ``done_valid`` to the completion queue
``l2_*`` inputs             570 ps  599 ps    port through its port buffer to the pin
``l2_*`` outputs            570 ps  606 ps    pin through its port buffer to the port
slice to slice              350 ps  none
slice to release            310 ps  none
release to slice            450 ps  none
==========================  ======  ========  ===================================================

The earlier placement of row ``mux-regions`` (commit ``0c0e6b4``), whose
L2 nets were plain wires, read 554 ps at the L2 pins. The port buffers that
sign-off asks for at every switching port add 45 to 52 ps there.

No path runs from one partition through the top to another, because the
top registers every partition output that steers a grant (see the arbiters
section). Every wire between the levels carries one path between a
partition's port register and a top flop or port, and the placement meets
setup within 1.1 ps with every path timed.

The measured delays exceed every budget. Setup repair
closes each path against the partitions' placed views and stops at zero
slack, and those views use less of the cycle than the budgets leave them:
about 200 to 280 ps from clock to output against 470 ps kept, and 50 to
70 ps of setup at an input against 150 ps kept. The top takes the rest, so
the split of the table holds only for the partitions as they are placed. A
partition that grows to its budget would leave the top's paths short by the
difference, up to 263 ps after a slice output. The budgets of the table
above stay as they are, and these figures are the excess over them.

Power
-----

Partitions use M1 to M6 for everything. They have M1 and M2 followpin rails
and M5 and M6 straps at a pitch of 5.4 um, and their M6 straps are their
supply pins. The macros have their supply straps on M4 and are tied to the
M5 straps that cross them. The top routes signals on M1 to M7. Its own cells
have M1 and M2 rails and M5 and M6 straps at 10.8 um, M7 straps of 0.544 um
at 10.8 um run over everything, and M8 and M9 carry only the grid, in straps
of 1.6 um, M8 at 5.4 um and M9 at 21.6 um. The M9 straps are the supply pins
of the cache. Each partition's M6 straps are tied to the M7 straps that
cross it, and one M7 pair stands over the middle of each partition's supply
pins. The drop analysis feeds a partition's whole current in at that point,
and with M8 at 21.6 um and no pair there the top read 3.45% of drop.

The static IR-drop limit of 3% is shared out between the levels, because
their drops add. Each partition may drop 1.0% (6.3 mV) and the top 2.0%
(12.6 mV). For the drop analysis a ``fakeram_256x128`` dissipates 4 mW, a
``fakeram_256x64`` 2 mW and every other macro 1 mW, so each slice has 22 mW
of macros (35 mA at 0.63 V) and the release partition 4 mW. Cell power comes
from the activity of the testbench's workload run.
