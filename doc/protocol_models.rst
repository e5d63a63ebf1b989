Protocol models
===============

The fault, replay and invalidation protocol of Tsumebite-IOMMU is checked by two Murphi models
before its RTL is written. The message model (``model/messages.m``) follows the messages between the
pending buffer, the walk table, the fault park, the software and the invalidation control, one atomic
step at a time. Every message that reaches a unit in a state that does not expect it stops the check.
The pipeline model (``model/pipeline.m``) follows stage T and its neighbours cycle by cycle for both
root ports, with the pending buffer, the walk table, the parked-stream slot, context fetches, re-lookups,
replays, the reservations at entry to stage B and the invalidation sweep. It holds only the stalls and
bypasses that the specification states, plus the ones listed under `Decisions`_.

Both models are small on purpose. They use the smallest size at which requests collide: two pages in
one 2 MB region, so that a walk of one page can be merged by a miss to the other, fewer walk entries
than pages, and one slot fewer than the streams that fault.

Running the models
------------------

The models are checked with rumur (Debian package ``rumur``). ``make model`` checks that rumur and gcc
are installed, generates each verifier into ``build/model/``, compiles it with ``gcc -O2 -mcx16`` and
runs it on two threads. It fails when a model reports an error or does not finish within 300 s
(``MODEL_TIME_LIMIT``). The target installs nothing and is not part of CI.

``make model-faults`` checks the checks. For every seeded fault listed under `Seeded faults`_ it writes
a copy of the model with the ``FAULT`` constant set to the fault's number into
``build/model/faults/``, runs it, and fails if the model does not report an error. It takes about
40 minutes. To look at one counterexample, set ``FAULT`` in such a copy yourself and read the trace in
its log. rumur prints the trace as the difference from the previous state.

Every verifier is generated with ``--deadlock-detection stuck --pack-state off``. Fields of an idle
entry are undefined, so that idle entries do not multiply the states.

What the models check
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - form in both models
   * - ownership
     - invariant: every write that has arrived and not left is held by exactly one place (ingress
       register, pipeline stage, pending-buffer entry, descriptor-store entry, egress queue). A
       re-lookup or a replay in the pipeline is a reference to its entry, not a second holder.
   * - data
     - at the fabric: a translated write carries the translation of its own page, and neither its
       translation nor its context is of a generation that a completed invalidation removed. A write
       takes a walk's fault only when the failing entry lies on its own page's path. A replay leaves
       faulted only after a refusal, or when its own page, the one that was requested, is read as not
       present after the response was accepted.
   * - order
     - at the fabric: every older write of the same stream has left, faulted and replayed writes
       included.
   * - deadlock
     - liveness property ``every write leaves``: from every reachable state, a state in which every
       write has arrived and left and the unit is idle can still be reached. A state with no enabled
       rule before that point is reported as a deadlock.
   * - structure
     - the pending buffer stays within each port's share (pipeline model), the pending buffer and the
       store within the store size, and a stream that holds a slot has only PARK entries. Assertions stop the check when
       a unit gets an outcome it did not ask for, for example a replay outcome for a slot that sent
       none.

Software is one thread. It answers page requests (map the page and succeed, succeed without mapping,
fail), sends one duplicate or unmatched response, and changes a table or a context and then
invalidates. While an invalidation is busy it does nothing else, because it polls ``STATUS`` bit 2.
This is the strictest software that the interface document allows, since it promises that parked
writes never hold up an invalidation.

The message model
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - streams, root ports
     - 2 streams on one port
   * - pages
     - 2, in one 2 MB region (levels 2 and 1 of the walk)
   * - parked-stream slots
     - 1
   * - pending-buffer entries
     - 2
   * - descriptor-store entries
     - 3
   * - walk entries
     - 2 (page walks and context fetches)
   * - egress queue
     - 1
   * - writes
     - 3 in runs with faults and responses, 2 in runs with an invalidation
   * - start tables
     - region not present, page 0 mapped, both pages mapped, a 2 MB leaf
   * - software
     - one duplicate or unmatched response and one bus error in runs with faults, one change and
       invalidation in the others

A walk reads each table entry in one step and registers the data in a later one, so a walk can be
older than a page response (the race that the ``pre_response`` flag covers) and older than a table
change. Once a walk has taken a level 2 pointer, a step of its own tells its waiters of the other page,
which are marked for re-lookup. The walk may end before that step, as the design's walker drops a
narrowing not yet reported when the walk ends, and the walk end then marks them. A replay that waits
on the walk in its descriptor entry is replayed at the walk end only.

A context fetch that starts after an invalidation's start is not stale. A page walk that starts during
the sweep is stale, so it fills neither the IOTLB nor the walk cache, but it takes merges until the
sweep step that takes the drain set. It reads level 2 from memory, because its walk cache probe waits
for the sweep, which clears the one entry. The model gives a context no table root of its own, so it
cannot show why such a walk must fill nothing (its root can come from a context read before the
start). The testbench run ``sweep_merges`` covers that rule, because the leaf of a page walked during
the sweep must be read again by the first write of the page after completion.

The stages B, R and T are one place that holds one write, re-lookup or replay. The steps that take no
time from the outside (release to egress, move to the store, slot request, page request, slot release)
are done before the next outside event.

The model leaves out a third stream and a second slot, so it does not cover two slots replaying at
once or the choice between free slots. With three streams, two slots and three writes it passed 9
million states in three minutes, without the liveness proof, and was stopped. It also leaves out a second root port, timing, walk levels 4 and 3,
invalidation by ASID (there is one ASID, so it equals "all") and context bus errors. An invalid
response is handled as a failure.

The pipeline model
------------------

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - root ports
     - 2, one stream each
   * - pages
     - 2, in sets 0 and 1 of IOTLB bank 0, one 2 MB region
   * - walk entries
     - 1
   * - pending buffer
     - 4 entries, at most 2 for each port
   * - descriptor store, slots
     - 3 entries, 1 slot
   * - egress credits
     - 2 for each port (one queue entry and the output register)
   * - invalidation sweep
     - 4 cycles (read and write of each set)
   * - writes
     - 3 on port 0 and 2 on port 1 with warm caches, 2 and 1 in the other runs
   * - runs
     - warm caches, a cold context cache, page 1 not mapped with its page request, an invalidation
       of page 0 or of port 0's context with port 0 starting cold

Each rule firing is one clock cycle. The outside events of the cycle (a new write on each port, fabric
ready on each port, the walk advancing, a page response or an invalidation) are parameters of the
rule. A walk reads its leaf (or the context entry) when it narrows and ends in a later cycle. In each
cycle after a page walk narrows in which it does not end, its waiters of the other page are marked for
re-lookup, and a replay that waits on it for the other page is replayed. A filled entry goes through
DONE, FILL, HOLD1 and HOLD2 and is free in the next cycle.

An invalidation marks stale the walk entry in flight when it starts, one allocated in that cycle
included. A context fetch allocated later is not stale. A page walk allocated in a later cycle of the
sweep is stale and takes merges up to the last sweep cycle, in which the drain set is taken, so every
write that merged into it is in the drain set. A page walk allocated after the sweep is not stale.

The model leaves out more than one stream on a port, so it does not cover a hit of another stream
passing a miss on the same port or two writes entering one egress queue in a cycle. It also leaves out
a second walk entry, more banks and ways, the walk cache, 2 MB and 1 GB leaves, faults above level 1,
bus errors, the second skid entry, deeper egress queues, a second slot, a second invalidation in a
run and the table root of a context.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time, 2 threads
     - result
   * - message model
     - 3,607,624
     - 8,028,568
     - 90 s
     - no error
   * - pipeline model
     - 797,541
     - 2,463,058
     - 170 s
     - no error

About two thirds of each run time is the liveness proof, which rumur does after the search.

Seeded faults
-------------

Each finding of the design review and of the second review was put back into one model, by the
``FAULT`` constant, and the model found it. The faults numbered 31 and up are readings of the rules
that the models had to decide, and the mutations that show the ownership and order checks failing.
The length is the number of steps (message model) or cycles (pipeline model) in the trace that rumur
prints. For a liveness failure the trace leads to a state from which no write can complete, though not
always by the shortest path. The finding R3-1 of the review of the parking, merge and sweep mends (a
page walk of the sweep built from a context read before the start) is not seeded, because neither model
gives a context a table root of its own.

.. list-table::
   :header-rows: 1

   * - fault
     - seeded as
     - model
     - found by
     - length
   * - DR-1 (1)
     - no reservation at entry to B, so T waits for a pending-buffer entry
     - pipeline
     - liveness
     - 9
   * - DR-2 (2)
     - a filled entry is held while a lookup that read the bank before the fill is in R or T
     - pipeline
     - liveness
     - 17
   * - DR-3 (3)
     - a miss that matches a DONE, FILL or HOLD entry waits on it
     - pipeline
     - liveness
     - 16
   * - DR-4 (4)
     - a waiter whose page the 4 KB leaf does not cover takes it
     - message
     - another page's translation
     - 18
   * - DR-5 (5)
     - a replay that faults on another page leaves faulted
     - message
     - faulted without a refusal
     - 21
   * - DR-6 (6)
     - a replay that misses needs a pending-buffer entry
     - message
     - deadlock
     - 25
   * - DR-7 (7)
     - only the oldest waiter's stream asks for a slot
     - message
     - deadlock
     - 25
   * - DR-8 (8)
     - the drain set is taken at the start of the invalidation
     - message
     - removed translation after completion
     - 22
   * - DR-9 (9)
     - a context fetch caught by an invalidation fills the context cache
     - message
     - removed context after completion
     - 22
   * - R2-1 (21)
     - every waiter takes the walk's fault or bus error
     - message
     - fault of another page's entry
     - 14
   * - R2-2 (22)
     - the drain set includes SLOT_WAIT and PARK entries and stage I
     - message
     - deadlock
     - 26
   * - R2-3 (23)
     - context waiters look the context up again in the cache
     - message
     - liveness
     - 28
   * - R2-4 (24)
     - a replay uses the context that the stream had when it parked
     - message
     - removed context after completion
     - 34
   * - R2-5 (25)
     - a filled entry is held while a lookup in R or T carries its page
     - pipeline
     - liveness
     - 23
   * - R2-6 (26)
     - no ``pre_response`` re-walk
     - message
     - faulted without a refusal
     - 26
   * - DR-8, walks (42)
     - a stale walk fills the IOTLB
     - pipeline
     - removed translation after completion
     - 20
   * - DR-9, pipeline (48)
     - a stale context fetch fills the context cache
     - pipeline
     - removed context after completion
     - 17
   * - credit (43)
     - a release and an entry to B both take the last egress credit
     - pipeline
     - egress overflow
     - 12
   * - drain as written (31)
     - a write of the drain set stays in it after it parks
     - message
     - deadlock
     - 22
   * - context fault on a replay (32)
     - a replay whose context fetch faults is replayed again
     - message
     - liveness
     - 24
   * - slot wait (33)
     - a new write behind SLOT_WAIT entries is looked up
     - message
     - deadlock
     - 33
   * - park order (35)
     - only the faulting writes of a stream park (the second case of DR-5)
     - message
     - parked stream with an active entry
     - 13
   * - ownership (36, 45)
     - a parked write keeps its pending-buffer entry
     - both
     - ownership invariant
     - 11, 10
   * - order (37, 46)
     - release ignores the predecessor
     - both
     - order
     - 11, 10
   * - page (47)
     - a waiter takes another page's leaf
     - pipeline
     - another page's translation
     - 10

The second half of R2-5 (no merge into a filled entry from the start of an invalidation) was seeded as
fault 41 and is not found. A write that merges into a held entry does so within two cycles of the
start and is in T, the egress queue or the pending buffer when the sweep ends, so it belongs to the
drain set. The bar stays, because it costs one gate and does not depend on the sweep length.

Counterexamples
---------------

A counterexample of an assertion, an invariant or a deadlock is the shortest that the breadth-first
search found. For a liveness failure the text tells how the writes get stuck. The writes are named by
stream and page (S0 A is a write of stream 0 to page A).

DR-1
  S1 B misses on port 1 and starts a walk. On port 0, S0 A and S0 B miss and merge into it under the
  2 MB compare, which fills port 0's share of the pending buffer, and S0 B' follows without a
  reservation. The walk ends with B's 4 KB leaf, so S0 A needs a re-lookup and S0 B waits behind it.
  S0 B' stops in T for a pending-buffer entry, and the re-lookup needs stage B, which is frozen behind
  T.

DR-2
  S1 B faults, parks and is replayed after software maps B. Meanwhile port 0's walk of page A fills
  while the replay, which read the bank before the fill, is in R. The replay misses in T and waits for
  a walk entry, and the filled entry waits for the replay to pass T.

DR-3
  S0 B's walk ends, then the walk of S0 A. S1 A reads the bank in the cycle before the fill, reaches T
  while the entry is held, merges and waits. The walk told its waiters in its DONE cycle, so S1 A is
  never woken.

R2-5
  S1 B's walk fills. On port 0 the re-lookup of S0 A misses and waits in T for the walk entry, while
  S0 B, behind it in R, carries page B, so the filled entry is held for as long as T waits.

DR-4
  S0 A misses and starts a walk, S0 B misses and merges under the 2 MB compare. The walk ends with a
  4 KB leaf of A, and S0 B leaves with A's address.

DR-5
  The region is not mapped. S0 A waits for its context while S0 B faults at level 2, so the stream
  parks and asks for page B. Software answers success without mapping. The replay of S0 A faults on
  A and leaves faulted, though no page request went out for A.

DR-6
  S1 holds the slot and S0 fills the pending buffer. After the response, S1's replay misses and waits
  in T for a pending-buffer entry, while S0's entries wait for the egress credit that the stopped
  replay holds.

DR-7
  S0 A and S1 A wait on one walk. Software unmaps A and invalidates, the walk faults, and only S0 asks
  for a slot. S1's write has nowhere to go.

DR-8
  S0 A walks, fills and is in the egress queue when software moves A and invalidates. S0 A' hits the
  old entry before the sweep reaches it, and is still in the egress queue when the invalidation
  completes, because the drain set, taken at the start, held only S0 A.

DR-9
  A context fetch for S0 reads the context, software moves the context and invalidates it, and the
  fetch fills the cache. S0's next write leaves with the old context after completion.

R2-1
  S0 A and S0 B wait on A's walk, which gets a bus error at level 1. S0 B takes the error though its
  own leaf was never read.

R2-2
  S0 holds the slot and S1 waits for one. Software unmaps A and invalidates. S1's SLOT_WAIT entry is
  in the drain set, so the invalidation waits for S0's page response, which software sends only after
  the invalidation.

R2-3
  Software removes S0's context and invalidates it. S0's fetch faults, fills nothing, and its waiter
  looks the context up again, misses and fetches again, forever.

R2-4
  S0 parks and software answers. Before the replay starts, software moves S0's context and invalidates
  it (the parked writes do not hold it up). The replay leaves with the context from before the
  invalidation.

R2-6
  S0 B faults and parks. S1 B misses and its walk reads B as not present. Software maps B and
  succeeds, and S0's replay merges into S1's walk, which ends in a fault. The replay leaves faulted
  although B was mapped before the response.

Protocol faults in the rules
----------------------------

The models found two places where the rules allow a deadlock or a livelock. Both are fixed in the
models, and the fix is proposed for the specification.

Drain set members that park
  Invalidation step 4 waits for every write of the drain set to leave. A write of the drain set can
  still park after the snapshot. The shortest trace (fault 31) has one stream and one write: S0 A
  misses and its walk starts. Software unmaps A and invalidates. The sweep ends with S0 A waiting on
  the walk, so it is in the drain set. The walk (stale) faults, S0 takes the slot, S0 A moves to the
  store and the page request goes out. Software answers only after the invalidation completes, and
  the invalidation waits for S0 A. The same holds for a replay in B, R or T at the snapshot that goes
  back to wait in its descriptor entry. The fix: a write leaves the drain set when it is marked PARK
  or SLOT_WAIT, or when a replay of it goes back to its descriptor entry. From then on it carries no
  translation and is looked up afresh, as the interface document already promises for parked writes.

Context fault on a replay
  The replay outcomes list no outcome for a replay that waits on a context fetch that ends in a
  context fault or a context bus error. Read as "replay the same head when the walk ends", the replay
  misses the context cache again (a faulted fetch fills nothing), fetches again, and loops (fault 32:
  S0 parks, software answers, then removes S0's context and invalidates it while the first replay is
  in flight). The fix: the head is replayed with the forced status faulted, or bus error, as a
  pending-buffer waiter of the fetch would leave.

Decisions
---------

The rules left these points open. The table gives what the models implement. The points about
cycles, credits, the sweep and stage B hold for the pipeline model only.

.. list-table::
   :header-rows: 1

   * - point
     - decision
   * - new write of a stream with SLOT_WAIT entries
     - inserted as SLOT_WAIT, without a lookup or a walk, as a write of a parked stream is inserted as
       PARK. Inserted as an active entry behind a SLOT_WAIT one, it joins the drain set and holds up the
       invalidation until a slot frees (fault 33).
   * - re-lookup in flight when its stream parks
     - the entry stays in the pending buffer until the re-lookup returns from T. Its outcome is dropped
       and the entry then moves to the store.
   * - replay and the stream order check
     - a replay skips the check against its own slot (it is the oldest write of its stream).
   * - reservations
     - only a new write needs a pending-buffer and a descriptor entry. A replay needs an egress credit
       only, a re-lookup nothing.
   * - egress credits
     - a release and an entry to B in one cycle draw on one count, the release first. A credit freed by
       a fabric handshake counts from the next cycle (fault 43).
   * - slot page
     - the page of the stream's oldest faulting write. A replay faults "on the requested page" when its
       own page equals the slot page. A level 2 fault applies to every page of the region.
   * - stall in T
     - I, B and R hold, and no write enters an empty B. The merge check repeats every cycle against the
       entries as registered.
   * - context compare in I
     - repeated every cycle that the write waits in I. The write carries the result of the cycle in
       which it enters B, and a replay is compared in the cycle it enters B.
   * - fill of a walk that turns stale
     - the stale flag is tested in the fill cycle, so a fill not yet written when the invalidation
       starts is dropped.
   * - sweep and lookups
     - a read step takes every bank, and a write step only the banks with a matching way. Lookups of
       other banks go ahead in write steps.
   * - forced replays and context misses in B
     - they pass B without a bank access.
   * - predecessor of a new entry
     - taken after the releases and store moves of the same cycle, so a new entry never points at an
       entry that has just left.
   * - slot release
     - also waits until no write of the stream is in B, R or T.
   * - invalid response
     - handled as a failure.
   * - duplicate response
     - a duplicate that arrives after the slot has sent a new request for the same stream matches the
       new request, because the message carries no tag. The interface document should say that
       software must not repeat a response.
   * - ``pre_response``
     - set on every walk entry in flight when a success response is accepted. A replay through such a
       walk is replayed once more even when the walk read its entry after the response. The extra
       replay costs a walk, not a wrong outcome.

Testbench cases
---------------

Each counterexample becomes a directed testbench run. The timing in the counterexamples is reached by
holding the AXI read data and the fabric ready.

.. list-table::
   :header-rows: 1

   * - case
     - from
     - pass condition
   * - a full pending buffer of re-lookups on one port, with a further miss behind it
     - DR-1
     - every write leaves
   * - a miss held in T for a walk entry while a lookup of the filled page, or one that read the bank
       before the fill, waits in R, with ``WALKS`` misses outstanding
     - DR-2, R2-5
     - every write leaves
   * - a lookup of each port aimed at the DONE, FILL, HOLD1 and HOLD2 cycles of its page's walk
     - DR-3
     - it takes the filled translation and no second walk starts
   * - two pages of one 2 MB region missing together, with a 4 KB leaf, a 2 MB leaf, a fault at level 1
       and a bus error at level 1
     - DR-4, R2-1
     - the other page walks again and does not take the fault
   * - one stream faulting on two pages in turn, software succeeding for the first only
     - DR-5
     - a second page request goes out, and the second write leaves translated after its answer
   * - one stream holding the slot while another fills its port's pending buffer and waits for a slot
     - DR-6
     - the replays drain and the waiting stream gets the slot
   * - two streams of one ASID faulting on one walk, one slot free
     - DR-7
     - both streams send a page request in turn
   * - an invalidation racing hits, misses and a context fetch, with the fabric held
     - DR-8, DR-9
     - after ``STATUS`` bit 2 clears, no write leaves with the old translation or context
   * - an invalidation while one stream is parked and another waits for a slot, software answering
       only after ``STATUS`` bit 2 clears
     - R2-2, fault 31, fault 33
     - the invalidation completes and every write then leaves
   * - a context removed and invalidated while a write and a parked stream of it wait
     - R2-3, fault 32
     - the waiting write and the replay leave faulted
   * - a context moved and invalidated while its stream is parked
     - R2-4
     - the replays leave with the new domain
   * - a success response while a walk of the requested page that read the old entry is in flight
     - R2-6
     - the replay leaves translated
   * - a release and a new write competing for the last egress credit of a port
     - fault 43
     - no egress overflow, order kept
