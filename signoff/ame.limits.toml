# Tenterden-AME limits, from the statement of work
kind = "block"
kit = "asap7"

# Planned about 50,000 placed cells; the ceiling is twice that, since synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3.0

# Signals on M1 to M7; M8 and M9 carry the chip's grid.
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Static IR drop is taken with these macro powers.
[power]
macro_mw = { fakeram7_64x256 = 1.6, fakeram7_128x64 = 0.7 }

# Core clock 1.125 GHz at SS 0.63 V 100 C, hold also at FF
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# Configuration ring, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 200 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Window fill port, 65% of the period outside
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

# Job and original sample ports, 45%
[[timing.port]]
name = ["job_*", "orig_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Result port, 50%
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Configuration ring ports
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in scan shift, half the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads at every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained workload, fill traffic included: percent of the conflict-free candidate rate
[[goal]]
figure = "bench_sustained_rate_pct"
min = 85.0

# Round turnaround, the largest over every run of the testbench
[[goal]]
figure = "bench_max_round_turnaround_cycles"
max = 20.0

# Outline at 46% starting utilization for the RTL as frozen (die 283.2 x 219.0 um)
[[goal]]
figure = "die_area_um2"
max = 62100.0

# About 1.3:1, wider than tall
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.25
max = 1.35
