Run 018: the frozen RTL through twelve router passes, and why the router stalls
================================================================================

Run 017's repaired database with the scan-order fix of commit 886364a (``6_cts.odb``, 100,890 cells)
and its global route with the reserves of commit f527be1 (no overflow) was routed in detail with
``make -o build/impl/7_1_grt.odb route THREADS=13``, without a bound on the router's passes. The router
stalled at 47 violations after twelve passes and was stopped in its thirteenth, after 5 h 7 min, so there is no routed
database, no ECO, no stream and no sign-off run of it.

The build folder's stamps of the stages up to placement were written by the global placement script
before commit 7f3081b, whose commands for this flow are the same (that commit added the blocks that CI's
placement alone runs), so each later stage was started with make's ``-o`` on the stage before it rather
than letting make place the design again.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 82257.
   [INFO DRT-0199]   Number of violations = 19383.
   [INFO DRT-0199]   Number of violations = 17282.
   [INFO DRT-0199]   Number of violations = 2043.
   [INFO DRT-0199]   Number of violations = 671.
   [INFO DRT-0199]   Number of violations = 298.
   [INFO DRT-0199]   Number of violations = 200.
   [INFO DRT-0199]   Number of violations = 151.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0199]   Number of violations = 47.

The first two passes match run 017's, on the database before the scan-order fix, to the violation
(82,257 and 19,383), so the router repeated and the three renamed port nets changed no wire. The first eleven passes took 45, 52, 40, 25, 15, 12, 13, 12, 10, 25 and 24
minutes; from the fifth pass on the router used about two of its 13 threads, and from the tenth one
region of each pass ran alone for 17 minutes or more.

Where the last violations stand
-------------------------------

The router's report after its twelfth pass (``7_route_drc.rpt-11.rpt``) lists 47 markers: 14 M4, 13
M2, 8 M3 spacing markers and the rest on M5 and M6. They stand in three kinds of place:

- 12 M4 metal-spacing markers, one at each seam of the abutted IOTLB macros on their pin edge (x =
  183.29, 193.32, 226.76 and 236.79 um; y = 22.68, 44.28 and 65.88 um). Each is between the lower macro
  and the net of the upper macro's lowest pin, ``rdata[0]``, as in
  ``inst:gen_bank[0]...u_tag.u_macro net:gen_bank[2]...u_data.rdata[0]``. Thirteen such markers stood
  after the second and third passes and twelve after every pass from the fourth on: the router cannot clear them,
  because the pin lies within spacing of the neighbouring macro's edge.
- About 25 markers in one spot of the pending buffer at (88 to 96, 89 to 101) um, among the nets
  of its gated header clocks (``clknet_..._u_pending_buffer.gen_half[...].header_clk``), whose upper
  nets carry the tree's double-spacing rule.
- A few single markers against the supply straps on M3 and M6.

A router that keeps markers it cannot clear runs to its limit of passes, so the stall is a floorplan
fault, not a matter of more passes. Commit 7af51a0 puts a 2.16 um gap (one step of the grid where rows
and M4 tracks meet) under a hard placement blockage between stacked IOTLB macros, and commit 7299cc0
lets the macro grids reach 1.08 um above and below each macro, because the grid first stopped on an M5
channel in the gap that it could not repair (PDN-0179). The gap changes nothing else of the outline.
The pending buffer's spot was read on the repaired database (``6_cts.odb``): the 8 by 12 um box at (88
to 96, 89 to 101) um holds 380 cells with 67.7 um2 of cell area (71%, against 58% over the core),
among them 67 BUFx12 clock buffers and 67 scan flops, and pins of 108 different header clock nets. The
pending buffer gates each entry's header registers with its own clock gate, and the tree stage ends
each of those small branches in BUFx12 buffers that it clusters here. No fix is made yet; smaller leaf
buffers on the small gated branches, or spreading them, are the candidates.

ECO on part-routed timing
-------------------------

While the router ran, the ECO of commit 82a8c85 was tried on run 017's database after two router passes
(19,383 violations), up to its own detailed route, on two threads. It found two faults of the stage:

.. code-block:: text

   slow  before: setup WNS   -400.9 ps  TNS  -407509.7 ps  hold WNS    -68.2 ps
   fast  before: setup WNS     70.8 ps  TNS        0.0 ps  hold WNS    -90.7 ps
   [INFO RSZ-0099] Repairing 1215 out of 4050 (30.00%) violating endpoints...
   (stopped after 25 minutes at -149.7 ps)
   [INFO RSZ-0032] Inserted 2143 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Setup repair ignores ``-max_iterations`` in its main loop, as in the repair stage, and hold repair's cap
of 2% of the cells is an error that ends the stage with no database. Commit 95777bf bounds setup repair
as the repair stage does (5% of the endpoints, three passes each: 22 minutes there, -400.9 to -204.1 ps),
lets hold repair add up to 6% of the cells (3,863 buffers met the 5 ps margin there in 10 minutes), and
catches the cap's error alone, writing it to the stage's report. The kit's L and SL views of a cell
differ only in the implant layer, so the 2,201 threshold swaps keep their place and wires, and 8,711
nets were to be routed again instead of 13,529.

Those figures are of a database with 19,383 violations, whose detours distort timing. The worst setup
path there had 316 ps on one AO21x1 whose load the placement estimate put at 1.4 fF. The worst hold
path (-90.7 ps at FF, ``u_walk_table.bcast_key_q[25]_reg``) had its capture clock 106 ps later than in
the placement estimate of ``6_cts.odb``: 62 ps on the wire from ``clkbuf_3_4_0_clk`` to the walk
table's broadcast clock gate and 40 ps on one leaf buffer of that gated branch. The tree stage and
repair estimate clock wires with M5's resistance; routed clock wires of the upper tree levels are
longer and slower than that.
