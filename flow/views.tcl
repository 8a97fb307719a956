# Hand-off views of a final layout at one corner in one mode: Liberty, and in
# the func mode also the SPEF, the register arrival and, at the slow corner, the
# abstract and the constraints

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
set name [expr { $mode == "func" ? "ame_$corner" : "ame_${mode}_$corner" }]
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics, written out by the func session
if { $mode == "func" } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/ame_$corner.spef
  read_spef $views/ame_$corner.spef
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

# The model is written from constraints without the drive of the inputs, which
# would otherwise be counted into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name $name -cell_name ame $views/$name.lib

if { $mode != "func" } {
  exit
}

# Constraints as the timer holds them, with the port drive and the reference
# pins that the port budgets count from
read_sdc $::env(VIEW_FUNC_SDC)

# The model holds no register, so a top that reads it also needs the register
# arrival that the budgets count from, early and late, with the port drive.
# Shift holds the same clock tree, and its arrival on the 1.0 layout equalled
# this to 0.1 ps, so the file serves both modes.
set latency [open $views/ame_${corner}_latency.txt w]
puts $latency "# Mean register clock arrival after the clock edge at the ports of ame, early and late\
 (ps, $corner, ports driven as the constraints say), written by make views"
foreach clock {clk ring_clk} {
  set early 0.0
  set late 0.0
  set registers 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { ![get_property [get_cells -of_objects $pin] is_macro] } {
      set early [expr { $early + [get_property $pin arrival_min_rise] }]
      set late [expr { $late + [get_property $pin arrival_max_rise] }]
      incr registers
    }
  }
  puts $latency [format "%s %.1f %.1f" $clock [expr { $early / $registers }] [expr { $late / $registers }]]
}
close $latency

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/ame.lef
  write_sdc $views/ame_func.sdc
  read_sdc -mode shift $::env(VIEW_SHIFT_SDC)
  write_sdc -mode shift $views/ame_shift.sdc
}
