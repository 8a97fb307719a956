# Tenterden-AME

Tenterden-AME is the affine motion estimation engine of a VVC encoder core. For each
coding unit (16x16 to 32x32 luma, four- or six-parameter model) it scores up to eight
control-point candidates against a 128 x 128 reference window held in eight SRAM banks,
refines the best one in up to four diamond rounds at quarter and 1/16 sample, and
returns the winner with its cost. It is built as one flat hard macro, level and top
module `ame`, in ASAP7 at 889 ps (1.125 GHz) at the slow corner, with eight
`fakeram7_64x256` window banks and two `fakeram7_128x64` current-unit buffers.

<img src="doc/images/ame_routed.png" width="420" alt="Routed layout of ame">

*Routed layout (run signoff-3): the window banks stand in two columns against the west
and east edges, the unit buffers at the south middle, the lanes and search logic
between them.*

**Status: SIGNOFF PASS.** The figures below come from run signoff-3, `make signoff
SIGNOFF_ARGS=--record` at commit dd1c55b (28 checks passed, none failed, six not
applicable), unless a row names another run; the runs are described in `runs/`. Later
commits changed the documents, a comment in the own clock report and the testbench
(two runs gained cases, checked in bench-1), not the RTL, constraints or flow. Run
signoff-4, `make signoff` at commit 7ca1c37, repeated the whole sign-off on that
testbench: SIGNOFF PASS with 29 checks passed, the record check among them, and the
same figures. Slack, power and IR drop rest on the SRAMs' typical-only views, so they
are estimates.

**RTL freeze.** The RTL (`rtl/`) is frozen at commit 12a6dad, the last commit that
changed it, and every run from signoff-1 on is of that RTL. From here an RTL change
needs a reason from a report, a review or a failing test, named in its commit.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 889 ps, no negative slack | setup +29.3 ps (func, SS, extracted) | signoff-3 |
| Hold at FF | no negative slack | +3.3 ps (func and shift) | signoff-3 |
| Cells | about 50,000 planned (limits file: 100,000) | 91,062 synthesized, 90,829 logic; 99,499 placed after routing | signoff-3 |
| Starting utilization, aspect | 46%, about 1.3:1 | 46.1% at the floorplan; die 283.2 x 219.0 um, core 278.9 x 214.7 um (1.30) | signoff-3 (floorplan check) |
| Pin edges | fill north; job, original, result west; ring, scan south | met, 729 of 729 pins (floorplan check) | signoff-3 |
| Routing layers | signals M1 to M7, M8 and M9 empty | met; 0 router violations, 0 DRC, LVS passed | signoff-3 |
| Vt mix | SLVT at most 28% of cells | 3.2% of 99,499 cells | signoff-3 (own Vt mix) |
| Static IR drop | 3% per rail | 1.03% (VSS), 0.80% (VDD), from 286 and 260 feed points | signoff-3 |
| Scan | nine chains, eight on `clk` balanced, one on `ring_clk` | 8 x 2,094 or 2,095 flops, 146 on `ring_clk`; flush passed on the routed netlist | signoff-3 |
| Round turnaround | at most 20 cycles | 19 cycles (largest over the nine runs; table below) | signoff-3 (bench) |
| Sustained rate, fill included | at least 85% of the conflict-free rate | 88.0% | signoff-3 (bench, test=workload) |
| Coverage | 90% of lines and branches | 100% of lines and branches | signoff-3, bench-1 |
| Mutants | at least 85% over all modules, 70% in control logic | 27 of 30 (90%) over all modules, 17 of 20 (85%) in control logic | bench-1, signoff-4 |
| Clock skew, latency | own bar: 30 ps over every register | sign-off: 28.4 ps skew, 280 ps latency at SS, port skew 12.9 ps; own report: 31.6 ps at SS (missed), 26.1 ps at FF | signoff-3 |
| SRAM clock advance | about 60 ps ahead of the registers at SS | 56.7 to 69.7 ps (mean 60.9) at SS, 32.2 to 40.9 ps (mean 35.0) at FF | signoff-3 (own clock report) |
| Power on the workload | | 88.2 mW (46.4 mW in the SRAMs, 1.43 mW leakage) | signoff-3 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff-3, signoff-4 |

Round turnaround and rate in each testbench run (bench-1, which repeated the testbench
checks after two runs gained cases; signoff-3 gave the same figures):

| Run | workload | sizes | limits | framing | core_reset | ring | fills | turnaround | random |
|---|---|---|---|---|---|---|---|---|---|
| `round_turnaround_cycles` | 19 | 19 | 19 | 19 | 19 | 19 | 19 | 18 | 19 |
| `sustained_rate_pct` | 88.0 | | | | | | | | |

The rate is measured on the workload run alone, which carries the fill traffic; the
reference model's estimate before the RTL was 91.3% (`model/throughput.py`). Flat
timing across a hierarchy does not apply, because the block is one flat level.

## What is closed and what is open

Closed:
- Specification, interface specification and design review (`doc/`), reference model
  with its self-test, full RTL at LANES = 4, self-checking testbench with nine runs
  (all pass; coverage 100% of lines and branches; mutants caught 27 of 30 over all
  modules and 17 of 20 in control logic in bench-1).
- Constraints for the `func` and `shift` modes, synthesis, floorplan, power grid with
  feed points where the block's M7 straps cross the chip's M8 straps, scan swap and
  stitching with a buffer on every scan port, placement, clock trees (SRAM clocks
  about 60 ps ahead at SS), chains ordered again by clock leaf after the tree, hold
  repair on the shift paths, routing on M2 to M7, GDS and the hand-off views (GDS,
  LEF, Liberty and SPEF for the slow and fast corners, netlist, SDC for both modes;
  `make views`).
- `make signoff` rebuilds every result from a clean checkout: synthesis, layout,
  views, the own checks on the final layout (scan flush, four-state check, Vt mix,
  floorplan and pin sides, clock skew and insertion delay) and the sign-off command
  whole, in both modes at every corner, with DRC and LVS.
- CI (`make ci`): testbench with coverage and mutants, the flow through global
  placement, equivalence of the placed netlist with the RTL, the early sign-off check
  on the placed DEF, the floorplan check, the scan flush, the four-state check and the
  Vt mix.
- Sign-off (signoff-3): every check passed, among them slack in both modes at the
  slow, typical and fast corners, clocks, constraints, electrical rules, equivalence
  and the RTL comparison, crossings, gate-level runs, power, IR drop, routing, DRC and
  LVS; `signoff/pending` is empty. `runs/signoff.csv` holds that run's figures, and
  later runs are compared with it.
- Hold repair after the chains were ordered by clock leaf: 1,425 hold buffers at the
  tree step instead of 7,342, 1,958 in the routed netlist instead of 9,665, and 99,499
  placed cells instead of 107,272 (signoff-3 against signoff-1).

Open:
- What the sign-off checks leave out, by their own notes in signoff-3: DRC ran on 128
  of the die's 638 windows (the sign-off command samples them), and 87,707 markers
  in 14 rules that stock blocks also break are not judged; LVS traced metal and
  vias to the cells' pins, since the kit has no LVS deck, and extracted no device;
  the SRAMs are black boxes with their LEF pins in both; the RTL comparison proved
  all but 887 of 53,131 compare points and ran the rest over random cycles, with
  `scan_en` at 0 and without the scan outputs; IR drop is static.
- Hold slack at FF is +3.3 ps, with the 8 ps of hold uncertainty already taken off.
- The own clock report's bar on skew, 30 ps over every register of `clk`, is missed
  at SS: the registers arrive from 263.4 to 295.0 ps, a spread of 31.6 ps (26.1 ps at
  FF), and the latest are behind clock gates. `make signoff` therefore ends with an
  error after the sign-off run has passed. Sign-off's `clocks` check (port registers
  within 44.45 ps of their mean; port skew 12.9 ps) passes. Two tree settings tried
  against the miss made things worse (run cts-1).
- After a job whose last phase is round 4, the next job starts about 16 cycles after
  the last read instead of at once (specification, Job to job).
- The hand-off views are read only by a minimal top (`make top-check`, which passed on
  the views of signoff-4's layout), not yet by the encoder core.
- Three mutants over all modules and three in control logic survive (the bars are
  met). The test plan (`doc/verification.rst`) says for each why it cannot be seen at
  the ports under the specification; for the control survivors that rests partly on
  reasoning and on scratch monitors that the repository does not repeat.
- 91,062 cells after synthesis against the plan's 50,000 (the size check passes, and
  the placed count is under the limits file's ceiling of 100,000).

## Running

The test command is `make ci` (what `.ci/run` calls after installing packages); on a
clean clone at 8 threads it took 18 and 25 minutes in two runs, of which the mutants
take 8 to 9. Other
targets: `make synth`, `make place`, `make equiv`, `make early`, `make check-floorplan`,
`make bench`, `make scan-flush`, `make xprop`, `make vt-mix`, `make cts`, `make route`,
`make finish`, `make views`, `make clock-report`, `make timing-report`,
`make final-checks` (the own checks on the final layout), `make top-check` (a minimal
top read from the views), `make views-commit` (renews the committed views in `views/`
after a closing run), `make readme-image` (the
pictures in `doc/images/`, which needs Pillow), and `make signoff` for the whole
layout, the own checks and sign-off (`SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`). `THREADS` sets the thread count (4 by default; the recorded runs
used 8). `build/` holds every result and is never committed.

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, KLayout and the tools listed in `tools/README.rst`,
which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `sim/` | simulation models of the two SRAMs, which the kit ships as empty stubs |
| `model/` | reference model and throughput estimate |
| `tb/`, `tests/` | testbench, its case generator and the generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout flow settings and hook scripts |
| `scripts/` | own checks: floorplan, scan flush, four-state, Vt mix, clock report, top check, CI steps |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration, design review, verification |
| `views/` | abstract, Liberty and register arrival files that a top reads, copied from `make views` |
| `runs/` | run table, records and the recorded sign-off figures (`signoff.csv`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
