Run 008: context capacity case, mutant score
============================================

The context cache has 32 entries with round-robin replacement (specification, Context fetches). The bench
had no case that filled it past its capacity, so a mutant that inverted the clock of one entry's clock
gate survived. That entry then loads its fill half a cycle early, and once it is refilled while valid,
its new key already matches at the end of the cycle. The fill is taken as a refill of a cached key, the
replacement pointer stops at that entry, and every later fill lands there.

The miss run now fetches 65 contexts one at a time after an invalidate-all, so that replacement goes
twice round the entries. It expects exactly 65 context reads, none while the 32 latest contexts are
revisited twice on both ports, and exactly one for the context fetched just before them. On a copy of
the RTL with that clock inverted (built outside ``rtl/``), the run failed:

.. code-block:: text

   revisiting the 32 latest contexts made 9 context reads, expected none

``signoff run signoff/tsumebite_iommu.toml -j 2 --only lock,design,bench,mutants``, before the case and
with it (commit 4653020, whose RTL is that of d7e317a):

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
     - time
   * - before
     - 25 of 30 (83.3%)
     - 19 of 20 (95%)
     - 18 minutes
   * - with the context capacity case
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
     - 21 minutes

All 12 runs pass in 17.7 s together. The four survivors change nothing that the specification states:

* Walk-cache data bit 52 written as 1. Reserved bits are checked on entries read from memory, and only
  well-formed entries are cached. Bit 52 reaches no address or output.
* The invalidation controller's ``tags_cleared`` readiness term. The IOTLB tag clear (128 sets) always
  ends before the walk cache's (256 sets), and readiness waits for both.
* The slot number that a new pending entry inherits. It is used only when the stream's youngest entry is
  already marked for parking, and then stage T takes the slot number from the busy slot.
* The order in which replaying slots read the descriptor store, which the interface leaves free. Each
  slot drops its request until its replay has come back from stage T, so none is starved.

The specification does not state what a lookup that falls in the cycle in which a context fetch fills
its own context sees. The page-walk rules say that such a lookup takes the fill, and there is no
matching rule for contexts. The rule was written with the timing fixes of run 009 (commit b31033d).
