Run 020: the frozen RTL routed in detail, the ECO's first try, and sign-off of the routed database
===================================================================================================

Run 019's globally routed database (commit 838011a: the frozen RTL of commit 06f26b0 on the floorplan
with 2.16 um gaps between stacked IOTLB macros, 99,685 cells after the tree and timing repair, no
overflow) routed in detail with the router's passes bounded:
``make -o build/impl/7_1_grt.odb route THREADS=14 DROUTE_END_ITER=10`` in a checkout of commit 838011a.
The later stages ran in a checkout of commit 8b55d2e, whose flow is the same and whose Makefile makes
that bound the default; make's content stamps left every stage before the ECO as built.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 72269.
   [INFO DRT-0199]   Number of violations = 17152.
   [INFO DRT-0199]   Number of violations = 15154.
   [INFO DRT-0199]   Number of violations = 1899.
   [INFO DRT-0199]   Number of violations = 555.
   [INFO DRT-0199]   Number of violations = 258.
   [INFO DRT-0199]   Number of violations = 147.
   [INFO DRT-0199]   Number of violations = 132.
   [INFO DRT-0199]   Number of violations = 63.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 17.
   Viol/Layer          M2     M4
   Corner Spacing       1      1
   EOL                  3      0
   Metal Spacing        2      0
   Short                1      0
   eolKeepOut           9      0
   Total wire length = 1138178 um.
   Total number of vias = 1395374.
   [INFO DRT-0267] cpu time = 30:27:21, elapsed time = 03:09:20, memory = 16170.29 (MB), peak = 19319.86 (MB)
   route: detailed route violations 17; antenna violations 0
   make: 7_route finished in 11454 s

Eleven passes (0 to 10) took 3 h 11 min on 14 threads: 28, 41, 37, 22, 11, 8, 8, 7, 7, 10 and 10
minutes. Against run 018 on run 017's database (no gaps between the IOTLB macros): 72,269 for 82,257
after pass 0, 1,899 for 2,043 after pass 3, 63 for 70 after pass 8, and 17 after pass 10 where run 018
had 48 after pass 10 and 47 after pass 11. Wire by layer: M2 158,806 um, M3 283,444, M4 277,920, M5
177,155, M6 207,747, M7 33,103.

Where the last violations stand
-------------------------------

Read from the router's report (``build/impl/reports/7_route_drc.rpt``): all 17 lie in one spot of the
pending buffer at (70.9 to 76.0, 105.3 to 119.8) um, 15 of them on M2, among the nets of the gated
header clocks and their enables (``u_pending_buffer.gen_half[1].u_half.gen_entry[6].u_header_gate.enable``,
``clknet_2_3_0_u_pending_buffer.gen_half[1].u_half.gen_entry[2].header_clk`` and signal nets beside
them). None stands at the seams of the IOTLB macros, where run 018 left twelve M4 spacing markers that
no pass could clear: the gaps of commits 7af51a0, 7299cc0 and 838011a removed that class. After pass 4
the report held 555 violations, 302 of them in (60 to 80, 100 to 120) um, the same spot; the pending
buffer's gated-clock cluster is now the only place where the router works for long. It is the same
cause that run 018 read at (88 to 96, 89 to 101) um on another placement: many small gated header-clock
branches, each ended by a large clock buffer, in a dense cluster.

The ECO's first try
-------------------

``make eco THREADS=14`` (commit 8b55d2e) timed the routed database on its extracted parasitics, repaired
slew and load (374 buffers in 322 nets, 3 cells resized), setup (98 of 1,966 violating endpoints,
``-125.6 ps`` worst after the electrical repair) and hold (736 buffers, hold met with its 5 ps margin on
the estimate), legalized 1,178 new or resized cells (2,893 threshold swaps kept in place), destroyed
the wires of 2,309 nets and started the router, which stopped in its first pass:

.. code-block:: text

   eco: 1178 new or resized cells, 2893 threshold swaps in place
   eco: rerouting 2309 nets
   [ERROR DRT-1231] Pin u_context_cache.gen_entry\[19\].root_r\[20\]_reg/D does not have access point
   [ERROR DRT-1231] Pin u_context_cache.gen_entry\[20\].root_r\[36\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_walker.g_entry\[4\].level_q\[0\]_reg/SE does not have access point
   Error: eco.tcl, 224 DRT-1231

The router's pin access before it had found access points for every standard-cell pin
(``#stdCellPinNoAp = 0``). The three flops are ``SDFHx1_ASAP7_75t_L`` in the routed database, kept in
place by the ECO; the kit's L and SL views of that cell differ only in the implant layers (read from
the two LEF files), so a threshold swap does not change its pins. The cause is not yet found; the
stage writes no database when the router stops, so the ECO of this run left nothing to sign off.

Routed timing and sign-off without the ECO
------------------------------------------

To sign off the routed database within the session, the ECO stage ran with ``ECO_REPAIR=0``, which only
reports the extracted slack and copies the routed database, and the finish stage streamed it:

.. code-block:: text

   slow  before: setup WNS   -161.9 ps  TNS   -94910.9 ps  hold WNS    -27.6 ps
   fast  before: setup WNS    138.8 ps  TNS        0.0 ps  hold WNS    -44.3 ps
   repair left out by ECO_REPAIR=0, 8_eco.odb is a copy of 7_route.odb
   check_gds_layers: PASS, no shape on M8, M9, Pad, V7, V8, V9
   make: 9_final finished in 72 s

Against -63.2 ps after repair on placement parasitics, the routed setup slack is 98.7 ps worse, and
hold at FF moves from -0.9 to -44.3 ps.

Sign-off
--------

``signoff run signoff/tsumebite_iommu.toml -j 10 --record`` in the checkout of commit 8b55d2e, 69 min:

.. code-block:: text

   FAIL  routing      5 of 12 items passed, 4123 s
   FAIL  lvs          6 of 7 items passed, 1248 s
           fail shorts: 1 shorts: net23585 to u_pending_buffer.gen_half[0].u_half.gen_entry[1].u_header_gate.enable
   FAIL  electrical   1 of 13 items passed, 1288 s
           fail slew/func/SS: 1294 pins over; worst _140582_/A 9.699 ns (at most 0.32), _140581_/A 9.645 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed, 1297 s
           fail setup/func/SS: -0.16194 ns (at least 0), u_fault_park.done_va[4]_reg/QN to u_fault_park.slot_force[6][1]_reg/D; 2116 of 42228 endpoints miss, by 94.81 ns in all
           fail hold/func/FF: -0.044287 ns (at least 0), u_walker.check_data[56]_reg/QN to u_egress1.pb_header_q[77]_reg/SI; 399 of 42134 endpoints miss, by 2.759 ns in all
   FAIL  drc          3 of 4 items passed, 1908 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (75.91, 108.87) in tsumebite_iommu; stock blocks have none
           note: the deck ran on 94 of the die's 468 windows; --seed draws others
   FAIL  ir           0 of 2 items passed, 2222 s
           fail drop/VDD: 5.8811 % (at most 3), 41.2 mV at gen_bank[1].u_bank.gen_way[1].u_data.u_macro (245.15, 11.88)
           fail drop/VSS: 4.1643 % (at most 3), 29.1 mV at gen_bank[1].u_bank.gen_way[1].u_tag.u_macro (245.15, 35.256)
   FAIL  clocks       12 of 16 items passed, 2862 s
           fail port_skew/func/SS/clk: 0.064333 ns (at most 0.05), u_walker.u_axi.address_word_q[37]_reg/CLK at 0.3186, mean 0.3829; 103 of 1132 port registers over
           fail slew/func/TT: 152.59 ps (at most 60), u_fault_park.gen_slot[3].stream_q[12]_reg/CLK; 122 of 20432 pins over
   SIGNOFF FAIL tsumebite_iommu (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passes: lock, size, structure, design, bench, placement, crossings, coverage, equiv,
grid, parasitics, corners, rtl, gatesim, power, macros, mutants, exceptions, constrained, sdc and
goals. The drc deck ran on 94 of the die's 468 windows, so its one marker is no clean result for the
rest. The routing check's 16 rule markers and its one short are the router's 17 markers, and the lvs
short is the same one. The figures are in runs/signoff.csv (power 154.9 mW at TT on the workload).

.. list-table::
   :header-rows: 1

   * - figure
     - run 013 (older RTL)
     - run 020
   * - setup at SS
     - -422.6 ps
     - -161.9 ps
   * - hold at FF
     - -38.1 ps
     - -44.3 ps
   * - router violations left
     - 344 after 8 passes, 4 h 27 min
     - 17 after 11 passes, 3 h 11 min
   * - routing shorts
     - 60
     - 1
   * - slew misses at SS
     - 1,358 pins, worst 6.1 ns
     - 1,294 pins, worst 9.7 ns
   * - clock slew at TT
     - 179 ps at 192 pins
     - 152.6 ps at 122 pins
   * - static IR drop, VDD and VSS
     - 5.05%, 3.58%
     - 5.88%, 4.16%
   * - rtl check
     - 10,986 registers not proved
     - passes

Read after the run
------------------

The worst slew is on ``_078463_``, the net of the single tie-low cell that synthesis maps
(``hilomap -singleton``): 393 pins from (90.2, 166.3) um across the die, driven by a ``TIELOx1``. The
placement stage now gives every constant input its own tie cell (commit caf750c). On run 019's globally
placed database it added 393 low and 8 high tie cells, and the placed slack stayed at -70.3 ps. The
other slew misses are spread over nets with 10 to 16 pins over each (``eg_header[192]``,
``eg_header[188]`` and others), whose routed wires are longer than the estimate; the ECO's electrical
repair found 322 such nets on this database before its router stopped.

The IR drop is worse than the project's estimate by a factor of three on the same placement. Sign-off's
solve carries 155 mW and gives each macro its Liberty power plus the full-load power of the locked
limits (5.82 mW for an IOTLB data macro, of which 2.82 mW is Liberty's), and it reads the layer
resistances that the grid stage writes into the database, as the estimate does. The estimate gave the
macros their Liberty power alone. With the limits' power added to each macro
(``scripts/grid_drop.tcl``), the estimate on run 020's placement reads:

.. code-block:: text

   grid_drop: macros 133.3 mW with their full-load power from signoff/tsumebite_iommu.limits.toml
   Total power      : 2.07e-01 W
   grid_drop: VDD worst static drop 5.53% (38.7 mV) at gen_bank\[3\].u_bank.gen_way\[1\].u_tag.u_macro at (245.1500, 83.1600)
   grid_drop: VSS worst static drop 5.11% (35.8 mV) at gen_bank\[1\].u_bank.gen_way\[1\].u_tag.u_macro at (245.1500, 35.2560)
   Error: grid_drop.tcl, 93 grid_drop: the drop exceeds 3% on 2 nets

It now fails where sign-off fails, within 0.4 points on VDD, and over-reads VSS because its cells run at
the default activity (207 mW in all). The grid over the IOTLB block has no fix yet.

The ECO's stop was tried again with the stage's repair at three threads in a scratch folder, with the
database written just before its router: the same three pins stopped the router. A router started on
that database in a fresh session (``detailed_route`` alone) stopped on the same pins, and so did the stage's
repair without threshold swaps (no SLVT, 742 hold buffers, 2,478 nets to route again). Last,
``detailed_route`` alone on the unchanged routed database (``7_route.odb``, 14 threads) stopped on the
same pins in its first pass, with the same pin-access figures as the routing stage
(``#stdCellGenAp = 11198``, ``#stdCellPinNoAp = 0``):

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
   [ERROR DRT-1231] Pin u_context_cache.gen_entry\[19\].root_r\[20\]_reg/D does not have access point
   [ERROR DRT-1231] Pin u_context_cache.gen_entry\[20\].root_r\[36\]_reg/SE does not have access point

So the router cannot take up its own routed database in a new session, whatever the ECO changes.
With the wires of the six nets on the three pins' flops taken off the ECO's database, the router (14
threads) passed those pins and stopped at the end of its first pass on two others
(``u_pending_buffer.gen_half[1].u_half.gen_entry[0].va_r[16]_reg/D`` and
``gen_pipe[0].u_pipe.t_result_q[2]_reg/SE``), so unrouting the pins it names is no way round. The
next try runs the ECO's repair and routing in the routing stage's session, so that the router's
incremental mode keeps the access points it routed with.

Own checks and views
--------------------

On the final database: ``final-floorplan`` passes 13 of 13 items (99,687 placed cells, SLVT 1,199 or
1.2%), ``check-gds-layers`` passes, ``xcheck`` passes (621 core cycles), ``scan-shift`` flushes all 16
chains, ``bench-figures`` reads 6 cycles and 2.000 translations per cycle, ``merge-check`` passes, and
``clock-report`` fails:

.. code-block:: text

   clock scene sinks             count  first ps   mean ps   last ps  skew ps
   clk   slow  registers         20113     315.9     382.9     479.5    163.7
   clk   slow  macros               21     261.6     318.7     408.1    146.5
   clk   fast  registers         20113     187.6     226.1     292.4    104.8
   hclk  slow  registers           319     149.0     167.6     203.6     54.6
   clock_report: FAIL, the specification's slow-corner targets are missed: clk insertion 479.5 ps over 350, clk skew 163.7 ps over 40, hclk insertion 203.6 ps over 200, hclk skew 54.6 ps over 40

``make views -j 2`` wrote all 15 views from the final database in 17 minutes. The layout pictures in
runs/ are of this database.

Unchecked
---------

The ECO has not run to its end on a routed database of the frozen RTL, so electrical, setup and hold
repair after routing are untried. The tie-cell change of commit caf750c has not been routed. The drc
deck's windows cover a fifth of the die.
