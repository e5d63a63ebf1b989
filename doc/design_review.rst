Tsumebite-IOMMU design review
=============================

The plan was reviewed against the requirements before design work began, by reading alone, for
ordinary operation, for limits, errors and mode changes, and against the budgets. A second review
followed the fixes of the first. Every finding of these two was fixed in the specification. The cover column
names where each case is tested, and the results are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 34 20

   * - id
     - failing case
     - severity
     - fix in the specification
     - covered by
   * - DR-1
     - One stream sends more than 256 writes during a page fault. The store fills, write 257 stalls in
       T with two more behind it, and the replay can never take B, so the port hangs. A full pending
       buffer after a cold start blocks re-lookups the same way.
     - serious
     - A write enters B only with a pending-buffer entry of its port and a descriptor entry reserved,
       counting the writes in B, R and T. Full structures stall at ingress. Re-lookups and replays take
       B ahead of new writes.
     - ``+test=fault``, ``+test=miss``, pipeline model
   * - DR-2
     - Seventeen misses to pages of bank 0 with 16 walk entries. Filled entries wait for lookups that
       keep arriving, so none frees and miss 17 stalls in T for ever.
     - serious
     - A filled entry is held only two cycles after its fill. A miss held in T repeats the merge check
       every cycle.
     - ``+test=miss``, pipeline model
   * - DR-3
     - A lookup that read its bank just before the fill merges into the filled entry after the waiters
       were released. It is never woken, or takes the address of the entry's next walk.
     - serious
     - A filled entry keeps its translation until freed, and a miss that merges into it takes the
       translation in T and goes on as a hit.
     - ``+test=review``, pipeline model
   * - DR-4
     - Sequential 4 KB writes over a 2 MB leaf each fail the page compare, so the same leaf is walked up
       to 16 times.
     - serious
     - The merge compares the widest leaf the walk can still find. A merged write outside the leaf
       walks again from the walk cache.
     - ``+test=miss``, pipeline model
   * - DR-5
     - A stream faults on page A while writes to pages B, C and D park behind it. Their replays fault
       and leave faulted with no page request sent. A younger hit of the stream also overtakes the
       parked writes.
     - serious
     - The slot records its page. A replay that faults on another page stays parked and a new page
       request goes out. Every pending entry of the stream moves to the store in arrival order.
     - ``+test=fault``, message model
   * - DR-6
     - All eight slots are held and a ninth stream fills the pending buffer waiting for one. A replay of
       slot 0 misses and needs a pending entry, so no slot ever frees.
     - serious
     - A replayed write that misses waits for its walk in its own descriptor entry, never in the
       pending buffer.
     - ``+test=fault``, message model
   * - DR-7
     - Two requesters share an ASID and wait on one faulting walk, but only one gets a slot. The other
       stream's writes have no way out.
     - serious
     - Every stream with a write waiting on the faulting walk takes a slot and sends its own page
       request.
     - ``+test=fault``, message model
   * - DR-8
     - A hit on a set not yet swept queues behind an older miss with the old address. The drain set
       taken at the start has left, the invalidation completes, and the stale write leaves into freed
       memory. A walk in flight also takes new merges.
     - serious
     - The drain set is taken when the sweep ends. Walks and context fetches in flight at the start
       neither fill nor accept merges, and page walks that start during the sweep fill nothing and
       accept merges only until it ends.
     - ``+test=inval``, message model
   * - DR-9
     - A context fetch caught by an invalidation never fills, so its writes are never looked up again,
       or it fills a context that software has just changed.
     - serious
     - The fetch keeps its result and gives it to its own waiting writes, without filling the cache.
     - ``+test=inval``, message model
   * - DR-10
     - Two domains use ASID 7 with different table roots. A miss of one merges into the other's walk or
       hits its walk cache entries, and writes the other domain's memory.
     - serious
     - Software gives every page table its own ASID, stated in *Tsumebite-IOMMU interface*. The ASID
       alone names an address space, and the domain only travels with the write.
     - ``+test=miss``
   * - DR-11
     - The AHB master writes in the first cycle after ``ahb_hresetn`` rises, while a reset
       synchronizer still holds the slave. The write completes OKAY and is lost.
     - serious
     - ``ahb_hresetn`` is synchronous to ``hclk`` and resets its domain directly, timed as an AHB input.
     - ``+test=reset_ahb``, ``+test=ahb``
   * - DR-12
     - ``rst_n`` alone in mid-traffic with an AXI read outstanding. After reset a context fetch reuses
       ARID 0 and takes the old beat as its context. Withdrawn valids also break the link rules.
     - serious
     - ``rst_n`` also resets the link partners on ``clk``. After it the configuration is sent again
       before the ports are ready.
     - ``+test=reset_core``, ``+test=reset_both``
   * - DR-13
     - With pads at a 40 um pitch and a quarter of M6 and M7 for the grid, the 48 mW of the IOTLB block
       drop 57 to 71 mV against 21 mV.
     - serious
     - Pads at a 20 um pitch from (10, 10) um, checkerboard, with feed points on the M7 straps under
       each pad. Strap sizes derived for both rails at the hot block.
     - grid estimate in the specification, then the static IR check on the routed database
   * - DR-14
     - Soft blockages in every macro channel push the bank logic west, and about 1,600 macro nets cross
       the west macro column where only M6 runs across. Global route overflows.
     - serious
     - Pin channels stay open for bank logic and hold buffers. Soft blockages only on pinless seams and
       at the mouth of the gap between IOTLB and walk cache.
     - global route of the first placement
   * - DR-15
     - ``WALKS`` chosen from the synthesized count misses the placed target by the 8,000 to 10,000 cells
       of hold buffers and clock tree.
     - minor
     - ``WALKS`` is set from a trial placement with hold repair and checked after the first full pass.
     - ``WALKS`` run record
   * - DR-16
     - The followers of one missing stream fill the shared pending buffer in 32 cycles and stop every
       stream on both ports.
     - minor
     - At most ``WALKS`` pending entries for each port.
     - ``+test=backpressure``
   * - DR-17
     - The trimmed technology kept V9, a cut layer to M9 with nothing above M7.
     - minor
     - V9 is removed with M8, V7, V8, M9 and the pad layer, and the layer check covers V7, V8 and V9.
     - trimmed-technology check
   * - R2-1
     - A write merged into the walk of another page under the wide compare takes that walk's fault or
       bus error, though its own page may be fine.
     - serious
     - A fault or bus error applies only to waiters that share the failing entry's VA bits. The others
       are looked up again.
     - ``+test=review``, pipeline model
   * - R2-2
     - An invalidation waits for a parked write or one waiting for a slot, which leaves only after a
       page response that software sends after the invalidation.
     - serious
     - The drain set leaves out writes that are parked, wait for a slot or are still in stage I. They
       look up afresh when they go on.
     - ``+test=inval``, message model
   * - R2-3
     - Context fetches held in walk entries during an invalidation wait for re-lookups, while misses
       stalled in T hold the pipeline and wait for a free walk entry. Neither side moves.
     - serious
     - A context fetch copies its result into its waiting entries and frees its walk entry at once.
     - ``+test=inval``, pipeline model
   * - R2-4
     - Replayed writes reuse the context of the parked stream and skip the lookup, so they can use a
       context that was invalidated while they were parked.
     - serious
     - Replays enter at stage I and pass the context cache compare. A parked stream keeps no context.
     - ``+test=review``, message model
   * - R2-5
     - A filled walk entry stays open to merges after its page is invalidated and hands the old
       translation to a new miss.
     - serious
     - A filled entry is held two cycles after its fill. From the start of an invalidation no miss
       merges into a filled entry.
     - ``+test=inval``, pipeline model
   * - R2-6
     - A replay after a success response merges into a walk that read the table before the response,
       and is given the faulted status wrongly.
     - serious
     - Walks in flight when a success response is accepted are marked. A replay that faults through a
       marked walk is replayed again with a new walk.
     - ``+test=review``, message model

The review also worked through the following and found them sound: the 6-cycle hit path against 8, the
IOTLB and walk cache word layouts, the macro area of 9,338 um2 and a core near 216 by 144 um at 56%,
the fit of the macro blocks in the core height, the pins per edge (north 401, south 262, west 318), the
port budgets against registered pins, far-bank and merge-check timing at ``WALKS`` = 24 from a
registered full flag, and a 5-bit ARID.

Review of the parking, merge and sweep mends
--------------------------------------------

The RTL mends of three rules (a replaying slot takes no new write, a waiter looks up again when its walk
narrows, and walks and fetches allocated during an invalidation's sweep) were reviewed the same way,
from the requirements and the specification alone. The fix column says what was changed, or why
nothing was.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 34 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R3-1
     - A page walk allocated during the sweep takes its root from the write that allocates it, which
       can carry a context read before the start. Software moves a context to a new table and retires
       the old one, a write of it in R at the start walks the old table during the sweep, and the
       IOTLB holds that translation under the old ASID after completion.
     - serious
     - A page walk allocated during the sweep fills nothing and takes merges only until the sweep
       ends, so its writes are all in the drain set. Context fetches allocated after the start stay
       unmarked.
     - ``+test=sweep_merges`` (also in ``+test=inval``)
   * - R3-2
     - A write queued behind an older write of its stream that waits for a slot stays in the drain set,
       so an invalidation that software starts before its page response waits for ever.
     - serious
     - No change to the design, which marks such a write with its older write and leaves it out of
       the drain set. The specification now says so.
     - ``+test=drain_park``, whose second case has a younger write of the stream (a hit) behind the
       write that waits for a slot, and completes the invalidation with both inside
   * - R3-3
     - A stream with 200 parked writes to uncached pages replays them one at a time, about 64,000
       cycles with 300-cycle reads, and its next write holds its port at ingress all that time.
     - moderate
     - Not changed. A slot that keeps several heads in lookup would lift the hold, and is a larger
       change than the mend.
     - ``+test=slot_free`` measures the rates only after the list has left.
   * - R3-4
     - The ``replay_turns`` window assumes a replay period near 20 cycles, and a period of 7 cycles
       with seven slots sharing the descriptor read would empty every list inside it.
     - moderate
     - No change. The bench reads 14 to 15 writes a slot in 300 cycles with seven slots replaying,
       a period of about 20 cycles, so 33 writes outlast the window.
     - ``+test=replay_turns``
   * - R3-5
     - An invalidation's IOTLB sweep takes every bank ahead of lookups for 128 or 256 cycles, and the
       walk cache holds its probes until its own sweep ends, so translation stops on both ports.
     - moderate
     - Not changed in the mends, since the sweep is as before. Taking a bank only in cycles without a
       lookup would lift it.
     - ``+test=inval``
   * - R3-6
     - If the fault park heard of a narrowing in the walk table's own cycle, a replay merged in that
       cycle would be recorded a cycle later and miss it, then wait for the walk's end.
     - minor
     - The fault park takes the narrowing one cycle late, with the replay outcomes, and checks a
       replay reported in that cycle. The specification now says so.
     - ``+test=region_walks`` (also in ``+test=miss``)

The review also worked through the following and found them sound: order of one stream's writes when a
write sits in stage I at the response, the held write after a new page request, a replay miss with the
walk table full, a write merged under the old width in the narrowing cycle, a 2 MB leaf found and
broadcast in one cycle, two misses of one page on both ports after a narrowing, misses under a cached
level 2 pointer that bounce off new walks and converge, the level 2 pointer row of the merge table, a
walk allocated in the start cycle, walk cache fills queued before the start, and the refusal case of
``slot_free`` (248 replays in about 1,500 cycles against 2,000).

Review of the walk start width
------------------------------

The mend that lets a new page walk start at the width that another walk of its region has reached,
withdraws a read of a level 3 or level 2 entry that another walk is making, and holds walk cache probes
behind queued fills, was reviewed the same way, from the requirements and the specification alone, at
the commit that first held it. The fix column says what was changed, or why nothing was.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 34 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R4-1
     - A walk that hit its level 2 pointer in the walk cache never read level 3, yet misses in other
       2 MB regions of its 1 GB region start at VA[47:21] from it. With level 3 not cached, eleven
       such walks read the one level 3 entry one after another, 300 cycles each, and the full walk
       table stalls both ports for about 3,000 cycles.
     - serious
     - A withdrawn walk that has read nothing from memory probes the walk cache again at the level it
       was to read, behind the other walk's fill, and reads only on a miss.
     - ``+test=region_bursts`` (the reviewer's case: 999 cycles and one level 3 read; 4,030 cycles
       and 11 reads with the second probe taken out of a copy of the RTL)
   * - R4-2
     - Two walks that read one entry one after the other fill one tag into both ways of a set, and the
       specification does not say what a probe with two hits returns.
     - moderate
     - No change to the design: a fill whose tag read finds the tag valid writes nothing. The
       specification now says so.
     - ``+test=order`` (reference model, reads once per entry in flight)
   * - R4-3
     - "Has passed level 3" could mean the depth read; a walk that faulted on a 2 MB leaf would then
       start later walks at VA[47:12] and the leaf would be walked again. The table row left out
       "neither free nor stale".
     - minor
     - The specification defines the start width by the source entry's compare width, which a fault
       does not narrow, and the table row refers to it.
     - ``+test=region_bursts``
   * - R4-4
     - When a read counts as in flight and when a withdrawn walk goes on were undefined; one reading
       gives two walks that withdraw each other for ever, another waits a whole read for nothing.
     - minor
     - A read is in flight from the cycle after its grant until its data is checked, so of two reads
       granted in consecutive cycles the first goes on; a walk withdrawn in the cycle of a read's check
       goes on at once. The specification now says so.
     - ``+test=order``, ``+test=backpressure``
   * - R4-5
     - The interface's row "waits on that walk" contradicted the new row, which rested on state that the
       ports do not show.
     - minor
     - One interface row states the outcome per write, the bound of 12 outstanding reads, and that no
       two outstanding reads of one ASID are of one level 3 or level 2 entry.
     - reference model
   * - R4-6
     - A miss in T in the cycle in which an invalidation starts could start from an entry that turns
       stale in that cycle, and its walk during the sweep could compare narrower than a new 1 GB leaf.
     - minor
     - In the cycle in which an invalidation starts, every new page walk starts at VA[47:30].
     - none (reasoned from the RTL)


The review also worked through the following and found them sound: two misses of one page on both
ports in one cycle with a source entry, both ports allocating in two 2 MB regions of one 1 GB region, a
second miss on the page of a walk that started from another, faults at levels 3, 2 and 1 of a source
entry, a bus error on an inherited walk's first read, 2 MB and 1 GB leaves found by the source, a
translated source in DONE, FILL and HOLD, an invalidation starting between a walk's start and its
probe, sweep walks, pre-response sources, the suppressed narrowing, deadlock of withdrawn reads, probe
starvation behind fills, the AXI handshake of a withdrawn read, and context fetches. The protocol models
leave out a second walk entry and the walk cache, so the new rules are checked by the reference model
and the bench only.
