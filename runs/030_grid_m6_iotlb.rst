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

Routed timing and the threshold swap
------------------------------------

On the extracted routed database (routing stage's report, ``ECO_REPAIR=0``), and after the threshold
swap (stage ``8_1_vt``, 1,045 s; its figures of record from a new session):

.. code-block:: text

   slow  before: setup WNS    -70.5 ps  TNS   -14134.0 ps  hold WNS     13.7 ps
   fast  before: setup WNS    170.2 ps  TNS        0.0 ps  hold WNS     -5.7 ps
   slew over the limit at 691 pins
   pass 1: 775 failing endpoints, 3988 swaps, SLVT 7281 of 107737
   pass 2: 8 failing endpoints, 0 swaps, SLVT 7281 of 107737
   slew pass 1: 186 drivers of pins over the limit, 182 swaps, SLVT 7463 of 107737
   slew pass 2: 91 drivers of pins over the limit, 0 swaps, SLVT 7463 of 107737
   swaps 4170, kept for hold 4, SLVT 7463 of 107737
   slow  after: setup WNS    -13.4 ps  TNS      -70.0 ps  hold WNS     13.7 ps
   fast  after: setup WNS    172.0 ps  TNS        0.0 ps  hold WNS     -5.7 ps
   slew over the limit at 285 pins

Against run 028 (routed -122.0 ps, TNS -72.97 ns; after the swap -63.9 ps, TNS -0.36 ns, 615 slew
pins), setup and slew are better, but hold at FF misses by 5.7 ps on the routed wires (run 028: +0.5
ps), where the global routes' repair had left +2.2 ps against its 10 ps margin. No stage repairs hold
after routing, and the swap only keeps cells with little hold slack as they are.

Sign-off, in part
-----------------

The whole sign-off (about 92 minutes, most of it the routing check) did not fit the working session
after the 4 h 23 min route, so sign-off ran four of its checks on the final database, in the same
checkout, as a run that is no sign-off and writes no record (``signoff run signoff/tsumebite_iommu.toml
-j 15 --only lvs,slack,electrical,ir --out ...``). runs/signoff.csv and signoff/pending stay those of
run 028. Its lines:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1444 s
   FAIL  electrical   7 of 13 items passed, 1915 s
           fail slew/func/SS: 285 pins over; worst u_fault_park.gen_slot[5].stream_q[11]_reg/SI 0.5524 ns (at most 0.32), ...
           fail slew/func/TT: 12 pins over; ...
           fail slew/func/FF: 2 pins over; ...
           (the same three in shift mode)
   FAIL  slack        33 of 36 items passed, 1922 s
           fail setup/func/SS: -0.028572 ns (at least 0), prq_ready to u_fault_park.slot_state[2][1]_reg/D; 16 of 42228 endpoints miss, by 0.2409 ns in all
           fail hold/func/FF: -0.005685 ns (at least 0), u_context_cache.write_root_q[2]_reg/QN to u_context_cache.gen_entry[1].root_r[2]_reg/D; 3 of 42134 endpoints miss, by 0.008044 ns in all
           fail hold/shift/FF: the same path, 3 of 42135 endpoints
   PASS  ir           2 of 2 items passed, 2887 s
           drop/VDD 2.8304 % (at most 3), 19.8 mV at gen_bank[1].u_bank.gen_way[1].u_data.u_macro (245.15, 11.88)
           drop/VSS 2.0069 % (at most 3), 14 mV at gen_bank[1].u_bank.gen_way[1].u_tag.u_macro (245.15, 35.256)
   SIGNOFF FAIL tsumebite_iommu (not signed off): 2 passed; failed: slack, electrical; not run: (every other check)

.. list-table::
   :header-rows: 1

   * - item
     - run 028 (whole sign-off)
     - run 030 (lvs, slack, electrical, ir)
   * - lvs
     - 6 shorts
     - passes, 7 of 7 items
   * - setup at SS
     - -63.9 ps, 20 endpoints, TNS -0.41 ns
     - -28.6 ps, 16 endpoints, TNS -0.24 ns
   * - hold at FF
     - +0.5 ps
     - -5.7 ps, 3 endpoints
   * - slew at SS / TT / FF, load
     - 607 / 130 / 118 pins, 2 pins
     - 285 / 12 / 2 pins, none
   * - static drop VDD / VSS
     - 2.52% / 1.97%
     - 2.83% / 2.01%, 0.17 points under the limit on VDD
   * - router violations after pass 10
     - 62, 57 over the IOTLB macros
     - 17, 1 at an IOTLB macro edge, none over the third column

The project's own checks on the final database: the floorplan check passes all 13 of its items
(``make final-floorplan``), with 101,920 placed cells inside the planned size's margin and 7,463 of them
(7.3%) SLVT. The clock report (``make clock-report``) still fails: ``clk`` insertion 456.9 ps and register
skew 136.7 ps at SS (run 028: 482.7 and 158.4), ``hclk`` 202.2 and 54.1 ps. The tree is run 028's; the
lower figures come from the routed wires. Sign-off's routing, drc, clocks and the rest were not run on
this database. The layout pictures in runs/ are this database's.
