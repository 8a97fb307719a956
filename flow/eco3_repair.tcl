# ECO timing repair on the nets that the change touched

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

# scan_en reaches the first stage of the reset synchronizer without a buffer,
# and under its shift budget (min 0 at the mean register arrival) that pin
# missed hold by 35 ps at SS and 11 ps at FF on the 1.0 layout. Three BUFx2 in
# front of that pin alone add about 60 ps at SS and 35 ps at FF. The pin and
# the port's net are freed for the insertion only.
set hold_sink [$block findInst {u_reset.u_rst_sync.stage1$_DFF_P_}]
set scan_en_net [[$block findBTerm scan_en] getNet]
$hold_sink setDoNotTouch false
$scan_en_net setDoNotTouch false
set hold_at [$hold_sink getLocation]
for { set stage 1 } { $stage <= 3 } { incr stage } {
  insert_buffer -load_pins [get_pins {u_reset.u_rst_sync.stage1$_DFF_P_/SE}] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name eco_scan_en_hold$stage -net_name eco_scan_en_hold$stage \
    -location [list [ord::dbu_to_microns [lindex $hold_at 0]] [ord::dbu_to_microns [lindex $hold_at 1]]]
}
$hold_sink setDoNotTouch true
$scan_en_net setDoNotTouch true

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
      error "Repair resized $name, a cell of the 1.0 layout"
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
