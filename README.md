# Tenterden-AME

Tenterden-AME is the affine motion estimation engine of a VVC encoder core. For each
coding unit (16x16 to 32x32 luma, four- or six-parameter model) it scores up to eight
control-point candidates against a 128 x 128 reference window held in eight SRAM banks,
refines the best one in up to four diamond rounds at quarter and 1/16 sample, and
returns the winner with its cost. It is built as one flat hard macro, level and top
module `ame`, in ASAP7 at 889 ps (1.125 GHz) at the slow corner, with eight
`fakeram7_64x256` window banks and two `fakeram7_128x64` current-unit buffers.

<img src="doc/images/ame_routed.png" width="420" alt="Routed layout of ame">

*Routed layout of release 1.0 (run signoff-5), to which release 1.1.1 adds 249 logic cells (run eco-3).*

**Release 1.1.1 is the current release, signed off at commit d0d8098** (runs eco-3 and
signoff-9). It is an ECO on the routed 1.0 layout that fixes the early-pairing fault of 1.1
(E9) and the scan enable's hold at the reset synchronizer (E11). Release 1.0 (6b4ba67) stays
buildable beside it, release 1.1 (6245bf7) must not be used, and 1.2 is in progress: its
RTL keeps every next-job gap of the sweep at 2 (runs gap-2, gap-3), and its layout is open.
The [release notes](doc/release_notes.rst) give each release with its commit and runs.

## Targets and measured results

The figures come from run signoff-9, recorded at 3daa418 and committed in d0d8098, unless a
row names another run. A clean `make signoff THREADS=8` of d0d8098, from an empty build folder
with the lock beside the checkout, took 67 minutes, passed for `ame` and `ame-eco1` with every
own check, and gave every figure of signoff-9.

| Target | Specification | 1.1.1 (signoff-9) |
|---|---|---|
| Core clock at SS 0.63 V 100 C | 889 ps, no negative slack | setup +27.1 ps (func, SS, extracted) |
| Hold at FF | no negative slack | +8.5 ps (func and shift) |
| Cells | about 50,000 planned (limits file: 100,000, its ceiling twice the plan) | 90,509 synthesized from the patched RTL, 101,031 placed cells outside the spare groups, and 157 spare cells in use (over the ceiling, see Open) |
| Spare cells | groups of small gates for a metal-only change, about 1% of the cells | 157 taken by the ECO, 921 left |
| Die area, aspect | at most 62,100 um2, 1.25 to 1.35 | 62,019 um2, 1.293 (unchanged, frozen) |
| Pin edges, routing layers | fill north, job, original and result west, ring and scan south, signals M1 to M7 | met (pins frozen, 0 router violations, routing, DRC and LVS passed) |
| Vt mix | SLVT at most 28% of cells | 6.63% of 102,263 cells |
| Static IR drop | 3% per rail | 1.03% on the worse rail, from the same feed points |
| Scan | nine chains, eight on `clk` within one flop, one on `ring_clk` | 8 x 2,094 or 2,095 flops, 146 on `ring_clk`, flush passed on the ECO netlist |
| Scan enable against its shift budget | no negative slack (own check) | hold +28.7 ps at SS, +21.8 ps at FF, setup +556 ps |
| Round turnaround | at most 20 cycles | 19 (largest over the twelve runs) |
| Sustained rate, fill included | at least 85% of the conflict-free rate (ECO goal at least 88.0%) | 89.71% |
| Next-job gap after a last phase | at most 4 cycles (specification, Job to job) | 3 on the workload, 2 in every other run that measures it, 5 in 3 of 4,151 gaps of the sweep gap-1 (see Open) |
| Coverage, mutants | 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 100%, 28 of 30, 17 of 20 |
| Clock skew, latency | own bar of 30 ps over every register of `clk` | own report 23.1 ps at SS, 16.7 ps at FF, sign-off 23.9 ps skew, 285 ps latency at SS, port skew 10.4 ps |
| SRAM clock advance | about 60 ps ahead of the registers at SS | 50.6 to 63.4 ps at SS |
| Power on the workload | | 89.1 mW (46.5 mW in the SRAMs, 10.3 mW in the clock network, 1.47 mW leakage) |
| Frozen 1.0 database | only what the change needs | 249 logic cells added, 0 removed, resized or moved, 697 nets rerouted, frozen check passed |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` at d0d8098 (31 passed, record 22 of 22), and in the clean `make signoff` of d0d8098 for both configurations |

The bench's figures of each run are in the test plan (Verification, Results of 1.1 and
Results of 1.1.1), and the figures of 1.0 are in the release notes.

## What is closed and what is open

Closed:
- Specification, interface, integration notes, design review (E1 to E11) and test plan in
  `doc/`, the reference model, and the RTL at LANES = 4 with a self-checking testbench, for
  1.0 and, as patches in `eco/`, for 1.1.1.
- Release 1.0 at 6b4ba67 (signoff-5, signoff-6), rebuilt with the same figures from clean
  clones by signoff-7 and signoff-8.
- Release 1.1.1 at d0d8098 (eco-3, signoff-9), with E9 and E11 fixed and every sign-off and
  own check passing on the ECO layout, also in a clean `make signoff` of d0d8098.
- The ECO flow (`make eco-src`, `eco`, `eco-synth`, `final-checks-eco`) with
  `signoff/ame_eco1.toml`, shift-mode views at both corners, `make top-check`, and lockstep
  runs of the surviving mutants outside CI (`make lockstep`, `lockstep-eco`).
- CI (`make ci`): the 1.2 bench with coverage and the mutants, the 1.0 flow through global
  placement, equivalence of the placed netlist with the RTL, the early
  sign-off check, the floorplan check, the scan flush, the four-state check and the Vt mix.

Open:
- The next-job gap of 1.1.1 is 5 cycles, over its bound of 4, in 3 of the 4,151 gaps of the
  sweep gap-1, all after a job at limit 0 (design review, E10). Release 1.2 fixes it on the
  RTL (bound 2, every gap of the sweep at 2, rate 89.71%, run gap-3), not yet in a layout.
- The 1.2 layout: the trial of run eco-4 failed `equiv` and `rtl` because its netlist stage
  read lane 0's subblock numbers for lanes 1 to 3, which have none; it must not be used, and
  `make signoff` still builds it and fails on `ame-eco2`. The corrected layout needs nine new
  registers, one more than the plan's one new scan flop per `clk` chain (run gap-3). The
  committed `views/` come from that trial build.
- Lane 1's other-slot flag stuck at 0 survives and moves `fill_ready` and the ring's stall
  counts with equal results, so `make lockstep-eco` fails on it. Lane 2's second-choice mask
  bit is argued unreachable only.
- 101,031 placed cells outside the spare groups and 157 spare cells in use, over the limits
  file's ceiling of 100,000. The size check judges the synthesized netlist and passes.
- The frozen 1.0 layout misses the scan enable's hold budget at one pin by 35 ps at SS
  (E11). `test_mode` is taken as static and timed nowhere.
- By their own notes the sign-off checks sample DRC windows, trace LVS on metal and vias
  only, treat the SRAMs as black boxes with typical-only views, compare part of the RTL on
  random cycles and take IR drop as static.
- About 6 ps of clock spread come from routing and are not seen at the tree step.
- The hand-off views are read only by a minimal top.
- The ECO is no metal-only change, since it needed new cells and the router moves wires of
  untouched nets beside new pins.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing packages: the 1.2
bench with coverage and the mutants, the 1.0 flow through global placement, equivalence of the
placed netlist, the early sign-off check, the floorplan check, the scan flush, the four-state
check and the Vt mix. The 1.0 and 1.1.1 benches run in `make signoff` alone. On a clean clone of
ee7fe0d at 8 threads, with an empty home folder, it passed in 12 minutes.

`make signoff` builds the 1.0 layout, the 1.1.1 ECO and the 1.2 ECO, and signs off `ame`,
`ame-eco1` and `ame-eco2` with the own checks on each layout (`SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`); `make eco2` runs the 1.2 ECO alone from the saved 1.1.1 database. Other targets are `make synth`,
`place`, `equiv`, `early`, `check-floorplan`, `bench`, `bench-eco`, `scan-flush`, `xprop`,
`vt-mix`, `cts`, `route`, `finish` (the 1.0 layout), `eco-src` (the 1.1.1 sources), `eco`
(the ECO on the 1.0 database), `eco-synth`, `views`, `clock-report`, `scan-enable-timing`,
`timing-report`, `final-checks` and `final-checks-eco` (the own checks on each layout),
`top-check`, `views-commit` and `readme-image`. Outside CI, `make lockstep` and
`make lockstep-eco` run the surviving mutants beside the RTL, `make gap-sweep` the
next-job gap sweep on the 1.1.1 RTL (about three minutes) and `make gap-sweep-eco2` on the 1.2
RTL, and `make bench-eco2` the 1.2 bench. The last two fail on listed misses (see Open). `THREADS` sets
the thread count (4 by default). `build/` holds every result and is never committed.

The project needs the `signoff` command, which is its sign-off, and OpenROAD-flow-scripts
with the ASAP7 platform (`FLOW_HOME`). The other tools, and which one runs each step, are
listed in [tools/README.rst](tools/README.rst).

## Where the rest is

| Folder | Contents |
|---|---|
| `rtl/`, `eco/`, `eco2/` | RTL of release 1.0, one module per file, frozen at 12a6dad, release 1.1.1 as patches (RTL, model, testbench, case generator, the unit SRAM model), and release 1.2 as patches applied after them |
| `model/`, `sim/` | reference model and throughput estimate, and models of the two SRAMs, which the kit ships as empty stubs |
| `tb/`, `tests/` | testbench, its case generator, the generated cases, the planted faults and the mutants for lockstep runs |
| `constraints/`, `flow/` | SDC for the `func` and `shift` modes, layout flow settings and hook scripts, and the ECO's stages (`eco*`) |
| `scripts/` | own checks: floorplan, scan flush, four-state, Vt mix, clock report, scan enable timing, top check, lockstep, gap sweep, CI steps |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, [integration notes](doc/integration.rst), design review, verification, [release notes](doc/release_notes.rst) ([index](doc/index.rst)) |
| `views/` | abstract, Liberty and register arrival files that a top reads, copied from `make views` on the 1.2 trial layout of run eco-4 (to be renewed) |
| `runs/` | [run table](runs/index.rst), records and the recorded sign-off figures (`signoff.csv`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
