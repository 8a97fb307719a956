# ame functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Scan enable is low in functional use, so the clock gates' test enables and the
# scan muxes stay closed.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional use, so rst_n reaches the core only through its
# synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs come with a typical view only, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]

# Core clock ports, against the mean clock arrival at the registers
set core [at_mean_arrival clk]

# Fill port
set fill_in [get_ports {fill_valid fill_addr* fill_data*}]
set_input_delay {*}$core -max 578 $fill_in
set_input_delay {*}$core -min 0 $fill_in
set_output_delay {*}$core -max 578 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# Job and original ports
set job_in [get_ports {job_valid job_last job_data* orig_valid orig_first orig_last orig_tag* orig_data*}]
set job_out [get_ports {job_ready orig_ready}]
set_input_delay {*}$core -max 400 $job_in
set_input_delay {*}$core -min 0 $job_in
set_output_delay {*}$core -max 400 $job_out
set_output_delay {*}$core -min 0 $job_out

# Result port
set result_out [get_ports {result_valid result_data*}]
set_input_delay {*}$core -max 445 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]
set_output_delay {*}$core -max 445 $result_out
set_output_delay {*}$core -min 0 $result_out

# Scan ports carry nothing in this mode, but the scan flops' SI pins are still
# checked, so the core chains get half a period on each side.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 445 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 445 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out

# Ring clock ports
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_rst_n ring_in ring_shift ring_update ring_capture scan_in[8]}]
set ring_out [get_ports {ring_out scan_out[8]}]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Asynchronous reset
# The timer starts no path at an input without a delay, so rst_n gets a zero delay
# on clk. The bound below takes the place of that clock's setup check.
set_input_delay {*}$core 0 [get_ports rst_n]
# rst_n feeds only the first stage of its synchronizer, so the wire is held to one
# core period and has no hold check.
set_max_delay -ignore_clock_latency 889 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# clk and ring_clk are asynchronous. Paths from clk end at the ring's acknowledge
# synchronizers or at the snapshot, which holds still until a synchronized
# acknowledge loads it, so they get one ring_clk period and no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Paths from ring_clk end at the core's request synchronizers or at the shadow,
# which a synchronized request qualifies, so they get one core period and no hold
# check.
set_max_delay -ignore_clock_latency 889 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
