Run 009: RTL timing at placement
================================

The RTL missed the clock by about 400 ps at placement (run 006). The long paths were fixed in the RTL at
commit b31033d, each judged by ``make place THREADS=4`` and a report of the worst paths from the placed
database (slow corner, placement wires, ideal clocks, read as ``flow/cts.tcl`` reads them). The
specification's hit latency and throughput hold: the bench prints ``FIGURE hit_latency_cycles 6`` and
``FIGURE hit_translations_per_cycle 2.000``, and all 12 runs pass. ``signoff run ... --only
lock,design,bench,coverage`` on that RTL passed every item, with 99.658% of lines and 99.042% of branches
covered.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - cells synthesized, placed
   * - a
     - merged state before the fixes below
     - -191.5
     - -252.0
     - 2,212
     - 77,973, 87,583
   * - b
     - release, re-lookup, fault candidate, context fill, sweep decode
     - -124.8
     - -69.8
     - 1,450
     - 78,722, 86,917
   * - c
     - park register one-hot, walker selects split, response match
     - -64.3
     - -9.5
     - 444
     - 79,323, 87,195
   * - d
     - reservation and credit counters, park candidates, fill queue keys
     - -65.1
     - -5.1
     - 350
     - 79,554, 87,371
   * - e
     - context-cache fill compare on its own comparators
     - -41.9
     - -1.7
     - 98
     - 81,560, 89,499

The fixes, by the path they took out:

* Walk-end broadcast through the re-lookup pick into stage B: a re-lookup and a replay each wait one
  cycle in a register of their port before they take B.
* Descriptor reservation compare: the reservation and credit counters add the late admit and stage T
  terms last, behind two multiplexers.
* Context-cache fill enables feeding the clock gates: the fill writes its entry in the cycle after the
  broadcast, so each gate's enable comes from a flop. The fill's key compare has its own comparators, so
  port 1's lookup key has no fill multiplexer in front of it (about 2,000 cells).
* Egress header load: a released entry enters the egress queue one cycle after it leaves the pending
  buffer, ahead of a write that T pushes in that cycle.
* Smaller paths: the invalidation command's "all" decode in a flop, the park register as one flop per
  entry, the park and fault candidates taken from the previous cycle's check (the exact check is still
  made when the slot is requested), separate probe and fill selects in the walker, and each queued
  walk-cache fill keeping its own walk's ASID and VA.

The worst paths left in step e are ``replay_held_q`` through the stage I context lookup into ``b_q``
(-42 ps), the walk table's ``kind_r`` into the walker's holder index (-16 ps) and the pending buffer's
read port into ``pb_header_q`` (-14 ps).

The specification and the interface were changed with the RTL: a re-lookup and a replay wait one cycle,
a released entry enters the egress queue one cycle later, an invalidation clears the matching context
entries in the cycle after its start, and a context fill writes its entry in the cycle after the
broadcast. A write looked up in that cycle misses and fetches its context again, which gives the same
result. The costs are one cycle more for each re-lookup and replay, parking of one stream's writes
slowed from one every two cycles to one every three, and 81,560 synthesized cells against 79,169 at
commit d7e317a.

Runs c and d differ by about 1 ps although their netlists differ, so the last figure can move by some
tens of picoseconds on a rebuild. Nothing after placement was run on this RTL: no tree, routing, fast
corner or gate-level simulation.
