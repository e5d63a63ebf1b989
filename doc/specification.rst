Tsumebite-IOMMU specification
=============================

Tsumebite-IOMMU is the device-write translation and page-request unit of one root complex. It takes
write headers from two root ports, finds the address space of each requester and PASID, translates the
page through a banked IOTLB or a four-level table walk, and passes the translated header on to the
coherent fabric. A write whose page is missing is held in a descriptor store while a page request goes
out, and it is retried once the page response arrives. The unit is hardened as one flat level,
``tsumebite_iommu``, on ASAP7 with M8 and M9 removed. The core runs at 1.0 GHz on ``clk`` and the
AHB-Lite registers at 250 MHz on ``hclk``.

Everything that is seen at the ports and registers (bit layouts, register map, ordering and error
rules) is defined in *Tsumebite-IOMMU interface*. This specification adds how the unit works inside,
how it is built, and how it is verified. None of the implementation has been built or measured yet.
Figures in this document are planned values or estimates, and each is marked as such.

Operation
---------

Streams
~~~~~~~

A stream is one (root port, RID, PV, PASID). When PV is 0 the PASID field is forced to zero at
ingress, so that it takes no part in any compare. Writes of one stream leave in arrival order, whatever
their status. Writes of different streams may pass each other, and this freedom is what lets hits of
other streams go on under a miss. Translated link ``i`` carries the writes of root port ``i``.

Hit path
~~~~~~~~

Cycle 0 is the cycle in which ``rp*_req_valid`` and ``rp*_req_ready`` are both high. Each root port
has its own pipeline.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - cycle
     - stage
     - work
   * - 1
     - I
     - ingress register (two-entry skid, ``ready`` from a flop), context cache compare, reservation check
   * - 2
     - B
     - bank select, crossbar arbitration, macro address, chip enable and write enable driven from the
       B registers
   * - 3
     - R
     - tag and data out of the macros, tag compare and way select, stream order pre-compare
   * - 4
     - T
     - physical address and permission, stream order result, merge check and walk allocation,
       pending-buffer insert
   * - 5
     - E
     - egress queue
   * - 6
     -
     - output register drives ``fab*_valid``

The hit latency is 6 cycles, against a limit of 8. The bank is VPN[1:0] and the set
is VPN[8:2], so consecutive pages fall in different banks. When the two ports address different banks,
the unit completes two translations per cycle. When they address one bank in the same cycle, priority
alternates each cycle and the losing port waits one cycle in B while I holds. An IOTLB fill or a sweep
step takes its bank for one cycle ahead of lookups.

Entry into the pipeline
~~~~~~~~~~~~~~~~~~~~~~~

A write moves from I into B only when three things are reserved for it, counting every write of that
port already in B, R and T:

* one pending-buffer entry of its port (the entries used by the port plus its writes in flight stay
  below ``WALKS``),
* one descriptor entry (all pending-buffer entries plus the writes in flight of both ports stay below
  the free descriptor entries, not counting those pre-allocated to slots),
* one egress credit (the queue entries plus the writes heading for egress stay below the queue depth of
  4 plus the output register).

A write therefore never waits in T for space, and a full structure stalls its port at ingress. A new
write also stays in I while the slot of its stream replays (see Parking and replay). Stage B
is taken, in this order, by a re-lookup from the pending buffer, a replay, and then the new write from
I. A re-lookup and a replay each wait one cycle in a register of their port before they take B.
Stages B, R and T stall only for a bank conflict in B, for a fill or sweep step that takes the bank in
B, or for a miss in T that finds no free walk entry. In the last case B, R and T hold together, and R
keeps its looked-up data in a hold register because the macro output is not kept. A miss held in T
repeats the merge check every cycle.

Misses and the merge check
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write whose context misses travels down the pipeline without a bank access. In T it allocates or
merges into a context-fetch walk entry keyed by (RID, PV, PASID), and it waits in the pending buffer.
A write whose translation misses waits in the pending buffer on a page walk keyed by (ASID, VPN).

In T the new miss of each port is compared, in the same cycle, with every walk entry and with the miss
of the other port. It merges into a matching entry or allocates a free one. Port 0 wins a tie in one
cycle, so port 1 merges into the entry that port 0 allocates. Two allocations in one cycle are
possible. The compare is neither pipelined nor split over cycles, so no page is walked twice.

Because the page is the leaf, the compare covers the widest leaf that the walk can still find. An
entry taken from the walk cache counts as read, and so does a pointer that another page walk of the
same region has read. A new page walk starts at the width of the table below that such a walk has
reached: a page walk entry in T's cycle neither free nor stale, with the same ASID and VA[47:30], whose
compare is VA[47:21] or VA[47:12] gives VA[47:21], and one that also shares VA[29:21] and compares
VA[47:12] gives VA[47:12]. A translated walk's compare is its leaf's, and a walk that faulted keeps
the compare it had reached. In the cycle in which an invalidation starts, every new page walk starts at
VA[47:30]. The other port's miss in the same cycle merges into that new walk under the walk's start
width. A narrowing that the walker reports for a walk already at that width or narrower changes
nothing and is not told to the pending buffer or the fault park. A burst of misses in one region
therefore waits on the first walk only until that walk has probed the walk cache, and the misses that
waited on it then start their walks together. Since the start width rests on the tables and not on the
walk cache, a walk that starts at VA[47:21] may still find level 3 missing in the walk cache; its read
of level 3 then meets the rule for shared entries in Walks.

.. list-table::
   :header-rows: 1

   * - walk progress
     - VA bits compared
   * - level 3 not yet read, and no start from another walk (above)
     - VA[47:30]
   * - level 3 read as a pointer, level 2 not yet read
     - VA[47:21]
   * - level 2 read as a pointer, level 1 not yet read
     - VA[47:12]
   * - leaf found
     - the leaf's own bits (4 KB: VA[47:12], 2 MB: VA[47:21], 1 GB: VA[47:30])

A context fetch merges only on an equal key. A waiting write is marked for re-lookup from B as soon as
the compare no longer covers its page, either when the walk narrows or when its leaf does not cover the
page, and its own walk then finds the upper levels in the walk cache. The pending buffer hears of a
narrowing one cycle after the walk table does, so that a write merged under the old width in that cycle
is marked as well. The fault park hears of it in that same cycle, in which it also hears of a replay
that merged in the narrowing cycle, since it takes replay outcomes one cycle after T. A replay that
waits on the walk in its descriptor entry is replayed at once when the compare no longer covers its
page, or otherwise when the walk ends.

Walk entries
~~~~~~~~~~~~

A walk entry holds its state, kind (page walk or context fetch), ASID, VA[47:12] or the context key,
the depth read so far, a stale flag, a pre-response flag and the result. The entry index is the AXI
read ID. The states are ``FREE``, ``WALKING``, ``DONE``, ``FILL``, ``HOLD`` and ``FREE`` again.

* The result is registered into the entry (``DONE``). In the first ``DONE`` cycle the pending buffer
  and the fault park are told the index and the result, and every waiting entry takes it.
* A miss that merges while the entry is ``WALKING`` becomes a waiter. A miss that merges into a page
  walk in ``DONE``, ``FILL`` or ``HOLD`` that has a translation and is not stale takes the translation
  in T and goes on as a hit.
* A translated walk that is not stale issues its IOTLB fill, which wins its bank in B. The entry is
  then held for two more cycles, because the lookups that read the bank before the fill are in R and
  T, and is freed after them unless a write in R matches it. Such a write takes the translation in T
  from the compare registered in R, so the entry stays in ``HOLD`` for as long as some write in R
  matches it, and a port that writes inside the walk's page or leaf region in every cycle keeps the
  entry out of use for as long as it does so.
* A stale, faulted or bus-error walk and every context fetch accept no merges in ``DONE`` and free the
  cycle after the waiters were told.

A translation fault or bus error applies only to the waiters whose VA equals the walk's VA down to the
level of the failing entry (VA[47:39] at level 4, VA[47:30] at level 3, VA[47:21] at level 2, VA[47:12]
at level 1). Every other waiter is marked for re-lookup.

Walks
~~~~~

A page walk first probes the walk cache for the deepest cached level, level 2 first, then level 3,
then level 4, each probe one read of the walk cache. It fetches the remaining entries through AXI4, one
8-byte read per level (``ARLEN`` 0), at the table address plus the level's index times 8. The indices
are VA[47:39], VA[38:30], VA[29:21] and VA[20:12] for levels 4 to 1. A context fetch is one two-beat
burst (``ARLEN`` 1) at ``CTX_BASE + {RID, PV, PASID} * 16``. Each walk entry has at most one read
outstanding, and beats of different IDs may interleave.

Shared entries. A page walk's read of a level 3 or level 2 entry is withdrawn one cycle after its
grant, before it reaches ``ARVALID``, while another page walk of the same ASID has a read of that level
for the same VA[47:30] (level 3) or VA[47:21] (level 2) in flight. A read is in flight from the cycle
after its grant until its data is checked. Of two such reads granted in consecutive cycles the first
goes on. The withdrawn walk goes on in the cycle after some read's data is checked, at once if that
happens in the withdrawal cycle or when no read is in flight. A walk that has read nothing from memory
yet then probes the walk cache once more at the level it was to read, and the probe waits for the
other walk's fill; a hit takes it on below that level, and a miss (the other read found no pointer, or
its walk was stale) sends it to the read. A walk that has read a pointer from memory follows that
pointer and asks for the read again. No two page walks of one ASID therefore read one level 3 or level 2
entry of one region at once. Level 4 entries and reads of different ASIDs are not so checked. A walk or context fetch runs to its end even
when every write that waited on it has since been parked or has left the unit, so memory can be read for
writes that no longer wait on it.

A clear present bit, a reserved bit set, or a leaf without write permission ends the walk in a
translation fault. An AXI error response ends it in a bus error, and its writes leave with status bus
error and no page request. A large leaf is split, so the IOTLB is filled with the 4 KB translation of
the walk's own page, while the walk cache keeps the large leaf.

Walk cache
~~~~~~~~~~

The walk cache has two ways of 256 sets and holds pointers at levels 4, 3 and 2 and leaves at levels 3
and 2. Each way is one ``fakeram7_256x34`` tag macro and one ``fakeram_256x64`` data macro.

.. list-table::
   :header-rows: 1

   * - level
     - set index
     - tag VA bits
   * - 2
     - VA[28:21]
     - VA[47:29] (19 bits)
   * - 3
     - VA[37:30]
     - VA[47:38]
   * - 4
     - VA[46:39]
     - VA[47]

The 34-bit tag holds valid (bit 0), the level (bits 2:1, 0 for level 2), the ASID (bits 14:3) and the
VA bits, zero-extended (bits 33:15). The data word is the table entry as read. A fill follows each
read at levels 4, 3 and 2 when the entry is present and well formed and the walk is not stale. The way
is an invalid one if there is one, and otherwise chosen by a global LFSR.

A fill is a tag read followed by a write on the single-port macros, so fills drain at most one every two
cycles, while read data can arrive every cycle. A probe waits while a fill is queued or between its
read and its write, so that it sees every fill queued before it. A fill whose tag its read finds
valid in either way writes nothing, so no set holds one tag twice. Fills wait in a four-entry queue in arrival order, and
``axi_rready`` is held low while the queue is not empty. At most four beats can arrive after that, so
the queue never overflows. A fill's tag read waits while an earlier fill to the same set is between its
read and its write, because both would otherwise choose the same way and the first fill would be lost.
A queued fill is dropped if its walk entry starts a new walk before the fill's read is issued.

Software gives every page table its own ASID. The ASID alone therefore names an address space in the
IOTLB, the walk cache and the walk table, and the domain only travels with the write.

IOTLB
~~~~~

Each of the four banks has two ways of 128 sets, with one ``fakeram7_128x64`` tag macro and one data
macro per way, 1,024 translations in all. The tag word holds valid (bit 0), the ASID (bits 12:1),
VPN[35:9] (bits 39:13) and the leaf size (bits 41:40). The data word holds PA[51:12] of the 4 KB page
(bits 39:0) and the write permission (bit 40). The unused upper bits are written as zero. A hit needs
valid, an equal ASID and an equal VPN[35:9]. Each set has a not-recently-used bit in flops, which a
hit and a fill both point at the other way. A hit and a fill to different sets in one cycle are both
recorded, and on the same set the fill's update is kept.

Pending buffer
~~~~~~~~~~~~~~

The pending buffer has ``2 * WALKS`` entries in flops, at most ``WALKS`` of them for each port. An
entry holds the port, the stream, the header fields, the context (domain, ASID, root), its state, the
walk index, the translation or status, and a link to the next older entry of its stream. A new entry
points at the youngest entry of its stream, so each stream forms a list in arrival order.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - ``WAIT_WALK``, ``WAIT_CTX``
     - waits on a walk entry
   * - ``RELOOKUP``
     - needs stage B of its port again
   * - ``READY``
     - has its translation or status and waits for its older entry
   * - ``PARK``
     - moves to the descriptor store
   * - ``SLOT_WAIT``
     - its stream needs a parked-stream slot

The stream order check in T compares the write's stream with every pending-buffer entry and every busy
slot. A match sends the write into the buffer behind the youngest entry of its stream, even if it hit.
The check may be pre-computed in R, provided that the entries inserted or released since are bypassed
so that the decision in T is exact. A ``READY`` entry with no older entry is released to the egress
queue of its port, one per port and cycle, within the egress credit. It enters the queue one cycle after
it leaves the buffer, ahead of a write that T pushes in that cycle.

Parking and replay
~~~~~~~~~~~~~~~~~~

When a walk ends in a translation fault, each stream with a faulting waiter asks the fault park for one
of its 8 slots, one request per cycle, with the page, ASID, domain, reason and level. If a slot is
granted, every pending-buffer entry of the stream is marked ``PARK``, older and younger entries alike,
and the entries move into the descriptor store in arrival order, one per cycle. The half that holds the
granted entry follows the stream's links back to its oldest entry, one per cycle, marking each
``PARK``. Its releases and new fault candidates wait while it does, and releases also wait in the
cycle the slot is requested, so that no older write leaves as the slot is granted. They keep no
translation and no context. One page request goes out for the slot, whose number is the group index,
and the slot records the page it asked for. Later writes of a parked stream are parked behind the
others until the slot takes its response. If all 8 slots are busy, the stream's entries go to
``SLOT_WAIT`` and ask again when a slot frees.

Each descriptor is one 128-bit word of the ``fakeram_256x128`` macro, with the header fields and the
index of the next entry of its list (bits 120:113). A write whose address bits 63:48 are not zero
keeps its forced status in bits 126:125 and its address bits 51:48 in bits 124:121, so that its replay
leaves as faulted with its full address and is never looked up. Bit 127 is unused. Free entries are kept in a 256-bit map with a
find-first, and every slot holds one entry pre-allocated, so that each append is a single write of the
data and the next pointer.

On a success response the slot replays its writes one at a time in arrival order. Slots that replay
together take the descriptor store's read port in turn, so that none waits while the others keep
replaying. The head descriptor is read and inserted at stage I of its port, ahead of the ingress
register, so the context cache is compared again. The outcome is reported from T:

.. list-table::
   :header-rows: 1

   * - outcome in T
     - action
   * - hit, or a forced status
     - the write leaves, the head is freed, the next one is replayed
   * - context or translation miss
     - the slot waits on that walk index, with the write kept in its descriptor entry and never in the
       pending buffer, and replays the same head when the walk ends or narrows past its page
   * - fault on the requested page
     - the write is replayed with the forced status faulted
   * - fault on another page
     - a new page request goes out for that page, and the slot waits again
   * - fault through a walk marked pre-response
     - the write is replayed again with a new walk
   * - bus error
     - the write leaves with status bus error

A replay whose context fetch faults or gets a bus error leaves with status faulted or bus error, as
any write does whose context cannot be found, and the slot goes on with its next write.

Every walk in flight when any success response is accepted is marked pre-response. A walk that began
before the response may have read the old table, so its fault does not count against the replay.

On a failure or invalid-request response, every parked write of the stream is replayed with the forced
status faulted. A response matches only a slot in ``WAIT_RESPONSE`` with an equal RID, PV and PASID.
Any other response is dropped and counted.

A slot takes no new write while it replays, that is from its response until it is free or sends a new
page request. Stage I holds a new write whose stream matches such a slot, and the writes behind it in
the ingress registers of that port wait with it. Replays do not pass through the ingress registers, so
they go on. Writes of the stream that entered B before the slot took its response still reach T and
are appended, and the list only shrinks after them, so the slot frees once the writes parked before
its response have been replayed. A slot is free once its list is empty and no entry of its stream is
left in the pending buffer or in T. The held write then enters B and is looked up as any other. The
compare in I runs from the ingress register and the slot registers, so it adds nothing to the late
stall or to the page request handshake.

Invalidation
~~~~~~~~~~~~

An invalidation command (all, context, ASID, or ASID and page) arrives from the AHB side with its
arguments and runs as follows:

#. At the start, every active walk entry, including one allocated in that cycle, is marked stale and
   merges into filled entries are barred. The matching context cache entries are cleared together in
   the next cycle.
#. The IOTLB banks and the walk cache are swept in parallel. For each set, both ways are read in one
   cycle and the matching ways are written invalid in the next, two cycles a set. The command "all"
   may skip the reads. From the second cycle after the start until its sweep ends, the walk cache holds
   every probe and drops every fill.
#. When the sweep ends, the drain set is taken: the writes in B, R and T of both ports, in the egress
   queues and output registers, and every pending-buffer entry that is not ``SLOT_WAIT`` or ``PARK``.
#. The invalidation completes when every write of the drain set has left, and the AHB side is
   acknowledged. A write of the drain set also leaves it when it is later marked ``PARK`` or
   ``SLOT_WAIT``, or when its replay goes back to the descriptor store, because it then looks up afresh.
   Without this rule the invalidation and the page response that the write waits for would wait on each
   other (Protocol models, Protocol faults in the rules).

A stale walk fills neither the IOTLB nor the walk cache nor the context cache and accepts no merges,
but its waiters still take its result. A context fetch allocated after the start is not stale. It
reads the context table after software has changed it, so it fills and takes merges as usual, and all
the writes that miss on a cleared context share one fetch. A page walk allocated after the start and
before the sweep ends takes its root from the write that allocates it, which can carry a context read
before the start (a write in B, R or T at the start, or one waiting on a stale fetch). Such a walk is
therefore stale too, but it takes merges until the sweep ends, so the writes that miss on a swept page
during the sweep share one walk and are all in the drain set. The first write of that page after the
sweep walks again, and that walk fills as usual. Writes in stage I, in the descriptor store, or waiting for a slot or a
response are left out of the drain set because they look up afresh when they go on. A write of a
stream whose older write is parked or waits for a slot is marked with it, since it leaves only after
that write, and it is left out of the drain set too. The IOTLB match
for "ASID and page" masks the VPN with the entry's leaf size. The walk cache match is every way for
"all", the ASID for "ASID", and the ASID with a region that contains the page for "ASID and page".
"Context" clears only the context cache.

Context fetches
~~~~~~~~~~~~~~~

The context cache has 32 entries in flops and two lookup ports, one for the I stage of each root
port, with round-robin replacement. An entry maps (RID, PV, PASID) to the domain (16 bits), the ASID (12
bits) and the table root PA[51:12]. When a context fetch ends, its result (domain, ASID, root, or a
context fault or bus error) is copied into every waiting pending-buffer entry, those entries are marked
for re-lookup, and the walk entry frees at once. The context cache is filled unless the fetch was
marked stale or faulted. The fill writes its entry in the cycle after the broadcast, so a lookup hits
it from the second cycle after the broadcast. A context fault or context bus error makes the write
leave with status faulted or bus error and sends no page request.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - unit
     - one per
     - storage
   * - ``ingress``
     - root port
     - two-entry skid buffer, address check
   * - ``context_cache``
     - unit
     - 32 entries in flops, two lookup ports
   * - ``bank_crossbar``
     - unit
     - two ports to four banks, priority alternating each cycle
   * - ``iotlb_bank``
     - bank (4)
     - two ways of 128 sets, a tag and a data macro per way, NRU bits in flops
   * - ``translate_pipe``
     - root port
     - stage registers, R hold register, permission and stream order checks
   * - ``walk_table``
     - unit
     - ``WALKS`` entries, merge check, allocation
   * - ``walker``
     - unit
     - walk cache probes, table fetch sequencing, fills
   * - ``walk_cache``
     - unit
     - two ways of 256 sets, a tag and a data macro per way
   * - ``axi_read_master``
     - unit
     - one outstanding read per walk entry, ARID equal to the entry index
   * - ``pending_buffer``
     - unit
     - ``2 * WALKS`` entries in flops
   * - ``fault_park``
     - unit
     - descriptor macro, free map, 8 parked-stream slots, page request and response registers
   * - ``inval_ctrl``
     - unit
     - invalidation sequence and drain tracking
   * - ``egress``
     - root port
     - four-entry output queue and output register
   * - ``ahb_regs``
     - unit
     - AHB-Lite slave and registers in the ``hclk`` domain
   * - ``core_config``
     - unit
     - ``clk`` side of the crossings, configuration copy, the five counters
   * - wrappers
     -
     - ``sram_128x64``, ``sram_256x34``, ``sram_256x64``, ``sram_256x128``, ``clock_gate``,
       ``sync_2ff``, ``reset_sync``

The parameters are ``WALKS`` (16 planned, 12 to 24 accepted), a 5-bit walk index, 256 descriptor
entries, 8 slots and 32 context entries. The register map is given in *Tsumebite-IOMMU interface*.

Memories
~~~~~~~~

Every macro sits behind its wrapper, and read data appears in the cycle after the chip enable (read
before write on a write). The sizes are those of the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - macro
     - wrapper
     - count
     - size (um)
     - area (um2)
     - total (um2)
     - use
   * - ``fakeram7_128x64``
     - ``sram_128x64``
     - 16
     - 16.72 x 21.60
     - 361.15
     - 5,778.43
     - IOTLB tags and data
   * - ``fakeram7_256x34``
     - ``sram_256x34``
     - 2
     - 8.93 x 42.00
     - 375.06
     - 750.12
     - walk cache tags
   * - ``fakeram_256x64``
     - ``sram_256x64``
     - 2
     - 16.72 x 42.00
     - 702.24
     - 1,404.48
     - walk cache data
   * - ``fakeram_256x128``
     - ``sram_256x128``
     - 1
     - 16.72 x 84.00
     - 1,404.48
     - 1,404.48
     - descriptor store
   * - total
     -
     - 21
     -
     -
     - 9,337.51
     -

The macros have only a typical Liberty view. Timing through them carries a 10% derate, and every
figure that rests on them is an estimate. Their signal pins are on M4 at the left edge and they block
M1 to M4. Only the orientations R0 and MY are used, so that the pins stay on a vertical edge that the
horizontal M4 tracks can reach.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 1.000 ns
     - root complex clock, south edge
   * - ``hclk``
     - 4.000 ns
     - configuration-fabric clock, asynchronous to ``clk``, west edge

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.0 ns, ``hclk`` at 4.0 ns
   * - ``shift``
     - 1
     - 1
     - both at 10.0 ns

Timing is held at SS, 0.63 V, 100 C, with 30 ps of setup and 8 ps of hold uncertainty on every clock.
Wide register groups with a common load enable (pending-buffer payload, context cache entries, walk
entry fields, slot fields) are clocked through ``clock_gate``, whose test enable is ``scan_en``. Where
a load enable settles late in the cycle (stage B, the ingress registers, the pending-buffer entries,
the egress queue and the slot identities), the gate opens on an earlier condition, taken from flops or
an input pin, that covers every load. In a cycle without a load the register keeps its value through
a multiplexer on the exact enable, or takes a copy of the value it holds (a re-lookup's own table root
in a pending-buffer entry), or it is a free entry whose contents are not read before its next load.
Valid and state bits are never behind a gate, so every flop that has a reset takes it in its first
``clk`` edge. Scan uses 16 chains stitched by location. No chain mixes clock domains or ends on the
first stage of a synchronizer.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - crossing
     - direction
     - scheme
   * - configuration (enable, context base)
     - ``hclk`` to ``clk``
     - four-phase request and acknowledge on ``sync_2ff``, data held stable while the request is high
   * - invalidation command and arguments
     - ``hclk`` to ``clk``
     - four-phase, acknowledged when the invalidation completes
   * - counter snapshot
     - both
     - four-phase, the ``clk`` side copies all five counters into a snapshot register before it
       acknowledges
   * - core alive (set in the first ``clk`` cycle after the core reset, without waiting for the tag sweep)
     - ``clk`` to ``hclk``
     - level on ``sync_2ff``
   * - ``ahb_hresetn``
     - ``hclk`` to ``clk``
     - level on ``sync_2ff``, so that the core drops a pending acknowledge
   * - ``rst_n``
     - pin to ``clk``
     - ``reset_sync``, two flops

Every crossing path gets a ``set_max_delay`` of one ``clk`` period (1.0 ns) and a ``set_false_path
-hold``. The handshake holds the data stable from before the request rises until the acknowledge
returns, so the data only has to arrive within the two cycles that the request spends in its
synchronizer. One ``clk`` period bounds that, and hold cannot fail because no register captures the
data at the launch edge.

Resets
------

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset.
Datapath registers that are qualified by a valid bit have no reset. Both clocks must run during either
reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - while asserted
     - after it ends
   * - ``rst_n``
     - The core domain is cleared (pipelines, pending buffer, walks, slots, counters, configuration
       copy). Root-port ``ready``, ``prs_ready`` and every output ``valid`` are low. AHB counter reads and
       ``INV_CMD`` writes get ERROR, and other accesses complete.
     - The IOTLB and walk cache tags are swept invalid (256 cycles). The AHB side then sends the
       configuration again, and the root ports stay not ready until it has arrived with the enable set.
   * - ``ahb_hresetn``
     - The AHB registers are cleared, and ``ahb_hreadyout`` is high. The core keeps translating with the
       configuration it holds, and an invalidation in progress runs to completion.
     - The first transfer is answered. The core keeps its configuration until software writes a
       register that is copied to it.

``rst_n`` is the root complex reset and also resets the link partners on ``clk`` (root ports, fabric,
AXI4 interconnect, message block), so that no transfer is outstanding across it. It is asynchronous at
the pin and passes ``reset_sync`` in the ``clk`` domain. ``test_mode`` selects the raw pin in place of
the synchronizer output. ``ahb_hresetn`` is synchronous to ``hclk`` and is used directly as the reset of
the ``hclk`` domain, timed as an AHB input. Each side sees the reset of the other through a
``sync_2ff`` and abandons any handshake in progress. The ``clk`` synchronizers are reset with ``rst_n``
and sample their inputs afresh when it ends. The ``hclk`` synchronizers have no reset and keep following
the core through ``ahb_hresetn``, so that an acknowledge still high from before that reset is never
taken for a new one.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last until its own domain is cleared, the other domain has seen it and dropped its side
of every handshake, and that dropped signal has reached the synchronizer of the domain in reset.
Otherwise the domain would leave reset with a stale request or acknowledge in its synchronizer and
take a phantom transfer. A two-flop synchronizer is counted at three destination cycles, two stages
plus one for the phase of the source edge. No pipeline needs more than one cycle to clear, because
every valid and state bit has a synchronous reset. The tag sweep runs after ``rst_n`` has ended and
does not count towards its length.

.. list-table::
   :header-rows: 1

   * - step of ``rst_n`` alone
     - time
   * - pin to the output of ``reset_sync`` (3 ``clk``)
     - 3 ns
   * - core registers and the core-alive flop cleared (1 ``clk``)
     - 1 ns
   * - core alive low through the ``hclk`` synchronizer (3 ``hclk``)
     - 12 ns
   * - AHB side drops its requests (1 ``hclk``)
     - 4 ns
   * - low request through the ``clk`` synchronizer (3 ``clk``)
     - 3 ns
   * - total
     - 23 ns

.. list-table::
   :header-rows: 1

   * - step of ``ahb_hresetn`` alone
     - time
   * - AHB registers and requests cleared, transfer in progress dropped (1 ``hclk``)
     - 4 ns
   * - reset level through the ``clk`` synchronizer (3 ``clk``)
     - 3 ns
   * - core drops a pending acknowledge (1 ``clk``)
     - 1 ns
   * - low acknowledge through the ``hclk`` synchronizer (3 ``hclk``)
     - 12 ns
   * - total
     - 20 ns

Both resets must be held for at least 16 ``hclk`` periods (64 ns, 64 ``clk`` cycles). That is 2.8
times the 23 ns that ``rst_n`` needs and 3.2 times the 20 ns of ``ahb_hresetn``. The margin covers a
synchronizer that resolves late and the link partners that are reset with ``rst_n``. One length serves
both resets and is a whole number of cycles of each clock. The testbench applies every reset at
exactly this length.

Port budgets
------------

The budgets are external delays against the mean clock arrival at the port registers. Every port with
a budget is registered at its pin, with no logic between pin and flop beyond what the handshake needs.
Minimum delays are zero.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - input and output delay
     - left inside
   * - root-port request links
     - south
     - ``clk``
     - 400 ps
     - 600 ps
   * - translated links
     - north
     - ``clk``
     - 500 ps
     - 500 ps
   * - AXI4 read master
     - north
     - ``clk``
     - 450 ps
     - 550 ps
   * - page request and response
     - west
     - ``clk``
     - 550 ps
     - 450 ps
   * - AHB-Lite slave
     - west
     - ``hclk``
     - 1.8 ns
     - 2.2 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - west
     -
     - 30% of the period
     - 70%

Size
----

The unit is built with ``WALKS`` = 12, the floor of its range. At that value the frozen RTL synthesizes
to 83,310 cells, among them 20,432 flops, 211 clock gates and the 21 macros. The table gives the
synthesized cells of each unit (synthesis of commit 06f26b0, run 015). You can repeat the count with
``make unit-size``, which reads the flat netlist ``build/impl/1_synth.v``.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - pending buffer (24 entries)
     - 18,690
     - 5,430
   * - translate pipes (2)
     - 13,097
     - 1,846
   * - walker, walk cache and AXI master
     - 9,995
     - 2,061
   * - fault park and descriptor store
     - 8,831
     - 2,086
   * - egress (2)
     - 8,313
     - 1,838
   * - context cache (32 entries)
     - 8,010
     - 3,612
   * - walk table (12 entries)
     - 7,069
     - 1,537
   * - IOTLB banks (4) and crossbar
     - 5,377
     - 702
   * - ingress (2)
     - 1,320
     - 518
   * - core configuration
     - 1,257
     - 464
   * - AHB registers
     - 1,206
     - 319
   * - invalidation control, reset synchronizer and top level
     - 145
     - 19
   * - total
     - 83,310
     - 20,432

Flops and clock gates carry their unit in their instance names. The rest of the logic is anonymous in
the flat netlist, so the script gives each such cell to the unit of the net it drives, or else to the
unit that its output feeds, nearest first. Logic between two units is therefore counted in the unit
that reads it, which is why the crossbar's arbitration appears under the IOTLB banks.

The estimate made before synthesis was 52,000 cells at ``WALKS`` = 16, and the requirements' figure of
about 50,000 placed cells rests on it. The design is larger because the pending buffer, the context
cache and the walk table keep their state in flops. Each of the 21 macros already has another role
(IOTLB tags and data, walk cache tags and data, descriptor store), so none is left for these tables.
The three hold 10,579 of the 20,432 flops.

Placement adds to the synthesized count the hold buffers at the 1,542 macro signal inputs, the hold
buffers on shift paths and the clock tree. Run 013, on the RTL of commit a4b748f with 81,539
synthesized cells, had 98,258 cells after the tree and hold repair and 98,260 in its final database.
The run records hold no hold-repaired database of the frozen RTL. Its 1,771 further synthesized cells
(the early gate enables) would put it near 100,000 placed cells. ``WALKS`` was chosen by the rule

  ``WALKS`` = 16 + (50,000 - placed count) / 1,400, rounded and kept within 12 to 24,

which gives the floor of 12 for any placed count above 55,600.

The planned size is 98,000 placed cells with a margin of 5% either way (93,100 to 102,900 cells). The
floorplan check holds to this figure the placed count of a database with its clock tree, or the trial
count of a placed one, and it counts every cell but macros, well taps, fill and decaps. It is the only
check on the placed count. Sign-off's size check reads the synthesized netlist alone and bounds it at
1.5 times the 100,000 cells of the sign-off limits, 150,000 cells.

Floorplan
---------

Core and die
~~~~~~~~~~~~

The core must be a 3:2 rectangle, wide, in which the cells entering placement and the macros fill
56%. The floorplan stage derives it from the synthesized cell area, the area that scan replacement will
add (the scan flop is larger than the plain one) and the 9,337.5 um2 of the macros:

  core area = (cells + scan growth + well taps + 9,337.5 um2) / 0.56, height = (core area / 1.5)^1/2,

rounded to an even number of 0.270 um rows and to the 0.054 um site grid. The core is inset 1.62 um
(30 sites) from the left and right die edges and 1.08 um (4 rows) from the top and bottom, so that the
die keeps the 3:2 ratio and the core edges fall on the M4 track grid.

.. list-table::
   :header-rows: 1

   * - figure (run 004)
     - value
   * - synthesized cells
     - 11,932 um2
   * - scan growth
     - 1,429 um2 for 19,608 flops
   * - core
     - 247.86 by 165.24 um, 612 rows
   * - die
     - 251.10 by 167.40 um
   * - starting utilization
     - 55.9%

The first plan assumed 8,000 um2 of cells, a 215.46 by 143.64 um core and a 221.94 by 147.96 um die.
The outline is fixed at RTL freeze.

Macro placement
~~~~~~~~~~~~~~~

Data flows from the root ports on the south edge to the fabric and AXI4 on the north edge, and the
macros stand along the east side so that the centre is left to the logic. Coordinates are in um from
the lower-left corner of the die (the core starts at 1.62, 1.08) and are snapped to the placement grid by
the floorplan script; macro y lies on the 2.16 um grid where rows and M4 tracks meet.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - block
     - arrangement
     - place
   * - IOTLB
     - four bank groups in a 2 by 2 block. In each group way 0 (MY) and way 1 (R0) face a 10 um channel
       that holds the bank's compare logic, with the tag macro above the data macro in each column.
       Stacked macros keep a 2.16 um gap under a hard placement blockage, which the supply grid's
       macro grids span: abutted, each seam left the router an M4 spacing marker at the upper macro's
       lowest pin that its passes never cleared. A group is 16.72 + 10 + 16.72 = 43.44 um wide and
       2 x 21.60 + 2.16 = 45.36 um tall.
     - 86.92 by 92.88, flush with the east and south core edges, x 166.59 to 253.51, y 1.08 to 93.96
   * - walk cache
     - two pairs, each a data macro (MY) and a tag macro (R0) facing an 8 um channel. A pair is
       16.72 + 8 + 8.93 = 33.65 um wide.
     - 67.36 by 42.00, flush with the east core edge, x 186.14 to 253.50, y 126.36 to 168.36
   * - descriptor store
     - one macro in R0, its pins facing west to the fault and page-request logic
     - x 26.57 to 43.29, y 42.12 to 126.12, about centred in height

The IOTLB block, a 32.40 um gap and the walk cache fill the east side from y 1.08 to 168.36. The walker sits west of the walk cache near the AXI4 pins. The context cache,
crossbar, translate pipes, pending buffer and walk table fill the centre from south to north.

The channels between facing pins stay open for the bank and walk cache logic and the macro-input hold
buffers. If that logic were pushed west, about 1,600 macro nets would have to cross the west macro
column of the IOTLB block, where only M6 runs across. Soft placement blockages are placed only on the
pinless seams between back-to-back macros and at the west mouth of the gap between the IOTLB block and
the walk cache.

Pins
~~~~

The pin counts come from the port list in *Tsumebite-IOMMU interface*. North and south pins are on M5
and west pins on M4, at least four tracks (0.192 um) apart, so that they keep off the grid layers M6
and M7.

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces, in order along the edge
     - pins
     - length needed
     - length free
   * - south
     - ``rp0_req_*`` (130), ``clk`` and ``rst_n`` (2), ``rp1_req_*`` (130), west to east
     - 262
     - 50.3 um
     - 128.6 um, west of the IOTLB block
   * - north
     - ``fab0_*`` (130), ``fab1_*`` (130), ``axi_*`` (141), west to east
     - 401
     - 77.0 um
     - 148.2 um, west of the walk cache
   * - west
     - ``scan_*`` and ``test_mode`` (34), ``prq_*`` (130) and ``prs_*`` (66) beside the descriptor macro,
       ``hclk`` and ``ahb_*`` (88), south to north
     - 318
     - 61.1 um
     - 143.6 um
   * - east
     - none
     - 0
     -
     -

Clock tree
----------

The ``clk`` tree is built by the tree builder from the ``clk`` pin on the south edge, with its wires
estimated at the M5 resistance (19 ohm per um) and not at the platform's average clock wire. The
``hclk`` tree is small and local to the AHB logic near the west edge. The two trees are not balanced
against each other.

.. list-table::
   :header-rows: 1

   * - target (slow corner, planned)
     - ``clk``
     - ``hclk``
   * - insertion delay
     - at most 350 ps
     - at most 200 ps
   * - skew between registers
     - at most 40 ps
     - at most 40 ps
   * - skew among the port registers of one interface
     - at most 20 ps
     - at most 20 ps
   * - clock slew at registers (typical corner)
     - at most 60 ps
     - at most 60 ps

The trees are built from SLVT buffers, since insertion delay and skew scale with the buffer delay: on
one placement the tree stage gave 469.0 ps of ``clk`` insertion and 133.2 ps of register skew at SS with
LVT buffers and 407.6 and 125.0 ps with SLVT buffers, and run 034's routed tree 394.3 and 126.2 ps. The
tree's buffers are about 2% of the cells, within the SLVT share of at most 25%.

The macro clock pins are disconnected before the tree is built and hung on the register tree
afterwards. Each macro clock must arrive 30 to 50 ps ahead of the B registers that drive its inputs.
Every macro input needs 50 ps of hold, and the early clock takes that from the short B-stage paths
into the macros, which have time to spare, while stage R gains the same time. Clock gates are balanced
with the registers they drive. The trunk nets ahead of the clock gates get a non-default rule of
double spacing, and the nets behind the gates and the leaf nets use the default rule. Double width is
not used, because the deck refuses even multiples of the minimum width on M4 to M7. The gated
branches stay on the default rule because their nets meet in the gate clusters of the pending buffer
and in the walk cache's macro channels, where the wider rule left about 200 tracks of overflow in
single routing cells and made the router detour the signal nets round them (run 033).

The tree builder moves a buffer that would stand on a macro to the macro's edge, which can be far from
the buffer's loads. The tree stage moves each buffer that stands more than 10 um outside the box of its
loads back to their centre, and the repair stage legalizes it there. On run 025's placement this took
131 of 2,992 buffers off the macro edges and brought the ``clk`` register skew after repair from 150.6
to 129.7 ps at SS (run 027).

Power grid
----------

Power comes from the package side on pads at a 20 um pitch in both directions. The first pad is at (10,
10) um from the lower-left die corner, and VDD and VSS alternate as on a checkerboard (VDD where the
column and row numbers add to an even number). The 255.15 by 170.10 um die holds 12 columns by 8 rows,
48 VDD and 48 VSS pads. Each pad is a feed point on every strap of its net that runs under it on M7.
``scripts/pad_sources.py`` writes these feed points for sign-off, and the grid stage checks that each
lies on an M7 strap of its net and that the committed list matches the die.

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 14 14

   * - layer
     - straps
     - width (um)
     - pitch (um)
     - tracks taken
   * - M1, M2
     - followpin rails on every row edge
     - 0.018
     - 0.54 per net
     - rails only
   * - M5
     - vertical VDD and VSS pairs, joining the M2 rails and the macros' M4 supply pins
     - 0.216
     - 4.32 per net, 1.08 over macros
     - 18% over cells
   * - M6
     - horizontal groups of 5 VDD and 5 VSS straps at 0.448 pitch, centred on each pad row, and over the
       macros of the east half also midway between the pad rows and at the quarter points; west of those
       macros a pad row keeps 2 pairs
     - 0.288
     - 20, down to 5 over the east IOTLB column
     - 1,957 of 2,624 touched, 23.6% of their length
   * - M7
     - vertical groups of 5 VDD and 5 VSS straps at 0.448 pitch, centred on each pad column
     - 0.288
     - 20
     - 959 of 3,936 (24.4%)

The VDD straps form the south half of each M6 group and the west half of each M7 group. The 0.288 um
width is the one width for which the kit has bar vias from M7 to M6. Where the north or east core edge
lies more than half a pad pitch beyond the last pad row or column, one more group is placed midway
between the two, so that the macros in those corners do not hang on a single group. On the present die
these edge groups are centred at y = 159.50 um on M6 and x = 241.78 um on M7. Vias from M6 to M7 use a
cut pitch of 0.08 um, which the V6 spacing rule needs. Straps run over the macros, which block only M1 to
M4.

M6 is spent where the macros draw their current. The IOTLB and walk cache macros stand in the east half of
the core, and the east IOTLB column lies beyond the last pad column, where no pad feeds it. With the pad
rows' groups alone that column dropped 5.5% (run 020). Each M6 band is therefore laid in full only from the
west edge of the east-half macros that it crosses, or over the strip east of the last pad column where it
crosses none. Such a band gets a group midway between the pad rows. Over the IOTLB macros east of the pad
column before the last (x = 207.34 um) it gets two more at the quarter points, so that over the east
column a group lies every 5 um. Over the walk cache the quarter groups start only at the last pad
column's M7 group (x = 227.34 um) and cover the east tag macro. Across the rest of the walk cache M6 is
the only horizontal layer that the clock and the walker's buses have over the macros. With quarter groups
over all of it, the global route of run 024 spent 72 extra iterations on the north-east corner, where the
clock trunk reaches the buffer of the east walk cache data macro (run 025). West of the macros each pad
row keeps its two middle pairs, and the north edge group ends at the walk cache (x = 185.64 um). The grid
stage cuts the bands with M6 obstructions that it removes after pdngen.

The grid stage counts an M6 or M7 track as taken where a signal wire on it would sit closer to a strap than
the strap's width calls for. It reports the tracks that the grid touches anywhere and the share of the
track length that it takes, and stops when the length share passes a quarter. The track figures above are
the grid stage's on run 024's placement, where the project's drop estimate reads 2.73% on VDD and 2.58% on
VSS, both at the data macro of bank 3 in the east column (run 025). With no quarter groups over the walk
cache the east tag macro read 2.86% and 3.37% there, and with quarter groups that reach back only to the
M7 edge group at x = 241.78 um, which no pad feeds, 2.74% and 3.00%.

Static IR-drop estimate
~~~~~~~~~~~~~~~~~~~~~~~

This estimate was made before any grid run, for the planned grid of 3 VDD and 3 VSS straps of 0.544 um on M7 and a 221.94 by 147.96 um die. The built grid and die differ as the table above gives, and the static IR check on the routed database is the figure that counts. The limit is 3% per rail at the typical corner, 21 mV of
drop on VDD and 21 mV of rise on VSS, each judged on its own. The VSS grid mirrors the VDD grid, so the
figure below holds for both rails.

.. list-table::
   :header-rows: 1

   * - load
     - power (mW)
     - place
   * - 16 ``fakeram7_128x64`` at 3 mW
     - 48
     - IOTLB block
   * - bank logic and macro-input hold buffers
     - 4
     - IOTLB channels
   * - 2 ``fakeram7_256x34`` at 4 mW, 2 ``fakeram_256x64`` at 5 mW
     - 18
     - walk cache block
   * - 1 ``fakeram_256x128`` at 8 mW
     - 8
     - descriptor store
   * - other logic
     - 26
     - spread over the core
   * - total
     - 104
     -

The logic power is estimated from its flops. At about 0.9 fJ per flop and cycle (the Liberty internal
energy of the scan flop's clock pin plus its 0.49 fF at 0.7 V), 15,000 flops take 13.5 mW at 1 GHz.
The clock tree adds about 6 mW, the other cells at 10% activity about 5.5 mW and leakage at the
typical corner less than 1 mW. The 26 mW so found is rounded up to 30 mW, of which 4 mW are placed in
the IOTLB channels.

The kit's technology LEF states no ``RESISTANCE RPERSQ`` for any layer. The sheet resistances below
are the platform's per-length wire resistances (its ``set_layer_rc`` values) times the minimum width of
each layer, and the via figures are the platform's per cut.

.. list-table::
   :header-rows: 1

   * - layer
     - minimum width (um)
     - ohm per um
     - ohm per square
   * - M5
     - 0.024
     - 19.30
     - 0.463
   * - M6
     - 0.032
     - 11.86
     - 0.380
   * - M7
     - 0.032
     - 12.53
     - 0.401
   * - V4, V5
     -
     - 11.8 a cut
     -
   * - V6
     -
     - 8.2 a cut
     -

The IOTLB block takes 52 mW in 86.88 by 86.40 um (7,506 um2), so each rail carries 74.3 mA there, 9.90
uA per um2. Over a macro alone the density is 3 mW / 0.7 V / 361.15 um2 = 11.87 uA per um2.

The M6 and M7 groups form a mesh of 20 um cells with a crossing under every pad. For one net the
segment resistances are

  R7 = 0.401 x 20 / (3 x 0.544) = 4.91 ohm, R6 = 0.380 x 20 / (5 x 0.288) = 5.28 ohm.

Half of the crossings are fed, and every unfed crossing lies between fed ones. All cells reach the grid
through M5 and M6, so the load sits on the M6 segments, each carrying the 400 um2 around it (I = 9.90 uA
x 400 = 3.96 mA). An unfed crossing draws current only over its unloaded M7 segments. Where it has two
(inside the block) its drop is I R6 R7 / (2 (R6 + R7)) = 5.04 mV. On the south core edge the lowest pad
row has no crossing below it, so an unfed crossing there has one M7 segment and drops

  d = I R6 R7 / (R6 + 2 R7) = 6.80 mV.

Along an M6 segment from a fed end (u = 0) to that crossing (u = 1) the drop is d u + (I R6 / 2) u (1 -
u). It peaks at u = 1/2 + d / (I R6) = 0.83 with 7.12 mV.

The last pad column is 8.70 um from the east core edge, and the strip beyond it is fed by M6 stubs from
the column's crossings. An unfed crossing there has two M7 segments, one full M6 segment and a stub
that carries I' = 9.90 uA x 8.70 x 20 um2 = 1.72 mA, so

  d = (I / 2 + I') / (2 / R7 + 1 / R6) = 6.20 mV,

and the stub adds I' x (0.380 / 1.44) x 8.70 / 2 = 1.98 mV at its end. The 8.18 mV so found is the
worst point of the mesh over the block.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - part
     - model
     - drop (mV)
   * - M6 and M7 mesh
     - end of an east-edge stub of the IOTLB block, as above
     - 8.18
   * - V6
     - the largest current into M6 at a crossing of the block (6.53 mA, at the south edge) through 15
       strap overlaps of at least 4 cuts (0.137 ohm)
     - 0.89
   * - M5 over macros
     - 20 um span fed at both ends, 2.16 um pitch, 0.513 mA a strap, I R / 8 with R = 42.9 ohm
     - 2.75
   * - V5
     - 0.513 mA through 5 overlaps of at least one 8-cut bar (0.295 ohm)
     - 0.15
   * - V4
     - 4.29 mA of a macro over 196 crossings with its M4 pins, one cut each
     - 0.26
   * - total
     -
     - 12.2

The estimate over the IOTLB block is 12.2 mV per rail, 1.7% of 0.7 V, which leaves 8.8 mV against the
21 mV limit. The two rails together take at most 24.4 mV from a cell's supply. Adding the maximum of
every part is conservative, because the parts peak at different places. The second hot spot is the
walk cache in the north-east corner, where the last pad row is 15.80 um below the core edge and M5
reaches the top of the macros from one side only. The same method gives 15.1 mV there (8.4 in the mesh,
1.1 in V6, 5.3 in M5, 0.4 in V5 and V4). The grid is checked against these figures by the static IR
check on the routed database, with the pads given as its feed points.

Technology
----------

A build step derives the trimmed technology under ``build/kit/`` from the installed ASAP7 platform.
It writes the technology LEF without M8, V7, V8, M9, V9 and the pad layer, and without the vias and
via rules that use them (``VIA78``, ``VIA89``, ``VIA9Pad``, ``M8_M7``, ``M9_M8``, ``Pad_M9``), together
with run-time copies of the layer map and layer properties. The flow and sign-off read that LEF, and
the kit's DRC and LVS decks apply unchanged. Signals route on M2 to M7, and M1 is used only inside
cells and for pin access. The grid shares M6 and M7 with the signals, and the feed points land on M7.
A check of the project's own shows that the final GDS holds no shape on M8 (layer 80), V7 (75), V8 (85),
M9 (90) or V9 (95).

Verification plan
-----------------

Nothing in this section has been run yet. The reference model and this specification come before the
RTL, and the testbench is written from them by an engineer who does not write the RTL it tests.

Reference model
~~~~~~~~~~~~~~~

The reference model is written in SystemVerilog inside the testbench. From the memory image of the
context table and page tables, the register writes and the page responses, it predicts every
translated header (address, status, domain, ASID, leaf size) and every page request. It keeps no
cycle timing. The scoreboard compares headers per stream in arrival order and lets different streams
pass each other. It also checks the counters, and checks that no write leaves with a translation that
an invalidation had removed before it began.

Testbench runs
~~~~~~~~~~~~~~

The self-checking top-level testbench drives both root ports, the fabric links, an AXI4 memory, a
page-request message model and an AHB-Lite master. Every run prints its progress and ends with a pass
or fail line, and a run that cannot check its result fails.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it drives and checks
   * - ``+test=workload``
     - sustained hits on both ports spread so that the ports never meet in one bank. It reports
       ``bench_hit_translations_per_cycle`` (at least 2.0) and ``bench_hit_latency_cycles`` (at most 8)
       and gives the activity for power.
   * - ``+test=miss``
     - more misses than walk entries in one bank, sequential 4 KB writes over 2 MB and 1 GB leaves with
       table reads counted per leaf, two contexts that share an ASID and a table, a cold start of 64
       new streams, and 32 cached contexts with PV 0 looked up on both ports with PASID fields that are
       not zero, which must make no context read. For the merge check, all 12 walk entries are held at their leaf reads, a new miss of
       every walk's page is sent, one of them in the cycle after its page took its entry, and each leaf
       must be read exactly once (``make merge-check``)
   * - ``+test=order``
     - hits behind misses of one stream, other streams passing, release order at egress
   * - ``+test=fault``
     - a fault held for more than 256 writes of one stream, one stream faulting on several pages in
       turn, nine streams faulting at once, two streams of one ASID faulting on one page, every
       response code, unmatched and repeated responses, and the cases of ``+test=response_match``,
       ``+test=replay_turns`` and ``+test=slot_free``
   * - ``+test=inval``
     - each invalidation type racing hits, misses, fills and context fetches under a slow fabric, and
       invalidations while streams are parked or wait for a slot
   * - ``+test=axi_error``
     - error responses on context and table reads at each level, interleaved read beats
   * - ``+test=backpressure``
     - ``fab*_ready``, ``prq_ready`` and ``axi_arready`` held low in patterns, and a miss flood on one
       port while the other port hits
   * - ``+test=ahb``
     - every register, each ERROR case, counter reads under traffic, ``INV_CMD`` while busy
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic at its minimum length, and an access in the first cycle after it
   * - ``+test=reset_ahb``
     - ``ahb_hresetn`` alone at its minimum length, with an AHB write and a read in the first cycle after
   * - ``+test=reset_both``
     - both resets together and overlapping, from a random start state, with the start placed in each
       cycle of a handshake between the clocks
   * - ``+test=review``
     - directed cases for each failing case of the design review and each counterexample of the
       protocol models
   * - ``+test=drain_park``
     - a write left on a held walk when an invalidation's sweep ends, which then parks with its page
       response held, and the same case with all eight slots held, so that the write waits for a slot.
       The invalidation stays busy while the write waits on its walk and completes without the response.
   * - ``+test=slots_full``
     - seven slots held and two streams of the two ports faulting on one walk, so that one takes the
       eighth slot and the other waits. The waiting stream's port stalls once its pending-buffer share
       is full while the other port goes on, and after the responses every write leaves once and in
       stream order, with one page request for each stream.
   * - ``+test=response_match``
     - all eight slots held on unanswered page requests, and three refusals sent to each slot's group
       with the RID, the PASID or the PV of another stream. None of the 24 may match, every parked
       write stays inside, and ``UNMATCHED_COUNT`` counts them all.
   * - ``+test=replay_turns``
     - seven streams parked in slots 0 to 6 with 33 writes each and answered together, each of them
       writing on, with each port on its own bank, so that the seven slots replay without a pause.
       Each stream must have writes leave within 300 cycles, about fifteen times the replay period of
       a slot, and every list must still hold parked writes at the end of that window.
   * - ``+test=slot_free``
     - a stream on port 0 writing one cached page every other cycle, then two streams on port 0 in
       turn every cycle, while port 1 writes four cached pages every cycle. One write of the first
       stream faults and is answered with success 30 cycles after its request. From 2000 to 5000
       cycles after the response each port must carry at least 95% of its rate before the fault.
       Then one stream writes every cycle through a fault that is refused (code 2), and from 2000 to
       4000 cycles after the refusal no write of it may leave faulted and at least 1,900 must leave
       translated.
   * - ``+test=region_walks``
     - with 300-cycle table reads, 40 misses in 40 2 MB regions of one 1 GB region (level 3 pointer
       cached, then read from memory), 24 misses in one 2 MB region under a cached level 2 pointer,
       four misses in four 2 MB regions, and 40 misses under one 1 GB leaf. The reads outstanding must
       reach the 12 walk entries (4 for the four misses, and 1 under the leaf), every table entry on the
       way is read once, and each burst must leave within its rounds of 12 walks, counted as their
       reads plus 100 cycles a round and 150 cycles for the burst. Then 24 faulted pages in 24 2 MB
       regions, each answered with success while a miss of the other port in another 2 MB region is
       sent 0 to 23 cycles after the response. Every replay must leave within 1,000 cycles of its
       response.
   * - ``+test=region_bursts``
     - with 20- and 50-cycle table reads, 40 misses in 40 2 MB regions of one 1 GB region under a
       cached level 3 pointer, and with 20-cycle reads 40 misses of 4 KB pages in one 2 MB region
       under a cached level 2 pointer, each burst against 40 misses in 40 different 1 GB regions with
       the same levels cached, sent one per port and cycle. Each burst reads every table entry on the
       way once. The region's burst must leave at most 30 cycles after the other, the time for its
       first walk to probe the walk cache and for the misses that waited on it to look up again, and
       keep at most one read fewer outstanding. Then, with 300-cycle reads, a walk that finds its level
       2 pointer in the walk cache and, 10 cycles later, 11 misses in other 2 MB regions of its 1 GB
       region, whose level 3 entry level 3 fills of six other regions have evicted: the level 3 entry
       must be read once, 24 reads in all, within 1,200 cycles.
   * - ``+test=sweep_merges``
     - with 100-cycle table reads, one stream writing a page every other cycle through an invalidation
       of all, of its page and of its context, with the page or the context changed before each. The
       context must be read once until ``STATUS`` bit 2 reads 0 (none for the page) and at most once
       in the 400 cycles after, each entry on the page's path once or twice (none for the context), at
       most two reads outstanding, and no read 400 to 600 cycles after completion. Then the first write
       of a new context waits on its fetch while a page invalidation of another page starts, and walks
       during the sweep. Its leaf entry must be read once by that walk and once more by the next write
       of the page after completion.

``make -f tb/tb.mk bench-fault RUN=drain_park`` (or any other run in ``BENCH_FAULTS`` of ``tb/tb.mk``)
applies the run's fault from ``tests/cases/`` to a copy of the RTL, and passes only when the run passes
on the RTL and fails on the copy. ``make -f tb/tb.mk bench-faults`` does this for every such run. The
sign-off command takes at most twelve runs, so the runs from ``drain_park`` on run under
``make -f tb/tb.mk bench`` and not in sign-off. The fault run repeats the cases of ``response_match``,
``replay_turns`` and ``slot_free``, the miss run those of ``region_walks`` and ``region_bursts`` and the inval run those of
``sweep_merges``, so that sign-off's mutants meet them. The other runs are also repeated on the
synthesized and final netlists.

A short four-state simulation in Icarus checks that no control output is unknown after reset, and a scan
shift simulation flushes all 16 chains.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models are run by ``make model`` outside CI with rumur (C compiled with -O2 -mcx16, idle
fields left undefined), each cut down to run in under five minutes on two threads. Their results, the
decisions their writer had to take and the seeded faults that each must find are in the protocol
models document.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - model
     - contents
     - left out
   * - message model
     - messages between pending buffer, walk table, fault park, page request and response, and
       invalidation, with one port, two streams, two pages, two walk entries, one slot and two
       descriptor entries. A message that a state does not expect is an error.
     - bank timing, AXI beats, field widths, counters
   * - pipeline model
     - stages B, R and T of both ports cycle by cycle, with one bank, one walk entry, two
       pending-buffer entries per port, three descriptor entries and one slot, fills, the two-cycle
       hold, the merge compare, the stall in T and the stale marking of an invalidation
     - AXI, the walk cache, more than one stream on a port, a second walk entry or slot, 2 MB and
       1 GB leaves, bus errors, a table root for each context, the AHB side

Both models check ownership of walk entries and slots, the translation each write leaves with, stream
order and deadlock.

Later checks
~~~~~~~~~~~~

Mutants are run from the first landing whose testbench passes, and weak tests are improved when a
mutant survives. Coverage is measured from RTL freeze on. The results of every run go into the run
records.

Three mutants of the sign-off draw survive because no port can show them. Each is left without a
test, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - mutant
     - why no port can show it
   * - ``tags_cleared`` in ``inval_ctrl`` held high
     - It is read only in ``init_done``, together with the walk cache's own clear. After ``rst_n``
       the IOTLB clear ends after exactly 128 cycles and the walk cache clear after at least 256, and
       both restart only with ``rst_n``, so ``init_done`` is the same.
   * - bit 52 of the walk cache's write word stuck at 1 in way 0
     - The walker reads only bits 1, 7 and 51:12 (write, leaf and address) of a cached entry, so a
       wrong bit 52 in the data macro reaches no output.
   * - bit 2 of the inherited slot inverted in the pending buffer of port 1
     - An entry's slot is read only while the entry is marked ``PARK``, and a mark that arrives later
       writes the slot again. The inherited slot therefore counts only when the youngest entry of the
       stream is already marked ``PARK``. That entry keeps its slot busy, so the exact slot compare in
       T hits and the new entry takes the compared slot instead.
