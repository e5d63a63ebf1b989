# Tsumebite-IOMMU

Tsumebite-IOMMU is the device-write translation and page-request unit of one root complex. Two root
ports send 128-bit write headers; the unit finds each requester's address space in a context cache,
translates the page through a four-bank IOTLB or a four-level table walk over AXI4, and sends the
translated header to the coherent fabric. A write that faults is parked in a descriptor store while a
page request goes out, and is retried in arrival order when the page response arrives. It is one flat
level, `tsumebite_iommu`, in SystemVerilog, laid out on ASAP7 with M8 and M9 removed at 1.0 GHz, with
21 SRAM macros.

![Macros, pins and placement density of the placed design, run 002](runs/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the port-level contract
[doc/interface.rst](doc/interface.rst), the review table [doc/design_review.rst](doc/design_review.rst),
the protocol models [doc/protocol_models.rst](doc/protocol_models.rst) and the integration notes
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/index.rst).

## Status

The design is **not signed off**. It has been taken once through synthesis, placement, clock trees,
timing repair and global routing at full size, with setup repair left out because the RTL still misses
the clock by far. Detailed routing of that pass did not finish within the session (run 007), so there is
no routed database, GDS or whole sign-off run yet. Each figure names the run that gave it, and the runs
table in [runs/index.rst](runs/index.rst) gives the commit of each run.

The layout of runs 006 and 007 was built from commit 2f4eae3. The RTL changed after it (commit 5ed5bbe:
IOTLB replacement, walk-cache fill queue, parking of older writes), so the layout is one RTL version
behind the bench figures.

| target | limit | measured | run |
|---|---|---|---|
| hit latency (bench `FIGURE hit_latency_cycles`) | at most 8 cycles | 6 | run 005, commit 5ed5bbe |
| hit throughput (bench `FIGURE hit_translations_per_cycle`) | 2.0 | 2.000 | run 005, commit 5ed5bbe |
| testbench runs passing | 12 of 12 | 12 of 12 | run 005, commit 5ed5bbe |
| line and branch coverage | 90% each | 99.6% of lines, 99.0% of branches | run 005, commit 5ed5bbe |
| mutants caught | 85% all, 70% control | 86.7% (26 of 30), 95% (19 of 20) | run 008, commit 4653020 |
| synthesized cells | about 50,000 placed | 78,819 at `WALKS` = 12 | run 006 |
| placed cells before the tree (tap, fill and decap aside) | nearest 50,000 | 91,232 | run 006 |
| cells after the tree and hold repair | | 99,443 | run 006 |
| `WALKS` | 12 to 24 | 12 | run 001 |
| placed setup slack at SS on `clk` (no tree) | no worse than -50 ps | -412 ps | run 006 |
| setup slack at SS after the tree, no setup repair | 0 | -632 ps | run 006 |
| hold slack after repair (estimate) | 0 | 4.2 ps at SS, 0.8 ps at FF | run 006 |
| SLVT share | at most 25% | 3 of 99,443 cells | run 006 |
| outline | 3:2 at 56% | die 251.10 x 167.40 um, core 247.86 x 165.24 um, 56.0% at the start | run 006 |
| `clk` insertion delay and skew at SS | 350 ps, 40 ps | 514 ps, 147 ps | run 006 |
| global route overflow | 0 | 0 | run 007 |
| router DRC | 0 | 34,384 after the second of the router's passes; stopped in the third | run 007 |
| GDS layer check, static IR drop, whole sign-off run | clean, 3% | not run (no routed database) | |

Figures that rest on the fakeram macros' typical-only views are estimates.

### Closed

- Specification, interface, reset rules, review table and integration notes in `doc/`.
- Protocol models of the messages and of the stage T pipeline (`make model`, outside CI): both pass, and
  each of the 15 review faults seeded into them is found (doc/protocol_models.rst).
- The whole RTL with all 21 macros behind wrappers, own macro models in `sim/`, and the self-checking
  testbench with its transaction-level reference model (`tb/`). Every run passes, and coverage and
  mutants run in CI.
- Constraints by mode and clock-domain crossings by scheme (sign-off's crossing check passes on the
  repaired database of run 006), the trimmed technology with its check, and the flow through global
  routing: synthesis, floorplan, grid, scan replacement, global placement with stitching, placement
  repair, clock trees with the scan chains ordered by clock leaf, and timing repair with a buffer at every
  port. The stage scripts for ECO, fill and GDS, and hand-off views exist but have not run on this design.
- Own checks: flow checks, floorplan and scan targets, four-state reset simulation, scan shift simulation
  of the netlist (all 16 chains pass on the placed database), GDS layer check, clock skew and insertion
  report, each seen to fail on bad inputs.

### Open

- Timing: the RTL misses the 1 ns clock by about 400 ps at placement. The worst paths are the walk-end
  broadcast through the re-lookup pick into stage B, the descriptor reservation compare, the context
  cache fill enables (which also drive clock-gate enables, and lose the tree's latency below the gate) and
  the egress header load. Setup repair was left out of the first full pass for that reason.
- Size: 78,819 synthesized and about 99,000 cells after the tree at the smallest `WALKS`, against the
  50,000 target. The pending buffer, context cache and walk table hold most of the flops.
- Clock tree: insertion delay and skew are well over the specification's targets, and the IOTLB
  data macros are clocked within 13 ps of their registers instead of 30 to 50 ps ahead.
- Routing: the detailed router left 106,378 violations after its first pass and 34,384 after its second,
  and was stopped in its third when the session ended (run 007). The ECO, fill, GDS, layer check, views and the whole sign-off
  run wait for it.
- Scan stitching leaves the RTL's tie net of a `scan_out` port under the port's name when the net still
  feeds other constant inputs, which joins it to the port in a written netlist. The finish stage renames
  such nets; the fix at the source (in `flow/scan_stitch.tcl`) is not in yet.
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
