Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and the faults that could be shown were fixed in the specification. D1
to D14 come from that review, D15 to D19 from a second review of the revised
plan, and D20 to D23 from the changes that the partition interfaces made to
the plan. D24 to D38 come from working cases through the first version of
the partition interfaces, D39 to D43 are counterexamples of the message
model and D44 to D49 counterexamples of the pipeline model. D50 and D51
came from long random runs and from reading the design after the changes
that raised the release rate, and D52 from the top's placement timing. D53
to D57 came from driving the top, and for D53 a slice as well, at their
ports with legal input, and D58 and D59 from the release rates of other
store orders after the fix of D57. The protocol models are described in the
specification.

Each row gives the failing case, its severity, the fix, and the bench case
or flow run that covers it. A bench case is named by its run and by the label
that the bench prints. Where no bench case covers a finding yet, the row
says so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - Stores to row 0 and row 1 of an uncached line reach one slice in
       consecutive cycles. The second reads the tags before the first one's
       allocation is written, misses as well and allocates a second way, so
       the line sits in two ways.
     - high
     - Tag writes go through the tag write buffer. R3 and R4 compare against
       it, and the R5 decision compares against every earlier tag write.
     - bench run ``test=review``, case "D1 stores to both rows of a new line
       in consecutive cycles"
   * - D2
     - Both rows of a logged line are drained, and a store to row 0 arrives
       after the drain of row 0 but before the clean. It finds the line
       dirty and logged already, the clean clears both bits, and the store
       never reaches L2.
     - high
     - The line is held from its first drain read until its clean, and
       stores to either row wait until the clean (in the miss table since
       D18).
     - bench run ``test=review``, case "D2 stores between the drain and the
       clean of a line"
   * - D3
     - A store whose victim is dirty waits in the miss table without having
       appended, and a release of its scope takes its snapshot before the
       store is replayed. The release returns while the store's bytes are
       only in the cache.
     - high
     - The snapshot waits until every store of the scope accepted before the
       release has appended, including stores in the miss table.
     - bench run ``test=review``, case "D3 a release behind a store that
       waits for its victim"
   * - D4
     - A full row is drained and keeps an all-ones mask. Another compute
       unit writes byte 0 in L2, this cache stores byte 63 and releases, and
       the write-back overwrites byte 0 with a stale copy.
     - high
     - A store to a clean row starts a new mask from its byte enables, the
       mask of a clean row names its valid bytes, and a clean waits for a
       pending fill of the line.
     - bench run ``test=review``, case "D4 write-backs carry only written
       bytes"
   * - D5
     - Port 0 loads row A, which misses, and stores to A in the next cycle.
       The store writes the row, the fill merges under the mask, and the
       replayed load returns the younger store's bytes.
     - high
     - Once a line is pending, every later access to it joins the miss in
       arrival order. The pending table is checked at the R5 decision in the
       same cycle as the miss.
     - bench run ``test=review``, case "D5 a replayed load and a younger
       store"
   * - D6
     - After reset the tag macros hold unknown words, so the first load has
       an unknown hit and ``ret0_valid``, and a logged bit left from before
       a reset suppresses an append. Flops behind a clock gate whose enable
       is low through reset stay unknown.
     - high
     - Each slice clears its 32 sets after reset while the ports stay not
       ready, and reset is part of every clock-gate enable.
     - bench run ``test=review``, case "D6 reset clears tags and logged
       bits", and every case of ``test=reset``; the hand-off check
       ``check-reset-LEVEL`` (four-state simulation of each level's
       netlist: its control outputs are known at every edge after reset).
   * - D7
     - With a log's tail at 3 modulo 4, both ports append to the same scope
       in one cycle. The entries fall in two regfile words, the regfile has
       one write port and R5 cannot wait, so one append is lost and a
       release skips a dirty line.
     - high
     - Each log gathers appends in a tail word of four entries in flops and
       writes whole words. The walker reads the tail word from the flops.
     - bench run ``test=review``, case "D7 two appends in one cycle at every
       tail position"
   * - D8
     - A logged line is evicted and its rows wait in the write-back buffer
       while ``l2_req_ready`` is low. A release drains another line and
       returns at once. A second release of a scope can also overtake a
       running full walk of that scope.
     - high
     - Every L2 request carries a sequence number, and a release returns
       when L2 has accepted every request up to its number. Releases are
       served one at a time in arrival order.
     - bench run ``test=review``, case "D8 a release waits for a victim
       write-back and for older releases"
   * - D9
     - A store to a set with four dirty ways waits for a drain, but a held
       store dirties the drained line again before the replay, without end.
       A fill that needs a victim makes ``l2_rsp_ready`` wait for
       ``l2_req_ready``, which deadlocks with an L2 that holds requests
       while its response is blocked.
     - high
     - The victim is drained before the L2 read is sent, and the new line
       stays pinned until its last replay has passed R5. An access that
       finds four pinned ways waits in the miss table.
     - bench run ``test=review``, case "D9 a victim way under repeated
       stores, and L2 holding requests behind a response"
   * - D10
     - Partial stores to three rows followed by a load in every cycle leave
       no free cycle to write the merged rows back, so the third store finds
       no buffer entry at R5 and is lost. Allocations find no tag write
       slot, and with ``l2_req_ready`` low the miss table overflows.
     - high
     - The arbiter grants only against credits for store-merge buffer
       entries, tag writes and the miss path.
     - bench run ``test=review``, case "D10 credits for merged rows, tag
       writes and misses"
   * - D11
     - About 3,550 signals cross the channel east of the release partition.
       At 32 usable tracks per um they need about 111 um against the 70 um
       planned, and the 1,276 request pins would fill a 70 um window.
     - high
     - A channel of 120 um, with the slices and the die sized around it in
       the specification. With the multiplexers of D37 the cut carries about
       3,100 signals.
     - bench run ``test=review``, case "D11 every crossbar path with
       full-width patterns". Global routing of ``l1d_top``, which measures
       the channel, has not run yet.
   * - D12
     - A release whose lines lie 512 bytes apart puts every line in slice 0.
       Each line needs two row reads and a clean on single-port macros, so
       it drains about 0.67 rows per cycle.
     - medium
     - The target of one row per cycle applies to lines spread over the
       slices, as consecutive lines are. The specification states the
       measured one-slice rate and what bounds it.
     - bench run ``test=review``, case "D12 a release of lines in one
       slice", and bench run ``test=workload`` (``FIGURE
       release_rows_per_cycle_one_slice``)
   * - D13
     - Slices 2 and 3 stood 120 um apart only to match the release
       partition's width, which left about 13,800 um2 of the south band to a
       few hundred cells.
     - medium
     - Slices 2 and 3 sit side by side, 10.4 um apart. The ends of the south
       band hold the input queues and configuration decoder (west) and the
       return registers (east), which also lengthens the pin windows.
     - floorplan of ``l1d_top``, which stops when a gap beside a partition
       exceeds 12 um. Its script is not in the repository yet.
   * - D14
     - 18,000 cells and four regfiles need about 6,400 um2 at 55%, so the
       planned 120 x 50 um would start at 58.7%. The L2 edge also has to
       carry 1,253 pins.
     - low
     - A core 146.9 um wide with its height from 55% utilization, and the L2
       pins on M3 and M5 along its north edge.
     - ``make floorplan-l1d_release``, and bench run ``test=review``, case
       "D14 every L2 address, data and mask pin"
   * - D15
     - Line A is dirty and the only entry of the scope 0 log. A release of
       scope 0 takes its snapshot, L2 holds ``l2_req_ready`` low, and a miss
       picks A as its victim, so A's rows wait in the buffer behind the
       snapshot. The walk finds nothing dirty and the release returns before
       A reaches L2.
     - high
     - The sequence number is taken after the walk's last drain, and the
       release returns once every L2 request up to it has been accepted.
     - bench run ``test=review``, case "D15 only logged line evicted while
       L2 holds ready low"
   * - D16
     - Two slices produce miss events in the same cycle, while the path to
       the release partition carries one and R5 cannot wait.
     - high
     - Each slice has a miss queue, reserved by a credit at the grant, whose
       heads the top moves onto the one path with ``evq_send``.
     - bench run ``test=review``, case "D16 two slices send miss events in
       one cycle"
   * - D17
     - A load misses on a row, and a full-row store to the same row, granted
       a cycle later, writes the data macros at its R4 before the load's R5
       decision makes the row pending. The replayed load returns the store's
       bytes.
     - high
     - Full-row stores pass the R5 checks and go through the store-merge
       buffer like partial stores.
     - bench run ``test=review``, case "D17 full-row store after a load miss
       of a partly valid row"
   * - D18
     - A replayed store to a held line waits at the slice arbiter for the
       line's clean, but the clean comes from the release partition behind
       the replay, so the slice hangs.
     - high
     - Stores to a held line, from a port or replayed, leave R5 as
       ``EV_HELD`` and wait in the miss table from the line's first drain
       read until its clean.
     - bench run ``test=review``, case "D18 replayed store to a line being
       drained"
   * - D19
     - A new line is allocated and only row 0 is stored. Row 1 keeps the
       mask of the line that was replaced, which names its valid bytes, so a
       load of row 1 hits on stale data.
     - high
     - A present bit for each row, in the two spare tag bits, cleared at
       allocation and at reset.
     - bench run ``test=review``, case "D19 a new line does not inherit the
       valid bytes of the old one"
   * - D20
     - A missing line got its tag only at its victim's clean, and only the
       missing row was pending. A load of row 0 of line L waits for a dirty
       victim, a store to row 1 of L takes a clean way and completes, and
       the victim's clean then writes L into a second way.
     - high
     - A missing line is allocated at its R5 decision with the pending bit
       set, and later accesses to either row join the miss.
     - bench run ``test=review``, case "D20 both rows of a missing line
       while its victim drains"
   * - D21
     - A store that misses in slice 2 is granted in cycle t and reaches the
       release partition at t + 4 or later. A release of its scope granted
       at t + 1 goes straight to the release partition and takes its
       snapshot without knowing about the store.
     - high
     - A release is granted as a fence into every slice, and the snapshot
       waits until the fence of every slice has come through its miss queue.
     - bench run ``test=review``, case "D21 a release right after a store
       that misses"
   * - D22
     - With the clean sent as a command of its own on the one command bus,
       each line of a spread release takes three bus cycles for two rows, so
       the release drains 0.67 rows per cycle instead of one.
     - medium
     - The clean fields ride next to another command for the same slice.
     - bench run ``test=workload`` (``FIGURE release_rows_per_cycle``),
       which is still below its target, as the specification states
   * - D23
     - The store-merge buffer of slice 0 is full and port 0's head is a
       partial store to slice 0, waiting for a credit. Port 1 loads from
       slice 0 in every cycle, the round-robin gives each cycle to port 1,
       the buffer never gets an empty cycle for its write-back, and port 0
       stops while port 1 keeps loading. Tag writes starve the same way.
     - high
     - The slice raises ``bubble_req`` while a write-back or tag write
       waits. While its registered copy is high, the top registers no port
       command into that slice and promises it no release slot, and the
       credit returns when the write has landed.
     - bench run ``test=review``, case "D23 stores against a load in every
       cycle on one slice"
   * - D24
     - ``slot_ok`` in one cycle allowed a release command in the next, and
       ``evq_send`` asked for the miss-queue head in the result register two
       edges later. With every partition pin registered, neither signal
       reaches the partition's logic in time to load the output flops that
       it controls, so the release partition commits before it sees the
       promise, and a queue head collides with a load hit's R5 edge and a
       result is lost.
     - high
     - ``slot_ok`` loaded at edge e promises the slice's slot at edge e + 3.
       A miss-queue head asked for at edge e is loaded at edge e + 2 and
       reaches the release partition at edge e + 3, and both conditions of
       ``evq_send`` are checked against edge e - 1.
     - every bench run, since each miss and release uses both signals. The
       flat timing run of ``l1d_top`` has not run yet.
   * - D25
     - Port 0 stores to a row of a line that a walk holds, so the store
       leaves as ``EV_HELD``, and then loads the same row. The line is not
       pending, so the load hits and returns the old bytes ahead of the
       older store. An access behind an ``EV_NO_WAY`` event can overtake it
       the same way once a way is freed.
     - high
     - Every access that leaves R5 as an event other than a fence enters its
       line in the pending table, so later accesses to the line join behind
       it.
     - bench run ``test=review``, case "D25 a load behind a store to a line
       that a walk holds". The ``EV_NO_WAY`` case is D48.
   * - D26
     - Port 0 loads row A of a pending line, and the load waits in the
       slice's miss queue as a join. The replay marked last completes and
       clears the pending bit, and a store to row A from port 0 then
       completes at R5, so the older load returns the younger store's bytes.
     - high
     - The pending table counts the line's accesses that have left as
       events, and the line stays pending until the count is back at zero.
       ``cmd_last`` is removed.
     - bench run ``test=review``, case "D26 a join and a younger store of
       its port", and the message model
   * - D27
     - After allocation at R5 the tag word names the new line, so a drain of
       the victim's dirty row by {set, way} returns the new line's tag and
       an empty mask, and the evicted bytes never reach L2.
     - high
     - A victim drain (``cmd_victim``) returns the row and mask as stored,
       the release partition forms the address from the victim tag, and the
       pending entry records the victim rows still owed.
     - bench run ``test=review``, case "D27 a victim's dirty rows reach L2
       after its way is reused"
   * - D28
     - A store whose victim is clean completes at once, but its new tag word
       is written with the pending bit set. No replay will clear it, so
       every later access to the line joins a miss that never ends, and a
       later fill overwrites the store's bytes.
     - high
     - Such a store writes the tag word with the pending bit clear and its
       row present and dirty, with its byte enables as the mask.
     - bench run ``test=review``, case "D28 a store over a clean victim
       completes and leaves its line usable"
   * - D29
     - Credits returned at R5 were added back for the grant in the same
       cycle, which makes a path from a slice output through the arbiter
       into a slice input in one cycle, across the channel both ways.
     - high
     - The top registers returned credits and ``bubble_req`` before using
       them. The credit loop becomes five cycles, so the miss queue and the
       tag write buffer are five deep.
     - bench run ``test=workload``. The flat timing run of ``l1d_top`` has
       not run yet.
   * - D30
     - A replay of line L misses again and goes back to the miss table while
       the replay marked last completes and clears the pending bit. A
       younger access to L then completes ahead of the replay that missed.
     - high
     - The event count of D26 keeps L pending until the replay that missed
       has completed, and replays of a line that miss again keep their
       original order.
     - bench run ``test=review``, case "D30 an access behind a replay that
       missed again"
   * - D31
     - Access E leaves as ``EV_NO_WAY``. Access P to the same line then
       allocates a way and evicts dirty line V. E's replay ignores the
       pending state that P set, misses its row, and the release partition
       fills that row over V's row.
     - high
     - As D25. E's event makes its line pending, so P joins behind E instead
       of allocating.
     - bench run ``test=review``, case "D31 an access behind a load that
       found every way pinned, with a dirty line in the way that frees"
   * - D32
     - Store Y dirties line V, which is logged. A release is fenced, and a
       load of A evicts V after the fence. The walk drains the way, finds
       the new line A clean, and the release returns while Y's bytes are
       still only in the data macros.
     - high
     - The pending entry records the victim rows still owed. A walk drain of
       such a way returns ``res_victim``, and the release waits for that
       victim write-back.
     - bench run ``test=release``, case "a walk of a line whose victim had
       one dirty row", in which the victim is evicted before the release,
       and bench run ``test=review``, case "D32 a logged line evicted after
       the fence of its release"
   * - D33
     - A load of A evicts dirty line V, and a load of V misses in the next
       cycle. Its L2 read of V leaves before V's write-back, so the load
       returns stale bytes.
     - high
     - The release partition holds a miss whose line matches an owed victim
       until the victim's rows are queued to L2. D40 states the rule as the
       models require it.
     - bench run ``test=review``, case "D33 a load of a line in the cycle
       after a load evicts it"
   * - D34
     - A clean riding on a fill needs two tag writes, but the command had
       taken one tag write credit.
     - medium
     - A command that carries an operation and a clean needs the sum of both
       rows of the credit table. ``slot_ok`` reserves two tag write credits,
       and a store-merge buffer credit (``slot_ok_smb``) when the release
       partition asks for one. The top returns what the command does not
       use.
     - bench run ``test=review``, case "D34 cleans and fills of one slice
       under port traffic", which also walks logged lines whose partial
       row 0 is being filled, so that a fill and the clean of its own row
       reach a slice two to five cycles apart in every slice
   * - D35
     - A release completion held in the top and a promised replay for the
       same port meet at R7.
     - medium
     - A completion is returned only in a cycle with no replay for its port,
       and the release-queue counter is given back when the top returns the
       completion.
     - bench run ``test=review``, case "D35 a release completion and a
       replay of the same port in one return slot"
   * - D36
     - With release commands at one per cycle, bubble requests starved, and
       misses and fences waited for a whole walk. Under L2 hold-off, drain
       re-reads kept a slice's write-back buffer from draining, fills got no
       slot and ``l2_rsp_ready`` fell, so an L2 that serves responses before
       it accepts requests deadlocked.
     - medium
     - No ``slot_ok`` while ``bubble_req`` is high. After eight cycles with
       a waiting miss queue, one cycle without ``slot_ok``. The release
       partition re-reads a drain only when a write-back buffer entry is
       free.
     - bench run ``test=l2hold``, case "L2 holds requests while its response
       waits", and bench run ``test=review``, case "D9 a victim way under
       repeated stores, and L2 holding requests behind a response", and
       bench run ``test=review``, cases "D36 misses during a walk, and L2
       holding requests behind a response during a walk" and "D44 tag writes
       and merged rows of a slice while a walk drains it". These bound the
       wait of a miss, of an L2 response and of a port's loads far below the
       length of a walk. In the case "lone loads to a slice while a walk
       drains it" every load returns within 13 cycles (four release slots,
       two bubble cycles and the hit latency), and within 11 in every slice
       as run.
   * - D37
     - At the cut east of the release partition about 3,720 signals cross,
       against 3,840 usable tracks in the 120 um channel (97%).
     - medium
     - The command multiplexers of slices 1 and 3 stand in a region just
       west of the cut, which brings the cut to about 3,100 signals.
     - global routing of ``l1d_top``, not run yet
   * - D38
     - A one-cycle reset pulse let stale partition outputs into the top,
       such as credit counters above their depth.
     - low
     - ``rst_n`` must be held low for at least four cycles.
     - bench run ``test=reset``, case "shortest reset under traffic"
   * - D39
     - In the contract with ``cmd_last``, port 0 loads row 1 of A, which
       misses, and then row 0 of A, which joins but is still in the slice's
       miss queue. The fill arrives, the first load replays marked last and
       unpins A, and a store of port 0 to row 0 of A hits and is performed
       ahead of the older load.
     - high
     - The event count of D26.
     - message model, and bench run ``test=review``, case "D26 a join and a
       younger store of its port"
   * - D40
     - A load of A misses into way 0. A store dirties V in way 1, and a
       store of B evicts V, which owes row 1. A fills and unpins, a load of
       V is allocated way 0, and its L2 read leaves before row 1 of V has
       been written back, so stale data returns.
     - high
     - An L2 read waits while any miss-table entry owes the victim
       write-back of that row. The RTL holds the read while a victim of its
       set is being drained, which includes this case.
     - message model, and bench run ``test=review``, case "D40 a load
       allocates an evicted line again before its dirty row is written back"
   * - D41
     - A load of A misses into way 0, a store dirties and logs V in way 1,
       and a release follows. A store of B evicts V, and B's event waits
       behind the fence. The walk drains way 1 and gets ``res_victim``, but
       the miss table has no entry for that victim yet, so the release
       returns without V.
     - high
     - The sequence number is taken only once the rows of every way reported
       with ``res_victim`` are in the write-back buffer.
     - message model, and bench run ``test=review``, case "D41 a store
       evicts a logged line after the fence and its event waits behind the
       fence"
   * - D42
     - Stores dirty V in way 1 and X in way 0, and the log overflows. A load
       of B evicts V, and a release walks every tag. Row 0 of X fills the
       write-back buffer, and V's victim row is read, which clears its owed
       bit in the slice, and dropped. The walk of way 1 finds nothing owed,
       and the release returns without V.
     - high
     - A walk drain also counts as ``res_victim`` while the miss table has
       an unfinished victim entry for that way.
     - message model, and bench run ``test=review``, case "D42 a victim row
       dropped at a full write-back buffer while the walk reaches its way"
   * - D43
     - A walk holds both ways of a set, and a load of B leaves as
       ``EV_NO_WAY``. Its one replay fails, both cleans land, and nothing
       retries it, so the load never returns.
     - high
     - An ``EV_NO_WAY`` entry is retried after every clean as well as after
       an unpin.
     - message model, and bench run ``test=review``, case "D43 a load that
       finds every way pinned or held by a walk, freed only by cleans"
   * - D44
     - A promised release command overrides the bubble request, so release
       commands in every cycle leave the slice no cycle for its tag writes,
       and its tag write buffer never drains.
     - high
     - No ``slot_ok`` while the registered ``bubble_req`` is high, as in
       D36.
     - pipeline model (a bubble request is honoured within two cycles), and
       bench run ``test=review``, cases "D44 tag writes and merged rows of a
       slice while a walk drains it" and "loads of lines allocated while a
       walk drains their slice". The bound of two edges is measured at the
       ports of every slice in all 12 runs of ``make test`` by the bench's
       bubble checker, which the sign-off bench leaves out. The worst wait
       was 2 edges over 5,994 requests, and 2 at every slice in every run
       but ``test=config``, whose 16 requests were all at slice 3 and were
       honoured at the first edge.
   * - D45
     - The miss table picks the last replay of a line with ``cmd_last``. An
       ``EV_JOIN`` of the line arrives after that choice, and the last
       replay clears the line that the late join still needs.
     - high
     - The event count of D26.
     - pipeline model, and bench run ``test=review``, case "D26 a join and a
       younger store of its port"
   * - D46
     - A replay misses again and goes back to the miss table, and the next
       replay of its line, already sent, completes ahead of it.
     - high
     - The next replay of a line is sent only after the one before it has
       passed R5.
     - pipeline model, and bench run ``test=review``, case "D46 a replay
       that misses again ahead of the next replay of its line"
   * - D47
     - A load overtakes an older store of its port that left R5 as
       ``EV_HELD``.
     - high
     - As D25.
     - pipeline model, and bench run ``test=review``, case "D25 a load
       behind a store to a line that a walk holds"
   * - D48
     - A load leaves as ``EV_NO_WAY`` while both ways are pinned. A younger
       store to the same line then allocates the freed way and completes,
       and the replayed load returns the store's bytes.
     - high
     - ``EV_NO_WAY`` makes its line pending like every other event, as in
       D25.
     - pipeline model, and bench run ``test=review``, case "D48 a store
       behind a load that found every way pinned"
   * - D49
     - A line evicted with dirty rows is allocated again before its victim
       rows have been drained, so its L2 read goes ahead of the write-back,
       or a second copy of the line is written back out of order.
     - high
     - The pipeline model keeps the evicted line in the pending table until
       its last dirty row is drained, and holds replays of it. In the design
       the miss table holds the reads and replays of a set while a victim of
       that set is being drained, and a store allocates without fetch only
       while no pending entry of its set owes rows of an evicted line.
       Otherwise it waits in the miss table until those rows have been
       drained.
     - pipeline model, and bench run ``test=review``, cases "D40 a load
       allocates an evicted line again before its dirty row is written back"
       and "D49 a store allocates an evicted line again before its dirty rows
       are written back". Long random runs showed the store case as stale
       write-backs before the store rule.
   * - D50
     - A replayed store allocates a line without fetch and completes while
       loads of the same line are still joined behind it. Its way is left
       unpinned, another miss evicts the line, and a joined load reads L2
       ahead of the write-back of the store's row.
     - high
     - The way of a line stays pending until the last counted access of the
       line has completed, replayed stores included.
     - bench runs ``test=random`` (found by a long narrow run, seed 42,
       40,000 edges), and bench run ``test=review``, case "D50 a replayed
       store that allocates while loads of its line wait behind it"
   * - D51
     - Under L2 back-pressure a victim row is dropped by a full write-back
       buffer and read again after the slice has cleared the row from the
       owed rows of its pending entry. In that window a store can allocate
       the line again without fetch, and a walk drain or a second eviction
       of the new copy can reach L2 before the old row.
     - medium
     - Walk drains of a set wait while the miss table holds a victim entry
       of that set, and the victim drains of an entry wait for every victim
       entry of its set that was in the table when its own eviction
       arrived. A new copy of the evicted line can be allocated only after
       the old row has been read, so that entry is still in the table, and
       the new copy can reach L2 only through a walk drain or an eviction of
       the same set. A victim entry itself waits only for write-back buffer
       room and for older victim entries, so no wait closes a loop.
     - bench run ``test=review``, case "D51 an evicted line stored again
       while its dropped victim row waits to be read again"
   * - D52
     - The release partition's command decided the port slots, grants and
       wide-field selects of every slice in the cycle that it left the
       partition, and each slice's ``evq_nonempty`` decided the fence and
       the port grants of every slice in the same cycle. No split of the
       cycle between partition and top fits these paths, and the placed top
       missed setup by 137.6 ps.
     - medium
     - The top registers the release command before a slice takes it, so a
       promise stands for the slot four edges later, and the promise
       pipeline, the hold-off rule and the event drop move one edge with
       it. ``evq_nonempty`` is registered in the top, and a slice asked in
       the last three edges is not asked again. The wide command fields are
       picked by one-hot selects from flops.
     - bench, all 12 runs, with assertions that a release command comes
       only in a slot promised four edges before and that at most one
       release-bound result is selected a cycle; top placement runs
       ``registered-outputs`` (-2.6 ps) and ``mux-regions`` (-1.1 ps)
   * - D53
     - A full walk drains an invalid way with ``cmd_hold`` and holds it, and
       a store to an absent line of that set allocates the held way without
       fetch while other ways are free, because the victim choice took any
       invalid way without looking at the holds. The walk's clean of the way
       then clears the dirty and logged bits of the store's line, and the
       release of the store's scope returns without its row in L2.
     - high
     - The victim choice takes an invalid way only when it is not held, and
       otherwise falls through to the clean and then the dirty ways, none
       of them pending or held.
     - bench run ``test=review``, case "D53 stores to a set whose only
       invalid way a walk holds"
   * - D54
     - The miss table takes events in arrival order, up to eight, and its
       entries could wait for an event still in a slice's miss queue, which
       the top asks for only while an entry is free. Stores of one set with
       releases between them filled the table with stores withheld by a
       walk's hold (through the stale way of joins and ``EV_NO_WAY``
       events), while the walk read a drain with ``res_victim`` again until
       the victim's event, still queued, had an entry. Loads and stores of
       thirteen lines of one set filled it with ``EV_NO_WAY`` accesses and
       their joins, while the four ways stayed pinned by lines whose events
       were all queued. Nothing returned again in either case. Once each
       slice had at most two such entries, four slices at once, each with
       an ``EV_NO_WAY`` load and a load behind it, still filled the table,
       while the joins that pinned their ways waited in the miss queues.
     - high
     - A walk drain whose victim event has not reached the table is taken
       as done, and its slot is cleaned and kept without a hold until the
       event arrives, which the release waits for. Only an event that
       reports its line's way withholds a replayed store for a hold. While
       the table holds an ``EV_NO_WAY`` access of a slice, the top grants
       that slice no port access or fence. By the count in the
       specification (Miss table) at most two entries of each such slice
       wait for a way. The top asks a slice outside that state for its queue
       head only while fewer than two other slices are in it or were asked
       in the last four edges, so at most four entries wait for a way.
     - bench run ``test=review``, cases "D54 stores to one set with
       releases between them, miss table full of waiting entries", "D54
       thirteen lines of one set with L2 answering late, miss table full of
       entries without a way", "D54 four slices each with a load without a
       way and a load behind it", "D54 three slices each with a load
       without a way, and misses of a fourth slice" and "an access without
       a way at every depth of the miss table, and hits of the other
       slices", in which every hit of the other three slices returns at
       a + 7
   * - D55
     - Port 0 loads full rows of slice 1 in every cycle, and port 1 loads an
       absent line of slice 2 whose L2 read takes 30 cycles. One busy flag
       for all four arbiters makes slice 1 promise release slots that are
       never used, and a credit that comes back unused is promised again in
       the same cycle. One of the five tag write credits of slice 1 stays in
       promises, and one hit in five returns at a + 8. A walk of another
       slice does the same. A slice that is idle when the flag rises loses
       four credits, and a stream of hits into it is then granted once every
       five cycles.
     - medium
     - The release partition sends ``cmd_slot_request``, one bit for each
       slice with a walked line, a ready drain or clean, or a miss-table entry
       with a command to send. An entry that waits for an L2 read does not
       count. Each arbiter makes promises, and stops its port grants after
       seven cycles without one, only while its own bit or
       ``cmd_smb_request`` is high. ``slot_ok_smb`` depends only on its
       slice's ``cmd_smb_request`` and needs no change.
     - bench run ``test=review``, case "D55 hits on one slice while a miss
       or a walk of another slice waits", which also streams hits into the
       slice of a miss and its join while L2 holds their read. Every hit
       must return at a + 7. The workload run measures 1.000 and 0.311 rows
       per cycle for the spread and one-slice releases.
   * - D56
     - A lone load miss during a walk of lines spread over the slices
       returned only just before the release, up to 286 cycles after it was
       accepted. Its fill can go only in a slot that carries a store-merge
       buffer credit, which its slice gets in one cycle of four, and in each
       such cycle another slice had the second row of a line to drain,
       which the release partition served first.
     - low
     - In a slot that carries a store-merge buffer credit, a slice whose
       fill or replayed store waits is chosen ahead of the slices that
       finish a line. Walk drains and misses of one slice take turns, and
       each slice keeps its own turn, so the misses of other slices cannot
       use it up.
     - bench run ``test=review``, case "D56 lone load misses while a walk
       drains every slice", and the misses of case "D36 misses during a
       walk, and L2 holding requests behind a response during a walk".
       Each checks the return against the bound in the interface
       specification, Latency. The longest wait as run is 79 cycles.
   * - D57
     - Spread releases drained well under one row per cycle: 0.853 when the
       log listed 32 of 64 lines twice as x, y, x for each pair of lines of
       one slice, 0.444 for 64 lines stored slice by slice, 0.64 to 0.69
       for random store orders and 0.43 to 0.51 for random logs listing 32
       lines twice. The walker took only the oldest buffered entry and
       waited until its slice had a free slot, although entries of other
       slices were buffered; it read the next log word only once its buffer
       was empty; a second entry of a line was passed over only while the
       line was still held; and a slice whose held lines had all been
       cleaned stopped asking for slots until its next line was placed.
     - medium
     - Log entries are sorted by slice into four queues of 16, and each
       cycle a staged line of any slice with a free slot is placed (rows
       D58 and D59). A map of the 512 ways marks every line that the
       release has staged, and a queue head whose line is marked or staged
       is dropped at once. ``cmd_slot_request`` is raised for the slices of
       the entries not yet placed.
     - bench run ``test=release``, cases "releases of 64 spread lines
       logged in other orders": 64 lines stored in blocks of 16 slice by
       slice (1.000 rows per cycle), six random store orders, the log whose every word opens
       with an entry of slice 0 (1.000) and six random logs that list eight
       lines of each slice twice, each against the figures in the
       specification, Release rate; on the walker before the mend 14 of
       them fail. Bench run ``test=review``, cases "D57 a release
       of 64 lines whose log lists 32 of them twice" and "a release whose
       log lists half of its lines twice" (16 lines), both 1.000
   * - D58
     - A spread release drained 0.365 rows per cycle for 256 lines stored
       slice by slice, 0.483 for 128 lines and 0.534 for 256 lines in runs
       of 32 lines of one slice. A log word was read only once the last
       one's entries had entered their queues, and a slice's entries
       entered only when its queue had room for all of them, so a slice
       with more than 16 lines ahead in the log held up the others while
       it drained two held lines at a time.
     - medium
     - The walker reads a log word every cycle. A slice whose queue cannot
       take its entries of a word passes over them and over its later
       entries in that pass, and the next pass starts at the first word
       passed over; the log keeps the release's entries until the walk
       ends. A slice whose walk has drained fewer rows than another's gets
       the first turn among operations, so that the slices finish
       together.
     - bench run ``test=release``, cases "releases of 128 and 256 spread
       lines logged slice by slice": 128 lines slice by slice (0.977), 256
       lines slice by slice (0.966) and 256 lines in runs of 32 (0.988),
       each against the figure in the specification, Release rate; on the
       walker before the mend all three fail
   * - D59
     - A release of lines all in one slice drained 0.299 rows per cycle for
       64 lines stored as two tags in each set, and 0.303 for 32 lines,
       under the 0.311 that the specification gave before the slice
       queues: the walker placed a chosen line from a line register a
       cycle after choosing it, which made every hold a cycle longer.
     - low
     - Each slice stages its next line ahead of any free slot, and a
       staged line is placed in the cycle in which its slice's slot is
       freed.
     - bench run ``test=release``, cases "releases of 32 lines of one
       slice" (0.320 in each slice) and "releases of 64 lines of one slice,
       two tags in each set" (0.314 in slices 0 and 3), against 0.311; on
       the walker before the mend all six fail
