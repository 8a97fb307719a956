# Setup and hold of a stage's database in one mode at one corner

set corner $::env(TIMING_CORNER)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics: extracted once routed, else estimated from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  estimate_parasitics -placement
}

puts "Timing of [file tail $::env(TIMING_DB)], [file rootname [file tail $::env(TIMING_SDC)]] at $corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
