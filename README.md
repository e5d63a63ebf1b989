# Tsumebite-IOMMU

Tsumebite-IOMMU is the device-write translation and page-request unit of one root complex. Two root
ports send 128-bit write headers; the unit finds each requester's address space in a context cache,
translates the page through a four-bank IOTLB or a four-level table walk over AXI4, and sends the
translated header to the coherent fabric. A write that faults is parked in a descriptor store while a
page request goes out, and is retried in arrival order when the page response arrives. It is one flat
level, `tsumebite_iommu`, in SystemVerilog, laid out on ASAP7 with M8 and M9 removed at 1.0 GHz, with
21 SRAM macros.

![Placement of run 020: macros by unit, cells coloured by top-level unit, pins by edge](runs/layout.png)

The picture shows the routed database of run 020, and [runs/layout_routed.png](runs/layout_routed.png) shows its
signal wires by layer. You can draw both for any routed database with `make layout-picture PICTURE_ODB=FILE`.

The specification is [doc/specification.rst](doc/specification.rst), the port-level contract
[doc/interface.rst](doc/interface.rst), the review table [doc/design_review.rst](doc/design_review.rst),
the protocol models [doc/protocol_models.rst](doc/protocol_models.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/index.rst).

## Status

The design is **not signed off**. Release 1.0 has not been named.

**Run 020** is the first routed and signed-off database of the frozen RTL (commit 06f26b0) on the locked
622-row outline, with the gaps between stacked IOTLB macros of commits 7af51a0 to 838011a. The router,
bounded at its pass 10, left 17 violations after 3 h 11 min on 14 threads, all in one spot of the
pending buffer; none at the IOTLB seams, where run 018 stalled. The ECO stage's router stopped with
DRT-1231 (a pin without an access point), so the ECO was left out (`ECO_REPAIR=0`) and the routed
database was streamed and signed off as routed. Its whole sign-off run (checkout of commit 8b55d2e,
`signoff run signoff/tsumebite_iommu.toml -j 10 --record`, 69 min) gave SIGNOFF FAIL with 21 checks
passed and routing, ir, drc, lvs, slack, clocks and electrical failed. Its figures are in
[runs/signoff.csv](runs/signoff.csv), and the misses in [signoff/pending](signoff/pending). The
hand-off views (`make views`) and the project's own checks ran on the same database.

The only earlier signed-off database, run 013, is of the RTL before the freeze (commit a4b748f).

Each figure names the run that gave it, and the runs table in [runs/index.rst](runs/index.rst) gives the
commit of each run.

| target | limit | measured | run |
|---|---|---|---|
| hit latency (bench `FIGURE hit_latency_cycles`) | at most 8 cycles | 6 | run 020 (sign-off and `make bench-figures`) |
| hit throughput (bench `FIGURE hit_translations_per_cycle`) | 2.0 | 2.000 | run 020 (sign-off and `make bench-figures`) |
| testbench runs passing | every run | sign-off's bench 16 of 16 items (run 020); 14 of 14 in `make -f tb/tb.mk bench` (CI of commit e691f02) | run 020, CI of e691f02 |
| line and branch coverage | 90% each | sign-off's coverage 3 of 3 items (run 020); 99.66% of lines, 99.06% of branches (CI of commit e691f02) | run 020, CI of e691f02 |
| mutants caught | 85% all, 70% control | sign-off's mutants 2 of 2 items (run 020); 86.7% (26 of 30), 95% (19 of 20) (CI of commit e691f02) | run 020, CI of e691f02 |
| outline | 3:2 at 56%, die at most 43,402 um2 | die 255.15 x 170.10 um (43,401 um2), core 251.91 x 167.94 um, 55.81% at the start | run 020 |
| cells | planned 98,000 placed within 5% (the requirements estimated about 50,000) | 82,766 synthesized, 99,687 placed in the final database | run 020 |
| placed setup slack at SS on `clk` (ideal clocks) | no worse than -50 ps | -70.3 ps | run 019 (run 020's placement) |
| setup slack at SS after the tree and repair (placement parasitics) | 0 | -63.2 ps, TNS -8.0 ns | run 019 (run 020's placement) |
| setup slack after routing (sign-off) | 0 | -161.9 ps at SS, 2,116 of 42,228 endpoints, TNS -94.8 ns; met at TT and FF | run 020, no ECO |
| hold slack after routing (sign-off) | 0 | -27.6 ps at SS, -35.3 ps at TT, -44.3 ps at FF (399 endpoints) | run 020, no ECO |
| SLVT share | at most 25% | 1,199 of 99,687 cells (1.2%) | run 020 |
| `clk` insertion delay and skew at SS (registers) | 350 ps, 40 ps | 479.5 ps, 163.7 ps | run 020 (`make clock-report`, extracted) |
| `hclk` insertion delay and skew at SS | 200 ps, 40 ps | 203.6 ps, 54.6 ps | run 020 |
| global route overflow | 0 | 0 (M2 58.1%, M3 55.1%, M4 56.9%, M7 6.9% used) | run 019 (run 020's global route) |
| router DRC | 0 | 17 after passes 0 to 10 (3 h 11 min on 14 threads), all in the pending buffer's gated-clock cluster | run 020 |
| static IR drop (sign-off) | 3% | 5.88% on VDD, 4.16% on VSS, east IOTLB column; the project's estimate, with the macros' full-load power, reads 5.53% and 5.11% on the same placement | run 020 |
| sign-off routing, lvs, drc | clean | routing 16 rule markers, one of them a short; lvs 1 short; drc 1 M2.S.6 marker in 94 of 468 windows | run 020 |
| sign-off electrical and clocks | clean | slew at 1,294 pins at SS (worst 9.7 ns on the single tie-low cell's net), load at 1 pin; clock slew 152.6 ps at 122 pins at TT; port skew 64.3 ps at SS | run 020 |
| sign-off structure, equiv, rtl, gatesim, crossings, sdc, power, macros | pass | every item passes | run 020 |
| power at TT on the workload (sign-off) | | 154.9 mW | run 020 |
| own checks on the final database | pass | floorplan targets 13 of 13, GDS layers, four-state reset, scan shift 16 of 16 chains, bench figures, merge check pass; the clock report fails (above) | run 020 |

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
  stand-alone SDC and Liberty models by mode and corner, each in a session of its own. The views of
  run 020 were built from its final database in 17 minutes (`make views -j 2`).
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

- ECO: on run 020's routed database the stage repaired slew, setup and hold on the extracted
  parasitics (374 electrical buffers, setup on 98 of 1,966 endpoints, 736 hold buffers) and then its
  router stopped in its first pass with DRT-1231 on three scan flops that the ECO had not changed
  (`u_context_cache.gen_entry[19].root_r[20]_reg/D` and two others). The stop repeats without
  threshold swaps, and `detailed_route` started alone on the unchanged routed database (`7_route.odb`)
  stops on the same pins, with the same pin-access figures as the routing stage. So the router cannot
  take up its own routed database in a new session, whatever the ECO changes, and run 020 was signed
  off without the ECO. Taking the wires off the nets of the three pins let the router
  pass them, but it stopped at the end of its first pass on two other flops' pins. Running the
  ECO's repair and routing in the routing stage's own session, as the router's incremental mode
  expects, is the next try. Every slack, electrical and hold miss below rests
  on that.
- Detailed routing: 17 markers after the bounded passes, all in the pending buffer's cluster of gated
  header clocks at (70.9 to 76.0, 105.3 to 119.8) um (run 020), the only region where the router
  still works for long. The cluster holds many small gated branches, each ended by a large clock
  buffer, and has no fix yet.
- Electrical: the single tie-low cell of synthesis drove 393 pins across the die (routed slew 9.7 ns,
  run 020). Commit caf750c gives each constant input its own tie cell in the placement stage (393 low
  and 8 high, slack unchanged on run 019's placement), which no routed run has judged yet. The other
  slew misses lie on nets whose routed wires are longer than the placement estimate, which the ECO's
  electrical repair is for.
- Timing: routed setup at SS is -161.9 ps (run 020, no ECO) against -63.2 ps after repair on placement
  parasitics, and the placed slack with ideal clocks is -70.3 ps against the -50 ps aim. The register
  skew of 163.7 ps is larger than the margin. Hold misses at every corner by up to 44.3 ps.
- Clock tree: insertion delay and skew miss the specification's 350 and 40 ps (479.5 and 163.7 ps
  for `clk`, 203.6 and 54.6 ps for `hclk`, run 020), 19 of 21 macros fall outside their 30 to 50 ps
  lead, sign-off's clock slew reads 152.6 ps at 122 pins, and routed clock wires are slower than the
  tree stage's M5 estimate.
- Static IR drop: sign-off reads 5.88% on VDD and 4.16% on VSS at the east IOTLB column (run 020).
  The project's estimate (`make grid-drop`) read only 1.85% and 1.68% on the same placement, because
  it gave the macros their Liberty power alone (2.8 mW for an IOTLB data macro) where sign-off adds the
  full-load power of the locked limits (3.0 mW more). With that power added (`scripts/grid_drop.tcl`) it
  reads 5.53% and 5.11% on run 020's placement (207 mW, cells at default activity) and fails, as
  sign-off does. The worst points are the pins of the east IOTLB macros, and the grid over the IOTLB
  block has no fix yet.
- The shift-mode Liberty models lack arcs through the gated registers, which OpenSTA leaves unclocked
  in that mode (doc/integration.rst).
- Mutants: 26 of 30 are caught, exactly at the bar; the four survivors change nothing that the
  specification states.
- Release 1.0 is not named: the design is not signed off.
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
A clean clone of commit 278e99b (the flow of run 020 with the tie-cell change of commit caf750c, and
run 020's pending rows) passed every step in 1,063 s at `THREADS=8`, beside a 6-thread ECO trial:
flow 636 s, signoff-mutants 610 s, signoff-function 293 s, scan-shift 221 s, floorplan-checks 206 s,
signoff-early 202 s, bench-directed 177 s, floorplan-faults 153 s, flow-checks 63 s. A clean clone of
commit 89db9ea passed every step in 933 s at `THREADS=12`.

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
misses setup by far. `DROUTE_END_ITER` (10 by default) bounds the router's passes
in the routing and ECO stages, `ECO_SETUP=0` keeps the ECO to hold, and `ECO_REPAIR=0` makes the ECO
stage only report the routed database's extracted slack.
