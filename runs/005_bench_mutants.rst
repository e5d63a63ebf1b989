Run 005: bench passing, first mutants, new cases
================================================

Two RTL defects made the order and backpressure runs fail in run 003. Both were fixed at commit 1984046:

* An address-fault write (address bits 63:48 not zero) that was parked behind a fault of its stream was
  replayed as a normal lookup and translated. The descriptor store now keeps its forced status and
  address bits 51:48 in bits 126:121 of the descriptor word, and returns them with the replay.
* After mixed traffic a port accepted only 0.25 to 0.5 writes per cycle. In one cycle a pending-buffer
  half can release one entry to egress and hand another to the descriptor store, but the reservation
  count took one departure. The departure count is now two bits wide.

With these fixes all 12 runs passed, and sign-off's mutant check ran for the first time (``signoff run
... -j 4 --only lock,design,bench,mutants``, 32 minutes):

.. code-block:: text

   all       FAIL  76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   control   PASS  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The survivors were answered with new cases written from the specification: both ways of an IOTLB set
must stay resident, 16 independent misses must keep at least 12 table reads in flight, an invalidation
must not complete while a write waits on a held walk at the end of its sweep, and a page request must go
out while an older write of the stream is still walking. The bench was also restructured, each run's
test being a method of one class, which cut its build from 42 minutes to about one.

The new cases found three RTL defects, and the miss and fault runs fail on them:

.. code-block:: text

   miss   BENCH FAIL cycle 8225: two pages of one set, the second filled after a hit on the first, did not
          both stay resident in banks 0 (1 reads) 1 (1 reads) 2 (1 reads) 3 (1 reads)
   miss   (later in the run) 21 table and context reads, expected 16
   fault  BENCH FAIL cycle 15430: port 0: 1 of two writes of a parked stream are inside before its page response

A hit makes its own way the replacement choice, the walk cache drops a fill that arrives while one is
pending, and an older write whose walk ends translated leaves instead of being parked with its stream.
Until they are fixed, mutants cannot run on this bench. On a copy of the project without the three
failing checks, the same draw caught 25 of 30 over all modules and 19 of 20 in control logic, and the
bench covered 99.6% of lines and 99.0% of branches. These figures are not sign-off results.

The survivors left on that copy are the store's read arbitration between slots (the specification
states no fairness rule), a redundant term of the invalidation controller's readiness, a clock gate's
inversion on one context-cache entry, a reserved walk-cache data bit, the pending buffer's inherited slot
number (masked by the slot match) and a compare of an entry with its own index.

The three defects were fixed at commit 5ed5bbe: a hit now points the replacement bit at the other way,
walk-cache fills wait in a four-entry queue with the read data held while it is not empty, and a stream
granted a slot parks its older writes too. All 12 runs then passed, and sign-off measured 99.64% of
lines and 98.99% of branches. Two more cases (fills of one walk-cache set released close together, and
page requests while older writes are held at every buffer position) followed at commit 52efb28:

.. code-block:: text

   all       fail  83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   control   pass  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The five survivors left are the order in which replaying slots read the descriptor store (now stated
as free in the interface), the redundant readiness term, the inverted clock gate of one context-cache
entry (a lookup in the refill cycle may hit or miss, both correct), the reserved walk-cache data bit and
the inherited slot number. None of them changes an output that the specification constrains.
