# Scan enable against its port budget in the shift mode, at one corner

# Both modes hold scan_en constant, so neither times the port. Here the shift
# constraints are read without that case analysis, and every path from the port
# (to the scan flops' select pins and the clock gates' test enables) must meet
# the shift clock with the port's input delays, setup and hold. test_mode stays
# held: it is set before a test and does not change during one.
set corner $::env(SCAN_ENABLE_CORNER)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(SCAN_ENABLE_DB)
set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

unset_case_analysis [get_ports scan_en]

set port [get_ports scan_en]
puts "scan_en at $corner, shift constraints without the case analysis on scan_en"

# Endpoints reached from the port, one path each
set failed 0
foreach check {max min} {
  set paths [find_timing_paths -from $port -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint]
  set count [llength $paths]
  if { $count == 0 } {
    puts "FAIL: no $check path from scan_en"
    set failed 1
    continue
  }
  set worst ""
  set worst_end ""
  set negative 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      incr negative
    }
    if { $worst == "" || $slack < $worst } {
      set worst $slack
      set worst_end [get_full_name [get_property $path endpoint]]
    }
  }
  set kind [expr { $check == "max" ? "setup" : "hold" }]
  puts [format "%s: %d endpoints, worst slack %.1f ps at %s, %d negative" $kind $count $worst $worst_end $negative]
  if { $negative > 0 } {
    set failed 1
  }
}

report_checks -from $port -path_delay max -format full_clock_expanded -digits 1
report_checks -from $port -path_delay min -format full_clock_expanded -digits 1

if { $failed } {
  puts "SCAN ENABLE FAIL at $corner"
  exit 1
}
puts "SCAN ENABLE PASS at $corner"
