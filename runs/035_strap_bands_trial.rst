Run 035: strap bands in the global routes, no dummy loads, scan runs by arrival (trial, not kept)
===============================================================================================

Run 034's synthesis and placement (the RTL of commit 988171b) taken from the tree stage to sign-off
with the flow of commit b5157cb, which changes four stages:

- global route: the keep-out of the grid's M6 and M7 straps, merged into bands, gets a region
  adjustment of 1.0, since inside a group of 0.288 um straps the 0.16 um gaps hold no legal wire and
  run 034's 22 router markers were signal wires on M6 beside straps at macro pin edges;
- tree: ``clock_tree_synthesis -dont_use_dummy_load``;
- scan order: within each run of 12 clock leaves in place order, the leaf whose clock arrives latest at
  the fast corner first;
- threshold swap: on the paths under 12 ps of setup slack, since sign-off read run 034's worst path
  11.9 ps worse than OpenSTA.

It ran as ``make global_route THREADS=8`` and ``make route eco_vt finish THREADS=14`` in a scratch
checkout on a copy of run 034's build folder (every stamp up to the placement matched), then
``make views THREADS=3`` and ``signoff run signoff/tsumebite_iommu.toml -j 12 --record`` in that
checkout at commit b5157cb, with signoff/pending as run 034 left it. The flow on main went back to
commit 5f2a6c2's stages after this run (see the end), so run 034 stays the record, and
``runs/signoff.csv`` keeps run 034's figures.

Two trials before it
--------------------

- One region adjustment for each strap changed no capacity: the global router reported the same M6
  and M7 resources as run 034 (869,615 and 843,480) and the same routes, since it adjusts only the
  routing cells that a region covers whole and a strap's keep-out is narrower than a cell. Merged into
  bands the regions took M6 to 838,876 and M7 to 805,592. On run 034's own repaired tree (scratch
  build) the bands gave -20.7 ps and TNS -383.4 ps at SS after the stage's repair, against -17.2 ps
  and -277.2 ps without them; that build was not routed.
- Global placement with ``-keep_resize_below_overflow 0`` (the timing-driven passes keep none of
  their repair) was stopped after the placement stage: its ``repair_design`` on the legal placement
  inserted 8,642 buffers in 1,770 nets, against the 8,976 buffers that the kept repair left, and the
  stage read -904.7 ps with ideal clocks against -66.4 ps. The buffers of the timing-driven passes are
  therefore needed by slew and load, not surplus.

Tree, repair and global routes
------------------------------

.. code-block:: text

   repair: slow  setup WNS    -30.2 ps  TNS    -1268.5 ps  hold WNS      8.0 ps
           fast  setup WNS    172.6 ps  TNS        0.0 ps  hold WNS     -0.1 ps
           cells 102189, SLVT 4254 (4.2%), 1,514 hold buffers
   clock report (placement parasitics): clk insertion 392.6 ps, skew 113.9 ps; hclk 201.9 ps, 55.1 ps

   slow  global route: setup WNS    -82.9 ps  TNS   -17116.3 ps  hold WNS    -18.3 ps
   fast  global route: setup WNS    158.2 ps  TNS        0.0 ps  hold WNS    -40.3 ps
   global route overflow 0 (5 extra iterations)
   slow  after repair: setup WNS    -17.4 ps  TNS     -261.9 ps  hold WNS     10.5 ps
   fast  after repair: setup WNS    172.1 ps  TNS        0.0 ps  hold WNS      5.3 ps
   680 slew buffers, 31 setup buffers, 1,214 hold buffers; 104,862 cells after the stage

Against run 034 on the same placement: 104,301 cells after the tree's repair became 102,189 (the 1,574
dummy loads gone, 1,514 hold buffers against 1,843), setup before the tree's repair -108.8 ps at 1,971
endpoints against -158.6 ps at 3,280, and hold buffers on scan inputs after the global-route stage 1,117
against 1,417. The stages took 218 s, 671 s and 2,141 s.

Detailed route and the threshold swap
-------------------------------------

The router, bounded at its pass 10, took 58 minutes on 14 threads (the stage 3,816 s, peak 19.3 GB) and
left 38 violations (run 034: 22):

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
     - 60,210
     - 14,898
     - 13,671
     - 1,247
     - 223
     - 83
     - 45
     - 40
     - 39
     - 38
     - 38

Fifteen of them are again at the east pin edge of the walk cache's way 1 data macro (x 235.7 to 236.7
um, y 137 to 153 um): M6 wires beside the M6 straps of the groups at y = 140 and 150 um, and end-of-line,
cut-spacing and short markers among the macro's own ``rdata`` nets. Six are at the east pin edges of
IOTLB banks 1 and 3 way 0 (x 226.7 to 226.8 um). Fifteen are M2, M3 and M4 spacing, corner and short
markers between signal nets and a V4 cut marker of ``clknet_5_3_0_clk`` in one spot of the logic at
(55 to 64, 73 to 75) um, and two more M3 markers lie elsewhere in the logic (45.9, 92.8 and 76.1, 132.8
um); run 034 had none in the logic. So the
bands kept the global routes off the straps, but the markers at the pin edges come from the detailed
router's access to pins under the straps, which the global routes do not decide. The routed wire is
1,163,207 um.

.. code-block:: text

   slow  before: setup WNS    -40.5 ps  TNS    -2115.4 ps  hold WNS     20.5 ps
   fast  before: setup WNS    180.4 ps  TNS        0.0 ps  hold WNS      2.9 ps
   slew over the limit at 148 pins
   swaps 2027 (1,984 in the first pass, on 358 endpoints under 12 ps), kept for hold 36, SLVT 7560 of 110679
   slow  after: setup WNS      7.0 ps  TNS        0.0 ps  hold WNS     20.5 ps
   fast  after: setup WNS    182.2 ps  TNS        0.0 ps  hold WNS      2.9 ps
   slew over the limit at 66 pins

Sign-off
--------

.. code-block:: text

   FAIL  drc          3 of 4 items passed
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (63.35, 74.66)
   OPEN  lvs          6 of 7 items passed
           fail shorts: 6 shorts: _027064_ to _029516_, net22592 to net22607, net22600 to net22602,
           net22196 to net22201, walk cache way 1 data rdata[39] to rdata[47] to rdata[52] and 1 more
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 66 pins over; worst _115182_/A2 0.3594 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.01045 ns (at least 0), prq_ready to u_fault_park.slot_state[2][2]_reg/D;
           4 of 42424 endpoints miss, by 0.02427 ns in all
   FAIL  clocks       13 of 17 items passed
           fail pending/slew/*/TT: nothing fails under the pending row tsumebite_iommu:clocks:slew/*/TT: remove the row
           fail port_skew/func/SS/clk: 0.065981 ns (at most 0.05); 260 of 1135 port registers over
           fail port_skew/func/TT/clk: 0.051251 ns (at most 0.05); 17 of 1135 port registers over
           fail port_skew/func/FF/clk: 0.050365 ns (at most 0.05); 10 of 1135 port registers over
   OPEN  routing      5 of 21 items passed (the router's 38 markers under sign-off's rules)
   SIGNOFF FAIL tsumebite_iommu (not signed off): 22 passed; failed: drc, clocks; open: routing, lvs,
   slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole run took 42 minutes. Hold is met at every corner (+20.5 / +12.1 / +2.9 ps), ir passes. The
figures that ``--record`` wrote were not kept, and signoff/pending keeps run 034's rows.

Against run 034: setup at SS -10.5 ps at 4 endpoints against -13.6 ps at 7 (the same input path from
``prq_ready``, whose gates are SLVT already), placed cells 104,862 against 106,734, clock slew at TT
met (the pending row's item passes), and hold met. Worse: the router's markers (38 against 22), lvs (6
shorts, four of them between signal nets, against 2), one M2 corner-spacing marker of the deck at
(63.35, 74.66) um among the router's markers in the logic (drc failed; run 034 passed), the slew count
(66 pins at SS against 35; the worst is again the 74-load net ``net18099`` of placement buffer
``place18099``, at 359.4 ps), and port skew (66.0 ps at SS against 62.0, and over 50 ps at TT and FF,
51.3 and 50.4 ps, where run 034 met it). The project's clock report on the final database reads
``clk`` insertion 395.7 ps and register skew 133.6 ps at SS (run 034: 394.3 and 126.2), ``hclk``
194.4 and 55.3 ps, and the floorplan check fails only on placed cells (104,862).

Not kept
--------

Run 035 fails drc, which run 034 passes, and ends worse in routing, lvs, the slew count and port skew,
so the flow on main went back to the stages of commit 5f2a6c2 and run 034 stays the layout of record.
What this run showed for the next layout:

- Without the dummy loads and with the scan runs by arrival, the tree and its repair ended with 2,112
  cells fewer (329 of them hold buffers) and the final database with 1,872 fewer, at the same insertion
  delay; the register skew of the routed tree rose by 7.4 ps and port skew by 4.0 ps at SS.
- The threshold swap's 12 ps target took routed setup at SS from -40.5 to +7.0 ps in OpenSTA and to
  -10.5 ps in sign-off.
- The markers at the macro pin edges need the straps themselves kept off the pins' escape, not only the
  global routes; the bands cost 3.5% of M6 and 4.5% of M7 to the global router and came with new
  markers in the logic.
- The slew misses sit on one 74-load net that the global-route stage's repair judges under the limit.
