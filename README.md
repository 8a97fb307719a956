# Tenterden-AME

Tenterden-AME is the affine motion estimation engine of a VVC encoder core. For each
coding unit (16x16 to 32x32 luma, four- or six-parameter model) it scores up to eight
control-point candidates against a 128 x 128 reference window held in eight SRAM banks,
refines the best one in up to four diamond rounds at quarter and 1/16 sample, and
returns the winner with its cost. It is built as one flat hard macro, level and top
module `ame`, in ASAP7 at 889 ps (1.125 GHz) at the slow corner, with eight
`fakeram7_64x256` window banks and two `fakeram7_128x64` current-unit buffers.

<img src="doc/images/ame_routed.png" width="420" alt="Routed layout of ame">

*Routed layout of release 1.0 (run signoff-5), to which release 1.1.1 adds 249 logic cells (run eco-3) and release 1.2 another 296 (run eco-5, [picture of the change](doc/images/ame_eco5_change.png)).*

**Release 1.2 is the current release, signed off at commit 990c1eb** (runs eco-5 and
signoff-10). It is an ECO on the routed 1.1.1 layout that keeps every next-job gap at 2
cycles (E10, the gap of 5 in 1.1.1's sweep). Releases 1.0 (6b4ba67) and 1.1.1 (d0d8098) stay
buildable beside it, and release 1.1 (6245bf7) must not be used. The
[release notes](doc/release_notes.rst) give each release with its commit and runs.

## Targets and measured results

The figures come from run signoff-10, recorded at a8b6330 and committed in 990c1eb, unless
a row names another run.

| Target | Specification | 1.2 (signoff-10) |
|---|---|---|
| Core clock at SS 0.63 V 100 C | 889 ps, no negative slack | setup +28.7 ps (func, SS, extracted) |
| Hold at FF | no negative slack | +8.5 ps (func and shift) |
| Cells | about 50,000 planned (limits file: 100,000, its ceiling twice the plan) | 91,103 synthesized from the patched RTL, 102,559 placed cells with the spare groups (over the ceiling, see Open) |
| Spare cells | groups of small gates for a metal-only change, about 1% of the cells | 157 taken by the 1.1.1 ECO and 34 by the 1.2 ECO, 887 left |
| Die area, aspect | at most 62,100 um2, 1.25 to 1.35 | 62,019 um2, 1.293 (unchanged, frozen) |
| Pin edges, routing layers | fill north, job, original and result west, ring and scan south, signals M1 to M7 | met (pins frozen, 0 router violations, routing, DRC and LVS passed) |
| Vt mix | SLVT at most 28% of cells | 6.73% of 102,559 cells |
| Static IR drop | 3% per rail | 1.03% on the worse rail |
| Scan | nine chains, eight on `clk` within one flop, one on `ring_clk` | 7 x 2,095 and 1 x 2,096 flops on `clk`, 146 on `ring_clk`, flush passed on the ECO netlist |
| Scan enable against its shift budget | no negative slack (own check) | hold +28.7 ps at SS, +21.7 ps at FF, setup +556 ps |
| Round turnaround | at most 20 cycles | 19 (largest over the twelve runs) |
| Sustained rate, fill included | at least 85% of the conflict-free rate (1.2 goal at least 89.7%) | 89.71% |
| Next-job gap after a last phase | at most 2 cycles (specification, Next-job gap) | 2 in every run, and in all 4,247 gaps of the sweep (own check) |
| Coverage, mutants | 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 100%, 29 of 30, 17 of 20 |
| Clock skew, latency | own bar of 30 ps over every register of `clk` | own report 23.0 ps at SS, 16.7 ps at FF, sign-off 23.9 ps skew, 285 ps latency at SS, port skew 10.4 ps |
| SRAM clock advance | about 60 ps ahead of the registers at SS | 50.7 to 63.5 ps at SS |
| Power on the workload | | 89.2 mW (46.5 mW in the SRAMs, 10.3 mW in the clock network, 1.47 mW leakage) |
| Frozen 1.1.1 database | only what the change needs | 296 logic cells added (6 registers), 0 removed, resized or moved, 657 nets rerouted, frozen check passed |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS for `ame`, `ame-eco1` and `ame-eco2` in the record run, with `--release` for `ame-eco2` at 990c1eb (32 passed, record 22 of 22), and in a clean `make signoff` of 990c1eb (96 minutes, all three configurations) |

The bench's figures of each run are in the test plan (Verification), and the figures of
1.0 and 1.1.1 are in the release notes.

## What is closed and what is open

Closed:
- Specification, interface, integration notes, design review (E1 to E11, M1 to M3) and test
  plan in `doc/`, the reference model, and the RTL at LANES = 4 with a self-checking
  testbench, for 1.0 and, as patches in `eco/` and `eco2/`, for 1.1.1 and 1.2.
- Release 1.0 at 6b4ba67 (signoff-5, signoff-6), release 1.1.1 at d0d8098 (eco-3, signoff-9),
  both rebuilt with the same figures by `make signoff`.
- Release 1.2 at 990c1eb (eco-5, signoff-10), with E10 fixed and every sign-off and own check
  passing on the ECO layout, the gap sweep among them, also in a clean `make signoff` of 990c1eb.
- The ECO flows (`make eco`, `make eco2`) with `signoff/ame_eco1.toml` and
  `signoff/ame_eco2.toml`, shift-mode views at both corners, `make top-check`, lockstep runs
  of the surviving mutants and the 1.2 flag probe outside CI (`make lockstep`,
  `lockstep-eco`, `flag-probe`).
- CI (`make ci`): the 1.2 bench with coverage and the mutants, the 1.0 flow through global
  placement, equivalence of the placed netlist with the RTL, the early
  sign-off check, the floorplan check, the scan flush, the four-state check and the Vt mix.

Open:
- The next-job gap of 1.1.1 stays 5 cycles, over its bound of 4, in 3 of the 4,151 gaps of
  its sweep (`signoff/pending`); release 1.2 fixes it.
- The round turnaround sweep of the bench's `turnaround` run reads 21 cycles, over the bound
  of 20, in 24 of its 160 runs on the 1.2 RTL: those whose fills into all eight banks start 32
  to 34 or 24 to 26 cycles before the start phase's last tile read (test plan, Round
  turnaround sweep). That run fails until the RTL meets the bound.
- The 1.2 lanes' subblock-0 flags equal the subblock-0 test only while each lane takes every
  candidate's footprints in order; a probe found no difference in 14.1 million checks (run
  gap-4), but that is not proved for every input. The throughput model still states the rule
  with subblock numbers.
- The 1.2 ECO's placement stage counts chain 7 one flop shorter than the scan flush does; the
  chains still lie within one flop (run eco-5).
- Lane 1's other-slot flag stuck at 0 survives and moves `fill_ready` and the ring's stall
  counts with equal results, so `make lockstep-eco` fails on it. Lane 2's second-choice mask
  bit is argued unreachable only.
- 102,559 placed cells, over the limits file's ceiling of 100,000. The size check judges
  the synthesized netlist and passes.
- The frozen 1.0 layout misses the scan enable's hold budget at one pin by 35 ps at SS
  (E11). `test_mode` is taken as static and timed nowhere.
- By their own notes the sign-off checks sample DRC windows, trace LVS on metal and vias
  only, treat the SRAMs as black boxes with typical-only views, compare part of the RTL on
  random cycles and take IR drop as static.
- About 6 ps of clock spread come from routing and are not seen at the tree step.
- The hand-off views are read only by a minimal top.
- Neither ECO is a metal-only change: both needed new cells and registers, and the router
  moves wires of untouched nets beside new pins. The ECO scripts of 1.2 repeat much of 1.1.1's.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing packages: the 1.2
bench with coverage and the mutants, the 1.0 flow through global placement, equivalence of the
placed netlist, the early sign-off check, the floorplan check, the scan flush, the four-state
check and the Vt mix. The 1.0 and 1.1.1 benches run in `make signoff` alone. On a clean clone of
990c1eb at 8 threads, with an empty home folder, it passed in 11 minutes (run signoff-10).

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
RTL, `make bench-eco2` the 1.2 bench and `make flag-probe` the probe of the 1.2 lanes' flags
(`FLAG_PROBE_BAD=1` plants a wrong flag, which it must see). `make gap-sweep` fails on its listed
miss (see Open). `THREADS` sets
the thread count (4 by default). `build/` holds every result and is never committed.

The project needs the `signoff` command, which is its sign-off, and OpenROAD-flow-scripts
with the ASAP7 platform (`FLOW_HOME`). The other tools, and which one runs each step, are
listed in [tools/README.rst](tools/README.rst).

## Where the rest is

| Folder | Contents |
|---|---|
| `rtl/`, `eco/`, `eco2/` | RTL of release 1.0, one module per file, frozen at 12a6dad, release 1.1.1 as patches (RTL, model, testbench, case generator, the unit SRAM model), and release 1.2 as patches applied after them |
| `model/`, `sim/` | reference model and throughput estimate, and models of the two SRAMs, which the kit ships as empty stubs |
| `tb/`, `tests/` | testbench, its case generator, the generated cases, the planted faults, the mutants for lockstep runs and the flag probe |
| `constraints/`, `flow/` | SDC for the `func` and `shift` modes, layout flow settings and hook scripts, and the ECOs' stages (`eco*` for 1.1.1, `r12_*` for 1.2) |
| `scripts/` | own checks: floorplan, scan flush, four-state, Vt mix, clock report, scan enable timing, top check, lockstep, gap sweep, CI steps |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, [integration notes](doc/integration.rst), design review, verification, [release notes](doc/release_notes.rst) ([index](doc/index.rst)) |
| `views/` | abstract, Liberty and register arrival files that a top reads, copied from `make views` on the 1.2 layout (run eco-5) |
| `runs/` | [run table](runs/index.rst), records and the recorded sign-off figures (`signoff.csv`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
