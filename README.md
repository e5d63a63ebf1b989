# Tsumebite-IOMMU

Tsumebite-IOMMU is the device-write translation and page-request unit of one root complex. Two root
ports send 128-bit write headers; the unit finds each requester's address space in a context cache,
translates the page through a four-bank IOTLB or a four-level table walk over AXI4, and sends the
translated header to the coherent fabric. A write that faults is parked in a descriptor store while a
page request goes out, and is retried in arrival order when the page response arrives. It is one flat
level, `tsumebite_iommu`, in SystemVerilog, laid out on ASAP7 with M8 and M9 removed at 1.0 GHz, with
21 SRAM macros.

![Placement of run 036: macros by unit, cells coloured by top-level unit, pins by edge](runs/layout.png)

The picture shows the final database of run 036 (the RTL with its four mends after release 1.0, whose
database is run 025's), and [runs/layout_routed.png](runs/layout_routed.png) shows its signal wires by layer. You can draw both for any routed database with `make layout-picture PICTURE_ODB=FILE`.

The specification is [doc/specification.rst](doc/specification.rst), the port-level contract
[doc/interface.rst](doc/interface.rst), the review table [doc/design_review.rst](doc/design_review.rst),
the protocol models [doc/protocol_models.rst](doc/protocol_models.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/index.rst).

## Status

The design is **not signed off**.

**RTL.** Release 1.0 (commit 2ad005e) holds the RTL frozen at commit 06f26b0. The RTL since then
mends four faults that broke the requirements for legal input, each with a testbench case that fails on
the earlier RTL and a fault patch in `tests/cases/` that takes the mend out again:

| fault | mend | case |
|---|---|---|
| a parked stream that keeps writing never freed its slot, so its writes were throttled or left faulted for as long as it wrote | a replaying slot takes no new write, and stage I holds the stream's next write until the slot frees | `slot_free` |
| a new walk compared VA[47:30] until its walk cache probe returned, and the writes it no longer covered waited for its end | a waiting write or replay looks up again as soon as its walk narrows past its page | `region_walks`, with the replay case in the miss run |
| after that mend, the writes left out by a narrowing all merged into the first of them to walk, which again compared VA[47:30] until its own probe returned, so a burst of misses in one 1 GB region started about one walk per probe time | a new page walk starts at the width that a walk of its region in the table has already read past; a level 3 or level 2 read that another walk of the same region is making waits for it, and a walk cache probe waits for the fills queued before it | `region_bursts`, also in the miss run |
| during an invalidation's sweep every miss started a walk or context fetch of its own | a context fetch that starts after the start fills and takes merges, and a page walk that starts during the sweep takes merges until it ends and fills nothing | `sweep_merges` |

The mends were reviewed from the requirements and the specification alone, and the review's findings
are in [doc/design_review.rst](doc/design_review.rst) (R3-1 to R3-6 for the first three, R4-1 to R4-6
for the region-burst mend). Finding R3-1, a page walk of the sweep built from a context read before
the start, is mended by the second half of the sweep row above. Finding R4-1, walks that start below
level 3 while the walk cache has lost the level 3 entry and then read it one after another, is mended
by a second walk cache probe of a withdrawn walk, and `region_bursts` ends with that case (999 cycles
and one level 3 read; 4,030 cycles and 11 reads without the second probe). All 20 runs of
`make -f tb/tb.mk bench` pass on the RTL, and each of the eight directed runs outside sign-off's twelve
fails on its fault patch (`make -f tb/tb.mk bench-faults`). With 20-cycle table reads, 40 misses in 40
2 MB regions of one 1 GB region now leave in 306 cycles with 12 reads outstanding, against 300 cycles
for 40 different 1 GB regions (758 cycles and 3 reads before the mend).
Sign-off's function checks on it (`signoff-function` and `signoff-mutants` of CI on commit 5f2a6c2, no
sign-off) pass: bench 16 of 16 items, 99.68% of lines (2,455 of 2,463), 99.11% of branches (886 of
894), and mutants 27 of 30 (90%) and 20 of 20 in control logic, the three survivors being those the
specification explains. Run 036's whole sign-off (below) gives the same figures.
Synthesis maps it to 87,079 cells and 20,530 flops (84,758 and 20,471 before the region-burst mend,
82,787 and 20,432 before the mends, the same flow).

**Layout.** Run 036 is the layout of record and the latest whole sign-off, and
[runs/signoff.csv](runs/signoff.csv) and [signoff/pending](signoff/pending) come from it. It lays out
the RTL of commit 988171b from synthesis with the flow of commit 430cf37, the router bounded at its pass
20 (the flow's default since this layout): `make finish THREADS=7` to the global routes, then the routing,
threshold swap and finish stages at `THREADS=8 DROUTE_END_ITER=20`
([runs/036](runs/036_pin_edge_straps.rst)). Against run 034's flow, the grid cuts every other M6 strap
of each group over a 3 um strip at the ten east-facing pin edges of the IOTLB way 0 and walk cache data
macros, placement shares tie cells in squares of 12 um and holds nets to 50 loads, the tree has no
dummy loads, the scan chains' clock leaves run by arrival, and the threshold swap aims at 12 ps of setup
slack.

The router ended with no violation after pass 12 (6 after pass 10), and from pass 5 on none of its
markers lay at a macro pin edge. Sign-off (`signoff run signoff/tsumebite_iommu.toml -j 14 --record` in
the checkout of the commit that brought this layout, before its README and run record were written,
40 minutes) gave **SIGNOFF OPEN**, not signed off: 25 checks passed, routing, lvs and drc among them,
and three are open under the rows of signoff/pending:

- slack: hold at FF misses by 5.1 ps at 14 of 42,330 endpoints, from pipe 1's `hold_q` registers to
  its `t_result_q` registers (run 034 met hold at every corner); setup at SS misses by 6.2 ps at 3 of
  42,424 endpoints on the input path from `prq_ready` to the fault park's slot state registers.
- clocks: port skew 63.7 ps at SS (met at TT and FF), clock slew 75.7 ps at 23 pins at TT.
- electrical: one pin over the slew limit at SS (321 ps against 320), in both modes.

Routing (no marker, no short), lvs (no short, no open) and drc pass, and static drop is 2.87% on VDD
and 2.47% on VSS. The project's
own checks on the final database pass except the placed-cell margin (104,348 cells against at most
102,900) and the clock report's targets (`clk` insertion 401.7 ps and register skew 134.8 ps, `hclk`
195.7 and 55.8 ps, at SS).

Against the misses stated before this layout (run 028's, and each figure that run 032 or run 034
improved), run 036 is as good or better in routing and lvs (clean, as run 032) and the slew count (1
pin against 4), and better than run 034 but not run 032 in setup at SS (-6.2 ps against -13.6 and -2.4)
and clock slew at TT (23 pins against 44 and 19). It is worse in hold at FF (-5.1 ps, where run 034 met
it), placed cells (104,348 against run 028's 103,650, though fewer than run 034's 106,734), `clk`
insertion and register skew (401.7 and 134.8 ps against 394.3 and 126.2), `hclk` skew (55.8 ps against
52.1) and port skew at SS (63.7 ps against 62.0). The tree has no dummy loads in this flow (1,574 cells
in run 034); run 035, the same tree flow on run 034's placement, read 7.4 ps more register skew than
run 034. Two trials toward these figures, delay cells ahead of early
port registers and a hold mend by tree-buffer swaps on the routed database, made them worse and are
not in the flow (run 036's record).

The earlier layouts, from release 1.0's run 025 to run 035, are in the runs table of
[runs/index.rst](runs/index.rst), each with its record.

The flow has, since the release, a threshold swap ECO on the routed database (stage `8_1_vt`,
`flow/eco_vt.tcl`). The kit's LVT and SLVT cells share their outline and pins, so the stage swaps the
cells of the paths under 12 ps of setup slack and the drivers of the pins over the slew limit to SLVT
without placing or routing anything again, keeping every cell with under 10 ps of hold slack at its
outputs. In run 036 it took the routed setup at SS in OpenSTA from -45.2 to +7.8 ps and the pins over the
slew limit from 65 to 1.

Each figure names the run that gave it, and the runs table in [runs/index.rst](runs/index.rst) gives the
commit of each run. The table gives run 025's sign-off and own checks, and beside them those of run
036, the latest whole sign-off on record, unless a row says otherwise. Run 025 is of the RTL before
the mends, run 036 of the RTL with all four.

| target | limit | release 1.0 (run 025) | run | run 036 (mended RTL) |
|---|---|---|---|---|
| hit latency (bench `FIGURE hit_latency_cycles`) | at most 8 cycles | 6 | run 025 (sign-off) | 6 |
| hit throughput (bench `FIGURE hit_translations_per_cycle`) | 2.0 | 2.000 | run 025 (sign-off) | 2.000 |
| testbench runs passing | every run | sign-off's bench 16 of 16 items (run 025); 16 of 16 in `make -f tb/tb.mk bench` (commit aab1c7f) | run 025, commit aab1c7f | sign-off's bench 16 of 16 items; 20 of 20 in `make -f tb/tb.mk bench` (commit a76d21a, the same RTL) |
| line and branch coverage | 90% each | 99.66% of lines, 99.06% of branches | run 025 (sign-off) | 99.68% of lines, 99.11% of branches |
| mutants caught | 85% all, 70% control | 86.7% (26 of 30), 95% (19 of 20) in run 025's sign-off; 90.0% (27 of 30), 100% (20 of 20) with the runs `response_match` and `replay_turns` (`signoff run --only mutants` on commit aab1c7f, after the release) | run 025, commit aab1c7f | 90.0% (27 of 30), 100% (20 of 20) |
| outline | 3:2 at 56%, die at most 43,402 um2 | die 255.15 x 170.10 um (43,401 um2), core 251.91 x 167.94 um, 55.81% at the start | run 025 | as run 025, 56.27% at the start |
| cells | planned 98,000 placed within 5% (the requirements estimated about 50,000) | 82,766 synthesized, 102,869 placed in the final database | run 025 | 87,058 synthesized (sign-off's count), 104,348 placed, 1,448 over the margin |
| placed setup slack at SS on `clk` (ideal clocks) | no worse than -50 ps | -70.3 ps | run 019 (run 020's placement; run 025's place stage does not report it) | -66.4 ps (run 036's place stage) |
| setup slack at SS after the tree and repair (placement parasitics) | 0 | -50.0 ps, TNS -6.5 ns | run 025 | -42.3 ps, TNS -2.10 ns |
| setup and hold at the global routes after their repair | 0 | setup -87.2 ps at SS (TNS -29.9 ns), hold +1.6 ps at SS and -62.1 ps at FF | run 025 | setup -13.0 ps at SS (TNS -0.31 ns), hold +16.7 ps at SS and -0.3 ps at FF |
| setup slack after routing (sign-off) | 0 | -120.9 ps at SS, 1,606 of 42,228 endpoints, TNS -47.54 ns; met at TT (+89.4 ps) and FF (+154.9 ps) | run 025 | -6.2 ps at SS, 3 of 42,424 endpoints, TNS -12.5 ps, after the threshold swap (-45.2 ps routed, OpenSTA); met at TT (+111.8 ps) and FF (+172.3 ps) |
| hold slack after routing (sign-off) | 0 | -13.2 ps at FF (112 endpoints, bank 1's lookup keys); +9.3 ps at SS and TT | run 025 | -5.1 ps at FF (14 of 42,330 endpoints, pipe 1's `hold_q` to `t_result_q`); +16.9 ps at SS, +8.2 ps at TT |
| SLVT share | at most 25% | 2,989 of 102,869 cells (2.9%) | run 025 | 7,464 of 104,348 cells (7.2%), the tree's buffers among them |
| `clk` insertion delay and skew at SS (registers) | 350 ps, 40 ps | 491.2 ps, 175.2 ps (with the macros 228.6 ps) | run 025 (`make clock-report`, extracted) | 401.7 ps, 134.8 ps (with the macros 154.5 ps) |
| `hclk` insertion delay and skew at SS | 200 ps, 40 ps | 203.1 ps, 54.2 ps | run 025 | 195.7 ps, 55.8 ps |
| global route overflow | 0 | 0 after 14 extra iterations, and 0 after the repair's incremental routing | run 025 | 0 after 4 extra iterations, and 0 after the repair's incremental routing |
| router DRC | 0 | 27 after pass 10: 17 over the IOTLB macros of banks 2 and 3, 5 in the pending buffer's header-gate cluster | run 025 | 0 after pass 12 (6 after pass 10, none at a macro pin edge) |
| static IR drop (sign-off) | 3% | 2.52% (17.7 mV) on VDD at the east IOTLB column, 1.95% (13.7 mV) on VSS | run 025 | 2.87% (20.1 mV) on VDD at IOTLB bank 1 way 1 data, 2.47% (17.3 mV) on VSS |
| sign-off routing, lvs, drc | clean | routing 26 rule markers, 9 shorts among them; lvs 5 shorts; drc passes in 94 of 468 windows | run 025 | routing passes (no marker, no short); lvs passes; drc passes in 94 of 468 windows |
| sign-off electrical and clocks | clean | slew at 1,156 pins at SS (worst 0.74 ns), 203 at TT, 78 at FF; load at 3 pins (48.3 fF against 46.1); clock slew 246.9 ps at 82 pins at TT; port skew 60.1 ps at SS, 52.5 at TT, 50.8 at FF | run 025 | slew at 1 pin at SS (0.321 ns, in both modes), none at TT and FF; no load over its limit; clock slew 75.7 ps at 23 pins at TT; port skew 63.7 ps at SS, met at TT (48.7) and FF (42.1) |
| sign-off structure, design, equiv, rtl, gatesim, crossings, sdc, power, macros, grid, placement, parasitics, corners, ir, drc | pass | every item passes | run 025 | every item passes |
| power at TT on the workload (sign-off) | | 155.2 mW (macros 133.3 mW) | run 025 | 157.7 mW |
| own checks on the final database and the RTL | pass | on the final database, floorplan targets 13 of 13 (SLVT share, pin edges, routing layers, outline, utilization, placed cells), GDS layers and scan shift 16 of 16 chains pass, and the clock report fails (above); on the RTL, the four-state reset simulation, bench figures and merge check pass | run 025 | on the final database, floorplan targets 12 of 13 (placed cells over the margin), GDS layers and scan shift pass, and the clock report fails; on the RTL, the four-state reset simulation, bench figures and merge check pass |

Figures that rest on the fakeram macros' typical-only views are estimates.

The release run, `signoff run signoff/tsumebite_iommu.toml --release -j 2` in the checkout of commit
2ad005e on run 025's database (2 h 57 min beside other runs), reads:

    SIGNOFF FAIL tsumebite_iommu (not signed off): 23 passed; failed: rtl, routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Its routing, lvs, slack, clocks and electrical items are those of the table. Its record check passes
(17 of 17 figures as in runs/signoff.csv). Its rtl check fails where run 025's own sign-off run passed
(20,547 of 20,547 registers proved equal to the RTL): 1,287 of 20,492 registers' next states and 332 of
1,563 macro inputs differ from the RTL. In the release run the check read the RTL a second time, about
an hour after the first, with a script that renames every wire (`rename -enumerate`, in the check's
`read_slang-optimised` folder), and run 025's run has no such reading. The netlist and RTL are the same
files in both runs, so the difference lies in the check's own course. The rtl check alone on the same
database afterwards (`--only rtl -j 2`) passed all 6 items in 345 s with the first reading only, which
suggests a time limit on a loaded machine, though the check's log does not say so
([runs/025](runs/025_release_candidate.rst)).

### Closed

- Specification, interface, reset rules, review table and integration notes in `doc/`, with the planned
  size of 98,000 placed cells and its breakdown by unit in the specification's size section.
- Protocol models of the messages and of the stage T pipeline (`make model`, outside CI).
- The whole RTL with its 21 macros, own macro models in `sim/`, and the self-checking testbench with
  its reference model. Eight directed runs outside sign-off's twelve (`drain_park`, `slots_full`,
  `response_match`, `replay_turns`, `slot_free`, `region_walks`, `region_bursts`, `sweep_merges`) and
  the merge case inside the miss run are each seen to fail on a fault patch in `tests/cases/`. The
  fault run repeats the cases of `response_match`, `replay_turns` and `slot_free`, the miss run those of
  `region_walks` and `region_bursts`, and the inval run those of `sweep_merges`, so that sign-off's
  mutants meet them.
- The locked outline: 622 rows, the floorplan check's utilization item passes (55.81%), and the pad feed
  points of [signoff/tsumebite_iommu.sources.toml](signoff/tsumebite_iommu.sources.toml) are the 20 um
  array from (10, 10) um that the specification gives.
- Static IR drop: with the grid of commits 9bf2783, 2ad005e and 66287c2, sign-off's ir check passes on
  run 036 (2.87%, 20.1 mV, on VDD and 2.47% on VSS, against 3%), with every other M6 strap cut at the
  east-facing macro pin edges.
- Routing, LVS and DRC on run 036 (drc on the windows it draws, below): the router's markers at the
  macro pin edges, with their shorts to the supplies in runs 034 and 035, are gone.
- Release 1.0 (commit 2ad005e, run 025): `make signoff` from a clean checkout with an empty build folder
  rebuilt the level to GDS, wrote the views and ran sign-off and the project's own checks.
- Register names: synthesis maps the unpacked arrays to flops before the coarse passes, and sign-off's
  rtl check pairs every register (run 016).
- Flow stages from synthesis to the hand-off views, with global routing as a stage of its own that
  stops on overflow, the ECO on the routed database as a scripted step of the routing stage, in
  the router's own session (repair of slew and load, setup with SLVT, hold at both corners), and `make views`, which writes the GDS, LEF, netlists, SPEF,
  stand-alone SDC and Liberty models by mode and corner, each in a session of its own. Run 025 built
  all 15 views from its final database.
- Own checks for `make signoff`, each seen to refuse a bad input (`make own-checks-fault`). On the
  final database: floorplan and scan targets with SLVT share, pin edges, routing layers, outline,
  utilization and placed cells; GDS layers; scan shift of every chain; clock insertion and skew. On the
  RTL: the four-state reset simulation, the bench figures and the merge case. The layout pictures' size
  is checked on the committed pictures. Flat timing across a hierarchy does not apply,
  because the design is one flat level.
- CI in about 16 to 31 minutes on ten to four cores (below).

### RTL freeze

Release 1.0 holds the RTL of commit 06f26b0. The RTL since then changes only to mend the faults in
the table above, each with a testbench case that fails without its mend. The outline is die 255.15 x 170.10 um, core (1.62, 1.08) to (253.53, 169.02) um, 622 rows.

### Open

Run 036 misses the targets of its column above. Each miss stands in [signoff/pending](signoff/pending)
with its figure, cause and attempts, sign-off's under its own keys and the project's checks under keys
without a colon.

- Hold at FF misses by 5.1 ps at 14 endpoints, pipe 1's `hold_q` to `t_result_q` registers, where the
  capture leaf came out of routing later than the global routes' estimate; the paths hold a delay cell
  and LVT gates already. Run 034 met hold at every corner. Mending it needs delay cells with routing on
  the routed database, and no ECO in a session of its own works in this flow yet: on run 034's database
  the router stopped with DRT-1231 on a pin of an untouched scan-enable net and then routed the die
  again, and the resizer stopped with RSZ-0074 (run 034's record); swapping launch-side tree buffers to
  LVT made hold and setup worse (run 036's record).
- Setup at SS misses by 6.2 ps at 3 endpoints, on input paths from `prq_ready` to the fault park's
  slot state registers, which are clocked about 60 ps before the mean arrival that the port budget
  counts from; OpenSTA reads +7.8 ps on the same database (run 032: -2.4 ps).
- Slew: one pin at SS over the limit (321 ps against 320), in both modes.
- Clock tree: insertion delay and skew miss the specification's 350 and 40 ps (401.7 and 134.8 ps),
  `hclk` skew misses 40 ps (55.8 ps), 17 of the 21 macros lie outside their 30 to 50 ps lead at the
  tree stage, clock slew misses at 23 pins at TT (75.7 ps), and port skew misses 50 ps at SS (63.7 ps).
  The gated registers sit behind the gate and three subtree levels. Run 034, whose tree had dummy
  loads, read 126.2 ps of register skew and 62.0 ps of port skew.
- Size: the mends cost 4,313 synthesized cells (87,079 against 82,766 at the release); global
  placement's timing-driven repair adds 8,970 buffers, the tree 2,953, and the hold repairs 2,863
  delay cells. The final database holds 104,348 placed cells against at most 102,900 (run 028: 103,650).
- Review findings left open (doc/design_review.rst): a stream whose slot replays a long list holds
  its root port at ingress until the list has left (R3-3), and an invalidation's sweep stops
  translation on both ports while it runs (R3-5).
- The protocol models cannot show review finding R3-1, since neither gives a context its own table
  root, so only the testbench covers it. A filled walk entry stays in `HOLD` beyond its two cycles for
  as long as a write in R matches it (`hold_extend` in `rtl/walk_table.sv`, stated in the
  specification's Walk entries), so a port that writes inside the walk's page in every cycle keeps the
  entry out of use; the pipeline model does not cover the extension, and no run measures its effect.
- The shift-mode Liberty models lack arcs through the gated registers, which OpenSTA leaves unclocked
  in that mode (doc/integration.rst). `make views` wrote all 15 views of run 036 from its final database
  (each mode and corner's model in a session of its own).
- Mutants: sign-off's mutants catch 27 of 30 and 20 of 20. The three survivors change nothing at the
  ports, and the specification's verification plan gives the reason for each. That reason rests on
  reading the RTL and on simulation, not on a proof.
- DRC: sign-off's deck runs on 94 of the die's 468 windows, so its pass covers a fifth of the die.
- `make grid-drop` on run 034's placed database (`5_place.odb`) reads 18.9% of static drop on VSS at
  the walk cache's way 1 tag macro (12.95% on VDD), where the same command on run 034's global-route
  database reads 2.85% on VDD and 2.65% on VSS, on its final database 2.85% and 2.63%, and sign-off's
  ir check 2.84% and 2.43%; on the tree database it stops on the tree's unconnected cells (PSM-0069). The grid's shapes over that macro are
  the same in both databases; the cause was not found, so the estimate on a placed database is not to
  be trusted until it is.
- Release 1.0's `--release` run failed its rtl check where run 025's own sign-off passed it (above);
  the cause was not found.

## Building and testing

The tools the project needs are on the machine: the `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3, and rumur (Debian
package) for the protocol models. ASAP7 comes from the OpenROAD flow scripts' platform in
`$FLOW_HOME/platforms/asap7`.

The test command is

    bash .ci/run

It runs its steps side by side on `THREADS` cores (all of them by default), each with its log in
`build/ci/`, and fails when any step fails. On a clean clone of commit e691f02 with an empty HOME and
`THREADS=4`, beside a 12-thread routing run, every step passed in 1,651 s:

| step | what it runs | time |
|---|---|---|
| tools, docs, kit, xcheck | tools present, documents parse, trimmed technology and its faults, four-state reset check and its fault | 4 s each |
| signoff-function | `signoff run --only lock,design,bench,coverage` | 301 s |
| signoff-mutants | `signoff run --only mutants` | 1,179 s on 2 cores |
| bench-directed | every bench run, and the directed runs on their fault patches | 169 s |
| flow | synthesis through global placement and scan stitching (`CI_PLACE=1`) | 629 s |
| signoff-early | `signoff run --early` on the globally placed database | 497 s |
| floorplan-checks | detailed placement, then the floorplan and scan-target check against signoff/pending | 250 s |
| scan-shift | scan shift simulation of every chain and the cut-chain fault | 280 s |
| flow-checks | unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, and their faults | 187 s |
| floorplan-faults | the floorplan check on its bad databases | 188 s |

The mutants are the longest step, so more cores shorten CI most there. A clean clone of commit 3eb52a5
(run 036's record) passed every step in 723 s at `THREADS=10`, beside `make views` on run 036: flow
442 s, signoff-mutants 416 s, bench-directed 394 s, signoff-function 234 s.

Other targets: `make synth floorplan pdn scan global_place place cts repair global_route route eco finish views`
(stages, each with its database in `build/impl/`), `make -f tb/tb.mk bench` (every testbench run),
`make model` (the protocol models, outside CI), `make xcheck`, `make scan-shift scan-shift-fault`,
`make check-gds-layers check-gds-fault`, `make clock-report`, `make check-kit check-kit-fault`,
`make unit-size` (cells and flops by unit of the synthesized netlist), `make merge-check merge-check-fault`
(the miss run's merge case and the walk-table patch it must refuse), `make -f tb/tb.mk bench-fault
RUN=drain_park` (or another run of `BENCH_FAULTS` in `tb/tb.mk`), `make -f tb/tb.mk bench-faults` (every
run on its fault patch), `make grid-drop` (the static drop estimate of a placed database
from the feed points), `make layout-picture PICTURE_ODB=FILE`.
`make signoff` rebuilds the level to GDS and runs `signoff run` and the project's own checks, on the
final database and on the RTL. `make own-checks-fault` runs each of those checks and the flow checks on the bad inputs
that each must refuse, and `KEEP` names databases that it must take as they are. `SETUP_REPAIR=0` leaves
setup repair out of the timing repair and ECO stages, for a trial of the later stages on a netlist that
misses setup by far. `DROUTE_END_ITER` (20 by default) bounds the router's passes
in the router's runs of the routing stage, `ECO_REPAIR=0` (the default) makes the routing stage only
report the routed database's extracted slack and take it as `8_eco.odb`, `ECO_REPAIR=1` runs the ECO in
the routing session, and `ECO_SETUP=0` keeps it to hold. `SIGNOFF_FLAGS` passes options to the sign-off
run of `make signoff`, such as `SIGNOFF_FLAGS="-j 12 --record"`. `make
route` and `make eco` both build the routing stage, which routes and then runs the ECO in one session.
`make eco_vt` builds the threshold swap on the routed database, and `ECO_VT=0` takes the routed
database as it is.
