Tsumebite-IOMMU interface
=========================

Tsumebite-IOMMU receives write headers from two root ports, translates each write's address through
its context and page tables, and sends the translated header to the coherent fabric. This document
gives everything that is seen at the ports and registers: the ports, the bit layout of every header,
message and table entry, the register map, the reset behaviour, and the outcome wherever requests meet
on one address or resource. Bits are numbered from 0, the least significant.

Ports
-----

Every port that carries a budget is registered at the pin. ``*_ready`` and ``*_valid`` outputs come
straight from flops.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - use
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``rp0_req_valid``, ``rp1_req_valid``
     - in
     - 1
     - ``clk``
     - south
     - request header valid
   * - ``rp0_req_ready``, ``rp1_req_ready``
     - out
     - 1
     - ``clk``
     - south
     - request header accepted when both are high
   * - ``rp0_req_header``, ``rp1_req_header``
     - in
     - 128
     - ``clk``
     - south
     - request header
   * - ``fab0_valid``, ``fab1_valid``
     - out
     - 1
     - ``clk``
     - north
     - translated header valid
   * - ``fab0_ready``, ``fab1_ready``
     - in
     - 1
     - ``clk``
     - north
     - fabric accepts the header
   * - ``fab0_header``, ``fab1_header``
     - out
     - 128
     - ``clk``
     - north
     - translated header
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - ``clk``
     - north
     - AXI4 read address handshake
   * - ``axi_arid``
     - out
     - 5
     - ``clk``
     - north
     - walk entry index
   * - ``axi_araddr``
     - out
     - 52
     - ``clk``
     - north
     - byte address
   * - ``axi_arlen``
     - out
     - 8
     - ``clk``
     - north
     - 0 for a table entry, 1 for a context entry
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - ``clk``
     - north
     - AXI4 read data handshake
   * - ``axi_rid``
     - in
     - 5
     - ``clk``
     - north
     - ID of the beat
   * - ``axi_rdata``
     - in
     - 64
     - ``clk``
     - north
     - read data
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     - north
     - any value but OKAY (0) is an error
   * - ``axi_rlast``
     - in
     - 1
     - ``clk``
     - north
     - last beat of the burst
   * - ``prq_valid``, ``prq_ready``
     - out, in
     - 1
     - ``clk``
     - west
     - page request handshake
   * - ``prq_data``
     - out
     - 128
     - ``clk``
     - west
     - page request message
   * - ``prs_valid``, ``prs_ready``
     - in, out
     - 1
     - ``clk``
     - west
     - page response handshake
   * - ``prs_data``
     - in
     - 64
     - ``clk``
     - west
     - page response message
   * - ``hclk``
     - in
     - 1
     -
     - west
     - AHB-Lite clock, 250 MHz, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - ``hclk``
     - west
     - AHB reset, active low, synchronous to ``hclk``
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - west
     - AHB-Lite slave select, direction, previous transfer done
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - west
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - west
     - a transfer when bit 1 is set (NONSEQ or SEQ)
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - west
     - must be 2 (word)
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - west
     - write data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - west
     - transfer done, error response
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - west
     - read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - west
     - scan shift enable, test mode (0 in functional mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - west
     - scan chain ends

The link rules are the usual valid/ready ones: a transfer happens in a cycle in which valid and ready
are both high, and a valid, once raised, stays high with stable data until the transfer. The unit keeps
these rules on its outputs and expects them on its inputs. ``axi_arburst`` (INCR), ``axi_arsize``
(8 bytes) and the protection bits are not ports. The interconnect takes them as constant.

Request header
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - address (VA); bits 63:48 must be zero
   * - 79:64
     - requester ID (RID)
   * - 99:80
     - PASID
   * - 100
     - PASID valid (PV); when 0 the PASID field is ignored and taken as zero
   * - 116:101
     - buffer handle
   * - 126:117
     - length in dwords
   * - 127
     - no-snoop attribute

A write never crosses a 4 KB boundary. The unit does not check this.

A stream is one (root port, RID, PV, PASID). Writes of one stream leave in arrival order, whatever their
status. Writes of different streams may pass each other.

Translated header
-----------------

Translated link ``i`` carries the writes of root port ``i``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 51:0
     - physical address {PA[51:12], VA[11:0]} when translated; the request's address bits 51:0 otherwise
   * - 67:52
     - RID
   * - 83:68
     - domain (0 when no context was found)
   * - 99:84
     - buffer handle
   * - 109:100
     - length in dwords
   * - 110
     - no-snoop attribute
   * - 112:111
     - status: 0 translated, 1 faulted, 2 bus error
   * - 124:113
     - ASID (0 when no context was found)
   * - 125
     - PV
   * - 127:126
     - leaf size when translated: 0 is 4 KB, 1 is 2 MB, 2 is 1 GB; 0 otherwise

A write gets status faulted when address bits 63:48 are not zero, when its context entry is not present
or has a reserved bit set, when a page response refuses its page, or when its replay faults again on the
page that was requested. It gets status bus error when a read of its context entry or of one of its
table entries returns an error response. Neither of these sends a page request. When the status is
faulted or bus error, the domain and ASID fields each hold either the context's value or 0. This also
holds for a write whose address bits 63:48 are set, which fetches no context.

Context table and page tables
-----------------------------

The context entry of (RID, PV, PASID) is 16 bytes at byte address
``CTX_BASE + {RID, PV, PASID} * 16`` (a 52-bit sum; PASID is zero when PV is 0). It is read as one
two-beat burst. Beat 0 is bytes 7:0.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 0
     - present
   * - 0
     - 11:1
     - reserved, zero
   * - 0
     - 51:12
     - table root PA[51:12]
   * - 0
     - 63:52
     - ASID
   * - 1
     - 15:0
     - domain
   * - 1
     - 63:16
     - reserved, zero

Software gives every page table its own ASID. The ASID alone names an address space in every cache of
the unit, so two contexts that share an ASID must share the table root. The domain only travels with the
write.

The page tables have four levels of 512 eight-byte entries. The entry of level ``L`` for a VA is at
``table + index * 8``, with the index VA[47:39], VA[38:30], VA[29:21] and VA[20:12] for levels 4, 3, 2
and 1. Level 4's table is the context's table root.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - present
   * - 1
     - write permitted (read at the leaf only)
   * - 6:2
     - reserved, zero
   * - 7
     - leaf: a 1 GB page at level 3, a 2 MB page at level 2; reserved (zero) at levels 4 and 1
   * - 11:8
     - reserved, zero
   * - 51:12
     - PA[51:12] of the next table, or of the page; in a 1 GB leaf bits 29:12 are reserved (zero), in a
       2 MB leaf bits 20:12
   * - 63:52
     - reserved, zero

An entry at level 1 is always a leaf. A walk ends in a translation fault when an entry is not present,
when a reserved bit is set, or when the leaf does not permit writes. An entry that is not present faults
with reason 0 whatever its other bits. Otherwise a reserved bit set (reason 2) comes before a missing
write permission (reason 1).

Page request message
--------------------

One page request goes out for each parked stream, and again for each further page that a replay of that
stream faults on.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 35:0
     - page VA[47:12]
   * - 51:36
     - RID
   * - 71:52
     - PASID
   * - 72
     - PV
   * - 75:73
     - group index (the parked-stream slot, 0 to 7)
   * - 87:76
     - ASID
   * - 103:88
     - domain
   * - 105:104
     - reason: 0 not present, 1 write not permitted, 2 reserved bit set
   * - 107:106
     - level of the failing entry minus one (3 is level 4)
   * - 127:108
     - reserved, zero

Page response message
---------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - group index
   * - 4:3
     - response code: 0 success, 1 invalid request, 2 and 3 failure
   * - 20:5
     - RID
   * - 40:21
     - PASID
   * - 41
     - PV
   * - 63:42
     - reserved, ignored

A response matches when its group index names a slot whose page request has been sent and not yet
answered, and its RID, PV and PASID equal the slot's. A request counts as sent from the cycle of its
handshake, so a response taken in that cycle or later can match it, and one taken earlier is unmatched.
``prs_ready`` is high whenever the unit is out of reset and its response register is empty, so a
response is taken within two cycles. A response that matches no slot is dropped and counted.

A response carries no tag of its request, so you must not send a second response for one page request.
Once the slot has sent a new page request of the same stream, for example for another page that a
replay faults on, a repeated response matches that new request. A repeated success then retries a page
that was never fixed, and the write faults again and leaves with status faulted.

Page fault handling
-------------------

When a walk ends in a translation fault, every stream with a write waiting on that walk for the failing
entry's region takes a slot of its own. All writes of such a stream that are inside the unit, older and
younger, move to the descriptor store in arrival order, and one page request goes out for the slot.
Later writes of the stream are parked behind them until the page response is taken.

On a success response the parked writes are retried in arrival order. Each retry is looked up afresh,
context included. A retry that faults again on the requested page leaves with status faulted. One that
faults on another page stays parked with the writes behind it, and a new page request goes out for that
page with the same group index. A retry that faults through a walk that began before the response is
retried once more with a new walk. The stream leaves its slot after its last parked write has left.

After you give a page write permission, invalidate it (ASID and page) before you answer success. The
walk cache can hold a 2 MB or 1 GB leaf without write permission, and the retry would otherwise fault
again on that leaf and leave with status faulted.

On an invalid-request or failure response, every parked write of the stream leaves with status faulted.

From each response on, the next write of the stream waits in the ingress registers of its root port,
and writes of other streams behind it on that port wait with it. It goes on when the stream has left
its slot, and is then looked up as usual, or when a retry sends a new page request, and is then parked.
The parked list therefore only shrinks after a response, and the port runs at its full rate again once
the list has left. Of the writes that a port accepted before the response, at most the two youngest
can still be in its ingress registers. Every other write of the stream that is inside the unit when the
response is taken is parked.

A stream that needs a slot while all eight are held keeps its writes waiting inside the unit until a slot
frees.

Registers
---------

The AHB-Lite slave has 32-bit registers at word addresses. Only word accesses (``ahb_hsize`` 2, address
bits 1:0 zero) are supported. Reads of unused addresses return zero, and writes to them or to read-only
registers are ignored, with an OKAY response.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - 0: enable. While it is 0 the root ports take no write, and writes already taken still leave.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - 0: core ready (out of reset, tags cleared, enabled); 1: configuration in transfer;
       2: invalidation busy
   * - 0x008
     - ``CTX_BASE_LO``
     - RW
     - 0
     - 31:12: context table base PA[31:12]
   * - 0x00C
     - ``CTX_BASE_HI``
     - RW
     - 0
     - 19:0: context table base PA[51:32]
   * - 0x010
     - ``INV_CMD``
     - WO
     -
     - 1:0: type (0 all, 1 context, 2 ASID, 3 ASID and page). A write starts the invalidation, and a
       read returns 0.
   * - 0x014
     - ``INV_RID``
     - RW
     - 0
     - 15:0: RID; 16: PV
   * - 0x018
     - ``INV_PASID``
     - RW
     - 0
     - 19:0: PASID, ignored and taken as zero when ``INV_RID`` bit 16 (PV) is 0
   * - 0x01C
     - ``INV_ASID``
     - RW
     - 0
     - 11:0: ASID
   * - 0x020
     - ``INV_PAGE_LO``
     - RW
     - 0
     - 31:0: VA[43:12]
   * - 0x024
     - ``INV_PAGE_HI``
     - RW
     - 0
     - 3:0: VA[47:44]
   * - 0x030
     - ``FAULT_COUNT``
     - RO
     - 0
     - writes that left with status faulted
   * - 0x034
     - ``BUS_ERROR_COUNT``
     - RO
     - 0
     - writes that left with status bus error
   * - 0x038
     - ``PAGE_REQUEST_COUNT``
     - RO
     - 0
     - page requests sent
   * - 0x03C
     - ``PAGE_RESPONSE_COUNT``
     - RO
     - 0
     - page responses received, matched or not
   * - 0x040
     - ``UNMATCHED_COUNT``
     - RO
     - 0
     - page responses dropped

Counters are 32 bits, wrap, and are cleared by ``rst_n``. Writes to ``CTRL``, ``CTX_BASE_LO`` and
``CTX_BASE_HI`` complete at once and are copied to the core domain by a handshake (``STATUS`` bit 1 is
set until the copy has arrived). A read of a counter holds ``ahb_hreadyout`` low until a snapshot of all
five counters has come back from the core domain.

An access gets an ERROR response (two cycles, ``ahb_hresp`` high) when ``ahb_hsize`` is not 2, when
address bits 1:0 are not zero, when it reads a counter or writes ``INV_CMD`` while the core domain is in
reset, or when it writes ``INV_CMD`` while an invalidation is busy. An access that gets an ERROR
response has no effect.

Invalidation
------------

``INV_CMD`` starts one invalidation with the arguments held in ``INV_RID``, ``INV_PASID``,
``INV_ASID`` and the two page registers. ``STATUS`` bit 2 is set from the write until the invalidation
has completed.

.. list-table::
   :header-rows: 1

   * - type
     - clears
   * - all
     - every context cache, IOTLB and walk cache entry
   * - context
     - the context cache entry of (RID, PV, PASID)
   * - ASID
     - every IOTLB and walk cache entry of the ASID
   * - ASID and page
     - every IOTLB and walk cache entry of the ASID whose page or region contains the page

When ``STATUS`` bit 2 reads 0 after the invalidation, no write leaves the unit afterwards with a context or
translation that was cached, or read from memory, before the invalidation began. Writes that are parked,
or wait for a slot, or have not passed the first pipeline stage are looked up afresh when they proceed,
so they never hold up completion. A page request sent after the invalidation has completed can
therefore still carry the domain, ASID, reason and level of a walk that began before it. Resolve the
fault against the stream's context as it stands.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two writes of one stream
     - leave in arrival order, whatever their status, hits behind misses included
   * - writes of different streams
     - order free
   * - two misses on one page, in flight together (same or different ports, same or later cycle)
     - one walk; both take its result (a walk in flight when an invalidation starts accepts no new write
       from then on, so a second walk can start)
   * - misses whose pages lie in one region while a walk of that region is in flight
     - each takes the translation or fault that its own walk would give. Which of them wait on the
       walk and which walk on their own follows the walk table's compare widths (specification,
       Misses and the merge check), which the ports do not show. Seen at AXI: at most 12 reads are
       outstanding, and no two outstanding reads of one ASID are of one level 3 entry (same VA[47:30])
       or one level 2 entry (same VA[47:21]); the number of reads and their order are otherwise free,
       and a level 4 entry may be read by several walks at once
   * - a walk that faults with writes of other pages waiting on it
     - only writes whose address shares the failing entry take the fault; the others walk again
   * - both ports on one IOTLB bank in one cycle
     - priority alternates each cycle; the other port waits one cycle
   * - a lookup in the cycle of a fill to its own page
     - it takes the filled translation; it is not walked again, unless an invalidation has started since
       the walk began
   * - a context fetch and another write of that context
     - the write waits on the fetch, unless the fetch was in flight when an invalidation started. A
       write of that context taken at either root port in the cycle of the fetch's last read beat or in
       any of the four cycles after it misses and fetches the context again, unless it is held at
       ingress. Both fetches give the same result
   * - an invalidation and a walk or context fetch in flight at its start
     - the walk's waiting writes take its result; it fills no cache and accepts no new write. A context
       fetch that starts later fills and accepts writes as usual. A page walk that starts during the
       sweep accepts writes until the sweep ends and fills no cache, so a page can be walked once during
       the sweep and once after it
   * - an invalidation and writes in flight
     - see Invalidation
   * - a page response and its own page request
     - a response before the request's handshake is unmatched
   * - two responses for one page request
     - the first matches. The second is unmatched, unless the slot has sent a new page request of the
       same stream by then, which it then matches (see Page response message)
   * - nine streams faulting
     - the ninth keeps its writes inside until a slot frees
   * - several slots replaying at once
     - the order in which they take the descriptor store is free, but none is passed over while the
       others keep replaying; each slot's own writes stay in order
   * - a lookup of a context in the cycle its entry is refilled for another key
     - it may hit the old key or miss; both are correct
   * - AXI read data of different walks
     - may interleave; each walk has its own ARID
   * - ``INV_CMD`` while busy
     - ERROR response, the running invalidation is not disturbed
   * - AHB access and ``rst_n``
     - see Resets

Resets
------

``rst_n`` is the root complex's reset. It is asynchronous at the pin and synchronized in the ``clk``
domain. It clears the core domain: the pipeline, pending buffer, walks, parked streams, counters and the
copy of the configuration. After it the IOTLB and walk cache tags are cleared (256 cycles) and the
root-port ready outputs stay low until that has ended and the AHB side has sent its configuration again
with the enable set. The link partners on ``clk`` (root ports, fabric, AXI4 interconnect, message block)
are reset with it, so no transfer is outstanding across it. While it is asserted, AHB accesses that need
the core domain (counter reads, ``INV_CMD`` writes) get an ERROR response, and other accesses complete
normally. Its end reaches the AHB side within 4 ``clk`` and 3 ``hclk`` cycles (16 ns), and from then on
counter reads and ``INV_CMD`` writes complete normally, during the tag sweep as well. Such an
invalidation starts when the sweep has ended.

``ahb_hresetn`` is synchronous to ``hclk`` and resets the AHB registers directly, so the first transfer
after it is answered. While it is asserted the core keeps translating with the configuration it holds,
and an invalidation in progress runs to completion. The core keeps its configuration after
``ahb_hresetn`` until software writes a register that is copied to it.

Each side sees the other's reset through a synchronizer and abandons any handshake in progress, so that
no request reaches a domain twice or after its reset.

Both resets must be held for at least 16 ``hclk`` periods (64 ns) with both clocks running. The
specification derives this length.
