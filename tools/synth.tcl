# gatesyn script for ame: flat, slow corner, LVT with SLVT on slow paths
# Usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# Libraries
# LVT comes first, so it sets the units and is the base flavour. Flip-flops come
# from LVT alone, and SLVT offers only logic.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# The clock-gate wrapper instantiates the RVT ICG, so its library is read for that
# cell and every RVT cell is barred below.
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_128x64.lef

# Cells
# The platform's own bars, then every flop without a scan twin, so that layout can
# swap each DFFHQN for an SDFH of the same polarity.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# Registers
# Registers keep their names and their stored polarity, for the layout's scan swap
# and for the register-by-register checks of the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top ame {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file
# Once the tree is built, port budgets count from the mean clock arrival at the
# registers, so synthesis takes the clock as reaching every register at once.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks > $out_dir/worst_path.txt
write_netlist $out_dir/ame.v
file copy -force $sdc_file $out_dir/ame.sdc

# Threshold mix of the netlist
set netlist [open $out_dir/ame.v]
set counts [dict create L 0 SL 0 R 0]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*\w+_ASAP7_75t_(L|SL|R)\s} $line -> vt]} { dict incr counts $vt }
}
close $netlist
set total 0
dict for {vt count} $counts { incr total $count }
set report [open $out_dir/vt_mix.txt w]
dict for {vt count} $counts {
  puts $report [format "%-3s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report
