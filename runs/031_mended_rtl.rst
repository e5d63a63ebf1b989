Run 031: the mended RTL from synthesis
======================================

This run lays out the RTL that mends the parking, merge and sweep faults (see the specification's
Parking and replay, Misses and the merge check, and Invalidation). It is ``make global_route
THREADS=13`` in a checkout of branch ``int`` at commit 55b72a8, with an empty build folder, on the
flow of run 030 with two changes: the global-route stage's first slew repair bounds the wire length at
100 um (commit ce7a07c), and setup repair has no iteration limit (commit 55b72a8).

Synthesis
---------

The mends add the stream compare of stage I against the replaying slots (both ports), the narrowing
told to the pending buffer's entries and to the fault park's slots, and the sweep marks of the walk
table.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
   * - RTL before the mends (same flow, this machine)
     - 82,787
     - 20,432
   * - mended RTL (commit 1a13a93)
     - 84,758
     - 20,471

Length bound on the global routes
---------------------------------

Run 030's flow was first rebuilt from synthesis on this machine at commit 82713fc (RTL before the
mends, 6 threads). Its global-route figures equal run 030's to the tenth of a picosecond. On its
repaired tree (``6_cts.odb``) the global-route stage was then run three ways, each from the same
database (scratch copies of ``flow/global_route.tcl`` with the slew count of ``report_check_types
-max_slew -violators`` added at the end):

.. list-table::
   :header-rows: 1

   * - global-route stage
     - setup WNS at SS
     - TNS at SS
     - hold WNS at FF
     - pins over the slew limit
     - instances
   * - as in run 030
     - -52.6 ps
     - -8.50 ns
     - +2.2 ps
     - 462
     - 107,737
   * - ``-max_wire_length 100`` on both slew repairs
     - -85.0 ps
     - -6.00 ns
     - +5.0 ps
     - 14
     - 108,593
   * - ``-max_wire_length 100`` on the first slew repair only (commit ce7a07c)
     - -47.3 ps
     - -6.08 ns
     - +6.3 ps
     - 14
     - 108,518

The first repair inserted 713 buffers in 741 nets. With the bound on the second repair as well, that
repair inserted 75 buffers after the timing repairs, and setup read 37.7 ps worse (the path was not
read), so only the first repair has the bound.

Repair after the tree
---------------------

The repair stage aborted twice, at 14 and at 13 threads, when its setup repair reached the 150
iterations it was given, in the middle of a move:

.. code-block:: text

   150* |  0 |  118 |  29 |  0 |  4 | +0.0% | -96.706 | -34738.8 | -46461.3 | 2548 | u_pending_buffer.gen_half\[1\].u_half.slot_q\[8\]\[1\]_reg/D
   ... stl_stack.h:232: std::stack<...>::top() ... Signal 6 received
    6# odb::dbDatabase::commitEco(odb::dbBlock*)
    7# rsz::Resizer::journalEnd()
    8# rsz::RepairSetup::repairSetup_Legacy(...)

Without the limit (commit 55b72a8) the stage took 966 s and the repair ended by its own bounds, the
worst 5% of the violating endpoints with three passes each:

.. code-block:: text

   slow  setup WNS    -47.0 ps  TNS    -2284.1 ps  hold WNS      4.0 ps
   fast  setup WNS    166.6 ps  TNS        0.0 ps  hold WNS     -2.0 ps
   cells 101967, SLVT 1422 (1.4%)

.. list-table::
   :header-rows: 1

   * - after the tree and its repair
     - run 027 (RTL before the mends, 150 iterations)
     - run 031
   * - setup WNS at SS
     - -51.8 ps
     - -47.0 ps
   * - setup TNS at SS
     - -7.0 ns
     - -2.28 ns
   * - cells
     - 100,309
     - 101,967
   * - ``clk`` register skew at SS (tree stage's report)
     - 129.7 ps
     - 130.8 ps

The tree stage's clock report reads 400.4 ps of mean insertion and 130.8 ps of register skew on
``clk`` at SS, and 177.3 ps and 51.8 ps on ``hclk``.

Global route
------------

The stage took 2,393 s, with 11 extra iterations against overflow (run 030: 4), and ended with none.
Its first slew repair inserted 995 buffers in 992 nets under the length bound, its setup repair
took 110 of the 2,213 failing endpoints (5%) and left 1,710 failing, and its hold repair found 2,463
endpoints failing:

.. code-block:: text

   slow  global route: setup WNS   -170.6 ps  TNS  -135483.6 ps  hold WNS    -87.2 ps
   fast  global route: setup WNS    149.3 ps  TNS        0.0 ps  hold WNS   -119.4 ps
   global route overflow 0
   slow  after repair: setup WNS    -73.1 ps  TNS   -46029.5 ps  hold WNS      0.7 ps
   fast  after repair: setup WNS    149.3 ps  TNS        0.0 ps  hold WNS      2.0 ps
   global route overflow after repair 0

.. list-table::
   :header-rows: 1

   * - global routes
     - run 030 (RTL before the mends)
     - run 031
   * - setup WNS / TNS at SS before the repair
     - -136.7 ps / -49.5 ns
     - -170.6 ps / -135.5 ns
   * - hold WNS at SS / FF before the repair
     - +0.5 / -20.6 ps
     - -87.2 / -119.4 ps
   * - setup WNS / TNS at SS after the repair
     - -52.6 ps / -8.5 ns
     - -73.1 ps / -46.0 ns
   * - hold WNS at SS / FF after the repair
     - +10.2 / +2.2 ps
     - +0.7 / +2.0 ps
   * - wire length of the first global route
     - 1,351,759 um
     - 1,418,602 um
   * - M2 to M5 demand
     - 57.7, 53.8, 55.7, 31.8%
     - 59.8, 56.4, 57.5, 35.9%

The placement already has 2.7% more wire: the legalized HPWL of the place stage is 744,614 um
against 724,963 um for run 030's flow rebuilt on this machine, with the placer's final area 16,566
against 16,287 um2 and its worst slack with ideal clocks -76.3 against -70.3 ps.

So the mended RTL's placement reads about as well as run 030's after the tree (-47.0 against -51.8 ps
with placement wires) but far worse on its global routes, with 5% more wire and far more hold misses
before the repair. A fresh global route of the stage's final database in a scratch session, with the
same layers and adjustments, reads setup -101.6 ps and hold -25.4 ps (the same script on run 030's
rebuilt database: -64.1 and -14.3 ps), so the routed figures are likely to be worse than the stage's.
Its worst setup paths end at the walk cache's fill data registers (``drive_data_word``, from
``fill_read_pointer`` through a NOR2x1 with a 235 ps slew on 19 fF), at the fault park's slot pages
and at stage B of pipe 0, and the worst hold at the scan inputs of pending-buffer entry 4. The walk
cache's logic is unchanged by the mends. Why the global routes read so much worse than the placement
was not found.

Trials of the global-route stage
--------------------------------

The stage was run four more ways on run 031's repaired tree, each from the same ``6_cts.odb`` on 4
or 5 threads (scratch copies of ``flow/global_route.tcl`` with the slew count of
``report_check_types -max_slew -violators`` added at the end). The first row repeats the stage
exactly:

.. list-table::
   :header-rows: 1

   * - global-route stage
     - setup WNS at SS
     - TNS at SS
     - hold WNS at SS / FF
     - pins over the slew limit
     - instances
   * - as run (length bound 100 um, setup repair of 5% of the failing endpoints)
     - -73.1 ps
     - -46.0 ns
     - +0.7 / +2.0 ps
     - 11
     - 111,623
   * - no length bound
     - -67.3 ps
     - -23.0 ns
     - +6.1 / -15.9 ps
     - 711
     - 110,584
   * - length bound 150 um
     - -72.3 ps
     - -24.7 ns
     - +6.6 / -15.4 ps
     - 403
     - 110,764
   * - length bound 100 um, setup repair of 20% (commit a924f05)
     - -60.4 ps
     - -33.7 ns
     - +4.8 / +2.1 ps
     - 11
     - 111,740

With the 100 um bound the first repair inserted 995 buffers, and with 150 um 179, and the resizer
warns that a bound under 151 um lengthens wire delays (RSZ-0065). Without the bound, or at 150 um,
hold at FF stays at -15 to -16 ps at a pending-buffer status register, which the hold repair does
not mend, and hundreds of pins stay over the slew limit. The fifth of the endpoints with the 100 um
bound is the only variant better than the stage on every figure, and the flow takes it. It has not
been run through routing.

Detailed routing was not started: with setup at -73.1 ps and 1,710 endpoints failing on the global
routes, routing would not have closed timing, and it would not have ended within the working session.
