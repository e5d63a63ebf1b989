Runs
====

One row for each run that reached a stage. Slack is on ``clk`` at SS (0.63 V, 100 C) with 5% OCV and
30 ps setup uncertainty, estimated from placement wires with ideal clocks where no tree exists. Area
is the standard-cell area as reported by the placer (macros aside) unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 001
     - 18f7b19
     - synthesis, ``WALKS`` = 16
     - not timed
     - not timed
     - not timed
     -
     -
     - 24,536 um2 with macros, 118,718 cells
     - `001 <001_first_synthesis.rst>`_
   * - 002
     - a4a37f5
     - detailed placement, ``WALKS`` = 12, scan stitched
     - -388
     - see record
     - not timed (no tree)
     - not routed
     - not routed
     - 23,930 um2 with macros, 90,084 cells
     - `002 <002_first_placement.rst>`_
   * - 003
     - see record
     - testbench and sign-off function checks on the RTL
     -
     -
     -
     -
     -
     -
     - `003 <003_first_bench.rst>`_
   * - 004
     - 2957609 (RTL of 57e3a05)
     - tree and hold repair, no setup repair
     - -610
     - see record
     - -0.2 ps at FF after repair
     - not routed
     - not routed
     - 96,738 cells
     - `004 <004_tree_trial.rst>`_
   * - 005
     - 1984046, 907ec81
     - testbench, mutants
     -
     -
     -
     -
     -
     -
     - `005 <005_bench_mutants.rst>`_
   * - 006
     - 2f4eae3
     - timing repair after the tree, no setup repair
     - -632
     - -1,050
     - 4.2 ps at SS, 0.8 ps at FF (estimate)
     - not routed
     - not routed
     - 99,443 cells
     - `006 <006_first_pass_tree.rst>`_
   * - 007
     - 2f4eae3
     - global route; detailed route stopped in its third pass
     - not timed
     - not timed
     - not timed
     - 0 (global route)
     - 34,384 after the second pass
     - 99,443 cells
     - `007 <007_first_route.rst>`_
   * - 008
     - 4653020
     - testbench, mutants
     -
     -
     -
     -
     -
     -
     - `008 <008_context_capacity.rst>`_
   * - 009
     - b31033d
     - detailed placement, RTL timing fixes
     - -41.9
     - -1.7
     - not timed (no tree)
     - not routed
     - not routed
     - 89,499 cells
     - `009 <009_rtl_timing.rst>`_
   * - 010
     - d7e317a
     - detailed route, not ended
     - -602 after the tree
     - -1,090
     - 4.1 ps at SS, 0.9 ps at FF (estimate)
     - 0 (global route)
     - 425 after the seventh pass
     - 100,407 cells
     - `010 <010_second_pass.rst>`_
   * - 011
     - 2093994
     - testbench, mutants
     -
     -
     -
     -
     -
     -
     - `011 <011_mutants_after_timing.rst>`_
   * - 012
     - a4b748f
     - setup repair after the tree, stopped
     - -349.9 after the tree, -193.9 in repair
     - -80.1, -60.4 in repair
     - -121.8 before hold repair
     - not routed
     - not routed
     - see record
     - `012 <012_tree_after_timing.rst>`_
   * - 013
     - 6e38e9f, 7fcaaf5 (ECO report)
     - detailed route (eight passes), fill, GDS
     - -422.6 routed (-349.0 after repair, no setup repair)
     - -625.5
     - -24.5 ps at SS, -38.1 ps at FF (extracted)
     - 0 (global route)
     - 344
     - 98,258 cells
     - `013 <013_third_pass.rst>`_
   * - 014
     - f55d7a4, 9f9a425, 0db8659
     - clock tree, before repair
     - -220.5 (f55d7a4), -285.0 (0db8659)
     - -249.0, -371.3
     - not repaired
     - not routed
     - not routed
     - see record
     - `014 <014_gate_enables_and_tree.rst>`_
   * - 015
     - 06f26b0
     - setup repair after the tree, not ended
     - -182.1 after the tree, -53.2 in repair
     - -43.5, -27.8 in repair
     - not repaired
     - not routed
     - not routed
     - see record
     - `015 <015_tree_and_repair.rst>`_
   * - 016
     - c0793d6 to 7250727 (RTL of 06f26b0)
     - tree and setup repair on the 622-row outline; hold repair not saved
     - -245.9 after the first tree, -152.3 after the second; -25.1 in repair
     - -1.19 in repair
     - -138.8 at FF after the first tree, +1.6 in hold repair
     - not routed
     - not routed
     - 24,450 um2 placed, 92,014 cells
     - `016 <016_outline_tree_names.rst>`_
   * - 017
     - a98a1b7 to f527be1 (RTL of 06f26b0)
     - global route; the router's first pass (two global-route settings), scan-order fix checked by sign-off's logic checks
     - -182.8 after the tree, -66.3 after repair
     - -14.3 after repair
     - -3.8 at SS, -7.0 at FF after repair
     - 0
     - see record
     - 24,375 um2 placed, 100,890 cells after repair
     - `017 <017_frozen_rtl_route.rst>`_
   * - 018
     - 95777bf (database of run 017, RTL of 06f26b0)
     - detailed routing, twelve passes, stalled and stopped; ECO tried on a part-routed database
     - -400.9 part-routed (see record)
     - -407.5 part-routed
     - -90.7 at FF part-routed
     - 0
     - 47 after twelve passes
     - 100,890 cells
     - `018 <018_router_stall.rst>`_
   * - 019
     - 838011a (RTL of 06f26b0)
     - floorplan with gaps between stacked IOTLB macros, through global route; the router started
     - -70.3 placed, -63.2 after repair
     - -8.0 after repair
     - +11.2 at SS, -0.9 at FF after repair
     - 0
     - see record
     - 24,376 um2 placed, 99,685 cells after repair
     - `019 <019_macro_gaps.rst>`_
   * - 020
     - 838011a, 8b55d2e (RTL of 06f26b0)
     - detailed route (bounded at pass 10), ECO stopped by the router and left out, stream, views, sign-off
     - -161.9 routed (sign-off)
     - -94.8 routed
     - -27.6 at SS, -44.3 at FF routed
     - 0
     - 17 router markers, 1 short
     - 16,275 um2 of standard cells (sign-off), 99,687 cells
     - `020 <020_routed_frozen_rtl.rst>`_
   * - 022
     - 3c7638c to 6a9835a (placement of run 020)
     - power grid rebuilt on run 020's placement, static drop estimate only
     -
     -
     -
     -
     -
     - 5.53% / 5.11% drop estimate before, 2.72% / 2.58% after (VDD / VSS)
     - `022 <022_grid_east_iotlb.rst>`_
   * - 023
     - ecf23ea (placement of run 020)
     - tree stage trials on run 020's placement, before repair
     - -160.3 as built, -150.9 with slow trunk stages upsized
     - -144.1 as built, -144.9 upsized
     - -104.7 at SS as built, -96.7 upsized
     -
     -
     - clk registers 355 to 540 ps as built, 355 to 521 ps upsized
     - `023 <023_tree_trials.rst>`_
   * - 021
     - 7b9d226 (database of run 020's global route, RTL of 06f26b0)
     - detailed route (bounded at pass 10), then the ECO in the same session, stream, whole sign-off
       (``--record``) and own checks
     - -57.0 routed after the ECO (sign-off)
     - -11.5 routed after the ECO
     - -16.1 at SS, -24.0 at FF routed after the ECO
     - 0
     - 17 after the first routing, 35 after the ECO's routing; 6 shorts in sign-off
     - 16,389 um2 of standard cells (sign-off), 100,810 cells
     - `021 <021_eco_in_session.rst>`_
   * - 024
     - df7d2d2 (synthesis and floorplan of run 020, RTL of 06f26b0)
     - tree and repair, global route (its first try stopped, see record)
     - -70.3 placed, -50.0 after repair, -205.9 on the global routes
     - -6.5 after repair
     - +8.6 at SS, -1.9 at FF after repair
     - 0 (M6 44.6%)
     - not routed
     - 24,394 um2 placed, 99,938 cells after repair
     - `024 <024_grid_tree_ties.rst>`_
   * - 025
     - 2ad005e (clean checkout, empty build folder)
     - ``make signoff``: detailed route (bounded at pass 10) with no ECO, stream, views, whole sign-off
       (SIGNOFF FAIL, 23 passed, ir passing); grid judged on run 024's databases
     - -50.0 after repair, -87.2 after the global-route repair, -120.9 routed
     - -6.5 after repair, -29.9 after the global-route repair, -47.3 routed
     - +9.3 at SS, -13.2 at FF routed
     - 0
     - 27 router markers, 17 over the IOTLB macros
     - 2.73% / 2.58% drop estimate on run 024's placement (VDD / VSS)
     - `025 <025_release_candidate.rst>`_
   * - 026
     - a6de6f4 (branch ``hg``, placement of run 025)
     - tree and repair with the stacked clock gates spread
     - -56.8 after repair
     - -8.2 after repair
     - +8.1 at SS, -1.9 at FF after repair
     -
     - not routed
     - register skew 150.8 ps at SS (150.6 ps as built)
     - `026 <026_spread_gates.rst>`_
   * - 027
     - 78cc408 (placement of run 025)
     - tree and repair with the tree buffers moved back from the macro edges; global route alone
     - -170.8 before repair, -51.8 after repair
     - -7.0 after repair
     - +8.0 at SS, -1.1 at FF after repair; -72.8 at FF on the global routes before their repair
     - 0
     - not routed
     - register skew 129.7 ps at SS (150.6 ps in run 025)
     - `027 <027_tree_buffers_back.rst>`_
   * - 028
     - ca0c927 (run 027's checkout; route stage at 19e3525)
     - global route with repair, detailed route (bounded at pass 10), threshold swap ECO, stream, whole
       sign-off (SIGNOFF FAIL, 23 passed, hold passing)
     - -125.9 after the global-route repair, -122.0 routed, -63.9 after the swap (sign-off)
     - -69.3 after the global-route repair, -72.97 routed, -0.41 after the swap
     - met at every corner (+0.5 at FF)
     - 0
     - 62 router markers, 57 over the IOTLB macros; 19 shorts
     - register skew 158.4 ps at SS routed; 103,650 placed cells
     - `028 <028_tree_buffers_routed.rst>`_
   * - 029
     - eb30739 (routed database of run 025)
     - threshold swap ECO on the routed database, no placement or routing
     - -120.9 routed, -18.8 after the swaps (OpenSTA, extracted)
     - -47.3 routed, -0.090 after the swaps
     - +9.3 at SS, -12.8 at FF after the swaps
     - 0
     - as run 025
     - slew over the limit at 646 pins (1,156 routed); not signed off
     - `029 <029_threshold_swap_eco.rst>`_
   * - 030
     - 2a5bf71 (branch ``g1``; grid 66287c2)
     - grid with the M6 quarter groups off the third IOTLB column, global route with a second slew
       repair, detailed route (bounded at pass 10)
     - -136.7 at the global routes, -52.6 after their repair
     - -49.5 at the global routes, -8.5 after their repair
     - +10.2 at SS, +2.2 at FF after the global-route repair
     - 0 after 4 extra iterations
     - 17 router markers, none over the third IOTLB column; no short; sign-off's lvs passes
     - 101,920 placed cells; after the threshold swap sign-off reads setup -28.6 ps at SS (16
       endpoints), hold -5.7 ps at FF (3), slew at 285 pins at SS, drop 2.83% on VDD (lvs, slack, electrical and ir only)
     - `030 <030_grid_m6_iotlb.rst>`_
   * - 031
     - 55b72a8 (branch ``int``; mended RTL of 1a13a93)
     - the mended RTL from synthesis, global route with the first slew repair bounded at 100 um; setup
       repair without an iteration limit
     - -47.0 after the tree's repair, -170.6 at the global routes, -73.1 after their repair
     - -2.28 after the tree's repair, -135.5 at the global routes, -46.0 after their repair
     - +0.7 at SS, +2.0 at FF after the global-route repair
     - 0 after 11 extra iterations
     - not routed (timing far from met at the global routes)
     - 84,758 synthesized cells, 101,967 after the tree's repair
     - `031 <031_mended_rtl.rst>`_
   * - 032
     - a924f05 (branch ``int``; mended RTL of 1a13a93; run from 706544d, sign-off at d220d8b)
     - run 031's tree, the global route of its trial with setup repair of a fifth of the failing
       endpoints, detailed route (bounded at pass 10), threshold swap, whole sign-off with --record
     - -60.4 at the global routes after their repair, -83.3 routed, -2.4 in sign-off after the swap
     - -33.7 at the global routes, -20.2 routed, -0.005 in sign-off after the swap
     - sign-off +7.6 at SS, +0.4 at FF
     - 0 after 11 extra iterations
     - 0 router violations after pass 10; sign-off's routing, lvs and drc pass
     - 105,923 placed cells, 16,944 um2; SIGNOFF FAIL with 25 passed (slack, clocks, electrical failed)
     - `032 <032_mended_rtl_routed.rst>`_
   * - 033
     - bc33896 (branch ``ndr``; sign-off at 98dc324)
     - the tree's double-spacing rule on the nets ahead of the clock gates only, from the tree stage
       to the final database, whole sign-off (its figures not kept)
     - -14.4 at the global routes after their repair, -71.2 routed, +2.8 in sign-off after the swap
     - -0.36 at the global routes, -2.05 routed, met in sign-off
     - sign-off +1.5 at SS, -5.5 at FF (5 endpoints)
     - 0 after 3 extra iterations
     - 16 router violations after pass 10; sign-off's routing and drc fail, lvs passes
     - 104,729 placed cells, 16,788 um2; SIGNOFF FAIL with 23 passed (routing, drc, slack failed; clocks, electrical open)
     - `033 <033_trunk_rule.rst>`_
   * - 034
     - 5f2a6c2 (RTL of 988171b; sign-off at a76d21a)
     - the region-burst mend from synthesis, SLVT tree buffers, detailed route (bounded at pass 10),
       threshold swap, whole sign-off with --record
     - -32.5 after the tree's repair, -17.2 at the global routes after their repair, -22.8 routed, -13.6 in sign-off after the swap
     - -1.79 after the tree's repair, -0.28 at the global routes, -0.38 routed, -0.06 in sign-off
     - sign-off +14.9 at SS, +0.3 at FF
     - 0 after 4 extra iterations
     - 22 router violations after pass 10; sign-off's routing and lvs fail, drc passes
     - 106,734 placed cells, 16,976 um2; SIGNOFF FAIL with 23 passed (routing, lvs failed; slack, clocks, electrical open)
     - `034 <034_region_bursts.rst>`_
   * - 035
     - b5157cb (RTL of 988171b; run 034's placement; not kept on main)
     - strap bands out of the global routes' M6 and M7, no dummy loads, scan runs by clock arrival, swap
       target 12 ps; from the tree stage to sign-off with --record (figures not kept)
     - -30.2 after the tree's repair, -17.4 at the global routes after their repair, -40.5 routed, -10.5 in sign-off after the swap
     - -1.27 after the tree's repair, -0.26 at the global routes, -2.12 routed, -0.02 in sign-off
     - sign-off +20.5 at SS, +12.1 at TT, +2.9 at FF
     - 0 after 5 extra iterations
     - 38 router violations after pass 10; sign-off's routing, lvs and drc fail
     - 104,862 placed cells; SIGNOFF FAIL with 22 passed (drc, clocks failed; routing, lvs, slack, electrical open)
     - `035 <035_strap_bands_trial.rst>`_
   * - 036
     - 430cf37 (RTL of 988171b; router bound at pass 20, the default since this run; sign-off in the checkout of the commit of its record)
     - M6 straps thinned at the east-facing macro pin edges, shared tie cells, fanout bound, run 035's tree
       and swap target; from synthesis to sign-off with --record
     - -42.3 after the tree's repair, -13.0 at the global routes after their repair, -45.2 routed, -6.2 in sign-off after the swap
     - -2.10 after the tree's repair, -0.31 at the global routes, -1.81 routed, -0.01 in sign-off
     - sign-off +16.9 at SS, +8.2 at TT, -5.1 at FF (14 endpoints)
     - 0 after 4 extra iterations
     - 0 router violations after pass 12 (6 after pass 10); sign-off's routing, lvs and drc pass
     - 104,348 placed cells, 16,719 um2; SIGNOFF OPEN with 25 passed (slack, clocks, electrical open)
     - `036 <036_pin_edge_straps.rst>`_
