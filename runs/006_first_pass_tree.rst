Run 006: first full pass, synthesis to timing repair
====================================================

``SETUP_REPAIR=0 make repair THREADS=8`` from synthesis, on the RTL with the bench fixes of run 005 (the
layout's RTL is that of commit 2f4eae3, and the scripts are those of that commit). The outline was
frozen at 612 rows. Setup repair was left out, because the netlist misses the clock by about 400 ps at
placement and run 004 showed that the repair does not converge there. The pass was made to get one
routed database and a whole sign-off run, not to close timing.

Synthesis and placement
-----------------------

.. code-block:: text

   synth: cells 78819, flops 19639, clock gates 217, macros 21
   floorplan: core 247.86 x 165.24 um, 612 rows, die 251.10 x 167.40 um, starting utilization 55.98%
   place: repair_design took 78 s
   worst slack max -412.50
   Design area 24041 um^2 59% utilization.
   check_floorplan: PASS scan_chains   16 chains of 19619 flops (15 on clk, 1 on hclk), lengths 309 1287 1288
   check_floorplan: FAIL placed_cells  91232 placed before the tree
   check_floorplan: PASS slvt_share    3 of 91232 cells SLVT (0.0%), limit 25%

The first attempt crashed in ``repair_design`` in the placement session, right after scan stitching
had removed the RTL's tie cells of ``scan_out``. Global placement and stitching became a stage of their
own (``flow/global_place.tcl``), and repair then ran cleanly on the reloaded database.

Clock tree and timing repair
----------------------------

The tree stage moved 18 macro feeds one stage up. The IOTLB macros all came to hang on one balancing
net, and their lead over their registers ranged from -13 to +39 ps. Hold repair, after the chains were
ordered by clock leaf and every port was buffered, took under ten minutes.

.. code-block:: text

   cts: 18 of 18 late macros moved one stage up
   scan order: chains ordered by clock leaf, 3667 links between leaves, 2 buffers removed
   repair_design after the tree: 641 buffers, 125 nets repaired (scan_en among them)
   repair: slow  setup WNS   -632.1 ps  TNS -1049671.0 ps  hold WNS      4.2 ps
   repair: fast  setup WNS     91.6 ps  TNS        0.0 ps  hold WNS      0.8 ps
   repair: cells 99443, SLVT 3 (0.0%)

From ``scripts/clock_report.tcl``:

.. code-block:: text

   clock scene sinks             count  first ps   mean ps   last ps  skew ps
   clk   slow  registers         19320     367.3     422.6     513.9    146.6
   clk   slow  macros               21     317.1     422.6     456.3    139.3
   clk   fast  registers         19320     215.1     249.0     324.4    109.4
   hclk  slow  registers           319     232.0     242.9     266.4     34.4
   clock_report: the specification's slow-corner targets are missed: clk insertion 513.9 ps over 350,
   clk skew 146.6 ps over 40, hclk insertion 266.4 ps over 200

The earliest register is in the fault park's slot fields and the latest in the walk table, on either
side of the die. The tree builder's balancing buffers bring neither nearer, and the skew was not worked
on in this run.

Checks before routing
---------------------

``signoff run`` with ``--only crossings,structure`` on this database (a copy of the configuration that
names ``6_cts.odb``) first listed 298 unlisted crossings, 31 constant outputs, 23 unread inputs and two
nets with drivers that could fight. The crossings were then listed by scheme and the ports with their
reasons, after which crossings passed 8 of 8 items. The two nets were the tie nets of ``scan_out[12]``
and ``scan_out[15]``, which kept the ports' names after the ports moved to their chains, so that the
written netlist joined them to the ports. The finish stage now renames such nets.
