Partition interfaces
====================

Freistadt-L1 is built from three levels. ``l1d_slice`` is placed four times
(``u_slice0`` to ``u_slice3``), ``l1d_release`` once (``u_release``), and
``l1d_top`` holds the request and return crossbars, the per-slice arbiters,
the configuration decoder and the reset pipeline. This page fixes the ports
between the levels and the cycle on which each one is valid.

Every partition input is captured in a flop next to its pin, and every
partition output comes from a flop. The top's wires between partitions
therefore carry one flop-to-flop path each, and no partition input reaches a
partition output in the same cycle.

Cycle numbering
---------------

A request accepted at the port at edge ``a`` (``reqN_valid`` and
``reqN_ready`` both high) is written into the input queue at that edge. When
it is granted without contention, the top presents it to a slice in the next
cycle, and the slice registers it at edge ``g = a + 1``. Relative to ``g``:

========  ==========================================================
Edge      Event
========  ==========================================================
g         slice input register (R2) holds the command
g + 1     tag macros have read the set (R3)
g + 2     data and mask macros have read the row (R4)
g + 3     slice result register (R5) and credit returns are loaded
g + 4     top return register (R6)
g + 5     top port register (R7); ``retN_valid`` is high after it
========  ==========================================================

``retN_valid`` is therefore sampled high at edge ``a + 7``, which is the
hit latency of seven cycles. All state changes of an access (store-merge
buffer, tag write buffer, pending table, miss queue) take effect at edge
``g + 3``, and the decision that makes them is taken in the cycle before it,
called the R5 decision.

Constants
---------

The slice's encodings and the depths of the queues and tables of both
partitions are constants of the package ``l1d_pkg``. The release partition's
``cmd_`` and ``evt_`` ports carry the same encodings.

=====  ======================  ==============  ================
Value  ``cmd_op``, ``res_op``  ``res_kind``    ``res_ev_kind``
=====  ======================  ==============  ================
0      ``OP_LOAD``             ``RES_RETURN``  ``EV_MISS_LINE``
1      ``OP_STORE``            ``RES_DRAIN``   ``EV_MISS_ROW``
2      ``OP_FILL``             ``RES_EVENT``   ``EV_JOIN``
3      ``OP_DRAIN``                            ``EV_HELD``
4      ``OP_FENCE``                            ``EV_NO_WAY``
5                                              ``EV_FENCE``
=====  ======================  ==============  ================

=================  =====  ==============================================
Depth              Value  Entries of
=================  =====  ==============================================
``MISSQ_DEPTH``    5      the slice's miss queue
``TAGWB_DEPTH``    5      the slice's tag write buffer
``PENDING_DEPTH``  13     the slice's pending table
``SMB_ENTRIES``    1      the slice's store-merge buffer (``SMB_DEPTH``)
``MISS_ENTRIES``   8      the release partition's miss table
``RELQ_DEPTH``     4      the release partition's release queue
=================  =====  ==============================================

``l1d_slice`` ports
-------------------

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======================================================
Port               Dir    Description
=================  =====  ======================================================
clk                in     core clock
rst_n              in     synchronous active-low reset from the top's pipeline
scan_en            in     scan shift enable, also the clock gates' test enable
scan_in[2:0]       in     scan chain inputs
scan_out[2:0]      out    scan chain outputs (tied low in RTL, stitched in the flow)
init_done          out    high once every set of the tag macros has been cleared
=================  =====  ======================================================

Command inputs
~~~~~~~~~~~~~~

One command per cycle. ``cmd_valid`` qualifies the operation fields and
``cmd_clean_valid`` qualifies the clean fields. A cycle carries an operation
or a clean, never both, because each R5 decision writes at most one tag word.

=====================  =====================================================
Port                   Description
=====================  =====================================================
cmd_valid              an operation is present
cmd_op[2:0]            OP_LOAD, OP_STORE, OP_FILL, OP_DRAIN or OP_FENCE
cmd_replay             the operation comes from the miss table
cmd_mid[2:0]           miss-table entry of a replay
cmd_victim             for OP_DRAIN, the row belongs to an evicted line
cmd_hold               for OP_DRAIN, the line is held from this drain until its clean
cmd_ports[1:0]         return ports of a load or store (both for a shared load)
cmd_rtag0[7:0]         request tag for return port 0
cmd_rtag1[7:0]         request tag for return port 1
cmd_scope[1:0]         release scope of a store
cmd_ltag[33:0]         line tag, address bits 47:14
cmd_set[4:0]           set, address bits 13:9
cmd_row                row in the line, address bit 6
cmd_way[1:0]           way of a fill or drain
cmd_be[63:0]           byte enables of a load or store, byte mask of a fill
cmd_data[511:0]        store data or fill data
cmd_clean_valid        clean the line at cmd_clean_set, cmd_clean_way
cmd_clean_set[4:0]     set of the line to clean
cmd_clean_way[1:0]     way of the line to clean
evq_send               load the miss-queue head into the result register next cycle
=====================  =====================================================

Result outputs
~~~~~~~~~~~~~~

The result register is loaded at edge ``g + 3`` for every command that
produces a result, and at the edge after ``evq_send`` is captured for a
miss-queue head.

=====================  =====================================================
Port                   Description
=====================  =====================================================
res_valid              a result is present
res_kind[1:0]          RES_RETURN, RES_DRAIN or RES_EVENT
res_ports[1:0]         return ports (RES_RETURN, RES_EVENT)
res_rtag0[7:0]         request tag for port 0
res_rtag1[7:0]         request tag for port 1
res_status[1:0]        return status
res_op[2:0]            operation of an event
res_ev_kind[2:0]       EV_MISS_LINE, EV_MISS_ROW, EV_JOIN, EV_HELD, EV_NO_WAY or EV_FENCE
res_replay             the result belongs to a replay
res_mid[2:0]           miss-table entry of a replay
res_data[511:0]        load data, drained row or store data of an event
res_mask[63:0]         dirty mask of a drained row (zero when not dirty), byte enables of an event
res_ltag[33:0]         line tag of a drain or event
res_set[4:0]           set
res_row                row
res_way[1:0]           way that holds (or was allocated for) the line
res_scope[1:0]         scope of a store
res_append             the store set the logged bit of res_scope (RES_RETURN)
res_victim             the allocation evicted a line with dirty rows (RES_EVENT)
res_vtag[33:0]         tag of the evicted line
res_vdirty[1:0]        dirty rows of the evicted line
=====================  =====================================================

Flow control outputs
~~~~~~~~~~~~~~~~~~~~

=====================  =====================================================
Port                   Description
=====================  =====================================================
crd_missq[1:0]         miss-queue credits returned at this edge
crd_smb[1:0]           store-merge buffer credits returned
crd_tagwb[1:0]         tag write buffer credits returned
bubble_req             the slice asks for empty command cycles
evq_nonempty           the miss queue holds at least one event
=====================  =====================================================

Credits
-------

The top keeps three counters for each slice, which start at the depths
``MISSQ_DEPTH``, ``SMB_DEPTH`` and ``TAGWB_DEPTH`` when reset ends. A command
is granted only when every counter holds at least what it needs, and the
grant subtracts it. The slice returns credits through the ``crd_`` outputs,
which are loaded with the R5 register at edge ``g + 3``. The top registers
them once more at edge ``g + 4`` before adding them back, so that no path
runs from a slice output through the arbiter into a slice input in one
cycle. A credit taken for the command registered at edge ``g`` can be taken
again for the command registered at edge ``g + 5``, so a depth of five carries
one access per cycle.

=================  ==========  =========  ==========
Command            miss queue  SMB entry  tag write
=================  ==========  =========  ==========
port load          1           0          1
port store         1           1          1
fence              1           0          0
replayed load      0           0          1
replayed store     0           1          1
fill               0           1          1
drain              0           0          0
clean              0           0          1
=================  ==========  =========  ==========

Two credits of a kind may come back at one edge.

The slice returns a credit at the R5 decision when an access turns out not
to need the resource, when a tag write lands in the tag macros, when a
store-merge buffer entry is written back, and when a miss-queue head is
loaded into the result register.

The top registers ``bubble_req`` and, while its registered copy is high,
registers no port command into that slice and raises no ``slot_ok`` bit for
it. A release command already promised through ``slot_ok`` is still
registered. The slice does not count on a given cycle being empty: it writes
the tag macros in any cycle whose R2 holds no command, and the data and mask
macros in any cycle whose R3 holds no command that reads them. A
store-merge buffer entry that has been written back stays visible to every
command whose data read was made before the write landed.

Commands that come from the release partition (replays, fills, drains and
cleans) never enter the slice's miss queue. Their results that go to the
release partition (a drained row, or a replay that misses again) leave
through the result register at edge ``g + 3``.

Miss queue and the release path
-------------------------------

A port-sourced load or store that cannot complete at the R5 decision is
written into the slice's miss queue (depth ``MISSQ_DEPTH``) with its event
kind. A fence is written there unconditionally. The top asks a slice for its
queue head by loading its ``evq_send`` flop at an edge ``e``. The slice
captures it at edge ``e + 1`` and loads the head into its result register at
edge ``e + 2``, so the top loads ``evq_send`` at edge ``e`` only when all of
these hold:

* no command was registered into that slice at edge ``e - 1``, so its result
  register is free at edge ``e + 2``;
* no release-sourced command was registered into any slice at edge
  ``e - 1``, so the release path is free;
* no other slice is asked at the same edge;
* a miss-table credit is free, and the top takes it;
* slice s is in the no-way state (below), or fewer than two other slices
  are in it or had ``evq_send`` loaded at one of the edges ``e - 4`` to
  ``e - 1``, and no slice outside the state is held back by such asks alone.

Of the slices that these rules allow at an edge, the top asks the first in
the order of its ask pointer (s, s + 1, s + 2, s + 3, modulo four, from
pointer s). The pointer then moves to the slice after the one asked, and
reset sets it to slice 0, so when two slices' heads first wait in the same
cycle after a reset, the lower slice is asked first.

The top forwards the head to ``u_release`` at edge ``e + 3``. If the queue
was empty the slice loads nothing and the top restores the credit. A fence
takes no miss-table entry: ``u_release`` returns its credit through
``mt_credit`` when it arrives.

Slice s is in the no-way state from the edge after an ``EV_NO_WAY`` event
of slice s leaves its event register until its registered copy of
``mt_no_way[s]`` falls. ``u_release`` raises ``mt_no_way[s]`` at the third
edge after it receives the event, and the top holds the four edges in
between from its own record of the event. The top grants no port access and
no fence to a slice in this state.

While any slice that is not held back by two other slices in the no-way
state reports ``evq_nonempty`` and no ``evq_send`` could be issued for eight
cycles, the top raises no ``slot_ok`` bit for one cycle, so that the release
path frees up. This and the hold-off below bound how long the
release partition can keep a slice or the path.

Pending lines, holds and unpinning
----------------------------------

The slice keeps a pending table of ``PENDING_DEPTH`` line addresses
(``{ltag, set}``), each with its way, a count of the line's accesses that
have left as events and not yet completed, and the dirty rows still owed by
the line that its allocation evicted. At the R5 decision, in this order:

* a non-replay access whose line is in the pending table, or whose tag word
  has its pending bit set, leaves as ``EV_JOIN``;
* a store whose line is held leaves as ``EV_HELD``;
* a load that matches a present line but lacks bytes of its row leaves as
  ``EV_MISS_ROW`` and makes the line pending;
* a load or store that matches no line allocates a way at once: an invalid way
  first, then a clean way, then a dirty way, and in each class never one that
  is pending or held. A store with a clean or invalid victim completes at once
  (allocation without fetch) when no pending entry of its set still owes rows
  of an evicted line: the new tag word has valid set, pending clear, and only
  the store's row present and dirty, with the store's byte enables as its
  mask. In every other case the new tag word has valid and pending set and
  every row absent, and the access leaves as ``EV_MISS_LINE``, with
  ``res_victim``, ``res_vtag`` and ``res_vdirty`` when the victim had dirty
  rows (a load with any victim, a store with a dirty one). A store held back
  by owed rows is replayed once the victim rows of its set have been drained,
  because the evicted line may be its own, and a new copy written back ahead
  of the old rows would be overwritten by them in L2. A replayed store that
  allocates without fetch sets pending when later accesses of its line are
  still counted in the pending table, so that the way stays pinned until the
  last of them completes;
* when every way of the set is pending or held, the access leaves as
  ``EV_NO_WAY`` without allocating.

Every access that leaves as an event other than ``EV_FENCE`` enters its line
in the pending table, or adds one to its count, so that every later access
to the line joins behind it, whatever the kind of the event.

The decision compares against every tag write made at earlier R5 decisions,
including the one at the edge just before, so that no access acts on a tag
word that changed after its own tag compare. A replay (``cmd_replay``)
ignores its own line's pending state but not a hold. A replay that completes
subtracts one from its line's count, and when the count reaches zero the
line's pending bit and table entry are cleared. A replay that cannot complete
returns as an event with ``res_replay`` and ``res_mid`` and leaves the count
as it is.

``OP_DRAIN`` with ``cmd_hold`` marks the way at ``{cmd_set, cmd_way}`` held
until its clean, whether it holds a line or is invalid. ``u_release`` holds
at most two lines in one slice. A clean clears the dirty bits, the logged
bits of every scope and the hold of the line.
``u_release`` sends a clean only in a cycle in which the slice gets no
operation, so the clean has released its hold before the R5 decision of any
drain sent to that slice after it.

``OP_DRAIN`` with ``cmd_victim`` returns the row of the evicted line: the
data through the store-merge buffer and ``res_mask`` equal to the mask word
as stored, whatever the current tag word says, and it clears that row in the
owed dirty rows of the pending entry. ``u_release`` forms the address from
the victim tag that the event gave it and drains only the rows of
``res_vdirty``. A drain without ``cmd_victim`` of a way whose pending entry
still owes victim rows returns ``res_victim`` set, so that ``u_release`` waits
for that write-back before a release completes.

Store-merge buffer and row contents
-----------------------------------

Every store, partial or full, and every fill passes through the store-merge
buffer (depth ``SMB_DEPTH``, a parameter of ``l1d_slice`` from 1 to 4). At the
R5 decision the row read at R4, or the buffer's copy of the row when it
already holds it, is merged with the new bytes and written into the buffer.
The buffer writes the row and its mask back to the data and mask macros in
a free data cycle. Loads and drains read through the buffer.

Each row has a present bit in the tag word. A row that is not present has no
valid bytes and its mask is ignored. A store to a clean or absent row starts
a new mask from its own byte enables, and the row's other bytes stay valid
only if the row is full afterwards. A store to a dirty row adds its bytes
to the mask. A fill writes the bytes that the mask does not cover, where the
mask is the dirty mask of a dirty row and the valid bytes of a clean row,
and sets the row present. A row is full when every byte is valid. A store or
fill leaves the row full exactly when its bytes and the row's valid bytes
before it cover the row. A load hits when its line matches, is not pending,
the row is present, and the row is full or the mask covers the load's byte
enables.

``l1d_release`` ports
---------------------

Clock, reset, scan, configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===============================================
Port                   Dir    Description
=====================  =====  ===============================================
clk, rst_n             in     as for the slice
scan_en, scan_in[3:0]  in     scan
scan_out[3:0]          out    scan (tied low in RTL)
force_walk[3:0]        in     configuration: walk every tag on a release of scope s
log_count[35:0]        out    fill level of each log, 9 bits a scope, scope 0 lowest
log_overflow[3:0]      out    overflow bit of each log
=====================  =====  ===============================================

From the top
~~~~~~~~~~~~

=====================  ===============================================
Port                   Description
=====================  ===============================================
evt_valid              a slice result bound for the release partition
evt_slice[1:0]         the slice it came from
evt_*                  the slice's ``res_`` fields of that result, same names
app_valid[1:0]         a log append from return lane 0 and 1
app_scope[3:0]         scope of each append, lane 0 lowest
app_entry[17:0]        ``{slice, set, way}`` of each append, lane 0 lowest
rtr_valid              a replay completed
rtr_mid[2:0]           its miss-table entry
relreq_valid           a release request was granted to all slices as a fence
relreq_scope[1:0]      its scope
relreq_port            its port
relreq_rtag[7:0]       its request tag
slot_ok[3:0]           a command for slice s presented in the next cycle is accepted
slot_ok_smb[3:0]       the promise of ``slot_ok[s]`` carries a store-merge buffer credit
=====================  ===============================================

To the top
~~~~~~~~~~

=====================  ===============================================
Port                   Description
=====================  ===============================================
cmd_smb_request[3:0]   a fill or replayed store for slice s asks for a store-merge buffer credit
cmd_slot_request[3:0]  slice s has work of the release partition and asks for slots
cmd_slice[1:0]         slice of the operation
cmd_clean_slice[1:0]   slice of the clean, never that of an operation in the same cycle
cmd_*                  the slice's command fields, same names
mt_credit              one miss-table credit returned
mt_no_way[3:0]         the miss table holds an ``EV_NO_WAY`` access of slice s
done_valid             a release has completed
done_port              its port
done_rtag[7:0]         its request tag
=====================  ===============================================

The top loads ``slot_ok[s]`` at an edge ``e`` to promise slice s's command
slot at edge ``e + 4``. ``u_release`` captures it at edge ``e + 1`` and loads
its command flops at edge ``e + 2``. The top loads the command into its own
release command register at edge ``e + 3`` and registers it into slice s at
edge ``e + 4``. The top raises ``slot_ok[s]`` only while its registered copy
of ``cmd_slot_request[s]`` or ``cmd_smb_request[s]`` is high. ``u_release``
loads ``cmd_slot_request[s]`` high while the walk holds a line of slice s,
has a drain or a clean ready for it or holds a log entry of slice s not yet
placed (in its incoming log word, its queue of slice s or its stage
register), and while the miss table holds an entry
of slice s with victim rows to drain, a fill to write or a replay to send.
A replay waiting behind an access of its line whose row is still being read
from L2 does not count, and neither does an ``EV_NO_WAY`` entry waiting for
a way. The promise reserves one tag write credit, which covers
either an operation or a clean. It also reserves one store-merge buffer
credit, and the top loads ``slot_ok_smb[s]`` with it, when the top's
registered copy of ``cmd_smb_request[s]`` is high and the credit is free.
``u_release`` sends a fill or a replayed store only in a slot that carries the
buffer credit, so that drains, cleans and replayed loads never wait for the
buffer. The top returns what the command does not use. The top raises at most
the bits whose slices have a free tag write credit, and drops ``slot_ok[s]``
for one cycle after the release partition has taken four consecutive slots of
slice s while a port request waited for it. A replay for port p takes port p's
return slot: the top grants port p nothing in that cycle.

L2 channels
~~~~~~~~~~~

The top connects ``l2_req_*`` and ``l2_rsp_*`` straight to the release
partition's ports of the same names. ``l2_req_valid``, ``l2_req_write``,
``l2_req_addr``, ``l2_req_data``, ``l2_req_mask`` and ``l2_rsp_ready`` come
from flops. ``l2_req_ready`` and the ``l2_rsp_`` inputs are used only to
enable flops next to the pins. L2 answers every read with a whole row
(``l2_rsp_mask`` all ones).

Fences and release requests
---------------------------

A release request from port p is granted only when every request accepted
on the other port at the same edge or earlier has been granted, every slice
has a miss-queue credit, no slice has a promised release command or a
bubble request at that edge, and a release-queue credit is free. The top's
release-queue counter starts at ``RELQ_DEPTH`` and is given back when the top
returns the completion at its port. In its grant cycle the top registers
``OP_FENCE`` into all four slices and sends ``relreq_`` to the release
partition. Port p gets no return in that slot, and the other port is granted
nothing in that cycle. Each slice passes its fence through its miss queue in
order, so when the release partition has received the fence from every slice,
every store accepted before the release has either appended to its log or
reached the miss table.

Completions
-----------

``done_valid`` is high for one cycle. The top holds completions in order and
returns each in a cycle in which it withholds port p's grant and no replay
for port p is presented, so that the completion takes the slot that this
frees. A configuration result takes port 0's own slot.

Reset
-----

``rst_n`` is registered twice in the top and once more at every partition
input, and must be held low for at least four cycles. ``req0_ready`` and
``req1_ready`` are cleared at the first edge at which ``rst_n`` is sampled
low. ``l2_rsp_ready`` and ``l2_req_valid`` are cleared at the third edge
after it, when the release partition's own reset register falls. Counting
the first edge at which ``rst_n`` is sampled high as edge 0, ``req0_ready``,
``req1_ready`` and ``l2_rsp_ready`` are first sampled high at edge
``RESET_TO_READY`` (40), which is the earliest accepted transfer. Each slice
clears its 32 sets in that time and raises ``init_done``, and the top's
counter makes the count exact. L2 is reset with the cache and sends no
response for a read made before the reset.

Appends and replay completions
------------------------------

The top takes ``app_`` and ``rtr_`` from the same return-lane register, so an
append and the completion of the replay that made it reach ``u_release`` at
the same edge. A store's append always reaches ``u_release`` before any fence
that was granted after the store.
