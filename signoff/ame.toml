include = "signoff/ame.limits.toml"
design = "design.json"
# About 95,000 cells, so every tool gets twice its usual time.
patience = 2

[files]
synth = "build/synth/ame.v"
def = "build/flow/results/asap7/ame/base/6_final.def"
gds = "build/flow/results/asap7/ame/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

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
