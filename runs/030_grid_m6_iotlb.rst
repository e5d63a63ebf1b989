Run 030: the M6 quarter groups off the third IOTLB column, and slew repair after the timing repairs
====================================================================================================

Run 028 left 62 router violations, 57 of them over the IOTLB macros, and every one of sign-off's 19
shorts lay there. This run moves the grid's M6 quarter groups off the third IOTLB column and adds a
second slew and load repair to the global-route stage, and rebuilds the level from the grid stage on.
It is ``make route THREADS=13``, then ``make eco_vt finish``, in a checkout of branch ``g1`` (commit
2a5bf71 for every stage up to routing), with the build folder started from run 028's synthesis and
floorplan databases, whose inputs the branch leaves unchanged (their stamps matched, so the two stages
were not run again).

Cause
-----

The router's markers of run 028 lie in two places over the third IOTLB column (x = 209 to 226 um),
read from its ``7_route_drc.rpt``:

- at x = 207.8 to 213.4 um, where the quarter groups began (x = 207.34 um, the west edge of the pad column
  before the last), and
- at x = 224.8 to 226.8 um, the column's east pin edge. The column's macros are mirrored, so their pins
  face the channel at x = 226.8 um, and their nets climb to M6 to leave westward over the macros.

Over that column M6 carried a pad-row group, a midway group and two quarter groups of five pairs in every
20 um: 86% of the layer, with about 0.7 um between groups. M6 is the only horizontal layer over the macros.
The quarter groups serve the east column (x = 236.8 to 253.5 um), which no pad column flanks; run 022's
trials 4 and 6 showed that starting them at the last pad column instead of the one before cost 0.06
points of the drop estimate.

Fix
---

- Grid (commit 66287c2): the quarter groups start at the west edge of the last pad column's M7 group
  (x = 227.34 um). Over the third column M6 keeps the pad-row and midway groups, 43% of the layer. The
  drop estimate (``make grid-drop`` on run 028's placement, the grid rebuilt there with ``PDN_ODB``):

  .. code-block:: text

     run 028's grid   VDD 2.73% (19.1 mV), VSS 2.58% (18.0 mV), at bank 3 way 1 data (east column)
     this grid        VDD 2.83% (19.8 mV), VSS 2.62% (18.4 mV), same macro
     pdn: the grid takes 1957 of 2624 M6 tracks in the core (74.6%) and 21.5% of their length (24.4% before)

  Sign-off read 2.52% on run 028, 0.21 points under the estimate.

- Global route (commit 2a5bf71): slew and load are repaired with a 20% margin, and again after the
  timing repairs. A global route of run 028's repaired database (scratch script, OpenROAD, GR
  parasitics) read 772 pins over the slew limit at SS, 570 of them among the 1,010 that the routed
  database read, and 1,719 pins over 80% of the limit, 893 of them among the routed ones.

Global route
------------

Run 030's placement and tree are those of run 028: the stages up to the repair after the tree gave the
same cell count (100,309) and report figures, since the grid change touches only M6 over the macros.
The global route took 4 extra iterations against overflow (run 028: 9) and ended with none. The stage
took 2,232 s (run 028: 4,592 s):

.. code-block:: text

   slow  global route: setup WNS   -136.7 ps  TNS   -49534.3 ps  hold WNS      0.5 ps
   fast  global route: setup WNS    161.0 ps  TNS        0.0 ps  hold WNS    -20.6 ps
   global route overflow 0
   slow  after repair: setup WNS    -52.6 ps  TNS    -8499.4 ps  hold WNS     10.2 ps
   fast  after repair: setup WNS    161.0 ps  TNS        0.0 ps  hold WNS      2.2 ps
   global route overflow after repair 0

Against run 028 (-189.7 ps and -26.7 / -72.8 ps before the repair, -125.9 ps and -15.4 ps at FF after
it), 1,298 endpoints failed setup before the repair (2,461), and hold repair found 2,426 failing
endpoints (5,702). The M6 that the quarter groups gave back took 17,578 resources (852,037 to 869,615)
and M6 demand rose from 371,953 to 390,377 while M2 to M5 fell.

The repair_design with its margin found 323 slew and 3 load violations before the timing repairs and
294 and 2 after them, and inserted 2 buffers and resized 7 cells in all: it judges those nets repaired
on their global routes without buffering them. A scratch trial on run 028's repaired database showed
the same (423 violations at the 20% margin, 2 buffers, 745 pins still over the limit), and that
``-max_wire_length 80`` buffers them (1,863 buffers in 1,669 nets, no pin over the limit on the global
routes), at 1.8% of the cells. That option is not in this run. The stage's report lacks the line on the
second repair's buffers, since its pattern matches only when the resizer prints one.

Placed cells after the stage: 101,920 (run 028: 103,650), of which 1,603 delay cells that the hold repair
added (run 028: 3,312).

Routing
-------

The router, bounded at its pass 10, took 4 h 23 min on 13 threads (run 028: 2 h 38 min), beside CI of
commit 9522523 on two cores for its first hour and scratch trials on one or two threads for part of the
rest. Its passes from 7 on each took 8 to 15 minutes on about one thread (load average 1.1), against 1.4
to 3.0 minutes in run 028:

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - violations after (run 030)
     - 15,848
     - 14,455
     - 1,496
     - 442
     - 114
     - 68
     - 43
     - 26
     - 22
     - 17
   * - violations after (run 028)
     - 15,784
     - 14,344
     - 1,471
     - 362
     - 195
     - 144
     - 99
     - 92
     - 92
     - 62
   * - time (min, from the reports' dates; pass 1 includes pass 0)
     - 105
     - 50
     - 31
     - 16
     - 10
     - 7
     - 15
     - 14
     - 11
     - 8

Pass 0 left 69,662 violations (run 028: 58,076). After pass 3, 44 of the 1,496 violations lay over the
third IOTLB column (x = 207 to 227.5 um), against 247 of 1,549 in run 028 at the same pass. The 17 left
after pass 10 include no short:

.. code-block:: text

   Metal Spacing M4       gen_bank[0] way 1 tag macro and net23727   (193.28, 39.62)  west pin edge of the second column
   Metal Spacing M6 (2)   VDD and net21245, net21248                 (236.5, 148.6 to 149.6)
   Metal Spacing, EOL, EOL keep-out on M2 and M3 (11)  nets _030581_, _030582_, net21776, net21788   (75.7 to 75.9, 108.9)
   Metal Spacing M5, cut spacing V4 (2)  header clock of pending-buffer entry 7, half 1   (75.7, 120.3)
   Recheck M1, M2 (3)     net24182                                   (107.4, 35.8)

None lies over the third IOTLB column, where run 028 had 57, and one lies at an IOTLB macro edge.
