# Tsumebite-IOMMU

Tsumebite-IOMMU is the device-write translation and page-request unit of one root complex. Two root
ports send 128-bit write headers; the unit finds each requester's address space in a context cache,
translates the page through a four-bank IOTLB or a four-level table walk over AXI4, and sends the
translated header to the coherent fabric. A write that faults is parked in a descriptor store while a
page request goes out, and is retried in arrival order when the page response arrives. It is one flat
level, `tsumebite_iommu`, in SystemVerilog, laid out on ASAP7 with M8 and M9 removed at 1.0 GHz, with
21 SRAM macros.

![Placement of run 013: macros by unit, cells coloured by top-level unit, pins by edge](runs/layout.png)

The picture shows the routed database of run 013, and [runs/layout_routed.png](runs/layout_routed.png) shows its
signal wires by layer. You can draw both for any routed database with `make layout-picture PICTURE_ODB=FILE`.

The specification is [doc/specification.rst](doc/specification.rst), the port-level contract
[doc/interface.rst](doc/interface.rst), the review table [doc/design_review.rst](doc/design_review.rst),
the protocol models [doc/protocol_models.rst](doc/protocol_models.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/index.rst).

## Status

The design is **not signed off**. Two databases matter now:

- **Run 013**, the only routed, streamed and signed-off database, is of the RTL before the freeze (commit
  a4b748f) on the old 612-row outline. Its whole sign-off run (checkout of commit 7fcaaf5,
  `signoff run signoff/tsumebite_iommu.toml -j 11 --record`) gave SIGNOFF FAIL with 20 checks passed,
  and its figures are in [runs/signoff.csv](runs/signoff.csv).
- **Run 017** takes the frozen RTL (commit 06f26b0) on the locked 622-row outline, with the synthesis,
  grid, placement and repair changes of commits c0793d6 to 65ad9ff, through global routing with no
  overflow. **Run 018** routed that database in detail: 82,257 violations after the first pass, 47
  after twelve passes in 5 h 7 min on 13 threads, where the router stalled and was stopped, so there
  is still no routed database, ECO or sign-off run of the frozen RTL. Twelve of the last markers sit
  at the seams of the abutted IOTLB macros, which the router cannot clear; commits 7af51a0, 7299cc0
  and 838011a open a 2.16 um gap between stacked macros. **Run 019** takes the frozen RTL through
  the flow again on that floorplan, through global routing with no overflow (placed slack with ideal
  clocks -70.3 ps, -63.2 ps after the tree and repair); the router's first pass left 72,269
  violations in 27 minutes (82,257 in 45 minutes in run 018), and the run was stopped there.

Each figure names the run that gave it, and the runs table in [runs/index.rst](runs/index.rst) gives the
commit of each run.

| target | limit | measured | run |
|---|---|---|---|
| hit latency (bench `FIGURE hit_latency_cycles`) | at most 8 cycles | 6 | CI of commit e691f02 |
| hit throughput (bench `FIGURE hit_translations_per_cycle`) | 2.0 | 2.000 | CI of commit e691f02 |
| testbench runs passing | every run | 12 of 12 in sign-off's bench, 14 of 14 in `make -f tb/tb.mk bench` | CI of commit e691f02 |
| line and branch coverage | 90% each | 99.66% of lines, 99.06% of branches | CI of commit e691f02 |
| mutants caught | 85% all, 70% control | 86.7% (26 of 30), 95% (19 of 20) | CI of commit e691f02 |
| outline | 3:2 at 56%, die at most 43,402 um2 | die 255.15 x 170.10 um (43,401 um2), core 251.91 x 167.94 um, 55.81% at the start, 58% placed | CI of commit e691f02; run 017 |
| cells | planned 98,000 placed within 5% (the requirements estimated about 50,000) | 82,787 synthesized, 91,094 placed before the tree, 100,890 after the tree and timing repair | run 017 |
| placed setup slack at SS on `clk` (ideal clocks) | no worse than -50 ps | -73.9 ps (run 017); -70.3 ps (run 019) | runs 017, 019 |
| setup slack at SS after the tree and repair (placement parasitics) | 0 | -66.3 ps, TNS -14.3 ns (run 017); -63.2 ps, TNS -8.0 ns (run 019) | runs 017, 019 |
| hold slack after repair (placement parasitics) | 0 | -3.8 ps at SS, -7.0 ps at FF (run 017); +11.2 ps at SS, -0.9 ps at FF (run 019) | runs 017, 019 |
| SLVT share | at most 25% | 910 of 100,890 cells (0.9%) in run 017; 1,199 of 99,685 (1.2%) in run 019 | runs 017, 019 |
| `clk` insertion delay and skew at SS (registers) | 350 ps, 40 ps | 513.7 ps, 189.1 ps after repair (run 017); 123.8 ps of skew on run 016's placement; 500.5 ps, 168.0 ps after repair (run 019) | runs 016, 017, 019 |
| `hclk` insertion delay and skew at SS | 200 ps, 40 ps | 211.2 ps, 53.7 ps (run 017); 210.2 ps, 54.8 ps (run 019) | runs 017, 019 |
| global route overflow | 0 | 0 (M2 56.8%, M3 54.6%, M4 50.9%, M7 4.6% used); 0 with the larger reserves (M2 61.6%, M7 9.8% of smaller capacities) | run 017 |
| static IR drop, the project's estimate before routing (default activity) | 3% | 2.20% on VDD, 1.81% on VSS, east IOTLB column (run 016 placement); 1.85% on VDD, 1.68% on VSS, east IOTLB column (run 019 placement) | runs 016, 019 |
| sign-off rtl | pass | 6 of 6 items pass on the synthesized netlist of commit a98a1b7 (`--only rtl`, run 016); on run 017's repaired database every register pairs and only the three scan-order faults differ | runs 016, 017 |
| sign-off structure, equiv, rtl, gatesim on the repaired database | pass | structure 7 of 7, equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24 on run 017's `6_cts.odb` rebuilt with commit 886364a | run 017 |
| setup and hold after routing, sign-off slack | 0 | setup -422.6 ps at SS, hold -38.1 ps at FF | run 013 |
| router DRC | 0 | 344 after eight passes (4 h 27 min on 12 threads); 47 after twelve passes of the frozen RTL, stalled (5 h 7 min on 13 threads) | runs 013, 018 |
| static IR drop (sign-off) | 3% | 5.05% on VDD, 3.58% on VSS | run 013 |
| sign-off routing, lvs, drc | clean | 60 shorts and 23 rules; lvs 40 shorts; drc 6 markers in 89 of 442 windows | run 013 |
| sign-off electrical and clocks | clean | slew at 1,358 pins at SS, load at 4 pins; clock slew 179 ps at 192 pins at TT | run 013 |
| power at TT on the workload (sign-off) | | 154.4 mW | run 013 |
| GDS layer check, scan shift of the final netlist | pass, 16 chains | pass, 16 of 16 | run 013 |

Figures that rest on the fakeram macros' typical-only views are estimates.

### Closed

- Specification, interface, reset rules, review table and integration notes in `doc/`, with the planned
  size of 98,000 placed cells and its breakdown by unit in the specification's size section.
- Protocol models of the messages and of the stage T pipeline (`make model`, outside CI).
- The whole RTL with its 21 macros, own macro models in `sim/`, and the self-checking testbench with
  its reference model. Two directed runs outside sign-off's twelve (`drain_park`, `slots_full`) and the
  merge case inside the miss run are each seen to fail on a fault patch in `tests/cases/`.
- The locked outline: 622 rows, the floorplan check's utilization item passes (55.81%), and the pad feed
  points of [signoff/tsumebite_iommu.sources.toml](signoff/tsumebite_iommu.sources.toml) are the 20 um
  array from (10, 10) um that the specification gives.
- Register names: synthesis maps the unpacked arrays to flops before the coarse passes, and sign-off's
  rtl check pairs every register (run 016).
- Flow stages from synthesis to the hand-off views, with global routing as a stage of its own that
  stops on overflow, the ECO on the routed database as a scripted stage (repair of slew and load,
  setup with SLVT, hold at both corners), and `make views`, which writes the GDS, LEF, netlists, SPEF,
  stand-alone SDC and Liberty models by mode and corner, each in a session of its own. The views stage
  has run on run 013's database only.
- Own checks for `make signoff`, each seen to refuse a bad input (`make own-checks-fault`): floorplan
  and scan targets with SLVT share, pin edges, routing layers, outline, utilization and placed cells;
  GDS layers; scan shift of every chain; four-state reset simulation; clock insertion and skew; bench
  figures; the merge case; the layout pictures' size. Flat timing across a hierarchy does not apply,
  because the design is one flat level.
- CI in about 19 to 28 minutes on four to ten cores (below).

### RTL freeze

The RTL is frozen at commit 06f26b0. Later RTL changes need a reason from a report, a review or a
failing test. The outline is die 255.15 x 170.10 um, core (1.62, 1.08) to (253.53, 169.02) um, 622 rows.

### Open

- Detailed routing: with the global-route reserves of commit f527be1 the router took run 017's
  database from 82,257 violations after its first pass to 47 after twelve (run 018, 5 h 7 min on 13
  threads), and then stalled with passes of about 25 minutes. Twelve of the 47 are M4 spacing markers
  at the seams of the abutted IOTLB macros, where the upper macro's lowest pin meets the lower macro,
  and about 25 stand in one spot of the pending buffer among the nets of its gated header clocks.
  The IOTLB macros now stand 2.16 um apart (commits 7af51a0, 7299cc0, 838011a), which no router run
  has judged yet. The pending buffer's spot holds 71% cell density with 67 BUFx12 clock buffers
  ending 108 small gated header-clock branches (run 018's record), and has no fix yet. The ECO, the
  final stream and sign-off of the frozen RTL wait on a routed database.
- ECO: tried on a part-routed database (run 018's record), it found two faults that commit 95777bf
  fixes: unbounded setup repair and a stop at hold repair's buffer cap. Routed timing there read
  -400.9 ps setup and -90.7 ps hold, partly from detours of the unfinished route and partly because
  routed clock wires are slower than the tree stage's M5 estimate (106 ps on one gated branch).
- Scan ordering: on run 017 it left three scan-out port nets with logic on a second, same-named net,
  which broke sign-off's structure, equiv, rtl and gatesim on the repaired database. The fix (commit
  886364a) passes structure, equiv, rtl and gatesim on the rebuilt, repaired database.
- Timing: setup misses by 66 ps (run 017) and 63 ps (run 019) after the tree and repair (placement
  parasitics), and the placed slack with ideal clocks is -73.9 ps (run 017) and -70.3 ps (run 019) on
  the netlist of commit a98a1b7 against -48.0 ps on the netlist before it. The register skew of 124 to
  193 ps, depending on the placement, is larger than the margin. A second lift of the clock gates cut the skew but cost setup and was taken back (run 016).
- Clock tree: insertion delay and skew miss the specification's 350 and 40 ps, and 12 (run 017) or 19
  (run 019) of 21 macros fall outside their 30 to 50 ps lead. Routed clock wires are slower than the
  tree stage's M5 estimate (run 018).
- Static IR drop: the project's estimate reads 2.20% after the denser macro straps (run 016) and 1.85%
  on run 019's placement, but sign-off has not yet read a database with the new grid. Run 013's sign-off read 5.05%.
- Electrical repair, hold repair and the routed figures of the ECO stage have not run on a routed
  database of the frozen RTL.
- The shift-mode Liberty models lack arcs through the gated registers, which OpenSTA leaves unclocked
  in that mode (doc/integration.rst).
- Mutants: 26 of 30 are caught, exactly at the bar; the four survivors change nothing that the
  specification states.
- The items listed in [signoff/pending](signoff/pending).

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
| bench-directed | every bench run, and the two directed runs on their fault patches | 169 s |
| flow | synthesis through global placement and scan stitching (`CI_PLACE=1`) | 629 s |
| signoff-early | `signoff run --early` on the globally placed database | 497 s |
| floorplan-checks | detailed placement, then the floorplan and scan-target check against signoff/pending | 250 s |
| scan-shift | scan shift simulation of every chain and the cut-chain fault | 280 s |
| flow-checks | unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, and their faults | 187 s |
| floorplan-faults | the floorplan check on its bad databases | 188 s |

The mutants are the longest step, so more cores shorten CI most there. A clean clone of commit 7f3081b
passed every step in 1,509 s at `THREADS=10`, beside a 4-thread global-routing run. A clean clone of
commit 838011a passed every step in 1,150 s at `THREADS=6`, beside a 9-thread run of the flow (run 019):
flow 587 s, signoff-early 378 s, signoff-mutants 768 s, floorplan-faults 171 s.

Other targets: `make synth floorplan pdn scan global_place place cts repair global_route route eco finish views`
(stages, each with its database in `build/impl/`), `make -f tb/tb.mk bench` (every testbench run),
`make model` (the protocol models, outside CI), `make xcheck`, `make scan-shift scan-shift-fault`,
`make check-gds-layers check-gds-fault`, `make clock-report`, `make check-kit check-kit-fault`,
`make unit-size` (cells and flops by unit of the synthesized netlist), `make merge-check merge-check-fault`
(the miss run's merge case and the walk-table patch it must refuse), `make -f tb/tb.mk bench-fault
RUN=drain_park` (or `RUN=slots_full`), `make grid-drop` (the static drop estimate of a placed database
from the feed points), `make layout-picture PICTURE_ODB=FILE`.
`make signoff` rebuilds the level to GDS and runs `signoff run` and the project's own checks on the
final database. `make own-checks-fault` runs each of those checks and the flow checks on the bad inputs
that each must refuse, and `KEEP` names databases that it must take as they are. `SETUP_REPAIR=0` leaves
setup repair out of the timing repair and ECO stages, for a trial of the later stages on a netlist that
misses setup by far. `DROUTE_END_ITER` bounds the router's passes
in the routing and ECO stages, `ECO_SETUP=0` keeps the ECO to hold, and `ECO_REPAIR=0` makes the ECO
stage only report the routed database's extracted slack.
