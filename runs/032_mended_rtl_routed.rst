Run 032: the mended RTL routed and signed off
=============================================

This run takes run 031's layout of the mended RTL through detailed routing, the threshold swap and
the final stage, and signs it off. The global-route database is that of run 031's trial with the setup
repair of the worst fifth of the failing endpoints (``flow/global_route.tcl`` of commit a924f05 plus a
slew count at its end, on run 031's ``6_cts.odb``, 4 or 5 threads), which the flow has taken since
that commit. It was put in the build folder with the stage's stamp written for the committed script,
and then ``make route eco_vt finish THREADS=13`` ran in a checkout of commit 706544d, the flow of
a924f05 with documents changed since. The sign-off ran in a checkout of commit d220d8b, which changes
documents only.

Detailed route
--------------

The router, bounded at its pass 10, ended with no violation after 1 h 48 min on 13 threads, on an
otherwise idle machine. Run 030 left 17 after 4 h 23 min, beside other work.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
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
   * - violations after
     - 73,902
     - 17,410
     - 15,519
     - 1,613
     - 283
     - 65
     - 24
     - 18
     - 18
     - 1
     - 0
   * - minutes
     - 20.1
     - 27.4
     - 26.6
     - 16.9
     - 4.8
     - 2.0
     - 1.3
     - 1.1
     - 1.2
     - 6.7
     - 0.0

The routed wire is 1,171,979 um (M2 160,985, M3 286,856, M4 277,492, M5 174,215, M6 231,223, M7
41,205 um), and the antenna check after routing found no violation.

Routed timing and the threshold swap
------------------------------------

On the extracted routed database (routing stage's report), and after the threshold swap (stage
``8_1_vt``, 365 s, its figures of record from a new session):

.. code-block:: text

   slow  before: setup WNS    -83.3 ps  TNS   -20189.5 ps  hold WNS     19.3 ps
   fast  before: setup WNS    157.7 ps  TNS        0.0 ps  hold WNS      4.6 ps
   slew over the limit at 53 pins
   pass 1: 1220 failing endpoints, 4589 swaps, SLVT 7786 of 111740
   pass 2: 76 failing endpoints, 67 swaps, SLVT 7853 of 111740
   pass 3: 31 failing endpoints, 1 swaps, SLVT 7854 of 111740
   pass 4: 7 failing endpoints, 0 swaps, SLVT 7854 of 111740
   slew pass 1: 8 drivers of pins over the limit, 7 swaps, SLVT 7861 of 111740
   slew pass 2: 1 drivers of pins over the limit, 0 swaps, SLVT 7861 of 111740
   swaps 4664, kept for hold 35, SLVT 7861 of 111740
   slow  after: setup WNS    -18.0 ps  TNS      -65.4 ps  hold WNS     16.6 ps
   fast  after: setup WNS    158.3 ps  TNS        0.0 ps  hold WNS      3.4 ps
   slew over the limit at 5 pins

.. list-table::
   :header-rows: 1

   * - routed database (OpenSTA, extracted)
     - run 030 (RTL before the mends)
     - run 032
   * - setup WNS / TNS at SS on the global routes after their repair
     - -52.6 ps / -8.5 ns
     - -60.4 ps / -33.7 ns
   * - setup WNS / TNS at SS routed
     - -70.5 ps / -14.1 ns
     - -83.3 ps / -20.2 ns
   * - setup WNS / TNS at SS after the swap
     - -13.4 ps / -0.07 ns
     - -18.0 ps / -0.07 ns
   * - hold WNS at SS / FF after the swap
     - +13.7 / -5.7 ps
     - +16.6 / +3.4 ps
   * - pins over the slew limit at SS, routed / after the swap
     - 691 / 285
     - 53 / 5
   * - router violations after pass 10
     - 17
     - 0

The slew figures show the length bound of the global-route stage's first repair (commit ce7a07c):
with it, routing left 53 pins over the limit against 691.

Sign-off
--------

``signoff run signoff/tsumebite_iommu.toml -j 13 --record`` took 53 minutes, beside the tree and
repair stages of run 033 on 6 threads:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1080 s
           fail slew/func/SS: 4 pins over; worst u_walk_table.u_bcast_gate.u_icg/CLK 0.3461 ns (at most 0.32), macro_clock_buffer_8/A 0.3409 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 1085 s
           fail setup/func/SS: -0.002429 ns (at least 0), prq_ready to u_fault_park.slot_state[2][0]_reg/D; 3 of 42306 endpoints miss, by 0.004933 ns in all
   FAIL  clocks       11 of 16 items passed, 2835 s
           fail port_skew/func/SS/clk: 0.072866 ns (at most 0.05), u_walker.u_axi.beat_data_q[3]_reg/CLK at 0.3144, mean 0.3873; 134 of 1135 port registers over
           fail slew/func/TT: 102.13 ps (at most 60), u_walker.u_walk_cache.g_fill[2].index_r[4]_reg/CLK; 19 of 20471 pins over
   PASS  routing      7 of 7 items passed, 3152 s
   SIGNOFF FAIL tsumebite_iommu (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passes, routing, lvs and drc among them for the first time in this project (drc on
94 of the die's 468 windows, as in every run). The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - sign-off
     - run 028 (RTL before the mends)
     - run 032
   * - setup at SS
     - -63.9 ps, 20 endpoints
     - -2.4 ps, 3 endpoints
   * - hold at SS / TT / FF
     - +18.9 / +9.4 / +0.5 ps
     - +7.6 / +6.8 / +0.4 ps
   * - routing rule markers, shorts
     - 61, 19
     - 0, 0
   * - lvs
     - 6 shorts
     - passes
   * - pins over the slew limit at SS / TT / FF
     - 607 / 130 / 118
     - 4 / 4 / 5
   * - pins over the load limit
     - 2
     - 0
   * - clock slew at TT
     - 161.8 ps at 49 pins
     - 102.1 ps at 19 pins
   * - port skew at SS / TT / FF
     - 65.9 / 57.6 / 54.3 ps
     - 72.9 / 58.5 / 51.5 ps
   * - static drop on VDD / VSS
     - 2.52% / 1.97%
     - 2.83% / 2.07%
   * - power at TT on the workload
     - 155.6 mW
     - 156.9 mW
   * - placed cells
     - 103,650
     - 105,923

The setup miss is an input path: prq_ready, with its 550 ps budget, through twelve gates that are all
SLVT already to a fault-park slot state register, whose clock arrives 60 ps before the mean. The
threshold swap cannot take it further. The slew misses are the broadcast clock gate of the walk table
and three macro clock buffers of IOTLB banks 2 and 3, all on one trunk net of the tree. The flow's
swap leaves clock drivers as the tree built them.

Own checks on the final database and the RTL: floorplan targets 12 of 13 (placed cells 105,923 against
at most 102,900), GDS layers, scan shift, the four-state reset simulation, bench figures and merge check
pass, and the clock report fails (``clk`` insertion 509.2 ps and register skew 194.8 ps at SS, the
latest registers behind the walk table's broadcast gate; ``hclk`` 205.5 and 52.1 ps).

Hand-off views
--------------

``make views THREADS=8`` in a checkout of commit 3abac93 on this run's build folder (only the views
stage ran, since every earlier stamp matched) wrote all 15 views in 15 minutes: GDS, LEF, netlist and
power netlist, SPEF at SS, TT and FF, the stand-alone SDC of each mode with its readback, and the
Liberty model of each mode and corner, each in a session of its own.

Left open
---------

Setup at SS by 2.4 ps, slew at five clock pins, the clock slew and port skew targets, the clock
report's targets and the planned size's margin. No ECO after the threshold swap was tried on this
database.
