Run 033: the double-spacing rule on the clock nets ahead of the gates only
==========================================================================

Run 031's global routes read far worse than its placement: -170.6 ps and TNS -135.5 ns at SS before
their repair, against -47.0 ps after the tree's repair, and 11 extra iterations against overflow. This
run gives the tree's double-spacing rule to the clock nets ahead of the clock gates only and rebuilds
the level from the tree stage on. It is ``make global_route THREADS=6`` in a checkout of branch
``ndr`` (commit bc33896), with the build folder started from run 031's synthesis, floorplan, grid,
scan and placement databases, whose inputs the change leaves unchanged (their stamps matched), then
``make route eco_vt finish THREADS=13``.

Cause
-----

Run 031's global routes were read against run 030's flow on the RTL before the mends (scratch
OpenROAD sessions on both ``6_cts.odb`` databases, a fresh global route of each with the stage's
layers and adjustments, which gave the recorded wire length and slack to the decimal):

- The placed databases barely overflow (74 routing cells and 78 tracks of overflow in the first
  extra iteration for the mended RTL). The overflow appears once the tree is built: 1,871 cells and
  5,785 tracks on the repaired tree, against 362 and 631 for the RTL before the mends.
- A few routing cells carry most of it, each with about 200 tracks of overflow from 1 to 12 nets,
  nearly all of them gated-clock nets with the tree's double-spacing rule: the pending buffer's header
  and result clocks at (92 to 95, 95) and (136 to 148, 90) um, pending-buffer and egress clocks at
  (50, 143 to 145) um, and the walk cache's load clocks at (229 to 236, 145) um over its way 1 data
  macro. The rule was on 942 nets, 894 of them behind clock gates.
- The router detoured signal nets round them: nets longer than 1.5 times their HPWL plus 5 um grew from
  5,736 to 6,190, the walk cache's wire over its HPWL from 1.53 to 1.66 with its logic unchanged. The
  worst paths before the repair ran through nets such as one of pipe 0 with 120 um of HPWL routed over
  311 um and 140 vias. One trunk net (``clknet_2_2_0_clk``, the walk table's broadcast gate and eight
  IOTLB macro clock buffers) reached load slews of 294 to 453 ps on the global routes, against 116 to
  157 ps on run 030's.
- The mends also spread the fault park along the west edge (its HPWL to other units rose from 23.4k to
  33.6k um), about half of the extra wire by the trial's estimate, but that alone caused almost no
  overflow.

Fix
---

On run 031's repaired tree, the rule taken off every net behind the gates (the trial kept it on the 48
nets of the main tree) gave 3 extra iterations and -95.7 ps, TNS -43.8 ns before the repair. The tree
stage (commit bc33896) now gives the rule to the non-leaf nets ahead of the clock gates, 185 nets, and
leaves the nets behind the gates on the default rule.

Global route
------------

The tree and its repair gave the same figures as run 031 (-47.0 ps, TNS -2.28 ns, 101,967 cells),
since the rule does not enter the placement estimate. The global-route stage took 3,110 s on 6 threads,
with 3 extra iterations (run 031: 11):

.. code-block:: text

   slow  global route: setup WNS    -96.6 ps  TNS   -41517.9 ps  hold WNS    -66.6 ps
   fast  global route: setup WNS    147.4 ps  TNS        0.0 ps  hold WNS    -21.2 ps
   global route overflow 0
   slow  after repair: setup WNS    -14.4 ps  TNS     -360.4 ps  hold WNS     13.9 ps
   fast  after repair: setup WNS    156.3 ps  TNS        0.0 ps  hold WNS      2.4 ps
   global route overflow after repair 0

.. list-table::
   :header-rows: 1

   * - global routes (same placement)
     - run 032 (rule on 942 nets)
     - run 033 (rule on 185 nets)
   * - extra iterations against overflow
     - 11
     - 3
   * - wire length of the first global route
     - 1,418,602 um
     - 1,375,056 um
   * - setup WNS / TNS at SS before the repair
     - -170.6 ps / -135.5 ns
     - -96.6 ps / -41.5 ns
   * - hold WNS at SS / FF before the repair
     - -87.2 / -119.4 ps
     - -66.6 / -21.2 ps
   * - setup WNS / TNS at SS after the repair
     - -60.4 ps / -33.7 ns
     - -14.4 ps / -0.36 ns
   * - hold WNS at SS / FF after the repair
     - +4.8 / +2.1 ps
     - +13.9 / +2.4 ps
   * - placed cells after the stage (its last legalization)
     - 105,923
     - 104,729

Detailed route and the threshold swap
-------------------------------------

The router, bounded at its pass 10, took 47.5 minutes on 13 threads (run 032: 1 h 48 min) and left 16
violations (run 032: none), spacing and end-of-line markers on M3, M4 and M6 and one cut spacing on
V6, at the supply straps near (60 to 63, 68 to 78) um, (119 to 137, 56 to 65) um, at the east pin
edge of IOTLB bank 3 way 0 (226.8, 59.5 to 60.5 um) and over the walk cache at (236.3, 150 to 154) um.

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
   * - violations after (run 032)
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
   * - minutes (run 033)
     - 12.3
     - 12.2
     - 10.0
     - 5.4
     - 1.3
     - 0.5
     - 0.4
     - 0.3
     - 0.3
     - 0.2
     - 0.2

The routed wire is 1,148,447 um (run 032: 1,171,979 um). On the extracted routed database, and after
the threshold swap (stage ``8_1_vt``, 343 s, its figures of record from a new session):

.. code-block:: text

   slow  before: setup WNS    -71.2 ps  TNS    -2047.1 ps  hold WNS      1.5 ps
   fast  before: setup WNS    159.4 ps  TNS        0.0 ps  hold WNS     -3.2 ps
   slew over the limit at 72 pins
   pass 1: 142 failing endpoints, 999 swaps, SLVT 3902 of 110546
   pass 2: 7 failing endpoints, 13 swaps, SLVT 3915 of 110546
   pass 3: 5 failing endpoints, 0 swaps, SLVT 3915 of 110546
   slew pass 1: 13 drivers of pins over the limit, 13 swaps, SLVT 3928 of 110546
   slew pass 2: 2 drivers of pins over the limit, 0 swaps, SLVT 3928 of 110546
   swaps 1025, kept for hold 27, SLVT 3928 of 110546
   slow  after: setup WNS    -10.7 ps  TNS      -37.1 ps  hold WNS      1.5 ps
   fast  after: setup WNS    161.2 ps  TNS        0.0 ps  hold WNS     -3.2 ps
   slew over the limit at 15 pins

.. list-table::
   :header-rows: 1

   * - routed database (OpenSTA, extracted)
     - run 032
     - run 033
   * - setup WNS / TNS at SS routed
     - -83.3 ps / -20.2 ns
     - -71.2 ps / -2.05 ns
   * - setup WNS / TNS at SS after the swap
     - -18.0 ps / -0.07 ns
     - -10.7 ps / -0.04 ns
   * - hold WNS at SS / FF after the swap
     - +16.6 / +3.4 ps
     - +1.5 / -3.2 ps
   * - pins over the slew limit at SS, routed / after the swap
     - 53 / 5
     - 72 / 15
   * - SLVT cells after the swap
     - 7,861
     - 3,928

Hold at FF misses on the routed wires by 3.2 ps, where the global-route stage's hold repair had left
+2.4 ps against its 10 ps margin (RSZ-0064). No stage repairs hold after routing.

Sign-off
--------

``signoff run signoff/tsumebite_iommu.toml -j 15 --record`` in the checkout of commit 98dc324 (this
flow; documents changed since bc33896), 51 minutes on an otherwise idle machine, with signoff/pending
as run 032 left it:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 771 s
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (60.15, 75.68) in tsumebite_iommu, (60.18, 75.68) in tsumebite_iommu; stock blocks have none
           fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (62.26, 68.88) in tsumebite_iommu; stock blocks have none
   FAIL  slack        32 of 37 items passed, 904 s
           fail hold/func/TT: -0.002199 ns (at least 0), scan_in[5] to u_fault_park.outcome_slot[5]_reg/SI; 1 of 42212 endpoints miss, by 0.002199 ns in all
           fail hold/func/FF: -0.005507 ns (at least 0), scan_in[5] to u_fault_park.outcome_slot[5]_reg/SI; 5 of 42212 endpoints miss, by 0.009983 ns in all
           fail pending/setup/func/SS: nothing fails under the pending row tsumebite_iommu:slack:setup/func/SS: remove the row
   FAIL  routing      6 of 13 items passed, 3057 s
   SIGNOFF FAIL tsumebite_iommu (not signed off): 23 passed; failed: routing, drc, slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off
     - run 032 (rule on 942 nets)
     - run 033 (rule on 185 nets)
   * - setup at SS
     - -2.4 ps, 3 endpoints
     - +2.8 ps
   * - hold at SS / TT / FF
     - +7.6 / +6.8 / +0.4 ps
     - +1.5 / -2.2 / -5.5 ps (5 endpoints at FF, scan inputs)
   * - routing rule markers, shorts
     - 0, 0
     - 16, 0
   * - drc markers (94 of 468 windows)
     - 0
     - 3, at two of the router's markers
   * - lvs
     - passes
     - passes
   * - pins over the slew limit at SS
     - 4 (one clock trunk net)
     - 15 (scan inputs and signal nets)
   * - clock slew at TT
     - 102.1 ps at 19 pins
     - 101.4 ps at 52 pins
   * - port skew at SS / TT / FF
     - 72.9 / 58.5 / 51.5 ps
     - 79.4 / 61.8 / 52.9 ps
   * - register skew at SS (sign-off)
     - 194.8 ps
     - 189.9 ps
   * - placed cells, SLVT
     - 105,923, 7,861
     - 104,729, 3,928
   * - static drop on VDD, power at TT
     - 2.83%, 156.9 mW
     - 2.83%, 156.7 mW

Setup at SS is met in sign-off for the first time. The misses that remain are the router's bound
(16 markers left at pass 10, three of which the deck also reads), hold at the scan inputs of the
fault park's outcome slots by up to 5.5 ps at FF, which no stage after the global routes repairs, and
the clock targets, where the branches behind the gates without the wider spacing give more leaf pins
over the clock slew limit. The figures that the run wrote to ``runs/signoff.csv`` were not kept, since
run 032 fails fewer checks and stays the record.

Left open
---------

The router's bound at pass 10, which run 032's router met with no violation and this one with 16; hold
after routing at FF; the clock targets; the planned size's margin (104,729 placed cells against at
most 102,900).
