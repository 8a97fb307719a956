include = "signoff/ame.limits.toml"
name = "ame-eco2"
# Release 1.2: the patched RTL (make eco2-src) and its ECO on the routed
# 1.1.1 layout (make eco2)
design = "build/eco2/design.json"
# About 95,000 cells, so every tool gets twice its usual time.
patience = 2

[files]
synth = "build/eco2/synth/ame.v"
def = "build/flow/results/asap7/ame/eco2/6_final.def"
gds = "build/flow/results/asap7/ame/eco2/6_final.gds"

# The 1.2 layout against the routed 1.1.1 layout. No cell of 1.1.1 moves, and
# ports, pins, outline, the clock tree and every register's logic but the
# rewritten ones stay as they were. The change needs new cells and six new
# registers, so it is a functional ECO and the base layers change.
[frozen]
start = "build/flow/results/asap7/ame/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
except = [
  "u_array.u_lane*.request[*", "u_array.u_lane*.from0*", "u_array.u_lane*.from1*",
  "u_array.u_lane*.g_first_flags.slot_first_q*",
  "u_array.u_lane1.read_valid", "u_array.u_lane1.slot_fy[1][1]", "u_search.best_first_x[4]",
  "u_search.g_lane[1].u_affine.unit_d_hor_y[4]", "u_job.g_entry[1].g_cand[4].cand_q[0]",
  "u_array.u_lane2.lower_h[32]",
]
reason = "each lane's first-choice bank register and start pointers take new logic at their D pins; lanes 1 to 3 gain subblock-0 flags (new registers on the clock leaves of their slots), each on a scan chain in front of one of the six registers named after them, whose scan input it now drives"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# The unit buffers' model of release 1.1 also counts its reads, for the
# testbench's next-job gap
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco2/src/sim/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ame_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ame_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and their chains are put in by the layout flow, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized on both edges by u_reset.u_rst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_req*", "u_ring.capture_req*"]
reason = "four-phase requests from ring_clk, two stages in u_ring.u_core_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_ack*", "u_ring.capture_ack*", "u_ring.reload_pending*"]
reason = "acknowledges and the reload request from clk, two stages in u_ring.u_ring_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow*"]
reason = "the shadow holds still while the update request is high, and the core copies it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot*"]
reason = "the snapshot holds still until the ring sees the synchronized capture acknowledge and loads it into the chain"

# Scan ports carry nothing in functional mode, but the scan flops' SI pins are
# still timed, so the SDC gives them half a core period on each side.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]


# Goals of release 1.2: the next job's first read after a last phase within the
# specification's bound (section Next-job gap) in the workload run and in every
# run, and the rate and turnaround of release 1.1.1
[[goal]]
figure = "bench_next_job_gap_cycles"
max = 2.0

[[goal]]
figure = "bench_max_next_job_gap_cycles"
max = 2.0

[[goal]]
figure = "bench_sustained_rate_pct"
min = 89.7

[[goal]]
figure = "bench_round_turnaround_cycles"
max = 20.0

# Own checks of the final layout, each repeated on a damaged copy of the file
# it reads. The make variables point a check at the copy, so the flow is not run.
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/plant.py cut-chain build/flow/results/asap7/ame/eco2/6_final.v"
command = "make scan-flush SIM_THREADS=1 SCAN_NETLIST=build/flow/results/asap7/ame/eco2/6_final.v SCAN_DIR=build/scan-eco2"
says = "SCAN CHAINS FAIL"
needs = ["build/flow/results/asap7/ame/eco2/6_final.v"]

[[fault]]
name = "scan_enable_low"
build = "python3 tests/faults/plant.py scan-enable-low build/flow/results/asap7/ame/eco2/6_final.v"
command = "make scan-flush SIM_THREADS=1 SCAN_NETLIST=build/flow/results/asap7/ame/eco2/6_final.v SCAN_DIR=build/scan-eco2"
says = "SCAN FLUSH FAIL"
needs = ["build/flow/results/asap7/ame/eco2/6_final.v"]

[[fault]]
name = "all_slvt"
build = "python3 tests/faults/plant.py all-slvt build/flow/results/asap7/ame/eco2/6_final.def"
command = "make vt-mix VT_DEF=build/flow/results/asap7/ame/eco2/6_final.def"
says = "VT MIX FAIL"
needs = ["build/flow/results/asap7/ame/eco2/6_final.def"]

[[fault]]
name = "wire_above_m7"
build = "python3 tests/faults/plant.py above-m7 build/flow/results/asap7/ame/eco2/6_final.def"
command = "make check-floorplan THREADS=1 FLOORPLAN_CHECK_DEF=build/flow/results/asap7/ame/eco2/6_final.def"
says = "FAIL  routing_layers"
needs = ["build/flow/results/asap7/ame/base/2_floorplan.def", "build/flow/results/asap7/ame/eco2/6_final.def"]

# Views that a top reads, from release 1.2 those of its ECO layout, committed
# under views/ by make views-commit and compared with the ones make views has
# just built
[[rebuilt]]
committed = "views/ame.lef"
built = "build/flow/views/ame.lef"

[[rebuilt]]
committed = "views/ame_slow.lib"
built = "build/flow/views/ame_slow.lib"

[[rebuilt]]
committed = "views/ame_fast.lib"
built = "build/flow/views/ame_fast.lib"

[[rebuilt]]
committed = "views/ame_*_latency.txt"
built = "build/flow/views/ame_*_latency.txt"

[[rebuilt]]
committed = "views/ame_shift_slow.lib"
built = "build/flow/views/ame_shift_slow.lib"

[[rebuilt]]
committed = "views/ame_shift_fast.lib"
built = "build/flow/views/ame_shift_fast.lib"

# Feed points where the block's M7 straps cross the chip's M8 straps, assumed at a
# 20 um pitch for each net. Generated by scripts/feed_points.py from the placed DEF;
# generate again when the die or the grid changes.
[power]
sources.VDD = [["M7", 4.928, 10.0], ["M7", 4.928, 30.0], ["M7", 4.928, 50.0], ["M7", 4.928, 70.0], ["M7", 4.928, 90.0], ["M7", 4.928, 110.0], ["M7", 4.928, 130.0], ["M7", 4.928, 150.0], ["M7", 4.928, 170.0], ["M7", 4.928, 190.0], ["M7", 4.928, 210.0], ["M7", 15.728, 10.0], ["M7", 15.728, 30.0], ["M7", 15.728, 50.0], ["M7", 15.728, 70.0], ["M7", 15.728, 90.0], ["M7", 15.728, 110.0], ["M7", 15.728, 130.0], ["M7", 15.728, 150.0], ["M7", 15.728, 170.0], ["M7", 15.728, 190.0], ["M7", 15.728, 210.0], ["M7", 26.528, 10.0], ["M7", 26.528, 30.0], ["M7", 26.528, 50.0], ["M7", 26.528, 70.0], ["M7", 26.528, 90.0], ["M7", 26.528, 110.0], ["M7", 26.528, 130.0], ["M7", 26.528, 150.0], ["M7", 26.528, 170.0], ["M7", 26.528, 190.0], ["M7", 26.528, 210.0], ["M7", 37.328, 10.0], ["M7", 37.328, 30.0], ["M7", 37.328, 50.0], ["M7", 37.328, 70.0], ["M7", 37.328, 90.0], ["M7", 37.328, 110.0], ["M7", 37.328, 130.0], ["M7", 37.328, 150.0], ["M7", 37.328, 170.0], ["M7", 37.328, 190.0], ["M7", 37.328, 210.0], ["M7", 48.128, 10.0], ["M7", 48.128, 30.0], ["M7", 48.128, 50.0], ["M7", 48.128, 70.0], ["M7", 48.128, 90.0], ["M7", 48.128, 110.0], ["M7", 48.128, 130.0], ["M7", 48.128, 150.0], ["M7", 48.128, 170.0], ["M7", 48.128, 190.0], ["M7", 48.128, 210.0], ["M7", 58.928, 10.0], ["M7", 58.928, 30.0], ["M7", 58.928, 50.0], ["M7", 58.928, 70.0], ["M7", 58.928, 90.0], ["M7", 58.928, 110.0], ["M7", 58.928, 130.0], ["M7", 58.928, 150.0], ["M7", 58.928, 170.0], ["M7", 58.928, 190.0], ["M7", 58.928, 210.0], ["M7", 69.728, 10.0], ["M7", 69.728, 30.0], ["M7", 69.728, 50.0], ["M7", 69.728, 70.0], ["M7", 69.728, 90.0], ["M7", 69.728, 110.0], ["M7", 69.728, 130.0], ["M7", 69.728, 150.0], ["M7", 69.728, 170.0], ["M7", 69.728, 190.0], ["M7", 69.728, 210.0], ["M7", 80.528, 10.0], ["M7", 80.528, 30.0], ["M7", 80.528, 50.0], ["M7", 80.528, 70.0], ["M7", 80.528, 90.0], ["M7", 80.528, 110.0], ["M7", 80.528, 130.0], ["M7", 80.528, 150.0], ["M7", 80.528, 170.0], ["M7", 80.528, 190.0], ["M7", 80.528, 210.0], ["M7", 91.328, 10.0], ["M7", 91.328, 30.0], ["M7", 91.328, 50.0], ["M7", 91.328, 70.0], ["M7", 91.328, 90.0], ["M7", 91.328, 110.0], ["M7", 91.328, 130.0], ["M7", 91.328, 150.0], ["M7", 91.328, 170.0], ["M7", 91.328, 190.0], ["M7", 91.328, 210.0], ["M7", 102.128, 10.0], ["M7", 102.128, 30.0], ["M7", 102.128, 50.0], ["M7", 102.128, 70.0], ["M7", 102.128, 90.0], ["M7", 102.128, 110.0], ["M7", 102.128, 130.0], ["M7", 102.128, 150.0], ["M7", 102.128, 170.0], ["M7", 102.128, 190.0], ["M7", 102.128, 210.0], ["M7", 112.928, 10.0], ["M7", 112.928, 30.0], ["M7", 112.928, 50.0], ["M7", 112.928, 70.0], ["M7", 112.928, 90.0], ["M7", 112.928, 110.0], ["M7", 112.928, 130.0], ["M7", 112.928, 150.0], ["M7", 112.928, 170.0], ["M7", 112.928, 190.0], ["M7", 112.928, 210.0], ["M7", 123.728, 10.0], ["M7", 123.728, 30.0], ["M7", 123.728, 50.0], ["M7", 123.728, 70.0], ["M7", 123.728, 90.0], ["M7", 123.728, 110.0], ["M7", 123.728, 130.0], ["M7", 123.728, 150.0], ["M7", 123.728, 170.0], ["M7", 123.728, 190.0], ["M7", 123.728, 210.0], ["M7", 134.528, 10.0], ["M7", 134.528, 30.0], ["M7", 134.528, 50.0], ["M7", 134.528, 70.0], ["M7", 134.528, 90.0], ["M7", 134.528, 110.0], ["M7", 134.528, 130.0], ["M7", 134.528, 150.0], ["M7", 134.528, 170.0], ["M7", 134.528, 190.0], ["M7", 134.528, 210.0], ["M7", 145.328, 10.0], ["M7", 145.328, 30.0], ["M7", 145.328, 50.0], ["M7", 145.328, 70.0], ["M7", 145.328, 90.0], ["M7", 145.328, 110.0], ["M7", 145.328, 130.0], ["M7", 145.328, 150.0], ["M7", 145.328, 170.0], ["M7", 145.328, 190.0], ["M7", 145.328, 210.0], ["M7", 156.128, 10.0], ["M7", 156.128, 30.0], ["M7", 156.128, 50.0], ["M7", 156.128, 70.0], ["M7", 156.128, 90.0], ["M7", 156.128, 110.0], ["M7", 156.128, 130.0], ["M7", 156.128, 150.0], ["M7", 156.128, 170.0], ["M7", 156.128, 190.0], ["M7", 156.128, 210.0], ["M7", 166.928, 10.0], ["M7", 166.928, 30.0], ["M7", 166.928, 50.0], ["M7", 166.928, 70.0], ["M7", 166.928, 90.0], ["M7", 166.928, 110.0], ["M7", 166.928, 130.0], ["M7", 166.928, 150.0], ["M7", 166.928, 170.0], ["M7", 166.928, 190.0], ["M7", 166.928, 210.0], ["M7", 177.728, 10.0], ["M7", 177.728, 30.0], ["M7", 177.728, 50.0], ["M7", 177.728, 70.0], ["M7", 177.728, 90.0], ["M7", 177.728, 110.0], ["M7", 177.728, 130.0], ["M7", 177.728, 150.0], ["M7", 177.728, 170.0], ["M7", 177.728, 190.0], ["M7", 177.728, 210.0], ["M7", 188.528, 10.0], ["M7", 188.528, 30.0], ["M7", 188.528, 50.0], ["M7", 188.528, 70.0], ["M7", 188.528, 90.0], ["M7", 188.528, 110.0], ["M7", 188.528, 130.0], ["M7", 188.528, 150.0], ["M7", 188.528, 170.0], ["M7", 188.528, 190.0], ["M7", 188.528, 210.0], ["M7", 199.328, 10.0], ["M7", 199.328, 30.0], ["M7", 199.328, 50.0], ["M7", 199.328, 70.0], ["M7", 199.328, 90.0], ["M7", 199.328, 110.0], ["M7", 199.328, 130.0], ["M7", 199.328, 150.0], ["M7", 199.328, 170.0], ["M7", 199.328, 190.0], ["M7", 199.328, 210.0], ["M7", 210.128, 10.0], ["M7", 210.128, 30.0], ["M7", 210.128, 50.0], ["M7", 210.128, 70.0], ["M7", 210.128, 90.0], ["M7", 210.128, 110.0], ["M7", 210.128, 130.0], ["M7", 210.128, 150.0], ["M7", 210.128, 170.0], ["M7", 210.128, 190.0], ["M7", 210.128, 210.0], ["M7", 220.928, 10.0], ["M7", 220.928, 30.0], ["M7", 220.928, 50.0], ["M7", 220.928, 70.0], ["M7", 220.928, 90.0], ["M7", 220.928, 110.0], ["M7", 220.928, 130.0], ["M7", 220.928, 150.0], ["M7", 220.928, 170.0], ["M7", 220.928, 190.0], ["M7", 220.928, 210.0], ["M7", 231.728, 10.0], ["M7", 231.728, 30.0], ["M7", 231.728, 50.0], ["M7", 231.728, 70.0], ["M7", 231.728, 90.0], ["M7", 231.728, 110.0], ["M7", 231.728, 130.0], ["M7", 231.728, 150.0], ["M7", 231.728, 170.0], ["M7", 231.728, 190.0], ["M7", 231.728, 210.0], ["M7", 242.528, 10.0], ["M7", 242.528, 30.0], ["M7", 242.528, 50.0], ["M7", 242.528, 70.0], ["M7", 242.528, 90.0], ["M7", 242.528, 110.0], ["M7", 242.528, 130.0], ["M7", 242.528, 150.0], ["M7", 242.528, 170.0], ["M7", 242.528, 190.0], ["M7", 242.528, 210.0], ["M7", 253.328, 10.0], ["M7", 253.328, 30.0], ["M7", 253.328, 50.0], ["M7", 253.328, 70.0], ["M7", 253.328, 90.0], ["M7", 253.328, 110.0], ["M7", 253.328, 130.0], ["M7", 253.328, 150.0], ["M7", 253.328, 170.0], ["M7", 253.328, 190.0], ["M7", 253.328, 210.0], ["M7", 264.128, 10.0], ["M7", 264.128, 30.0], ["M7", 264.128, 50.0], ["M7", 264.128, 70.0], ["M7", 264.128, 90.0], ["M7", 264.128, 110.0], ["M7", 264.128, 130.0], ["M7", 264.128, 150.0], ["M7", 264.128, 170.0], ["M7", 264.128, 190.0], ["M7", 264.128, 210.0], ["M7", 274.928, 10.0], ["M7", 274.928, 30.0], ["M7", 274.928, 50.0], ["M7", 274.928, 70.0], ["M7", 274.928, 90.0], ["M7", 274.928, 110.0], ["M7", 274.928, 130.0], ["M7", 274.928, 150.0], ["M7", 274.928, 170.0], ["M7", 274.928, 190.0], ["M7", 274.928, 210.0]]
sources.VSS = [["M7", 4.16, 20.0], ["M7", 4.16, 40.0], ["M7", 4.16, 60.0], ["M7", 4.16, 80.0], ["M7", 4.16, 100.0], ["M7", 4.16, 120.0], ["M7", 4.16, 140.0], ["M7", 4.16, 160.0], ["M7", 4.16, 180.0], ["M7", 4.16, 200.0], ["M7", 14.96, 20.0], ["M7", 14.96, 40.0], ["M7", 14.96, 60.0], ["M7", 14.96, 80.0], ["M7", 14.96, 100.0], ["M7", 14.96, 120.0], ["M7", 14.96, 140.0], ["M7", 14.96, 160.0], ["M7", 14.96, 180.0], ["M7", 14.96, 200.0], ["M7", 25.76, 20.0], ["M7", 25.76, 40.0], ["M7", 25.76, 60.0], ["M7", 25.76, 80.0], ["M7", 25.76, 100.0], ["M7", 25.76, 120.0], ["M7", 25.76, 140.0], ["M7", 25.76, 160.0], ["M7", 25.76, 180.0], ["M7", 25.76, 200.0], ["M7", 36.56, 20.0], ["M7", 36.56, 40.0], ["M7", 36.56, 60.0], ["M7", 36.56, 80.0], ["M7", 36.56, 100.0], ["M7", 36.56, 120.0], ["M7", 36.56, 140.0], ["M7", 36.56, 160.0], ["M7", 36.56, 180.0], ["M7", 36.56, 200.0], ["M7", 47.36, 20.0], ["M7", 47.36, 40.0], ["M7", 47.36, 60.0], ["M7", 47.36, 80.0], ["M7", 47.36, 100.0], ["M7", 47.36, 120.0], ["M7", 47.36, 140.0], ["M7", 47.36, 160.0], ["M7", 47.36, 180.0], ["M7", 47.36, 200.0], ["M7", 58.16, 20.0], ["M7", 58.16, 40.0], ["M7", 58.16, 60.0], ["M7", 58.16, 80.0], ["M7", 58.16, 100.0], ["M7", 58.16, 120.0], ["M7", 58.16, 140.0], ["M7", 58.16, 160.0], ["M7", 58.16, 180.0], ["M7", 58.16, 200.0], ["M7", 68.96, 20.0], ["M7", 68.96, 40.0], ["M7", 68.96, 60.0], ["M7", 68.96, 80.0], ["M7", 68.96, 100.0], ["M7", 68.96, 120.0], ["M7", 68.96, 140.0], ["M7", 68.96, 160.0], ["M7", 68.96, 180.0], ["M7", 68.96, 200.0], ["M7", 79.76, 20.0], ["M7", 79.76, 40.0], ["M7", 79.76, 60.0], ["M7", 79.76, 80.0], ["M7", 79.76, 100.0], ["M7", 79.76, 120.0], ["M7", 79.76, 140.0], ["M7", 79.76, 160.0], ["M7", 79.76, 180.0], ["M7", 79.76, 200.0], ["M7", 90.56, 20.0], ["M7", 90.56, 40.0], ["M7", 90.56, 60.0], ["M7", 90.56, 80.0], ["M7", 90.56, 100.0], ["M7", 90.56, 120.0], ["M7", 90.56, 140.0], ["M7", 90.56, 160.0], ["M7", 90.56, 180.0], ["M7", 90.56, 200.0], ["M7", 101.36, 20.0], ["M7", 101.36, 40.0], ["M7", 101.36, 60.0], ["M7", 101.36, 80.0], ["M7", 101.36, 100.0], ["M7", 101.36, 120.0], ["M7", 101.36, 140.0], ["M7", 101.36, 160.0], ["M7", 101.36, 180.0], ["M7", 101.36, 200.0], ["M7", 112.16, 20.0], ["M7", 112.16, 40.0], ["M7", 112.16, 60.0], ["M7", 112.16, 80.0], ["M7", 112.16, 100.0], ["M7", 112.16, 120.0], ["M7", 112.16, 140.0], ["M7", 112.16, 160.0], ["M7", 112.16, 180.0], ["M7", 112.16, 200.0], ["M7", 122.96, 20.0], ["M7", 122.96, 40.0], ["M7", 122.96, 60.0], ["M7", 122.96, 80.0], ["M7", 122.96, 100.0], ["M7", 122.96, 120.0], ["M7", 122.96, 140.0], ["M7", 122.96, 160.0], ["M7", 122.96, 180.0], ["M7", 122.96, 200.0], ["M7", 133.76, 20.0], ["M7", 133.76, 40.0], ["M7", 133.76, 60.0], ["M7", 133.76, 80.0], ["M7", 133.76, 100.0], ["M7", 133.76, 120.0], ["M7", 133.76, 140.0], ["M7", 133.76, 160.0], ["M7", 133.76, 180.0], ["M7", 133.76, 200.0], ["M7", 144.56, 20.0], ["M7", 144.56, 40.0], ["M7", 144.56, 60.0], ["M7", 144.56, 80.0], ["M7", 144.56, 100.0], ["M7", 144.56, 120.0], ["M7", 144.56, 140.0], ["M7", 144.56, 160.0], ["M7", 144.56, 180.0], ["M7", 144.56, 200.0], ["M7", 155.36, 20.0], ["M7", 155.36, 40.0], ["M7", 155.36, 60.0], ["M7", 155.36, 80.0], ["M7", 155.36, 100.0], ["M7", 155.36, 120.0], ["M7", 155.36, 140.0], ["M7", 155.36, 160.0], ["M7", 155.36, 180.0], ["M7", 155.36, 200.0], ["M7", 166.16, 20.0], ["M7", 166.16, 40.0], ["M7", 166.16, 60.0], ["M7", 166.16, 80.0], ["M7", 166.16, 100.0], ["M7", 166.16, 120.0], ["M7", 166.16, 140.0], ["M7", 166.16, 160.0], ["M7", 166.16, 180.0], ["M7", 166.16, 200.0], ["M7", 176.96, 20.0], ["M7", 176.96, 40.0], ["M7", 176.96, 60.0], ["M7", 176.96, 80.0], ["M7", 176.96, 100.0], ["M7", 176.96, 120.0], ["M7", 176.96, 140.0], ["M7", 176.96, 160.0], ["M7", 176.96, 180.0], ["M7", 176.96, 200.0], ["M7", 187.76, 20.0], ["M7", 187.76, 40.0], ["M7", 187.76, 60.0], ["M7", 187.76, 80.0], ["M7", 187.76, 100.0], ["M7", 187.76, 120.0], ["M7", 187.76, 140.0], ["M7", 187.76, 160.0], ["M7", 187.76, 180.0], ["M7", 187.76, 200.0], ["M7", 198.56, 20.0], ["M7", 198.56, 40.0], ["M7", 198.56, 60.0], ["M7", 198.56, 80.0], ["M7", 198.56, 100.0], ["M7", 198.56, 120.0], ["M7", 198.56, 140.0], ["M7", 198.56, 160.0], ["M7", 198.56, 180.0], ["M7", 198.56, 200.0], ["M7", 209.36, 20.0], ["M7", 209.36, 40.0], ["M7", 209.36, 60.0], ["M7", 209.36, 80.0], ["M7", 209.36, 100.0], ["M7", 209.36, 120.0], ["M7", 209.36, 140.0], ["M7", 209.36, 160.0], ["M7", 209.36, 180.0], ["M7", 209.36, 200.0], ["M7", 220.16, 20.0], ["M7", 220.16, 40.0], ["M7", 220.16, 60.0], ["M7", 220.16, 80.0], ["M7", 220.16, 100.0], ["M7", 220.16, 120.0], ["M7", 220.16, 140.0], ["M7", 220.16, 160.0], ["M7", 220.16, 180.0], ["M7", 220.16, 200.0], ["M7", 230.96, 20.0], ["M7", 230.96, 40.0], ["M7", 230.96, 60.0], ["M7", 230.96, 80.0], ["M7", 230.96, 100.0], ["M7", 230.96, 120.0], ["M7", 230.96, 140.0], ["M7", 230.96, 160.0], ["M7", 230.96, 180.0], ["M7", 230.96, 200.0], ["M7", 241.76, 20.0], ["M7", 241.76, 40.0], ["M7", 241.76, 60.0], ["M7", 241.76, 80.0], ["M7", 241.76, 100.0], ["M7", 241.76, 120.0], ["M7", 241.76, 140.0], ["M7", 241.76, 160.0], ["M7", 241.76, 180.0], ["M7", 241.76, 200.0], ["M7", 252.56, 20.0], ["M7", 252.56, 40.0], ["M7", 252.56, 60.0], ["M7", 252.56, 80.0], ["M7", 252.56, 100.0], ["M7", 252.56, 120.0], ["M7", 252.56, 140.0], ["M7", 252.56, 160.0], ["M7", 252.56, 180.0], ["M7", 252.56, 200.0], ["M7", 263.36, 20.0], ["M7", 263.36, 40.0], ["M7", 263.36, 60.0], ["M7", 263.36, 80.0], ["M7", 263.36, 100.0], ["M7", 263.36, 120.0], ["M7", 263.36, 140.0], ["M7", 263.36, 160.0], ["M7", 263.36, 180.0], ["M7", 263.36, 200.0], ["M7", 274.16, 20.0], ["M7", 274.16, 40.0], ["M7", 274.16, 60.0], ["M7", 274.16, 80.0], ["M7", 274.16, 100.0], ["M7", 274.16, 120.0], ["M7", 274.16, 140.0], ["M7", 274.16, 160.0], ["M7", 274.16, 180.0], ["M7", 274.16, 200.0]]
