Run 036: M6 straps thinned at the macro pin edges, shared tie cells, run 035's tree
===================================================================================

The RTL of commit 988171b (run 034's) laid out from synthesis with the flow of commit 430cf37, which
changes five things over run 034's flow (commit 5f2a6c2):

- grid: every other M6 strap of each group is cut from 1.5 um inside to 1.5 um outside the east-facing
  pin edges of the IOTLB way 0 and walk cache data macros (mirrored, pins east), over the span of each
  edge's pins: 188 strap pieces at 10 edges. The router's markers of runs 034 and 035 lay at those
  edges, M6 wires beside straps whose 0.16 um gaps hold no wire; a cut strap leaves a gap of seven M6
  tracks. No marker of those runs lay at a west-facing pin edge, so those keep their groups whole;
- placement: tie cells shared in squares of 12 um, up to 12 loads each, and nets held to 50 loads in
  the placement repair;
- tree, scan order and threshold swap as in run 035: no dummy loads, scan leaves ordered latest clock
  first within runs of 12, swap on paths under 12 ps of setup slack.

It ran as ``make finish THREADS=7`` in an empty build folder, in the checkout of commit 1132536 (whose
flow is commit 430cf37's; the commit after it changes the README only), with the router bounded at its
pass 10 as the flow then was. The routing stage was then run again from that global-route database in
a second build folder, as ``make finish THREADS=8 DROUTE_END_ITER=20``: the router repeats the first
pass's counts exactly at 7 and 8 threads, and went on to no violation after pass 12. That second
database is run 036's layout; the flow since commit 430cf37's successor bounds the router at pass 20
by default. An earlier start of the same flow on another machine, at 8 to 12 threads by stage, reached
the same figures up to the tree's repair and stopped after the global routes, with -23.9 ps at SS after
their repair against this run's -13.0 ps: the global-route stage's result depends on the thread count.

Grid
----

``make grid-drop`` on the grid stage's database alone (macros with their full-load power, no cells
placed), before the cut and with two variants of it:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run 034's
     - 2.79%
     - 2.59%
   * - all but the middle pair of each group cut over 3 um at every macro pin edge
     - 4.37%
     - 4.10%
   * - every other strap cut, east-facing edges only, from 1.0 um inside
     - 2.81%
     - 2.60%

The flow takes the third, with the strip from 1.5 um inside (the markers of run 034 reached 1.5 um
into the walk cache way 1 data macro). The grid takes 20.9% of the M6 track length (run 034: 21.5%) and
24.4% of the M7.

Synthesis, placement and tree
-----------------------------

Synthesis gives 87,079 cells and 20,530 flops, as for run 034, and the placement stage reports -66.44 ps
at SS with ideal clocks, as in run 034. Tie sharing left 38 of 393 TIELO cells and all 8 TIEHI; the
fanout bound inserted 72 buffers in 52 nets.

.. code-block:: text

   repair: slow  setup WNS    -42.3 ps  TNS    -2102.4 ps  hold WNS      8.0 ps
           fast  setup WNS    177.9 ps  TNS        0.0 ps  hold WNS     -0.1 ps
           cells 102234, SLVT 4636 (4.5%), 1,516 hold buffers
   clock report (placement parasitics): clk insertion 392.6 ps, skew 113.9 ps; hclk 201.9 ps, 55.1 ps

   slow  global route: setup WNS    -89.6 ps  TNS   -28487.6 ps  hold WNS      4.2 ps
   fast  global route: setup WNS    162.4 ps  TNS        0.0 ps  hold WNS    -20.6 ps
   global route overflow 0
   slow  after repair: setup WNS    -13.0 ps  TNS     -306.9 ps  hold WNS     16.7 ps
   fast  after repair: setup WNS    169.3 ps  TNS        0.0 ps  hold WNS     -0.3 ps
   701 slew buffers, 24 setup buffers (4 removed), 1,347 hold cells; 104,302 placed cells after the stage

Cells by stage (placed cells of master type CORE, so macros and the 46 tie cells aside; the floorplan
check counts 104,348 on the final database, tie cells included):

.. list-table::
   :header-rows: 1

   * - database
     - cells
     - buffers
     - delay cells
   * - synthesis (after scan)
     - 87,056
     - 47
     - 0
   * - global placement (its timing-driven repair)
     - 96,026
     - 9,017
     - 0
   * - placement
     - 96,098
     - 9,089
     - 0
   * - tree (2,953 tree buffers)
     - 99,073
     - 12,064
     - 0
   * - tree's repair (port buffers, scan enable tree, setup, hold)
     - 102,234
     - 13,709
     - 1,516
   * - global routes' repair
     - 104,302
     - 14,430
     - 2,863

The stages took 311 s (global placement), 111 s (placement), 249 s (tree), 559 s (repair) and 2,492 s
(global route). Against run 034: 102,234 cells after the tree's repair against 104,301, and 104,302
after the global-route stage (104,348 with the tie cells, the floorplan check's count) against 106,734; setup after the global routes' repair -13.0 ps against
-17.2 ps.

Detailed route and the threshold swap
-------------------------------------

With the bound at pass 10 the router took 75 minutes on 7 threads (the stage 4,801 s, peak 18.2 GB)
and left 6 violations, none at a macro pin edge: three M3 spacing markers between VSS and signal wires
at (119.3, 67.5), (158.3, 46.5) and (179.8, 141.0) um, an M5 spacing and a V4 cut spacing marker on the
tree net ``clknet_5_3_0_clk`` at (55.6, 73.0) um, and an M2 corner spacing marker at (134.5, 146.8) um.
Sign-off on that database (``signoff run signoff/tsumebite_iommu.toml -j 6 --record`` with run 034's
pending rows, 46 minutes; its figures were replaced by the run below) read five of those markers under
its routing rules (the M5 spacing marker not among them) and no short in lvs, and failed lvs only on
run 034's pending row for its shorts. With the bound at pass 20 the router repeated passes 0 to 10 and ended with none after
pass 12, in 66 minutes on 8 threads (the stage 4,218 s, peak 18.7 GB, beside that sign-off).

Counted from the router's reports of each pass, markers within 3 um of a macro's pin edge (east edges
of the mirrored macros, west edges of the others) numbered 341 after pass 1, 202 after pass 2, 8 after
pass 3, 2 after pass 4 (at the west edge of IOTLB bank 2 way 1 tag) and none from pass 5 on; run 034's
22 and run 035's 38 after pass 10 lay at those edges.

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
     - 11
     - 12
   * - violations after (run 036)
     - 61,415
     - 14,623
     - 13,718
     - 1,213
     - 182
     - 70
     - 33
     - 12
     - 9
     - 9
     - 6
     - 6
     - 0
   * - violations after (run 034, bound at pass 10)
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
     -
     -

The routed wire is 1,161,775 um (run 034: 1,171,648 um). On the extracted routed database and after
the threshold swap (stage ``8_1_vt``, 337 s):

.. code-block:: text

   slow  before: setup WNS    -45.2 ps  TNS    -1811.1 ps  hold WNS      6.3 ps
   fast  before: setup WNS    180.2 ps  TNS        0.0 ps  hold WNS     -5.1 ps
   slew over the limit at 65 pins
   swaps 1536 (1,495 in the first pass, on 299 endpoints under 12 ps), kept for hold 30, SLVT 7464 of 110165
   slow  after: setup WNS      7.8 ps  TNS        0.0 ps  hold WNS      6.3 ps
   fast  after: setup WNS    182.1 ps  TNS        0.0 ps  hold WNS     -5.1 ps
   slew over the limit at 1 pins

The hold miss at FF is there before the swap: the global routes' estimate read -0.3 ps after their
repair, with a 10 ps margin in the repair.

Sign-off
--------

``signoff run signoff/tsumebite_iommu.toml -j 14 --record`` in the checkout of the commit that brought
this record, before the record and the README were written (its flow, constraints and pending rows),
40 minutes, with signoff/pending holding this run's rows:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed (VDD 2.8704% at IOTLB bank 1 way 1 data, VSS 2.4666%)
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_pending_buffer.gen_half[1].u_half.gen_entry[5].pa_r[27]_reg/SI 0.321 ns (at most 0.32)
           fail slew/shift/SS: the same pin
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.006234 ns (at least 0), prq_ready to u_fault_park.slot_state[2][2]_reg/D; 3 of 42424 endpoints miss, by 0.01254 ns in all
           fail hold/func/FF: -0.005143 ns (at least 0), gen_pipe[1].u_pipe.hold_q[7]_reg/QN to gen_pipe[1].u_pipe.t_result_q[7]_reg/D; 14 of 42330 endpoints miss, by 0.02573 ns in all
           fail hold/shift/FF: the same 14 endpoints
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.063668 ns (at most 0.05), u_core_config.page_response_count_q[13]_reg/CLK at 0.2771, mean 0.3408; 179 of 1135 port registers over
           fail slew/func/TT and slew/shift/TT: 75.729 ps (at most 60), gen_bank[3].u_bank.lookup_valid_q_reg/CLK; 23 of 20530 pins over
   PASS  routing      7 of 7 items passed
   SIGNOFF OPEN tsumebite_iommu (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold is met at SS (+16.9 ps) and TT (+8.2 ps); setup is met at TT (+111.8 ps) and FF (+172.3 ps); power
at TT on the workload is 157.7 mW. The sign-off of the database routed to pass 10 (above) read the same slack,
clocks, electrical and ir figures to within 0.01 ps and 0.01%, with routing open on its five markers.

The project's own checks on the final database and the RTL (``make -k final-floorplan check-gds-layers
clock-report xcheck scan-shift bench-figures merge-check``): GDS layers, the four-state reset check,
scan shift (16 chains), bench figures and merge check pass; the floorplan check fails on placed cells
(104,348, its own count, against at most 102,900) and the clock report on the specification's targets:

.. code-block:: text

   clock scene sinks             count  first ps   mean ps   last ps  skew ps
   clk   slow  registers         20211     266.9     340.8     401.7    134.8
   clk   slow  with macros       20232     247.1     340.7     401.7    154.5
   hclk  slow  registers           319     139.9     162.2     195.7     55.8

Against the figures that the misses of runs 028, 032 and 034 stood at:

.. list-table::
   :header-rows: 1

   * - figure
     - run 028
     - run 032
     - run 034
     - run 036
   * - clk insertion / register skew at SS (clock report)
     - 482.7 / 158.4 ps
     - 509.2 / 194.8 ps
     - 394.3 / 126.2 ps
     - 401.7 / 134.8 ps
   * - hclk insertion / skew at SS
     - 203.8 ps / -
     - 205.5 ps / 52.1 ps
     - 195.2 / 54.1 ps
     - 195.7 / 55.8 ps
   * - port skew at SS / TT / FF (at most 50 ps)
     - 65.9 / 57.6 / -
     - 72.9 / 58.5 / 51.5 ps
     - 62.0 / 47.8 / 40.8 ps
     - 63.7 / 48.7 / 42.1 ps
   * - placed cells (at most 102,900)
     - 103,650
     - 105,923
     - 106,734
     - 104,348
   * - setup at SS (sign-off)
     - -63.9 ps
     - -2.4 ps, 3 endpoints
     - -13.6 ps, 7 endpoints
     - -6.2 ps, 3 endpoints
   * - hold at SS / TT / FF (sign-off)
     -
     - +7.6 / +6.8 / +0.4 ps
     - +14.9 / +9.7 / +0.3 ps
     - +16.9 / +8.2 / -5.1 ps (14 endpoints)
   * - router markers; sign-off routing, lvs, drc
     - 61; fail, fail, -
     - 0; pass, pass, pass
     - 22; fail, fail (2 shorts), pass
     - 0; pass, pass, pass
   * - pins over the slew limit at SS
     - 607
     - 4
     - 35
     - 1
   * - clock slew at TT (at most 60 ps)
     - 161.8 ps at 49 pins
     - 102.1 ps at 19 pins
     - 82.2 ps at 44 pins
     - 75.7 ps at 23 pins
   * - static drop on VDD / VSS
     -
     - 2.83% / -
     - 2.84% / 2.43%
     - 2.87% / 2.47%

Run 036 mends routing and lvs and betters run 034 in setup, placed cells, the slew count and clock slew
at TT. It ends worse than the earlier figures in hold at FF, placed cells (against run 028), setup
(against run 032), clock slew at TT (against run 032's pin count), ``clk`` insertion and register skew,
``hclk`` skew and port skew at SS (against run 034). The tree has no dummy loads in this flow (1,574
cells in run 034); run 035, the same tree flow on run 034's placement, read 7.4 ps more register skew
than run 034.

Trials not kept
---------------

Two trials ran beside the run, each in a scratch build folder; neither is in the flow, and their scripts
are not kept.

Delay cells ahead of early port registers, at the tree stage. On this run's placement, a step after
the tree's macro clock buffers put one delay cell ahead of the clock pins of the port registers (those
that the functional mode's port budgets time, 1,132 of ``clk`` and 183 of ``hclk``) more than 35 ps
before their clock's mean arrival, one cell for each leaf net, at their centre:

.. list-table::
   :header-rows: 1

   * - tree stage
     - delay cells
     - ``clk`` port registers at SS (mean 346.3 ps before the cells)
     - after the tree's repair: setup at SS, TNS
     - cells
     - ``clk`` insertion, register skew
   * - this run
     - 0
     - 242.4 to 375.5 ps
     - -42.3 ps, -2,102.4 ps
     - 102,234
     - 392.6, 113.9 ps
   * - HB1xp67 per leaf, BUFx2 where the slew at SS passed 80 ps
     - 54
     - 275.2 to 395.9 ps
     - -56.6 ps, -5,861.6 ps
     - 102,377
     - 396.3, 117.6 ps
   * - the delay cell stepped up to HB4xp67 while the leaf stayed 35 ps early
     - 54
     - 288.2 to 426.8 ps
     - -62.9 ps, -11,880.7 ps
     - 102,694
     - 428.5, 149.8 ps

The cells brought the earliest port registers nearer the mean but took others later than 50 ps after
it, and the repair stage ended with worse setup, more cells and a wider tree, so the step was not kept.
The search found the port registers by their ports' fan-out with the functional mode's case analysis:
with ``test_mode`` free, the reset's bypass reaches every register with a synchronous reset (2,816
``clk`` registers).

Launch-side tree buffers to LVT, on the routed database. To mend the hold misses at FF without routing,
a pass after the threshold swap swapped SLVT tree buffers that clock a failing endpoint's launch register
and not its capture register to their LVT twins, from the leaf up, keeping a swap when the session's
timing read the endpoint better and no worse slack elsewhere. It swapped 14 buffers, five of them trunk
buffers above pipe 1's hold gate, and the session read every endpoint mended; the stage's check in a new
session, on the same parasitics, read hold at FF -13.5 ps and setup at SS -54.3 ps. So the session's
own timing did not follow the swaps of tree buffers (the threshold swap's comments note the same
mismatch for its swaps of long nets' drivers); the cause was not looked into, and the trial was not
kept.

``make views THREADS=4`` then wrote all 15 views from the final database (each mode and corner's model
in a session of its own).

Left open
---------

Hold at FF on pipe 1's ``t_result_q`` registers; setup at SS on the ``prq_ready`` path; the clock targets
(insertion 401.7 and skew 134.8 against 350 and 40 ps, ``hclk`` skew, port skew at SS, clock slew at
TT); slew at one pin; the planned size's margin. No ECO on the routed database with routing works in
this flow yet.
