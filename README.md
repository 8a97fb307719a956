# Tenterden-AME

Tenterden-AME is the affine motion estimation engine of a VVC encoder core. For each
coding unit (16x16 to 32x32 luma, four- or six-parameter model) it scores up to eight
control-point candidates against a 128 x 128 reference window held in eight SRAM banks,
refines the best one in up to four diamond rounds at quarter and 1/16 sample, and
returns the winner with its cost. It is built as one flat hard macro, level and top
module `ame`, in ASAP7 at 889 ps (1.125 GHz) at the slow corner, with eight
`fakeram7_64x256` window banks and two `fakeram7_128x64` current-unit buffers.

<img src="doc/images/ame_routed.png" width="420" alt="Routed layout of ame">

*Routed layout of release 1.0 (run signoff-5): the window banks stand in two columns
against the west and east edges, the unit buffers at the south middle, the lanes and
search logic between them. Release 1.1 adds 226 logic cells to it (run signoff-7).*

**Release 1.1 is signed off at commit 6245bf7** (runs signoff-7 and eco-2). Release
1.1 lets the next job pair with its unit during a job's last phase, so that it starts
reading without waiting for the final decision, and it starts each lane's footprints
in the bank of the lane's index and keeps fills from forcing a bank while two jobs
overlap (specification, Job to job and Fetch and allocation). It is a functional ECO
on the routed 1.0 database: the RTL and test changes are patches in `eco/`, applied by
`make eco-src` to a copy under `build/eco1`, and `make eco` changes the netlist by
query, places, repairs and routes the change. `make signoff SIGNOFF_ARGS=--record`
from a clean clone of 60124f3 (signoff-7, at eight threads) ended with SIGNOFF PASS
for `ame`, the own checks passed on both layouts, and `ame-eco1` passed 30 checks and
failed `record` only because the pending list still held the row for the figures that
this run wrote (its last step ran again by hand on the same build after a stopped
earlier start had left files in its output folder; the record says how). Commit
6245bf7 holds those figures and an empty pending list, and `signoff run
signoff/ame_eco1.toml --release` on the same build at 6245bf7 ended with SIGNOFF PASS,
32 checks passed, the record among them (22 of 22). A clean `make signoff` of 6245bf7
itself has not been run; its build is that of 60124f3. The figures below come from
signoff-7 unless a row names another run.

**Release 1.0 is signed off at commit 6b4ba67** (tag `release-1.0`), the layout of run
signoff-5. It stays buildable: the frozen RTL, testbench and flow scripts are
unchanged, `make finish` rebuilds its routed database, and `make signoff` signs it off
(`signoff/ame.toml`) before it applies the ECO. Commit 9a5e8a1, which this README
named before, is not the release: its own `make signoff` ends with SIGNOFF FAIL on
`record`, because the recorded figures (`runs/signoff.csv`) were committed only
afterwards, in 6b4ba67, which changes documents and run records alone. A whole
sign-off run at 6b4ba67 on the build of signoff-5 (signoff-6) ended with SIGNOFF PASS,
30 checks passed, the record among them (21 of 21).

**Changes from 1.0 at the ports.** No port, pin or pin order changed, and the abstract
is the same file. After a job whose last phase is round 4 or the round at
`round_limit`, the next job's result can come about 16 cycles sooner, in job order as
before, and a job that pairs early runs under the `round_limit` held at its pairing.
While two jobs overlap (about 20 cycles) the fill buffer's head waits for a bank that
no lane asks for, so `fill_ready` can stay low that long. The Liberty views and the
register arrival files are those of the ECO layout.

**Hand-off.** `make views` builds the hand-off views of the ECO layout under
`build/flow/views/`: GDS, abstract (LEF), Liberty of the `func` and `shift` modes at
the slow and fast corners, the routed netlist, SPEF by corner and SDC of both modes
(`VIEWS_RESULTS` selects another layout, the 1.0 one for example). The abstract, the
Liberty views and the register arrival files that a top reads are committed under
`views/`, and every whole sign-off run of the ECO compares them with the ones it finds
built. The [integration notes](doc/integration.rst) give the abstract, power, clocks,
budgets, use rules and test for the engineer who places the block, and
[tools/README.rst](tools/README.rst) says which tool runs each step.

**RTL freeze.** The RTL (`rtl/`) is frozen at commit 12a6dad, and every run from
signoff-1 on is of that RTL. Release 1.1's RTL is `rtl/` with `eco/rtl.patch` applied.

## Targets and measured results

The 1.1 column is the ECO layout in the release run (signoff-7, with its own checks),
the 1.0 column the closing run signoff-5, which signoff-7 reproduced.

| Target | Specification | 1.1 (signoff-7) | 1.0 (signoff-5) |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 889 ps, no negative slack | setup +25.5 ps (func, SS, extracted) | setup +27.9 ps |
| Hold at FF | no negative slack | +8.5 ps (func and shift) | +8.5 ps |
| Cells | about 50,000 planned (limits file: 100,000, its ceiling twice the plan) | 90,396 synthesized from the patched RTL; 101,008 placed cells outside the spare groups, and 165 spare cells now in use (over the ceiling, see Open) | 91,062 synthesized; 100,782 placed logic cells |
| Spare cells | groups of small gates for a metal-only change, about 1% of the cells | 165 taken by the ECO, 913 left | 1,078 gates in 154 groups |
| Die area, aspect | at most 62,100 um2; 1.25 to 1.35 | 62,019 um2, 1.293 (unchanged, frozen) | the same |
| Pin edges, routing layers | fill north; job, original, result west; ring, scan south; signals M1 to M7 | met (pins frozen; 0 router violations, routing, DRC and LVS passed) | met |
| Vt mix | SLVT at most 28% of cells | 6.64% of 102,240 cells | 6.55% of 102,014 |
| Static IR drop | 3% per rail | 1.03% on the worse rail, from the same feed points | 1.03% (VSS), 0.80% (VDD) |
| Scan | nine chains, eight on `clk` within one flop, one on `ring_clk` | 8 x 2,094 or 2,095 flops, 146 on `ring_clk`; flush passed on the ECO netlist | the same, 16,899 flops |
| Round turnaround | at most 20 cycles | 19 (largest over the twelve runs) | 19 over nine runs |
| Sustained rate, fill included | at least 85% of the conflict-free rate; ECO goal: at least 88.0% | 89.71% | 88.00% |
| Next-job gap after a last phase | at most 4 cycles (specification, Job to job) | 3 on the workload, 2 in every other run that measures it | 18 to 20 (no early pairing) |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 100%; 28 of 30, 17 of 20 | 100%; 27 of 30, 17 of 20 |
| Clock skew, latency | own bar: 30 ps over every register of `clk` | own report: 22.5 ps at SS, 16.7 ps at FF; sign-off: 23.3 ps skew, 285 ps latency at SS, port skew 10.4 ps | own report 22.0 and 16.8 ps; sign-off 22.7 ps, 284 ps, 10.5 ps |
| SRAM clock advance | about 60 ps ahead of the registers at SS | 50.5 to 63.3 ps at SS | 50.6 to 63.4 ps |
| Power on the workload | | 89.1 mW (46.5 mW in the SRAMs, 10.3 mW in the clock network, 1.47 mW leakage) | 88.8 mW |
| Frozen 1.0 database | only what the change needs | 226 logic cells added, 0 removed, resized or moved, 678 nets rerouted; frozen check passed | |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` at 6245bf7 (32 passed); the release run's own verdict was FAIL on `record` alone, see above | SIGNOFF PASS, and with `--release` |

The bench's figures of each run are in the test plan (`doc/verification.rst`, Release
1.1). Sign-off checks that had nothing to judge: `antenna` (the ASAP7 LEFs hold no
antenna rules), `levels` (one flat level; the only macros are the kit's SRAMs), and,
in the 1.0 configuration, `frozen` (that layout is built from the RTL).

## What is closed and what is open

Closed:
- Specification, interface specification, integration notes and design review
  (`doc/`), reference model, RTL at LANES = 4 and a self-checking testbench, for 1.0
  and, as patches in `eco/`, for 1.1. The specification states the early-pairing rule,
  the lanes' start order and the fill's yield in the overlap, with the 1.0 behaviour
  beside them; the design review holds E1 to E8 with the test or run that covers each.
- Release 1.0 (signoff-5), named at 6b4ba67, whose own sign-off passed (signoff-6),
  buildable unchanged beside 1.1; signoff-7 rebuilt it from a clean checkout with the
  same figures.
- Release 1.1 (signoff-7, named at 6245bf7): the next-job gap is 2 cycles in eleven runs
  and 3 on the workload, within the bound of 4; the workload's rate is 89.71%; every
  sign-off check and own check passed on the ECO layout.
- The ECO machinery: `make eco-src` (patched copy), `make eco` (netlist change by
  query, placement without moving a 1.0 cell, scan and clock hook-up, repair of the
  touched paths, incremental routing), `make eco-synth`, `make final-checks-eco`, and
  `signoff/ame_eco1.toml` with its `[frozen]` table and goals.
- Shift-mode timing views at both corners, committed and compared; `make top-check`
  reads both modes and passes on the ECO views.
- The three surviving control mutants of 1.0 have a repeatable lockstep run on the 1.0
  RTL (`make lockstep`, outside CI); the test plan says what it shows and what it does
  not. The survivor that the new start order left in lane 2 is caught by a case of
  `overlap`.
- CI (`make ci`): the 1.0 bench, the 1.1 bench with coverage and the mutants, the 1.0
  flow through global placement, equivalence of the placed netlist with the RTL, the
  early sign-off check, the floorplan check, the scan flush, the four-state check and
  the Vt mix.

Open:
- A clean `make signoff` of 6245bf7, the release commit, has not been run. It differs
  from 60124f3, whose clean run is signoff-7, only in the recorded figures, the
  pending list and documents, and the `--release` run judged that build against
  6245bf7's figures.
- The bound of 4 cycles on the next-job gap rests on an argument about the lanes'
  start order and the fill's yield, not on a proof over every placement of the four
  footprints (specification, Next-job gap); the testbench checks it on every gap.
- `make lockstep` does not yet run with the 1.1 bench, which expects exactly two
  counting unit buffers at start-up, so the control survivors have no lockstep run on
  the 1.1 RTL (the mutant check finds the same three).
- 101,008 placed cells outside the spare groups on the ECO layout (100,782 in 1.0), and 165 spare cells now in use, against the limits
  file's ceiling of 100,000. The size check, which judges the synthesized netlist,
  passes.
- What the sign-off checks leave out, by their own notes: DRC samples windows, LVS
  traces metal and vias only (no LVS deck), the SRAMs are black boxes with typical-only
  views, part of the RTL comparison rests on random cycles, IR drop is static.
- About 6 ps of clock spread come from routing and are not seen at the tree step.
- `scan_en` and `test_mode` are held constant by both modes' constraints, so their
  budget at the ports is timed nowhere.
- The hand-off views are read only by a minimal top.
- The router moves wires of untouched nets beside new pins, so the ECO cannot keep the
  lower metal layers as they were; it is no metal-only change (new cells were needed
  for the registers and for gates without a spare near).

## Running

The test command is `make ci` (what `.ci/run` calls after installing packages); on a
clean clone of c6bb4fb at 8 threads it passed in 18 minutes, 9 steps: the 1.0 bench
29 s, the 1.1 bench with coverage and the mutants 8 minutes, placement 2, the early
sign-off check 6. Other targets:
`make synth`, `make place`, `make equiv`, `make early`, `make check-floorplan`,
`make bench`, `make bench-eco`, `make scan-flush`, `make xprop`, `make vt-mix`,
`make cts`, `make route`, `make finish` (the 1.0 layout), `make eco-src` (the 1.1
sources), `make eco` (the ECO on the 1.0 database), `make eco-synth`, `make views`,
`make clock-report`, `make timing-report`, `make final-checks` and
`make final-checks-eco` (the own checks on each layout), `make top-check`,
`make views-commit`, `make lockstep`, `make readme-image`, and `make signoff`, which
builds 1.0, signs it off, applies the ECO and signs off `ame-eco1`
(`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). `THREADS` sets the thread count
(4 by default). `build/` holds every result and is never committed.

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, KLayout and the tools listed in `tools/README.rst`,
which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL of release 1.0, one module per file, frozen |
| `eco/` | release 1.1 as patches: RTL, model, testbench, case generator, the unit SRAM model |
| `sim/` | simulation models of the two SRAMs, which the kit ships as empty stubs |
| `model/` | reference model and throughput estimate |
| `tb/`, `tests/` | testbench, its case generator, the generated cases and the planted faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout flow settings and hook scripts, and the ECO's stages (`eco*`) |
| `scripts/` | own checks: floorplan, scan flush, four-state, Vt mix, clock report, top check, CI steps |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration, design review, verification ([index](doc/index.rst)) |
| `views/` | abstract, Liberty and register arrival files that a top reads, copied from `make views` |
| `runs/` | run table, records and the recorded sign-off figures (`signoff.csv`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
