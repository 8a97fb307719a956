# Tenterden-AME

Tenterden-AME is the affine motion estimation engine of a VVC encoder core. For each
coding unit (16x16 to 32x32 luma, four- or six-parameter model) it scores up to eight
control-point candidates against a 128 x 128 reference window held in eight SRAM banks,
refines the best one in up to four diamond rounds at quarter and 1/16 sample, and
returns the winner with its cost. It is built as one flat hard macro, level and top
module `ame`, in ASAP7 at 889 ps (1.125 GHz) at the slow corner, with eight
`fakeram7_64x256` window banks and two `fakeram7_128x64` current-unit buffers.

<img src="doc/images/ame_routed.png" width="420" alt="Routed layout of ame">

*Routed layout (run signoff-1): the window banks stand in two columns against the west
and east edges, the unit buffers at the south middle, the lanes and search logic
between them.*

**Status: not signed off.** One whole sign-off run (signoff-1, commit b368ef1) gave
SIGNOFF FAIL with 27 checks passed and two failed: `electrical` (seven `scan_out` ports
have no port buffer) and `record` (the run was made without `--record`). Both stand in
`signoff/pending`. Each row below names its run; the runs are described in `runs/`.
Slack, power and IR drop rest on the SRAMs' typical-only views, so they are estimates.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 889 ps, no negative slack | setup +23.9 ps (func, SS, extracted) | signoff-1 |
| Hold at FF | no negative slack | +7.2 ps (func and shift) | signoff-1 |
| Cells | about 50,000 planned (limits file: 100,000) | 91,062 synthesized, 90,829 logic; 107,272 placed after routing | signoff-1 |
| Starting utilization, aspect | 46%, about 1.3:1 | 46% start; die 283.2 x 219.0 um (1.29) | place-3, signoff-1 |
| Pin edges | fill north; job, original, result west; ring, scan south | met (floorplan check) | place-3 |
| Routing layers | signals M1 to M7, M8 and M9 empty | met; 0 router violations, 0 DRC, LVS passed | signoff-1 |
| Vt mix | SLVT at most 28% of cells | 4.1% | route-1 |
| Static IR drop | 3% per rail | 1.03% (VSS), 0.80% (VDD) | signoff-1 |
| Round turnaround | at most 20 cycles | 19 cycles | signoff-1 (bench) |
| Sustained rate, fill included | at least 85% of the conflict-free rate | 88.0% | signoff-1 (bench, test=workload) |
| Clock skew, latency | | 23.9 ps, 285 ps at SS; SRAM clocks about 63 ps ahead | signoff-1, route-1 |
| Power on the workload | | 88.6 mW (46.4 mW in the SRAMs) | signoff-1 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: electrical, record | signoff-1 |

The bench figures come from the nine testbench runs under the sign-off command's
`bench` check; the reference model's estimate before the RTL was 91.3%
(`model/throughput.py`). Flat timing across a hierarchy does not apply, because
the block is one flat level.

## What is closed and what is open

Closed:
- Specification, interface specification and design review (`doc/`), reference model
  with its self-test, full RTL at LANES = 4, self-checking testbench with nine runs
  (all pass; coverage 100% of lines and branches; mutants caught 27 of 30 over all
  modules and 16 of 20 in control logic).
- Constraints for the `func` and `shift` modes, synthesis, floorplan, power grid,
  scan swap and stitching (eight `clk` chains and one `ring_clk` chain), placement
  with placed WNS within 5% of the period, clock trees (SRAM clocks 63 ps ahead at
  SS), routing and GDS. In signoff-1 every check but `electrical` and `record` passed:
  slack in both modes at every corner, clocks, constraints, equivalence, the RTL
  comparison, crossings, structure, gate-level runs, power, IR drop, routing, DRC and
  LVS.
- CI: testbench with mutants, the flow through global placement, equivalence of the
  placed netlist with the RTL, the early sign-off check on the placed DEF, the
  floorplan check, the scan flush, the four-state check and the Vt mix.

Open:
- `electrical`: seven `scan_out` ports are driven by the last flop of their chain with
  no port buffer; the chain stitching must end each chain on a buffer.
- `record`: the next whole run is made with `--record` and `runs/signoff.csv` committed.
- Cell count: 91,062 after synthesis against the plan's 50,000, and 107,272 after
  routing, over the limits file's planned 100,000 (the size check on the synthesized
  netlist passes). Most of the growth after placement is 9,665 hold buffers, mostly on
  scan paths, because the chains are stitched before the clock tree.
- After a job whose last phase is round 4, the next job starts about 16 cycles after
  the last read instead of at once (specification, Job to job).
- The hand-off views (LEF, Liberty per corner, SPEF, netlist, SDC) are built by
  `make views` but not checked in a top level, and the RTL is not frozen yet.
- Three mutants over all modules and four in control logic survive; the test plan
  (`doc/verification.rst`) says why the specification leaves some of them
  unobservable at the ports.

## Running

The test command is `make ci` (what `.ci/run` calls after installing packages). Other
targets: `make synth`, `make place`, `make equiv`, `make early`, `make check-floorplan`,
`make bench`, `make scan-flush`, `make xprop`, `make vt-mix`, `make cts`, `make route`,
`make finish`, `make views`, `make clock-report`, `make timing-report`,
`make readme-image` (the pictures in `doc/images/`, which needs Pillow), and
`make signoff` for the whole layout and sign-off. `build/` holds every result and is
never committed.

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
| `scripts/` | own checks: floorplan, scan flush, four-state, Vt mix, CI steps |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, verification |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
