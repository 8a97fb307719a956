# Slack into the lanes' choice registers and the size of their fan-in cones,
# on the routed 1.1.1 database, at one corner

set corner $::env(ESTIMATE_CORNER)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(ESTIMATE_DB)
set ::clock_tree_built 1
read_sdc $::env(ESTIMATE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Registers that the 1.2 choice rule feeds, by group
set groups {
  request {request\[*} request_addr {request_addr\[*} request_slot {request_slot$*}
  request_quadrant {request_quadrant\[*} request_mask {request_mask\[*}
  second {second\[*} second_addr {second_addr\[*} second_slot {second_slot$*}
  second_quadrant {second_quadrant\[*} second_mask {second_mask\[*}
  from0 {from0\[*} from1 {from1\[*}
}

proc worst_path { pins check } {
  set paths [find_timing_paths -to $pins -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint]
  if { [llength $paths] == 0 } {
    return [list 0 "" ""]
  }
  set worst ""
  set start ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
    }
  }
  return [list [llength $paths] $worst $start]
}

puts "Choice registers of the lanes at $corner"
puts [format "%-6s %-17s %5s %9s %9s  %s" lane group pins setup hold "worst setup from"]
set missing 0
set all_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach {group pattern} $groups {
    set cells [get_cells -quiet "u_array.u_lane${lane}.$pattern"]
    if { [llength $cells] == 0 } {
      puts "FAIL: no register u_array.u_lane${lane}.$group"
      set missing 1
      continue
    }
    set pins {}
    foreach pin [get_pins -of_objects $cells] {
      if { [regexp {/D$} [get_full_name $pin]] } {
        lappend pins $pin
      }
    }
    set all_pins [concat $all_pins $pins]
    lassign [worst_path $pins max] count setup start
    lassign [worst_path $pins min] hold_count hold
    puts [format "%-6s %-17s %5d %9.1f %9.1f  %s" $lane $group $count $setup $hold $start]
  }
}

# Cells in the fan-in cones of those D pins, registers and macros aside
set cone 0
foreach inst [get_fanin -to $all_pins -flat -only_cells] {
  set master [[$block findInst [get_full_name $inst]] getMaster]
  if { ![$master isSequential] && [$master getType] == "CORE" } {
    incr cone
  }
}
puts "Combinational cells in the fan-in cones of the choice registers: $cone"

# Spare gates still tied, within reach of each lane's request registers
foreach reach {15 40} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if { [string match "u_array.u_lane${lane}.request*" [$inst getName]] } {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set cx [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
    set cy [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    set free [dict create]
    foreach inst [$block getInsts] {
      if { ![string match "spare_*" [$inst getName]] || ![$inst isDoNotTouch] } {
        continue
      }
      lassign [$inst getLocation] x y
      if { abs($x - $cx) + abs($y - $cy) <= $reach * $dbu } {
        dict incr free [[$inst getMaster] getName]
      }
    }
    puts [format "Lane %d, request registers at (%.1f, %.1f) um, tied spares within %d um: %s" $lane \
            [expr { $cx / double($dbu) }] [expr { $cy / double($dbu) }] $reach $free]
  }
}

if { $missing } {
  puts "ESTIMATE FAIL: registers not found"
  exit 1
}
