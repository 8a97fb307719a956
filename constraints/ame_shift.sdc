# ame scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Scan enable is high through shift, which selects every flop's scan input and
# opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high through shift, so rst_n bypasses its synchronizer and acts as
# an ordinary input on clk.
set_case_analysis 1 [get_ports test_mode]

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

# Core clock ports, half the shift period outside
set core [at_mean_arrival clk]
set core_in [get_ports {rst_n job_valid job_last job_data* orig_valid orig_first orig_last orig_tag* orig_data* result_ready fill_valid fill_addr* fill_data* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {job_ready orig_ready result_valid result_data* fill_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out

# Ring clock ports
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_rst_n ring_in ring_shift ring_update ring_capture scan_in[8]}]
set ring_out [get_ports {ring_out scan_out[8]}]
set_input_delay {*}$ring -max 2500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Clock crossings
# The two chains never cross domains, and the functional paths between clk and
# ring_clk carry nothing while scan_en is high. The trees are not balanced against
# each other, so those paths keep a bound of one shift period and no hold check.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound and reason from ring_clk to clk.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
