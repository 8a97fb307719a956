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
search logic between them.*

**Release 1.0 is signed off at commit 9a5e8a1.** Run signoff-5, `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of that commit with an empty build folder,
ended with SIGNOFF PASS (30 checks passed, four not applicable), and
`signoff run signoff/ame.toml --release` on the same build ended with SIGNOFF PASS as
well (31 checks passed, the record among them; `runs/signoff-5.rst`). Every own check on the final layout passed, and
`signoff/pending` is empty. The figures below come from signoff-5 unless a row names
another run. Later commits change documents and run records only. Slack, power and IR
drop rest on the SRAMs' typical-only views, so they are estimates.

**Hand-off.** `make views` builds the hand-off views under `build/flow/views/`: GDS,
abstract (LEF), Liberty at the slow and fast corners, the routed netlist, SPEF by
corner and SDC for the `func` and `shift` modes. The abstract, the two Liberty views
and the register arrival files that a top reads are committed under `views/`, and
every whole sign-off run compares them with the ones it finds built. The
[integration notes](doc/integration.rst) give the abstract, power, clocks, budgets,
use rules and test for the engineer who places the block, and
[tools/README.rst](tools/README.rst) says which tool runs each step.

**RTL freeze.** The RTL (`rtl/`) is frozen at commit 12a6dad, the last commit that
changed it, and every run from signoff-1 on is of that RTL. An RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 889 ps, no negative slack | setup +27.9 ps (func, SS, extracted) | signoff-5 |
| Hold at FF | no negative slack | +8.5 ps (func and shift) | signoff-5 |
| Cells | about 50,000 planned (limits file: 100,000, its ceiling twice the plan) | 91,062 synthesized, 90,829 logic; 100,782 placed after routing, spare cells apart (over the ceiling, see Open) | signoff-5 |
| Spare cells | groups of small gates for a metal-only change, about 1% of the cells | 1,078 spare gates and 154 tie cells in 154 groups (1.2% of 102,014 placed cells) | signoff-5 |
| Die area | at most 62,100 um2 | 62,019 um2 (283.23 x 218.97 um) | signoff-5 |
| Die aspect (width / height) | 1.25 to 1.35 | 1.293 | signoff-5 |
| Starting utilization | 46% | 46.1% at the floorplan; core 278.91 x 214.65 um | signoff-5 (floorplan check) |
| Pin edges | fill north; job, original, result west; ring, scan south | met, 729 of 729 pins (floorplan check and top check) | signoff-5 |
| Routing layers | signals M1 to M7, M8 and M9 empty | met; 0 router violations, 0 DRC, LVS passed | signoff-5 |
| Vt mix | SLVT at most 28% of cells | 6.55% of 102,014 cells | signoff-5 (own Vt mix) |
| Static IR drop | 3% per rail | 1.03% (VSS), 0.80% (VDD), from 260 and 286 feed points | signoff-5 |
| Scan | nine chains, eight on `clk` balanced, one on `ring_clk` | 8 x 2,094 or 2,095 flops, 146 on `ring_clk`; flush passed on the routed netlist | signoff-5 |
| Round turnaround | at most 20 cycles | 19 cycles (largest over the nine runs; table below) | signoff-5 (bench) |
| Sustained rate, fill included | at least 85% of the conflict-free rate | 88.0% | signoff-5 (bench, test=workload) |
| Coverage | 90% of lines and branches | 100% of lines and branches | signoff-5 |
| Mutants | at least 85% over all modules, 70% in control logic | 27 of 30 (90%) over all modules, 17 of 20 (85%) in control logic | signoff-5 |
| Clock skew, latency | own bar: 30 ps over every register of `clk` | own report: 22.0 ps at SS (272.0 to 294.0 ps), 16.8 ps at FF; sign-off: 22.7 ps skew, 284 ps latency at SS, port skew 10.5 ps | signoff-5 |
| SRAM clock advance | about 60 ps ahead of the registers at SS | 50.6 to 63.4 ps (mean 57.5) at SS, 29.4 to 37.7 ps (mean 34.3) at FF | signoff-5 (own clock report) |
| Power on the workload | | 88.8 mW (46.4 mW in the SRAMs, 10.2 mW in the clock network, 1.47 mW leakage) | signoff-5 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and with `--release` | signoff-5 |

Round turnaround and rate in each testbench run (bench-2; signoff-5 gave the same
figures):

| Run | workload | sizes | limits | framing | core_reset | ring | fills | turnaround | random |
|---|---|---|---|---|---|---|---|---|---|
| `round_turnaround_cycles` | 19 | 19 | 19 | 19 | 19 | 19 | 19 | 18 | 19 |
| `sustained_rate_pct` | 88.0 | | | | | | | | |

The rate is measured on the workload run alone, which carries the fill traffic; the
reference model's estimate before the RTL was 91.3% (`model/throughput.py`).

Sign-off checks that had nothing to judge in signoff-5, with the reason the report
gives:

| Check | What it would judge | Why it does not apply |
|---|---|---|
| `antenna` | routed wires against the kit's antenna rules | the ASAP7 technology and cell LEFs hold no antenna rules |
| `levels` | hardened blocks, each with a passing run of its own | the block is one flat level; its only macros are the kit's SRAMs, black boxes with a LEF, a Liberty view and our simulation model |
| `frozen` | a layout changed by an ECO against the database it started from | every layout is built from the RTL, so the configuration names no start database |
| `record` | the run's main figures against `runs/signoff.csv` | the run was made with `--record`, so it wrote its 19 figures to `runs/signoff.csv` instead of comparing them; the release run on the same build compared them and passed |

`faults` (four own checks, each planted in a copy of the routed layout) and `rebuilt`
(the committed views against the built ones), which had nothing to judge before, now
apply and passed.

## What is closed and what is open

Closed:
- Specification, interface specification, integration notes and design review
  (`doc/`), reference model with its self-test, full RTL at LANES = 4, self-checking
  testbench with nine runs, all passing, with reset cases at every port each reset
  closes (test plan, section Reset cases).
- Constraints for the `func` and `shift` modes, synthesis, floorplan, power grid with
  feed points where the block's M7 straps cross the chip's M8 straps, scan swap and
  stitching with a buffer on every scan port, placement, spare cells, clock trees
  (the SRAM clocks on a branch of their own, about 60 ps ahead at SS), chains ordered
  again by clock leaf after the tree, hold repair on the shift paths, routing on M2
  to M7, GDS and the hand-off views.
- The own clock report's skew bar: 22.0 ps at SS against 30 (31.6 ps in signoff-3).
  The SRAM clock chains had hung on tree buffers and loaded their branches, and the
  tree builder skewed registers on purpose for timing; both are gone (run cts-2).
- Hold margin: +8.5 ps at FF against +3.3 in signoff-3. The flow repairs hold with a
  10 ps margin; what was lost between that repair and sign-off came mostly at the
  ports, whose budgets count from a register at the mean clock arrival, and shrank
  with the skew (runs cts-2 and signoff-5).
- `make signoff` rebuilds every result from a clean checkout: synthesis, layout,
  views, the own checks on the final layout (scan flush, four-state check, Vt mix,
  floorplan and pin sides, clock skew and insertion delay) and the sign-off command
  whole, in both modes at every corner, with DRC and LVS. Every whole run also plants
  four faults in copies of the routed layout and sees the own checks fail on them, and
  compares the committed views with the built ones.
- The views read by a minimal top (`make top-check`): every pin on its edge and layer
  and every port within its budget at both corners, on the views of signoff-5.
- CI (`make ci`): testbench with coverage and mutants, the flow through global
  placement, equivalence of the placed netlist with the RTL, the early sign-off check
  on the placed DEF, the floorplan check, the scan flush, the four-state check and the
  Vt mix.

Open:
- 100,782 placed cells, spare cells apart, against the limits file's ceiling of
  100,000 (twice the planned 50,000), 0.8% over; 99,499 in signoff-3. The tree built
  for skew alone needs more repair, and the routed netlist holds 2,687 hold buffers
  against 1,958. The size check, which judges the synthesized netlist (91,062 cells),
  passes.
- What the sign-off checks leave out, by their own notes in signoff-5: DRC ran on 128
  of the die's 638 windows (the sign-off command samples them), and 87,093 markers in
  14 rules that stock blocks also break are not judged; LVS traced metal and vias to
  the cells' pins, since the kit has no LVS deck, and extracted no device; the SRAMs
  are black boxes with their LEF pins in both; the RTL comparison proved all but 887
  of 53,131 compare points and ran the rest over random cycles, with `scan_en` at 0
  and without the scan outputs; IR drop is static.
- About 6 ps of clock spread come from routing and are not seen at the tree step,
  since this flow gives clock wires no estimate of their own (run cts-2).
- After a job whose last phase is round 4, the next job starts about 16 cycles after
  the last read instead of at once (specification, Job to job).
- The hand-off views are read only by a minimal top, not yet by the encoder core. The
  Liberty views cover the `func` mode only, and on signoff-4's layout they read hold up
  to 2.2 ps better than flat timing at the ports (integration notes).
- The spare cells have not been used in a trial metal-only change.
- Three mutants over all modules and three in control logic survive (the bars are
  met). The test plan (`doc/verification.rst`) says for each why it cannot be seen at
  the ports under the specification; for the control survivors that rests partly on
  reasoning and on scratch monitors that the repository does not repeat.

## Running

The test command is `make ci` (what `.ci/run` calls after installing packages); on a
clean clone of 9a5e8a1 at 8 threads it passed in 17 minutes (18 to 25 in earlier
runs): the testbench with coverage and mutants 8 minutes, the early sign-off check
5, placement 2.5. Other targets: `make synth`, `make place`, `make equiv`, `make early`,
`make check-floorplan`, `make bench`, `make scan-flush`, `make xprop`, `make vt-mix`,
`make cts`, `make route`, `make finish`, `make views`, `make clock-report`,
`make timing-report`, `make final-checks` (the own checks on the final layout),
`make top-check` (a minimal top read from the views), `make views-commit` (renews the
committed views in `views/` after a closing run), `make readme-image` (the pictures in
`doc/images/`, which needs Pillow), and `make signoff` for the whole layout, the own
checks and sign-off (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). `THREADS`
sets the thread count (4 by default; the recorded runs used 8). `build/` holds every
result and is never committed.

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, KLayout and the tools listed in `tools/README.rst`,
which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `sim/` | simulation models of the two SRAMs, which the kit ships as empty stubs |
| `model/` | reference model and throughput estimate |
| `tb/`, `tests/` | testbench, its case generator, the generated cases and the planted faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout flow settings and hook scripts |
| `scripts/` | own checks: floorplan, scan flush, four-state, Vt mix, clock report, top check, CI steps |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration, design review, verification ([index](doc/index.rst)) |
| `views/` | abstract, Liberty and register arrival files that a top reads, copied from `make views` |
| `runs/` | run table, records and the recorded sign-off figures (`signoff.csv`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
