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
search logic between them. Release 1.1.1 adds 249 logic cells to it (run eco-3).*

**Release 1.1.1 is signed off at commit d0d8098** (runs signoff-9 and eco-3). It
corrects two faults of release 1.1 on the same ECO. In 1.1 the next job could pair
early in the very cycle of the current job's decision, where its unit completed in
exactly that cycle; the next job then came back all rejected and the engine stopped
transferring (design review, E9). 1.1.1 makes no early pairing in that cycle, and such
a job pairs at the decision as in 1.0. The ECO also puts three buffers on `scan_en`
in front of the reset synchronizer's first stage, whose hold the new scan enable check
found 35 ps short under its shift budget (E11). Release 1.1.1 keeps 1.1's rule: the
next job pairs with its unit during a job's last phase and starts reading without
waiting for the final decision, each lane's footprints start in the bank of the lane's
index, and fills do not force a bank while two jobs overlap (specification, Job to job
and Fetch and allocation).

How 1.1.1 was signed off: `make eco views THREADS=8` on the build of signoff-8 (a clean
clone of 6245bf7, whose 1.0 inputs are unchanged) rebuilt the ECO from the routed 1.0
database, and the views were committed (f40c6c1). On that build, at 3daa418, `make
final-checks-eco` passed its six own checks, `make eco-synth` resynthesized the patched
RTL, and `signoff run signoff/ame_eco1.toml --record` ended with SIGNOFF PASS, 30
checks passed (`record` had nothing to compare in that mode). d0d8098 commits the
recorded figures, and `signoff run signoff/ame_eco1.toml --release` on the same build
at d0d8098 ended with SIGNOFF PASS, 31 checks passed, the record among them (22 of 22).
The 1.0 configuration was not signed off again for 1.1.1, since none of its inputs
changed; signoff-8 signed it off from a clean clone. A clean `make signoff` of d0d8098
itself has not been run. The figures below come from signoff-9 unless a row names
another run.

**Release 1.1 (6245bf7) must not be used**: it has the fault E9. Its clean `make
signoff` (signoff-8) passed for both configurations with every figure of signoff-7,
which shows that the commit rebuilds and signs off by itself, not that the design is
right. None of the runs of its bench failed on the fault.

**Release 1.0 is signed off at commit 6b4ba67** (tag `release-1.0`), the layout of run
signoff-5. It stays buildable: the frozen RTL, testbench and flow scripts are
unchanged, `make finish` rebuilds its routed database, and `make signoff` signs it off
(`signoff/ame.toml`) before it applies the ECO. Its layout keeps the scan enable's hold
miss of E11 (`make scan-enable-timing` on it fails), which the own checks of 1.0 do not
run. Commit 9a5e8a1, which this README named before, is not the release: its own `make
signoff` ends with SIGNOFF FAIL on `record`, because the recorded figures
(`runs/signoff.csv`) were committed only afterwards, in 6b4ba67, which changes
documents and run records alone. A whole sign-off run at 6b4ba67 on the build of
signoff-5 (signoff-6) ended with SIGNOFF PASS, 30 checks passed, the record among them
(21 of 21).

**Changes from 1.0 at the ports.** No port, pin or pin order changed, and the abstract
is the same file. After a job whose last phase is round 4 or the round at
`round_limit`, the next job's result can come about 16 cycles sooner, in job order as
before, and a job that pairs early runs under the `round_limit` held at its pairing.
A next job whose unit completes only in the cycle of the current job's decision pairs
at the decision, as in 1.0. While two jobs overlap (about 20 cycles) the fill buffer's
head waits for a bank that no lane asks for, so `fill_ready` can stay low that long.
The Liberty views and the register arrival files are those of the 1.1.1 ECO layout.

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
signoff-1 on is of that RTL. Release 1.1.1's RTL is `rtl/` with `eco/rtl.patch` applied.

## Targets and measured results

The 1.1.1 column is the ECO layout in signoff-9, with its own checks; the 1.0 column
the closing run signoff-5, which signoff-7 and signoff-8 reproduced.

| Target | Specification | 1.1.1 (signoff-9) | 1.0 (signoff-5) |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 889 ps, no negative slack | setup +27.1 ps (func, SS, extracted) | setup +27.9 ps |
| Hold at FF | no negative slack | +8.5 ps (func and shift) | +8.5 ps |
| Cells | about 50,000 planned (limits file: 100,000, its ceiling twice the plan) | 90,509 synthesized from the patched RTL; 101,031 placed cells outside the spare groups, and 157 spare cells now in use (over the ceiling, see Open) | 91,062 synthesized; 100,782 placed logic cells |
| Spare cells | groups of small gates for a metal-only change, about 1% of the cells | 157 taken by the ECO, 921 left | 1,078 gates in 154 groups |
| Die area, aspect | at most 62,100 um2; 1.25 to 1.35 | 62,019 um2, 1.293 (unchanged, frozen) | the same |
| Pin edges, routing layers | fill north; job, original, result west; ring, scan south; signals M1 to M7 | met (pins frozen; 0 router violations, routing, DRC and LVS passed) | met |
| Vt mix | SLVT at most 28% of cells | 6.63% of 102,263 cells | 6.55% of 102,014 |
| Static IR drop | 3% per rail | 1.03% on the worse rail, from the same feed points | 1.03% (VSS), 0.80% (VDD) |
| Scan | nine chains, eight on `clk` within one flop, one on `ring_clk` | 8 x 2,094 or 2,095 flops, 146 on `ring_clk`; flush passed on the ECO netlist | the same, 16,899 flops |
| Scan enable against its shift budget | no negative slack (own check) | hold +28.7 ps at SS, +21.8 ps at FF; setup +556 ps | hold -34.9 ps at SS, -10.6 ps at FF (one pin) |
| Round turnaround | at most 20 cycles | 19 (largest over the twelve runs) | 19 over nine runs |
| Sustained rate, fill included | at least 85% of the conflict-free rate; ECO goal: at least 88.0% | 89.71% | 88.00% |
| Next-job gap after a last phase | at most 4 cycles (specification, Job to job) | 3 on the workload, 2 in every other run that measures it; the sweep (gap-1) found 5 in 3 of 4,151 gaps (see Open) | 18 to 20 (no early pairing) |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 100%; 28 of 30, 17 of 20 | 100%; 27 of 30, 17 of 20 |
| Clock skew, latency | own bar: 30 ps over every register of `clk` | own report: 23.1 ps at SS, 16.7 ps at FF; sign-off: 23.9 ps skew, 285 ps latency at SS, port skew 10.4 ps | own report 22.0 and 16.8 ps; sign-off 22.7 ps, 284 ps, 10.5 ps |
| SRAM clock advance | about 60 ps ahead of the registers at SS | 50.6 to 63.4 ps at SS | 50.6 to 63.4 ps |
| Power on the workload | | 89.1 mW (46.5 mW in the SRAMs, 10.3 mW in the clock network, 1.47 mW leakage) | 88.8 mW |
| Frozen 1.0 database | only what the change needs | 249 logic cells added, 0 removed, resized or moved, 697 nets rerouted; frozen check passed | |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` at d0d8098 (31 passed, record 22 of 22); the record run signoff-9 passed 30 | SIGNOFF PASS, and with `--release` |

The bench's figures of each run are in the test plan (`doc/verification.rst`, Release
1.1 and Release 1.1.1). Sign-off checks that had nothing to judge: `antenna` (the
ASAP7 LEFs hold no antenna rules), `levels` (one flat level; the only macros are the
kit's SRAMs), `lock` in clean clones (no folder beside the checkout), and, in the 1.0
configuration, `frozen` (that layout is built from the RTL).

## What is closed and what is open

Closed:
- Specification, interface specification, integration notes and design review
  (`doc/`), reference model, RTL at LANES = 4 and a self-checking testbench, for 1.0
  and, as patches in `eco/`, for 1.1.1. The specification states the early-pairing
  rule, the lanes' start order and the fill's yield in the overlap, with the 1.0
  behaviour beside them; the design review holds E1 to E11 with the test or run that
  covers each.
- Release 1.0 (signoff-5), named at 6b4ba67, whose own sign-off passed (signoff-6),
  buildable unchanged beside the ECO; signoff-7 and signoff-8 rebuilt it from clean
  clones with the same figures.
- Release 1.1's procedure: its named commit 6245bf7 rebuilds and signs off both
  configurations from a clean clone (signoff-8). Its design fault E9 is corrected in
  1.1.1.
- Release 1.1.1 (signoff-9, named at d0d8098): the early-pairing fault E9 is fixed and
  caught by the late-unit part of `overlap` (which fails on the 1.1 RTL); the scan
  enable's hold at the reset synchronizer (E11) is fixed in the ECO and timed by a new
  own check; the next-job gap is 2 cycles in eleven runs and 3 on the workload; the
  workload's rate is 89.71%; every sign-off check and own check passed on the ECO
  layout.
- The ECO machinery: `make eco-src` (patched copy), `make eco` (netlist change by
  query, placement without moving a 1.0 cell, scan and clock hook-up, repair of the
  touched paths, incremental routing), `make eco-synth`, `make final-checks-eco`, and
  `signoff/ame_eco1.toml` with its `[frozen]` table and goals.
- Shift-mode timing views at both corners, committed and compared; `make top-check`
  reads both modes and passes on the 1.1.1 views.
- The surviving mutants have repeatable lockstep runs outside CI: `make lockstep` for
  the three control survivors on the 1.0 RTL, and `make lockstep-eco` for all five
  survivors of the 1.1.1 mutant check on its RTL (the test plan says what they show
  and what they do not). The 1.1 bench's start-up check now runs after the reset, so
  that bench also runs in the project's simulator.
- CI (`make ci`): the 1.0 bench, the 1.1.1 bench with coverage and the mutants, the 1.0
  flow through global placement, equivalence of the placed netlist with the RTL, the
  early sign-off check, the floorplan check, the scan flush, the four-state check and
  the Vt mix.

Open:
- A clean `make signoff` of d0d8098, the 1.1.1 release commit, has not been run. Its
  record and release runs used signoff-8's build (a clean clone of 6245bf7) with the
  ECO stages and views made again there.
- The next-job gap misses its bound of 4 in some placements (design review, E10): the
  sweep (`make gap-sweep`, outside CI, run gap-1) measured 4,151 gaps and found 5
  cycles in three of them, all after a job at limit 0, where a lane that ended the
  current job late was refused its next first footprint by the other lanes' second
  footprints. The target fails on those three runs and stays in as a listed miss.
  The testbench's twelve runs meet the bound (largest 3). A fix would rank a lane's
  head footprint first in the allocator.
- One surviving mutant changes the ports' timing: lane 1's other-slot flag stuck at 0
  moves `fill_ready` and the ring's stall counts in three runs of `make lockstep-eco`
  (which fails on it), while results stay equal, and the bench, which checks no exact
  cycle, passes. Lane 2's second-choice mask bit was never reached in any run; that it
  cannot be reached is argued only.
- 101,008 placed cells outside the spare groups in 1.1 and 101,031 in 1.1.1 (100,782
  in 1.0), with 157 spare cells in use, against the limits file's ceiling of 100,000.
  The size check, which judges the synthesized netlist, passes.
- The 1.0 layout misses the scan enable's hold budget at one pin by 35 ps at SS (E11);
  it is frozen and keeps the miss. `test_mode` is taken as static and timed nowhere.
- What the sign-off checks leave out, by their own notes: DRC samples windows, LVS
  traces metal and vias only (no LVS deck), the SRAMs are black boxes with typical-only
  views, part of the RTL comparison rests on random cycles, IR drop is static.
- About 6 ps of clock spread come from routing and are not seen at the tree step.
- The hand-off views are read only by a minimal top.
- The router moves wires of untouched nets beside new pins, so the ECO cannot keep the
  lower metal layers as they were; it is no metal-only change (new cells were needed
  for the registers and for gates without a spare near).

## Running

The test command is `make ci` (what `.ci/run` calls after installing packages); on a
clean clone of 3daa418 at 6 threads, beside a sign-off run, it passed in 26 minutes, 9 steps
(the 1.1.1 bench with coverage and the mutants 12 minutes, the early sign-off check 8).
Other targets:
`make synth`, `make place`, `make equiv`, `make early`, `make check-floorplan`,
`make bench`, `make bench-eco`, `make scan-flush`, `make xprop`, `make vt-mix`,
`make cts`, `make route`, `make finish` (the 1.0 layout), `make eco-src` (the 1.1.1
sources), `make eco` (the ECO on the 1.0 database), `make eco-synth`, `make views`,
`make clock-report`, `make scan-enable-timing`, `make timing-report`, `make
final-checks` and `make final-checks-eco` (the own checks on each layout), `make
top-check`, `make views-commit`, `make readme-image`, and `make signoff`, which builds
1.0, signs it off, applies the ECO and signs off `ame-eco1` (`SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`). Outside CI: `make lockstep` and `make lockstep-eco` (the
surviving mutants beside the RTL; the second fails on one mutant, see Open) and `make
gap-sweep` (the next-job gap sweep, about three minutes; it fails on three runs, see
Open). `THREADS` sets the thread count (4 by default). `build/` holds every result and
is never committed.

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, KLayout and the tools listed in `tools/README.rst`,
which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL of release 1.0, one module per file, frozen |
| `eco/` | release 1.1.1 as patches: RTL, model, testbench, case generator, the unit SRAM model |
| `sim/` | simulation models of the two SRAMs, which the kit ships as empty stubs |
| `model/` | reference model and throughput estimate |
| `tb/`, `tests/` | testbench, its case generator, the generated cases, the planted faults and the mutants for lockstep runs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout flow settings and hook scripts, and the ECO's stages (`eco*`) |
| `scripts/` | own checks: floorplan, scan flush, four-state, Vt mix, clock report, scan enable timing, top check, lockstep, gap sweep, CI steps |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration, design review, verification ([index](doc/index.rst)) |
| `views/` | abstract, Liberty and register arrival files that a top reads, copied from `make views` |
| `runs/` | run table, records and the recorded sign-off figures (`signoff.csv`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
