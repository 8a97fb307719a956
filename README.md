# Tenterden-AME

Tenterden-AME is the affine motion estimation engine of a VVC encoder core. For each
coding unit (16x16 to 32x32 luma, four- or six-parameter model) it scores up to eight
control-point candidates against a 128 x 128 reference window held in eight SRAM banks,
refines the best one in up to four diamond rounds at quarter and 1/16 sample, and
returns the winner with its cost. It is built as one flat hard macro, level and top
module `ame`, in ASAP7 at 889 ps (1.125 GHz) at the slow corner, with eight
`fakeram7_64x256` window banks and two `fakeram7_128x64` current-unit buffers.

<img src="doc/images/ame_routed.png" width="420" alt="Routed layout of ame">

*Routed layout of release 1.3 (runs route-2 and signoff-11).*

**Release 1.3 is the current release, signed off at commit a133c36** (runs turn-1,
route-2 and signoff-11). It keeps the round turnaround within its bound whatever the
allocator and the fills refuse (design review E12, 21 cycles on 1.2), and it is a new
layout of the whole RTL, with the outline and pins of the earlier releases. Releases 1.0
(6b4ba67), 1.1.1 (d0d8098) and 1.2 (990c1eb) stay buildable at commit 40d0ff5, where
`make signoff` rebuilds the 1.0 layout and the two ECOs on it; their patches (`eco/`,
`eco2/`) and ECO scripts (`flow/eco*`, `flow/r12_*`) stay in the tree but are not built
here. Release 1.1 (6245bf7) must not be used. The [release notes](doc/release_notes.rst)
give each release with its commit and runs.

## Targets and measured results

The figures come from run signoff-11, recorded at 1f49257 and committed in a133c36,
unless a row names another run.

| Target | Specification | 1.3 (signoff-11) |
|---|---|---|
| Core clock at SS 0.63 V 100 C | 889 ps, no negative slack | setup +23.8 ps (func, SS, extracted) |
| Hold at FF | no negative slack | +9.7 ps (func and shift) |
| Cells | about 50,000 planned (limits file: 100,000, its ceiling twice the plan) | 92,558 synthesized, 103,182 placed cells with the spare groups (over the ceiling, see Open) |
| Spare cells | groups of small gates for a metal-only change, about 1% of the cells | 154 groups, 1,078 gates |
| Die area, aspect | at most 62,100 um2, 1.25 to 1.35 | 62,019 um2, 1.293 (the outline of 1.0 to 1.2) |
| Pin edges, routing layers | fill north, job, original and result west, ring and scan south, signals M1 to M7 | met (floorplan check, 0 router violations, routing, DRC and LVS passed) |
| Vt mix | SLVT at most 28% of cells | 4.74% of 103,182 cells, no RVT cell |
| Static IR drop | 3% per rail | 1.01% on the worse rail |
| Scan | nine chains, eight on `clk` within one flop, one on `ring_clk` | 7 x 2,095 and 1 x 2,096 flops on `clk`, 146 on `ring_clk`, flush passed on the final netlist |
| Scan enable against its shift budget | no negative slack (own check) | hold +38.5 ps at SS, +21.4 ps at FF, setup +872 ps |
| Round turnaround | at most 20 cycles | largest 19 in every bench run and over the 160 runs of the turnaround sweep, the bound the specification derives |
| Sustained rate, fill included | at least 85% of the conflict-free rate (goal from 1.2: at least 89.7%) | 89.71% |
| Next-job gap after a last phase | at most 2 cycles (specification, Next-job gap) | 2 in every run, and in all 4,247 gaps of the sweep (own check) |
| Coverage, mutants | 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 100%, 29 of 30, 17 of 20 |
| Clock skew, latency | own bar of 30 ps over every register of `clk` | own report 18.0 ps at SS, 16.1 ps at FF, sign-off 19.2 ps skew, 284 ps latency at SS, port skew 9.3 ps |
| SRAM clock advance | about 60 ps ahead of the registers at SS | 51.5 to 67.1 ps at SS |
| Power on the workload | | 88.1 mW (46.5 mW in the SRAMs, 9.2 mW in the clock network, 1.44 mW leakage) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS for `ame` in the record run (30 passed, own checks 7 of 7), with `--release` at a133c36 (31 passed, record 22 of 22), and in a clean `make signoff` of 68ca192 (33 minutes) |

The bench's figures of each run are in the test plan (Verification), and the figures of
1.0, 1.1.1 and 1.2 are in the release notes.

## What is closed and what is open

Closed:
- Specification, interface, integration notes, design review (E1 to E12, M1 to M3) and test
  plan in `doc/`, the reference model, and the RTL at LANES = 4 with a self-checking
  testbench.
- Release 1.3 at a133c36 (turn-1, route-2, signoff-11): E12 fixed, the round turnaround
  sweep in the bench (it fails on the 1.2 RTL), and every sign-off and own check passing on
  the new layout, the scan enable's budget (E11) and the gap sweep among them.
- Releases 1.0 at 6b4ba67, 1.1.1 at d0d8098 and 1.2 at 990c1eb, signed off and rebuilt
  together by `make signoff` at 40d0ff5 (signoff-10).
- CI (`make ci`): the bench with coverage and the mutants, the flow through global
  placement, equivalence of the placed netlist with the RTL, the early sign-off check,
  the floorplan check, the scan flush, the four-state check and the Vt mix.

Open:
- The round turnaround's bound of 19 cycles is derived in the specification and met in
  every run and in the sweep, but it is not proved for every input.
- Lanes 1 to 3 keep a subblock-0 flag for each slot, which equals the subblock-0 test only
  while each lane takes every candidate's footprints in order; `make flag-probe` found no
  difference in 15.1 million checks on the 1.3 RTL (193,452 with a planted wrong flag), but
  that is not proved for every input. The throughput model still states that rule with subblock numbers.
- Lane 1's other-slot flag stuck at 0 survives and moves `fill_ready` and the ring's stall
  counts with equal results, so `make lockstep` fails on it. Lane 2's second-choice mask
  bit is argued unreachable only.
- 103,182 placed cells, over the limits file's ceiling of 100,000. The size check judges
  the synthesized netlist and passes.
- `test_mode` is taken as static and timed nowhere.
- By their own notes the sign-off checks sample DRC windows, trace LVS on metal and vias
  only, treat the SRAMs as black boxes with typical-only views, compare part of the RTL on
  random cycles and take IR drop as static.
- Some clock spread comes from routing and is not seen at the tree step (17.4 ps there,
  18.0 ps routed at SS in run route-2).
- The hand-off views are read only by a minimal top (`make top-check`).
- Release 1.1.1's next-job gap is 5 cycles, over its bound of 4, in 3 of the 4,151 gaps of
  its sweep at 40d0ff5 (`signoff/pending`); releases 1.2 and 1.3 fix it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing packages: the
bench with coverage and the mutants, the flow through global placement, equivalence of
the placed netlist, the early sign-off check, the floorplan check, the scan flush, the
four-state check and the Vt mix. On a clean clone of a133c36 at 8 threads, with an empty home folder, it passed in 10 minutes beside a sign-off run (run signoff-11).

`make signoff` builds the layout and the hand-off views, runs the own checks on the final
layout (scan chains and flush, four-state check, Vt mix, floorplan, clock report, scan
enable against its budget, next-job gap sweep) and signs off `ame`
(`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). Other targets are `make synth`,
`place`, `equiv`, `early`, `check-floorplan`, `bench`, `scan-flush`, `xprop`, `vt-mix`,
`cts`, `route`, `finish`, `views`, `clock-report`, `scan-enable-timing`,
`timing-report`, `final-checks`, `top-check`, `views-commit` and `readme-image`.
Outside CI, `make lockstep` runs the listed surviving mutants beside the RTL, `make
gap-sweep` the next-job gap sweep (about two minutes) and `make flag-probe` the probe of
the lanes' subblock-0 flags (`FLAG_PROBE_BAD=1` plants a wrong flag, which it must see).
`THREADS` sets the thread count (4 by default). `build/` holds every result and is never
committed.

The project needs the `signoff` command, which is its sign-off, and OpenROAD-flow-scripts
with the ASAP7 platform (`FLOW_HOME`). The other tools, and which one runs each step, are
listed in [tools/README.rst](tools/README.rst).

## Where the rest is

| Folder | Contents |
|---|---|
| `rtl/` | RTL of the current release, one module per file |
| `eco/`, `eco2/` | the 1.1.1 and 1.2 changes as patches on the 1.0 sources, applied by `make eco-src` and `make eco2-src` at 40d0ff5 |
| `model/`, `sim/` | reference model and throughput estimate, and models of the two SRAMs, which the kit ships as empty stubs |
| `tb/`, `tests/` | testbench, its case generator, the generated cases, the planted faults, the mutants for lockstep runs and the flag probe |
| `constraints/`, `flow/` | SDC for the `func` and `shift` modes, layout flow settings and hook scripts, and the ECO stages of 1.1.1 (`eco*`) and 1.2 (`r12_*`), which run at 40d0ff5 |
| `scripts/` | own checks: floorplan, scan flush, four-state, Vt mix, clock report, scan enable timing, top check, lockstep, gap sweep, flag probe, CI steps |
| `signoff/` | sign-off configuration, the locked limits and the pending list; `ame_eco1.toml` and `ame_eco2.toml` serve 40d0ff5 |
| `doc/` | specification, interface, [integration notes](doc/integration.rst), design review, verification, [release notes](doc/release_notes.rst) ([index](doc/index.rst)) |
| `views/` | abstract, Liberty and register arrival files that a top reads, copied from `make views` on the 1.3 layout |
| `runs/` | [run table](runs/index.rst), records and the recorded sign-off figures (`signoff.csv`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
