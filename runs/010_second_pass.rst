Run 010: second full pass, routing
==================================

``SETUP_REPAIR=0 DROUTE_END_ITER=20 make route THREADS=10`` from synthesis, on commit d7e317a (the RTL
before the timing fixes of run 009, with the bench fixes of commit 5ed5bbe and later). The layout is the
same as that of runs 006 and 007 except for three flow changes: the scan_out tie nets are renamed at
stitching, clocks are routed on M4 to M7 only, and the separate pin access before global routing is gone.
Setup repair was again left out, since this RTL misses the clock by about 440 ps at placement.

Synthesis to timing repair
--------------------------

The stages up to timing repair took 45 minutes.

.. code-block:: text

   synth: cells 79169
   floorplan: core 612 rows, 247.86 x 165.24 um, die 251.10 x 167.40 um, utilization 56.2%
   place: worst slack max -440.78, design area 24151 um^2 59% utilization
   cts: 18 of 18 late macros moved one stage up
   cts: 21 macros hung on the register tree, 8 outside a lead of 30 to 50 ps
   scan order: chains ordered by clock leaf, 3822 links between leaves, 2 buffers removed
   repair: slow  setup WNS -601.8 ps  TNS -1089604.4 ps  hold WNS 4.1 ps
   repair: fast  setup WNS   93.6 ps  TNS        0.0 ps  hold WNS 0.9 ps
   repair: cells 100407, SLVT 2 (0.0%)

From ``scripts/clock_report.tcl`` on the repaired database:

.. code-block:: text

   clock scene sinks             count  first ps   mean ps   last ps  skew ps
   clk   slow  registers         19560     363.2     444.6     518.8    155.6
   clk   slow  with macros       19581     338.1     444.6     518.8    180.7
   clk   fast  registers         19560     218.4     262.7     324.2    105.8
   hclk  slow  registers           319     200.6     210.9     227.6     27.1

Sign-off checks on the repaired database
----------------------------------------

``signoff run`` with a copy of the configuration that names ``6_cts.odb`` as the final database:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1006 s   (-j 2)
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  crossings    8 of 8 items passed, 124 s
   FAIL  structure    fail drivers: 2 nets with drivers that can fight: scan_out[11], scan_out[12]
   FAIL  rtl          fail registers: 14550 of 19423 registers' next states differ from the RTL
                      fail macros: 473 of 1563 macro inputs differ from the RTL

The two nets of ``structure`` are nets that keep a port's name after timing repair put an output
buffer on the port. The finish stage renames them, so the check is expected to pass on the final
database.

``rtl`` compares the final netlist with the RTL as sign-off reads it, while ``equiv`` (final against
synthesized netlist) passes. The check paired neither 606 RTL registers nor 544 netlist registers, and
the differing registers follow from them. Most unpaired registers are elements of unpacked arrays,
which the synthesis script names by flat bit index (``slot_state[13]_reg``) where sign-off names them
by element and bit (``slot_state[4][1]``). A trial synthesis that kept the arrays as memories gave the
names in sign-off's form, but the check still failed on it (14,332 of 19,475 registers, 611 RTL and 486
netlist registers unpaired, on its floorplan database), so that change was not kept. The cause is not
found, and the check stands open.

Routing
-------

Global routing ended with no overflow, 1,291,271 um of wire.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              725335        378742           52.22%             0 /  0 /  0
   M3             1050761        525044           49.97%             0 /  0 /  0
   M4              862762        420203           48.70%             0 /  0 /  0
   M5              941110        249551           26.52%             0 /  0 /  0
   M6              723814        295688           40.85%             0 /  0 /  0
   M7              721572         27097            3.76%             0 /  0 /  0

Pin access took 6 minutes. The detailed router's passes on 10 threads (minutes rounded up from the router's
last progress line of each pass):

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - violations after it
   * - first
     - 55
     - 85,749
   * - second
     - 75
     - 24,294
   * - third
     - 70
     - 20,949
   * - fourth
     - 45
     - 3,021
   * - fifth
     - 25
     - 1,053
   * - sixth
     - 12
     - 580
   * - seventh
     - 12
     - 425
   * - eighth to eleventh
     - 12 to 17 each
     - 388, 331, 266, 122

The passes from the fifth on shared the machine with a CI run, at a lower priority. The router was
in its twelfth pass, at 122 violations, when this record was written; with its limit of 20
passes it could not end within the session, so no routed database was written, and the ECO, fill, GDS,
hand-off views and the whole sign-off run are still to be made.

The passes are far slower than the design's size suggests. A count of the grid's vias in the grid
stage's database gives one suspect: 26,204 stacks from the M2 rails up to the M5 straps, each with a V2
bar of six cuts and an M3 landing 0.198 um wide, and a V3 bar of four cuts with an M4 landing 0.196 um
wide. Under each 0.216 um M5 strap, every 4.32 um in pairs, they take about six M3 tracks in every row.
The router's violations by type have not been read, so this is not yet confirmed.
