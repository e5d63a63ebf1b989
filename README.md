# Tsumebite-IOMMU

Tsumebite-IOMMU is the device-write translation and page-request unit of one root complex. Two root
ports send 128-bit write headers; the unit finds each requester's address space in a context cache,
translates the page through a four-bank IOTLB or a four-level table walk over AXI4, and sends the
translated header to the coherent fabric. A write that faults is parked in a descriptor store while a
page request goes out, and is retried in arrival order when the page response arrives. It is one flat
level, `tsumebite_iommu`, in SystemVerilog, laid out on ASAP7 with M8 and M9 removed at 1.0 GHz, with
21 SRAM macros.

![Macros and placement density of the repaired database before routing, run 010](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the port-level contract
[doc/interface.rst](doc/interface.rst), the review table [doc/design_review.rst](doc/design_review.rst),
the protocol models [doc/protocol_models.rst](doc/protocol_models.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/index.rst).

## Status

The design is **not signed off**. The RTL now places within the clock's aim at the slow corner (run 009,
commit b31033d), but no layout has been made from that RTL yet. The second full pass (run 010) was
built from commit d7e317a, whose RTL is the one before the timing fixes, with setup repair left out.
It reached detailed routing, which had not ended (122 violations after its eleventh pass) when these
figures were written, so there is no routed database, GDS or whole sign-off run yet. Each figure names the run that gave it, and the runs
table in [runs/index.rst](runs/index.rst) gives the commit of each run.

| target | limit | measured | run |
|---|---|---|---|
| hit latency (bench `FIGURE hit_latency_cycles`) | at most 8 cycles | 6 | run 009, commit b31033d |
| hit throughput (bench `FIGURE hit_translations_per_cycle`) | 2.0 | 2.000 | run 009, commit b31033d |
| testbench runs passing | 12 of 12 | 12 of 12 | run 009, commit b31033d |
| line and branch coverage | 90% each | 99.66% of lines, 99.04% of branches | run 009, commit b31033d |
| mutants caught | 85% all, 70% control | 86.7% (26 of 30), 95% (19 of 20) | run 011, commit 2093994 |
| synthesized cells | about 50,000 placed | 81,560 at `WALKS` = 12 | run 009 |
| placed cells before the tree (tap, fill and decap aside) | nearest 50,000 | 89,499 | run 009 |
| `WALKS` | 12 to 24 | 12 | run 001 |
| placed setup slack at SS on `clk` (no tree) | no worse than -50 ps | -41.9 ps (TNS -1.7 ns, 98 endpoints) | run 009, commit b31033d |
| cells after the tree and hold repair | | 100,407 | run 010, commit d7e317a |
| setup slack at SS after the tree, no setup repair | 0 | -602 ps (RTL before the timing fixes); -350 ps, and -194 ps after setup repair stopped (RTL with them) | run 010, commit d7e317a; run 012 |
| hold slack after repair (estimate) | 0 | 4.1 ps at SS, 0.9 ps at FF | run 010, commit d7e317a |
| SLVT share | at most 25% | 2 of 100,407 cells | run 010 |
| outline | 3:2 at 56% | die 251.10 x 167.40 um, core 247.86 x 165.24 um; 56.2% at the start and 59% placed (run 010); 57.45% at the start with the timing fixes, over the 57% bound | run 010; CI check of commit a4b748f |
| `clk` insertion delay and skew at SS (registers) | 350 ps, 40 ps | 519 ps, 156 ps | run 010 |
| `hclk` insertion delay and skew at SS | 200 ps, 40 ps | 228 ps, 27 ps | run 010 |
| global route overflow | 0 | 0 | run 010 |
| router DRC | 0 | 122 after the eleventh of the router's passes, still routing at the end of the session | run 010 |
| sign-off gatesim, equiv, crossings, size on the repaired database | pass | pass | run 010 |
| sign-off rtl on the repaired database | pass | fails (14,550 of 19,423 registers not proved, cause not found) | run 010 |
| GDS layer check, static IR drop, whole sign-off run | clean, 3% | not run (no routed database) | |

Figures that rest on the fakeram macros' typical-only views are estimates.

### Closed

- Specification, interface, reset rules, review table and integration notes in `doc/`.
- Protocol models of the messages and of the stage T pipeline (`make model`, outside CI): both pass, and
  each of the 15 review faults seeded into them is found (doc/protocol_models.rst).
- The whole RTL with all 21 macros behind wrappers, own macro models in `sim/`, and the self-checking
  testbench with its transaction-level reference model (`tb/`). Every run passes, and coverage and
  mutants run in CI.
- Placed timing: -41.9 ps at SS on `clk` after the RTL fixes of run 009.
- Constraints by mode and clock-domain crossings by scheme (sign-off's crossing check passes on the
  repaired database of run 010), the trimmed technology with its check, and the flow through global
  routing: synthesis, floorplan, grid, scan replacement, global placement with stitching, placement
  repair, clock trees with the scan chains ordered by clock leaf, and timing repair with a buffer at every
  port. The fill and GDS stage ran on an unrouted database as a trial and streamed the grid's own
  macro-pin vias after a fix (they had been dropped with a warning only); the ECO and hand-off view
  stages have not run on a routed database.
- Own checks: flow checks, floorplan and scan targets, four-state reset simulation, scan shift simulation
  of the netlist (all 16 chains pass on the placed database), GDS layer check, clock skew and insertion
  report, each seen to fail on bad inputs.

### Open

- Timing after the tree: the RTL of run 009 misses by 350 ps once the clocks are propagated, and setup
  repair stops at -194 ps on the enable of stage B's clock gate, which is checked against the gate's
  early clock (run 012). Stage B's enable must come a cycle earlier, or the gate give way to a load
  enable, and the insertion delay must come down before that RTL is routed.
- Routing: the detailed router took about 55 minutes for its first pass and 75 for its second on 10
  threads, and was at 122 violations after its eleventh pass, after six hours (run 010), far slower than the
  design's size suggests. The M2 to M5 via stacks under the
  0.216 um M5 straps every 4.32 um are the first suspect; the router's violation report by type has not
  been read yet.
- Sign-off `rtl` fails on the repaired database of run 010, with unpacked-array registers left unpaired;
  the cause is not found (run 010).
- Size: 81,560 synthesized and about 100,000 cells after the tree at the smallest `WALKS`, against the
  50,000 target. The pending buffer, context cache and walk table hold most of the flops.
- Clock tree: insertion delay and skew are well over the specification's targets.
- Mutants: 26 of 30 are caught, exactly at the bar. The four survivors change nothing that the
  specification states (run 011).
- The RTL is not frozen: the timing fixes have not been through a tree, routing or gate-level run.
- The items listed in [signoff/pending](signoff/pending).

## Building and testing

The tools the project needs are on the machine: the `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python 3, and rumur (Debian
package) for the protocol models. ASAP7 comes from the OpenROAD flow scripts' platform in
`$FLOW_HOME/platforms/asap7`.

The test command is

    bash .ci/run

It builds the trimmed technology and checks it, runs `signoff run signoff/tsumebite_iommu.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, the flow through placement with the
flow checks, the floorplan and scan-target check, the scan shift simulation of the placed netlist with
its cut-chain fault, and `signoff run --early` on the placed database. Each step's log is in
`build/ci/`.

Other targets: `make synth floorplan pdn scan global_place place cts repair route eco finish views`
(stages, each with its database in `build/impl/`), `make -f tb/tb.mk bench` (every testbench run),
`make model` (the protocol models, outside CI), `make xcheck`, `make scan-shift scan-shift-fault`,
`make check-gds-layers check-gds-fault`, `make clock-report`, `make check-kit check-kit-fault`.
`make signoff` rebuilds the level to GDS and runs `signoff run` and the project's own checks on the
final database. `SETUP_REPAIR=0` leaves setup repair out of the timing repair and ECO stages, for a trial
of the later stages on a netlist that misses setup by far.
