# Release 1.2 ECO routing of the touched nets, and fill, as in the first ECO's
# routing stage but with fillers of its own name, since that stage's names
# stand in the 1.1.1 layout

source [file join [file dirname [info script]] eco_lib.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/eco3_repair.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)

set block [ord::get_db_block]
set records [eco_records [list $::env(RESULTS_DIR)/eco1_1_netlist.txt $::env(RESULTS_DIR)/eco2_place.txt \
                               $::env(RESULTS_DIR)/eco3_repair.txt]]
set touched [eco_names $records net]

# Global route
# Only the touched nets lose their wires. Repair has taken the wires off the
# nets it changed already.
global_route -start_incremental
puts "ECO route: wires of [eco_unwire $touched] of [llength $touched] touched nets removed"
global_route -end_incremental

# Detailed route
# The router loads the wires that are left and routes the rest, and may shift
# a few old wires beside the new pins to make way.
set drc_report $::env(REPORTS_DIR)/eco4_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco4_antennas.log
if { [file size $drc_report] > 0 } {
  error "ECO route: the router left violations, see $drc_report"
}
puts "ECO route: 0 violations left by the router"

# Fill
# The fillers of the 1.1.1 layout return to their places under their names,
# but for those that a new cell covers. The gaps left beside the new cells get
# fillers of their own.
set covers [dict create]
foreach name [concat [eco_names $records new] [eco_names $records added]] {
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    set box [$inst getBBox]
    dict lappend covers [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set db [ord::get_db]
set restored 0
set left_out 0
set channel [open $::env(RESULTS_DIR)/eco2_fillers.txt r]
while { [gets $channel line] >= 0 } {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set covered 0
  if { [dict exists $covers $y] } {
    set x1 [expr { $x + [$master getWidth] }]
    foreach span [dict get $covers $y] {
      if { [lindex $span 0] < $x1 && $x < [lindex $span 1] } {
        set covered 1
        break
      }
    }
  }
  if { $covered } {
    incr left_out
    continue
  }
  set filler [odb::dbInst_create $block $master $name]
  $filler setOrient $orient
  $filler setLocation $x $y
  $filler setPlacementStatus PLACED
  incr restored
}
close $channel
filler_placement -prefix R12_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "ECO route: $restored fillers back in place, $left_out left out under new cells"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
