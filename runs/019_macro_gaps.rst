Run 019: the frozen RTL on the floorplan with gaps between stacked IOTLB macros
================================================================================

The frozen RTL (commit 06f26b0) with the synthesis of run 017 (its netlist, 82,787 cells, taken as built
since its stamp is unchanged), on the floorplan of commits 7af51a0, 7299cc0 and 838011a: the IOTLB macros
of each column stand 2.16 um apart under hard placement blockages, the rows stop 1.08 um from every
macro, and the grid's macro grids reach across the gaps. ``make global_route THREADS=9`` in a checkout
of commit 838011a.

Floorplan and grid
------------------

The first try of the grid stopped on the gap of the second bank row, under the M6 group of the pad row
at 70 um:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (162.8640, 70.2720) - (184.6800, 72.2880) on M5 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

With the macro grids reaching 1.08 um above and below each macro (commit 7299cc0) the grid builds and
keeps its figures:

.. code-block:: text

   pdn: all 240 VDD feed points lie on M7 straps of VDD
   pdn: all 240 VSS feed points lie on M7 straps of VSS
   pdn: the grid takes 627 of 2624 M6 tracks in the core (23.9%)
   pdn: the grid takes 959 of 3936 M7 tracks in the core (24.4%)

With the former row halo of 0.54 um, four rows ran through each gap under its blockage, and the tap
stage put 48 taps there, which detailed placement's check refused (DPL-0004, DPL-0033). Taking those
taps out (commit 7861b0f) placed the design, but sign-off's early placement check in CI then found 154
cells beside the gaps over 30 um from a tap (``_082204_`` at (189.83, 23.49) and others). The rows now
stop 1.08 um above and below each macro, half the gap (commit 838011a): no row runs through a gap, the
channel rows between the macro columns run on, and no tap is taken out.

Placement
---------

.. code-block:: text

   place: repair_design took 84 s
   worst slack max -70.27
   Design area 24376 um^2 58% utilization.

The floorplan check on the placed database (``scripts/check_floorplan.tcl``):

.. code-block:: text

   check_floorplan: PASS utilization            55.81% at the start (cells 14106, taps 169, macros 9338 um2), target 56 +- 1
   check_floorplan: PASS arrangement            IOTLB 2 x 2 in the south-east, walk cache pairs in the north-east, descriptor store 24.95 um in
   check_floorplan: PASS keep_outs              0 cells in macro halos, 1 soft and 12 hard blockages off the channels, 10 pin channels, 0 without rows
   check_floorplan: FAIL placed_cells           91020 placed before the tree; no clock tree and no trial count (build/impl/reports/trial_cells.txt)

Every other item passes; the placed-cell item needs the tree, as on every placed database. The placed
slack with ideal clocks is -70.3 ps, against -73.9 ps in run 017 (-68.8 ps on the placement of commit
7861b0f, whose gaps still held rows).

Static drop before routing
--------------------------

``make -o build/impl/5_place.odb grid-drop`` (the project's estimate from the 240 feed points of each net,
default activity) on this placement:

.. code-block:: text

   grid_drop: VDD worst static drop 1.85% (13.0 mV) at gen_bank\[3\].u_bank.gen_way\[1\].u_tag.u_macro at (245.1500, 83.1600)
   grid_drop: VSS worst static drop 1.68% (11.8 mV) at gen_bank\[1\].u_bank.gen_way\[1\].u_tag.u_macro at (245.1500, 35.2560)

Both are within the 3% limit, against 2.20% and 1.81% on run 016's placement. Sign-off has not read
this grid.

Tree and repair
---------------

The tree stage (``flow/cts.tcl`` as in run 017) and timing repair, 1,796 s for repair at nine threads:

.. code-block:: text

   cts: 211 clock gates lifted above their leaves
   cts: 21 macros hung on the register tree, 19 outside a lead of 30 to 50 ps
   worst slack max -160.25
   worst slack min -104.69
   [INFO RSZ-0099] Repairing 113 out of 2273 (5.00%) violating endpoints...
   [INFO RSZ-0032] Inserted 2313 hold buffers.
   repair: slow  setup WNS    -63.2 ps  TNS    -7964.3 ps  hold WNS     11.2 ps; fast  setup WNS    141.1 ps  TNS        0.0 ps  hold WNS     -0.9 ps; cells 99685, SLVT 1199 (1.2%)

   clock scene sinks             count  first ps   mean ps   last ps  skew ps
   clk   slow  registers         20113     332.5     395.3     500.5    168.0
   clk   slow  macros               21     275.4     330.6     425.0    149.6
   hclk  slow  registers           319     155.5     173.9     210.2     54.8
   clock_report: FAIL, the specification's slow-corner targets are missed: clk insertion 500.5 ps over 350, clk skew 168.0 ps over 40, hclk insertion 210.2 ps over 200, hclk skew 54.8 ps over 40

Against run 017: setup -63.2 ps for -66.3 ps (TNS -8.0 ns for -14.3 ns), hold at FF -0.9 ps for
-7.0 ps, 99,685 cells for 100,890, register skew 168.0 ps for 189.1 ps. Nineteen macros now fall
outside their clock lead instead of twelve. The tree and the timing still miss; these are figures of
placement parasitics, and run 018 showed routed clock wires slower than that estimate.

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              543482        315766           58.10%             0 /  0 /  0
   M3              845248        465447           55.07%             0 /  0 /  0
   M4              800664        455663           56.91%             0 /  0 /  0
   M5              944039        328307           34.78%             0 /  0 /  0
   M6              852077        372502           43.72%             0 /  0 /  0
   M7              843480         58231            6.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1370030 um
   route: global route overflow 0
   route: slow  global route: setup WNS   -182.4 ps  TNS  -102082.3 ps  hold WNS    -33.4 ps; fast  global route: setup WNS    115.0 ps  TNS        0.0 ps  hold WNS    -37.4 ps; global route overflow 0

No overflow, with 1,370,030 um of global wire against 1,477,554 um for run 017's database at the same
reserves. The estimate from the global routes puts the clock nets on their routes, which the tree stage
estimated on M5, so its slack is not comparable with the repair's. The global route took 627 s.

Detailed routing, first pass
----------------------------

``make -o build/impl/7_1_grt.odb route THREADS=14``, stopped after the first pass because the working
time ran out (no database is written before the router ends):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 72269.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing     232    824      0   5779      0   5351      0    622      0     54      0      9
   CutSpcTbl            0      0      0      0   1135      0   1330      0    443      0    217      0
   EOL                  0   2695      0    618      0    477      0    156      0     40      0     25
   Metal Spacing        1   1070      0   3626      0   2454      0   1274      0    957      0     95
   Recheck             18   6123      0   4396      0   1833      0    678      0    287      0     21
   Short                0   3117    119    856     34   1731    185    953    104   1411     50     81
   eolKeepOut           0  15666      0   1890      0   2264      0    728      0    165      0     75
   [INFO DRT-0267] cpu time = 06:06:26, elapsed time = 00:27:39, memory = 16697.58 (MB), peak = 17797.07 (MB)
   Total wire length = 1140658 um.

The first pass left 72,269 violations in 27 minutes on 14 threads, against 82,257 in 45 minutes on 13
threads for run 017's database (run 018). Whether the seam markers are gone shows only in the later
passes' reports, which this run did not reach.
