Run 011: mutant cases after the timing fixes
============================================

The timing fixes of run 009 moved sign-off's mutant draw. The CI check of commit a4b748f caught 24 of 30
over all modules (80%, bar 85%). Of the six survivors, two change behaviour that the specification
states, and both got a case written from it:

* The pipeline's share of the invalidation drain set stuck at 0. The invalidation could then complete
  while a write looked up with the old translation was still in stages B, R or T. The inval run now holds
  all 12 walk entries busy with writes outside the drain set (11 walks with held leaf reads, whose writes
  are parked behind a fault, and one replay), stalls a miss in T on port 0 with a hit held in R and a
  write in B, moves the hit's page and starts an invalidate-all. ``STATUS`` bit 2 must still be 1 600
  cycles later, and all three writes must have left when the invalidation completes.
* A context-cache entry's clock gate with its clock inverted. The interface states that a lookup in the
  cycle after a context fetch ends misses and fetches again, and that the next cycle hits. The miss run
  sends a second write a set number of cycles after the fetch's last data beat, finds the last delay that
  still fetches again (twice, which must agree; it is 2 cycles), then makes 64 probes at that delay,
  which must all fetch again, and one a cycle later, which must not.

Each case was seen to fail on a copy of the RTL with its mutant, built outside ``rtl/``:

.. code-block:: text

   BENCH FAIL cycle 27415: invalidation completed while writes that were in B, R and T when its sweep
   ended were still held there
   BENCH FAIL cycle 15078: 2 of 64 lookups in the cycle after a context fetch ended hit the cache before
   its fill

``signoff run signoff/tsumebite_iommu.toml -j 3 --only lock,design,bench,mutants`` with the cases
(commit 2093994): every item passes, 26 of 30 over all modules (86.7%) and 19 of 20 in control logic
(95%). The 12 runs take about 16 to 21 s together.

The four survivors left change nothing that the specification states: the order in which replaying
slots read the descriptor store (free by the interface), a redundant readiness term of the invalidation
controller, a reserved walk-cache data bit, and the pending buffer's inherited slot number. The score
sits at the bar, so one more survivor in a later draw would take it below.

The reference model did not flag the write that left with its old translation after completion: it
judges a translation by the time of its lookup, not by whether it was cached before the invalidation
began. Only the new check catches that mutant. The context-fill case finds its delay by measurement,
because the specification gives no latency from the read data to the broadcast.
