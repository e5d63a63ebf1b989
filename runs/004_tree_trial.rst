Run 004: trial tree and hold repair
===================================

The placed database of the RTL at commit 57e3a05 (the bench still failing two runs) was taken through
the clock tree and hold repair, to find what the later stages need before the real pass. Setup repair
was left out (``SETUP_REPAIR=0``), because the netlist misses setup by far and the first attempt at it
did not converge. The scripts used are those of commit 2957609. The run decided the scan order, the port
buffers and the bounds on hold repair.

Setup repair
------------

After the tree the worst slack on ``clk`` at SS was -573 ps, 4,569 endpoints failing. ``repair_timing
-setup`` worked 210 iterations in 12 minutes on one endpoint, the enable of a context-cache clock gate,
and brought it only to -457 ps. A clock gate's enable loses the tree's latency below the gate, so the
per-entry fill enables of the context cache must come straight from registers. This belongs to the RTL
timing work and was not repaired here.

Hold repair and the scan order
------------------------------

The chains had been stitched by place before the tree. With the tree built, neighbours on a chain often
hung on different leaves, and 6,632 scan inputs had less than 5 ps of hold slack at FF. Hold repair
added one buffer an iteration and, after about 6,500 buffers, kept adding them without any gain on an
endpoint it could not mend (a macro chip enable whose path also missed setup, and later an AXI input).
Two changes followed:

* ``flow/scan_order.tcl`` orders each chain by clock leaf after the tree, keeping each chain's flops.
* Hold repair is capped at 6% of the cells in buffers, and without setup repair it may lengthen
  paths that miss setup.

.. code-block:: text

   scan inputs with under 5 ps of hold slack   6,632 before the order, 816 after
   hold WNS / TNS at FF before repair          -65.7 ps / -54.4 ns before, -54.2 ps / -13.6 ns after
   scan order: chains ordered by clock leaf, 3526 links between leaves, 2 buffers removed
   repair: slow  setup WNS   -610.0 ps  hold WNS 10.7 ps; fast  setup WNS 110.9 ps  hold WNS -0.2 ps
   repair: cells 96738, SLVT 1 (0.0%)

With the order, hold repair took about 7 minutes. The cell count includes 448 input and 476 output
port buffers that the repair stage now inserts, because sign-off wants a buffer at every switching port.

Clock tree
----------

From ``scripts/clock_report.tcl`` on the repaired database:

.. code-block:: text

   clock scene sinks             count  first ps   mean ps   last ps  skew ps
   clk   slow  registers         19309     366.7     419.6     475.4    108.7
   clk   slow  macros               21     359.4     411.5     442.6     83.2
   clk   fast  registers         19309     214.7     248.6     274.5     59.8
   hclk  slow  registers           319     189.8     199.1     210.8     20.9
   clock_report: the specification's slow-corner targets are missed: clk insertion 475.4 ps over 350,
   clk skew 108.7 ps over 40, hclk insertion 210.8 ps over 200

The eight IOTLB data macros were clocked 7 to 13 ps after the registers that drive them, because their
feed net lies behind the tree's balancing buffers and the wire to each macro's buffer is long. The
tree stage now moves such a feed one stage up where that brings the lead nearer to 40 ps. On this
tree the leads of those macros became 13 to 34 ps. Skew and insertion delay were not worked on.

Routing
-------

Global routing was started and stopped: the router warned of a net of 19,826 pins, ``scan_en`` behind
its new port buffer. Placement had not buffered it because the functional constraints hold it
constant. The repair stage now runs ``repair_design`` with the test controls free.

Not done
--------

No setup repair, no routing, no sign-off. The figures are from a netlist that was later changed.
