Run 034: the region-burst mend laid out with SLVT clock tree buffers
====================================================================

The RTL of commit 988171b (walks of one region start together, review findings R4-1 to R4-6 mended;
the testbench case of commit a76d21a changes no RTL) laid out from synthesis with the flow on main at
commit 5f2a6c2, whose only change over run 033's flow is the tree stage's SLVT buffers. It is
``make place THREADS=8``, ``make cts THREADS=8``, ``make global_route THREADS=12`` and
``make route eco_vt finish THREADS=14`` in one build folder, each stage started on the stamps of the one
before it.

Synthesis and placement
-----------------------

Synthesis maps the RTL to 87,079 cells and 20,530 flops, against 84,737 and 20,471 for run 033's RTL
(``make unit-size``). The walker grows by 1,170 cells (its withdrawal compare of the request against
the twelve reads in flight, and the second probe), the walk table by 234; the other units move by up to
1,130 cells each way (the pipes +1,130, ingress -866), since the flat netlist's logic is counted by the
unit it feeds and the mapping shifts with any change. The placement stage reports -66.4 ps at SS with
ideal clocks.

Tree
----

On a placement of commit 2a091a5's RTL (the mend before its review), with placement parasitics at SS
(``make clock-report`` on each tree database, scratch build folders):

.. list-table::
   :header-rows: 1

   * - tree stage
     - clk insertion
     - clk register skew
     - hclk insertion
   * - LVT buffers (run 033's flow)
     - 469.0 ps
     - 133.2 ps
     - 209.6 ps
   * - SLVT buffers
     - 407.6 ps
     - 125.0 ps
     - 187.3 ps
   * - SLVT, gate lift capped at six stages in place of four
     - 407.6 ps
     - 125.0 ps
     -
   * - SLVT, lift of one stage per 30 ps in place of 40
     - 422.3 ps
     - 132.0 ps
     -

The flow takes the SLVT buffers (commit 5f2a6c2). The cap on the lift does not bind. The skew stays
because the gated registers sit behind the gate and three subtree levels, while the ungated leaves end
two levels below the nets that the lifted gates hang on: the pending buffer's header gates reach their
registers about 130 ps after the earliest ungated leaves (the header gate of entry 2 of half 0 hangs on
``clknet_5_6_0_clk``, 28 loads, at 304 ps, its registers at 436 ps). On this run's own placement the
tree stage gives clk 392.2 ps and 113.4 ps.

Repair and global routes
------------------------

.. code-block:: text

   repair: slow  setup WNS    -32.5 ps  TNS    -1786.7 ps  hold WNS      6.2 ps
           fast  setup WNS    175.4 ps  TNS        0.0 ps  hold WNS     -4.5 ps
           cells 104301, SLVT 4868 (4.7%), 1,843 hold buffers
   clock report (placement parasitics): clk insertion 393.3 ps, skew 113.8 ps; hclk 202.7 ps, 54.2 ps

   slow  global route: setup WNS    -84.8 ps  TNS   -23411.8 ps  hold WNS      2.7 ps
   fast  global route: setup WNS    161.4 ps  TNS        0.0 ps  hold WNS    -16.5 ps
   global route overflow 0 (4 extra iterations)
   slow  after repair: setup WNS    -17.2 ps  TNS     -277.2 ps  hold WNS     13.6 ps
   fast  after repair: setup WNS    168.4 ps  TNS        0.0 ps  hold WNS     -3.5 ps
   global route overflow after repair 0
   658 slew buffers, 26 setup buffers, 1,164 hold buffers; 106,734 cells after the stage

The repair stage took 637 s and the global-route stage 1,822 s on 12 threads. Against run 033 (same
flow but the tree's buffers, RTL before this mend): setup after the tree's repair -32.5 ps against
-47.0 ps, after the global routes' repair -17.2 ps against -14.4 ps. The global routes' hold repair
added 1,164 buffers (run 033: 14), because 1,800 endpoints stood under its 10 ps margin at the global
routes; its own estimate ended at +10.0 ps, and the stage's last legalization and incremental routes
left -3.5 ps at FF.

Detailed route and the threshold swap
-------------------------------------

The router, bounded at its pass 10, took 44.0 minutes on 14 threads (the stage 2,912 s, peak 19.4 GB)
and left 22 violations: 13 metal spacing, 8 shorts and one corner spacing, all on M6 and M4 at the
east pin edge of the walk cache's way 1 data macro (x 235 to 237 um, y 129 to 142 um), where signal
wires to the macro's pins meet the grid's M6 straps, and at the pin edges of IOTLB bank 2 way 0
(x 183 um). Run 033's 16 lay at the same kind of places.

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
   * - violations after (run 034)
     - 62,985
     - 15,069
     - 13,716
     - 1,333
     - 279
     - 143
     - 65
     - 41
     - 41
     - 22
     - 22
   * - violations after (run 033)
     - 60,980
     - 14,892
     - 13,202
     - 1,148
     - 230
     - 108
     - 43
     - 32
     - 22
     - 17
     - 16

The routed wire is 1,171,648 um (run 033: 1,148,447 um). On the extracted routed database and after
the threshold swap (stage ``8_1_vt``, 368 s):

.. code-block:: text

   slow  before: setup WNS    -22.8 ps  TNS     -379.8 ps  hold WNS     12.0 ps
   fast  before: setup WNS    174.8 ps  TNS        0.0 ps  hold WNS     -4.3 ps
   slew over the limit at 198 pins
   swaps 446, kept for hold 8, SLVT 6790 of 112551
   slow  after: setup WNS     -1.7 ps  TNS       -1.7 ps  hold WNS     12.0 ps
   fast  after: setup WNS    175.4 ps  TNS        0.0 ps  hold WNS     -4.3 ps
   slew over the limit at 38 pins

Routed setup at SS is -22.8 ps against run 033's -71.2 ps. The one hold miss at FF in OpenSTA is an
input path, ``rp1_req_header[121]`` through its port buffer to ``u_ingress1.skid_q[121]_reg/D``
(-5.4 ps), whose register is clocked 30 ps after the mean arrival that the port budgets count from.

An ECO on the routed database in a session of its own
-----------------------------------------------------

A last stage after the swap was tried, in a scratch build folder, to route again the 19 signal nets
that the markers name, and to repair the setup and hold misses left: read the swapped database,
``global_route -start_incremental``, the repairs, legalization of new cells only, the touched nets'
wires destroyed, ``global_route -end_incremental``, ``detailed_route``. It did not serve:

- With the marker nets alone, the router stopped in its first pass with DRT-1231 (no access point on
  ``gen_pipe[1].u_pipe.b_q[193]_reg/SE``, a pin of an untouched scan-enable net). With that net's
  wires taken off as well, the second attempt's first pass counted 13,839 violations in the first 30%
  of the die, so it was routing the die again, as the routing stage's ECO did in run 021; it was
  stopped there.
- With the repairs, ``repair_timing`` stopped with RSZ-0074 (no tree from the global routes of a net
  whose wires the session had read from the database).

The script is not kept, and the flow on main has no such stage.

Sign-off
--------

``signoff run signoff/tsumebite_iommu.toml -j 8 --record`` in the checkout of commit a76d21a (the flow
and RTL of the run; the commits after 5f2a6c2 change the testbench and documents only), 58 minutes
beside the ECO trial, with signoff/pending as run 032 left it:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail shorts: 2 shorts: VDD to u_walker.u_walk_cache.g_way[1].u_data.rdata[12], VSS to ...rdata[14] to ...rdata[16] to ...rdata[17]
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 35 pins over; worst _115182_/A2 0.3481 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.013612 ns (at least 0), prq_ready to u_fault_park.slot_state[2][0]_reg/D; 7 of 42424 endpoints miss, by 0.06215 ns in all
   PASS  drc          3 of 3 items passed
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.061954 ns (at most 0.05), u_fault_park.u_free_map.free_map[201]_reg/CLK at 0.281, mean 0.3429; 64 of 1130 port registers over
           fail slew/func/TT: 82.16 ps (at most 60), gen_pipe[0].u_pipe.b_q[83]_reg/CLK; 44 of 20530 pins over
   FAIL  routing      5 of 11 items passed
   SIGNOFF FAIL tsumebite_iommu (not signed off): 23 passed; failed: routing, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the final database (``make final-floorplan check-gds-layers clock-report
xcheck scan-shift bench-figures merge-check``): GDS layers, the four-state reset check, scan shift (16
chains), bench figures and merge check pass; the floorplan check fails on placed cells (106,734) and the
clock report on the specification's targets:

.. code-block:: text

   clock scene sinks             count  first ps   mean ps   last ps  skew ps
   clk   slow  registers         20211     268.1     342.9     394.3    126.2
   clk   slow  with macros       20232     251.5     342.9     394.3    142.7
   hclk  slow  registers           319     141.1     162.6     195.2     54.1

Against the figures that the misses of run 028 and run 032 stood at:

.. list-table::
   :header-rows: 1

   * - figure
     - run 028
     - run 032
     - run 034
   * - clk insertion / register skew at SS (clock report)
     - 482.7 / 158.4 ps
     - 509.2 / 194.8 ps
     - 394.3 / 126.2 ps
   * - hclk insertion at SS
     - 203.8 ps
     - 205.5 ps
     - 195.2 ps
   * - port skew at SS / TT / FF (at most 50 ps)
     - 65.9 / 57.6 / -
     - 72.9 / 58.5 / 51.5 ps
     - 62.0 / 47.8 / 40.8 ps
   * - placed cells (at most 102,900)
     - 103,650
     - 105,923
     - 106,734
   * - setup at SS (sign-off)
     - -63.9 ps
     - -2.4 ps, 3 endpoints
     - -13.6 ps, 7 endpoints
   * - hold at SS / TT / FF (sign-off)
     -
     - +7.6 / +6.8 / +0.4 ps
     - +14.9 / +9.7 / +0.3 ps
   * - router markers; sign-off routing, lvs, drc
     - 61; fail, fail, -
     - 0; pass, pass, pass
     - 22; fail, fail (2 shorts), pass
   * - pins over the slew limit at SS; load
     - 607; -
     - 4; met
     - 35; met
   * - clock slew at TT (at most 60 ps)
     - 161.8 ps at 49 pins
     - 102.1 ps at 19 pins
     - 82.2 ps at 44 pins
   * - static drop on VDD; power at TT
     -
     - 2.83%; 156.9 mW
     - 2.84%; 159.6 mW

The tree's figures are better than both earlier runs. Placed cells, setup at SS, routing, lvs and the
slew count are worse than run 032's. SLVT cells are 6,790 of the 112,551 instances after the swap.

Left open
---------

The router's markers at two macro pin edges, with the two shorts that lvs reads; setup at SS on the
``prq_ready`` path; slew at 35 pins; the clock targets (insertion 394.3 and skew 126.2 against 350 and
40 ps, port skew at SS, clock slew at TT); the planned size's margin. No ECO on the routed database in
a session of its own works in this flow yet.
