# Release 1.2 ECO timing repair on the nets that the change touched, as in the
# first ECO's repair stage, which also buffers the scan enable and stays as it
# was for the 1.1.1 layout

source [file join [file dirname [info script]] eco_lib.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/eco2_place.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)

set block [ord::get_db_block]
set records [eco_records [list $::env(RESULTS_DIR)/eco1_1_netlist.txt $::env(RESULTS_DIR)/eco2_place.txt]]
set new_cells [eco_names $records new]
set touched [eco_names $records net]

# Repair works only on the new cells and the touched nets. Every other cell and
# net is marked dont_touch for the stage, and every placed cell but the new
# ones is locked. Buffers may still go onto a touched net in front of an
# old cell's pin, which the mark on that cell does not bar.
set is_free [dict create]
foreach name [concat $new_cells $touched] {
  dict set is_free $name 1
}
set marked {}
foreach object [$block getInsts] {
  if { ![dict exists $is_free [$object getName]] && ![$object isDoNotTouch] } {
    $object setDoNotTouch true
    lappend marked $object
  }
}
foreach object [$block getNets] {
  if { ![dict exists $is_free [$object getName]] && ![$object isDoNotTouch] &&
       [$object getSigType] ni {POWER GROUND} } {
    $object setDoNotTouch true
    lappend marked $object
  }
}
set locked [eco_lock $new_cells]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Global routes of the touched nets, for the estimates. Their old wires go
# here already, since they no longer match the pins.
global_route -start_incremental
puts "ECO repair: wires of [eco_unwire $touched] touched nets removed"
global_route -end_incremental
estimate_parasitics -global_routing

# Paths through the new cells that are still there, since repair may remove
# a buffer among them
proc report_touched { title } {
  global new_cells
  set cells {}
  foreach name $new_cells {
    if { [[ord::get_db_block] findInst $name] != "NULL" } {
      lappend cells $name
    }
  }
  set paths [get_pins -of_objects [get_cells $cells]]
  puts "ECO repair: $title"
  report_checks -through $paths -path_delay max -format end -group_path_count 5
  report_checks -through $paths -path_delay min -format end -group_path_count 5
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_touched "before repair, func"

# Slew and load first, with the scan ports free, as after the clock tree
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
global_route -start_incremental
repair_design_helper

# Setup and hold in both modes
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -global_routing
repair_timing_helper

detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_touched "after repair"

eco_unlock $locked
foreach object $marked {
  $object setDoNotTouch false
}

# Record: cells added and resized, and the nets on their pins
set record [open $::env(RESULTS_DIR)/eco3_repair.txt w]
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $masters $name] } {
    puts $record "added $name $master"
  } elseif { [dict get $masters $name] != $master } {
    puts $record "resized $name [dict get $masters $name] $master"
    if { ![dict exists $is_free $name] } {
      error "Repair resized $name, a cell of the 1.1.1 layout"
    }
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend nets [$net getName]
    }
  }
}
foreach name [dict keys $masters] {
  if { [$block findInst $name] == "NULL" } {
    puts $record "removed $name [dict get $masters $name]"
  }
}
foreach name [lsort -unique $nets] {
  puts $record "net $name"
}
close $record

write_db $::env(RESULTS_DIR)/eco3_repair.odb
