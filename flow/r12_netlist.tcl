# Release 1.2 ECO, netlist change on the routed 1.1.1 database
#
# The logic of flow/r12_logic.v, synthesized into the spare cells' types, is
# joined to the 1.1.1 netlist by query: its inputs to register outputs, D nets
# and the D nets that it cuts, its outputs to those D pins. Each of its gates
# takes the nearest free spare cell of its type within reach, and a new cell
# where none is. The records keep the names of the first ECO's netlist stage,
# so that its placement and routing stages read them unchanged.

set start_db $::env(ECO_START_DB)
set logic_netlist $::env(ECO_LOGIC_NETLIST)
set results $::env(ECO_RESULTS)
set spare_reach $::env(ECO_SPARE_REACH)

read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Registers by their RTL name, without the suffix that synthesis gives them
set registers [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(.*)\$_DFF[A-Z_]*_$} [$inst getName] -> reg] } {
    dict set registers [string map {\\\[ \[ \\\] \]} $reg] $inst
  }
}

proc register { name } {
  global registers
  if { ![dict exists $registers $name] } {
    error "ECO: no register $name in the start database"
  }
  return [dict get $registers $name]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

set changed_nets [dict create]
set report_lines {}
set port_map [dict create]

proc map_port { port net } {
  global port_map changed_nets
  dict set port_map $port $net
  dict set changed_nets [$net getName] 1
}

# A D pin is cut from its net and gets a net of its own, which the new logic
# drives. The old net feeds the new logic.
proc map_cut { port index name } {
  global block
  set iterm [[register $name] findITerm D]
  set old [$iterm getNet]
  if { $old == "NULL" } {
    error "ECO: $name/D has no net"
  }
  set new [odb::dbNet_create $block "r12_[regsub -all {[^A-Za-z0-9]+} $name _]_d"]
  $iterm disconnect
  $iterm connect $new
  map_port "${port}_d\[$index\]" $old
  map_port "${port}_n\[$index\]" $new
}

# The gates' functions, read from the cell library, to find the slots' load
# enables below
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Value of a cell's output for the given pin values (a dict of pin to 0 or 1),
# from its function in the library
proc cell_output { master pin values } {
  set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
  if { $lib_pin == "" } {
    error "ECO: no library pin $master/$pin"
  }
  set function [get_property $lib_pin function]
  if { ![regexp {^[A-Za-z0-9_()!*+^ ]+$} $function] } {
    error "ECO: cannot read the function '$function' of $master/$pin"
  }
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]}]
  set expression [string map {* " && " + " || " ^ " ^ "} $expression]
  return [expr [subst $expression] ? 1 : 0]
}

# Input pins of the cell that drives a register's D pin, as a dict of pin to net
proc d_gate { name } {
  set net [pin_net [register $name] D]
  set gate ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set gate [$iterm getInst]
    }
  }
  if { $gate == "" } {
    error "ECO: $name/D has no driving cell"
  }
  set pins [dict create]
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return [list $gate $pins]
}

# A slot of lanes 1 to 3 loads its footprint's fields when the lane loads a
# footprint into it, and so does its new subblock-0 flag. The enable is found
# on the cell that drives the D pin of the slot's last-footprint register: of
# its four inputs, one is that register's QN, one the loaded value, and two
# nets select between them. The two select nets are those that the D cells of
# at least two other registers of the slot (its idle flag and the first bits of
# its fractions and tile offsets) share with it; the loaded value is the last
# flag's own. The library function then tells which of the two holds the
# register and which loads it: the holding value makes the output the
# register's own state whatever the loaded value, and the other makes it
# independent of the state.
proc slot_enable { prefix slot } {
  set last "$prefix.slot_last\[$slot\]"
  lassign [d_gate $last] gate pins
  set master [[$gate getMaster] getName]
  set qn [pin_net [register $last] QN]
  set shared [dict create]
  foreach other [list "$prefix.slot_idle\[$slot\]" "$prefix.slot_fx\[$slot\]\[0\]" \
                   "$prefix.slot_fy\[$slot\]\[0\]" "$prefix.slot_column\[$slot\]\[0\]" \
                   "$prefix.slot_row\[$slot\]\[0\]"] {
    foreach net [lsort -unique [dict values [lindex [d_gate $other] 1]]] {
      dict incr shared [$net getName]
    }
  }
  set state_pin ""
  set selects {}
  set data_pin ""
  dict for {pin net} $pins {
    set name [$net getName]
    if { $net == $qn } {
      set state_pin $pin
    } elseif { [dict exists $shared $name] && [dict get $shared $name] >= 2 } {
      lappend selects $pin
    } else {
      if { $data_pin != "" } {
        error "ECO: $master [$gate getName] in front of $last has more than one data input"
      }
      set data_pin $pin
    }
  }
  if { $state_pin == "" || [llength $selects] != 2 || $data_pin == "" } {
    error "ECO: $master [$gate getName] in front of $last is not a load-or-hold cell"
  }
  lassign $selects first second
  set hold ""
  set load ""
  foreach {a b} {1 0 0 1} {
    set holds 1
    set loads 1
    foreach qn_value {0 1} {
      foreach data_value {0 1} {
        set out [cell_output $master Y [dict create $first $a $second $b $state_pin $qn_value $data_pin $data_value]]
        if { $out != !$qn_value } {
          set holds 0
        }
        set other [cell_output $master Y [dict create $first $a $second $b $state_pin [expr { !$qn_value }] $data_pin $data_value]]
        if { $out != $other } {
          set loads 0
        }
      }
    }
    if { $holds } {
      set hold [expr { $a ? $first : $second }]
    } elseif { $loads } {
      set load [expr { $a ? $first : $second }]
    }
  }
  if { $hold == "" || $load == "" || $hold == $load } {
    error "ECO: the select pins $selects of $master [$gate getName] in front of $last neither hold nor load"
  }
  puts "ECO: $prefix slot $slot loads on [[dict get $pins $load] getName] and holds on [[dict get $pins $hold] getName] ([$gate getName] $master)"
  return [list [dict get $pins $load] [dict get $pins $hold]]
}

# Ports of the logic
map_port early_paired_qn [pin_net [register u_search.early_paired] QN]
map_port core_rst_qn [pin_net [register u_reset.core_rst] QN]
foreach bit {0 1} {
  map_port "first_lane_qn\[$bit\]" [pin_net [register "u_array.u_alloc.first_lane\[$bit\]"] QN]
}
for { set bit 0 } { $bit < 6 } { incr bit } {
  map_port "fp_sb_qn\[$bit\]" [pin_net [register "u_search.fp_sb_q\[$bit\]"] QN]
}

# New registers, named as synthesis names them: the subblock-0 flags of lanes
# 1 to 3, whose synthesized slot numbers 1.1.1 removed as unread
set new_flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
proc new_flag { lane slot } {
  global block new_flop_master report_lines
  set name "u_array.u_lane$lane.g_first_flags.slot_first_q\\\[$slot\\\]\$_DFFE_PP_"
  if { [$block findInst $name] != "NULL" } {
    error "ECO: $name is in the start database already"
  }
  set flop [odb::dbInst_create $block $new_flop_master $name]
  set qn_net [odb::dbNet_create $block "r12_lane${lane}_slot_first_q${slot}_qn"]
  set d_net [odb::dbNet_create $block "r12_lane${lane}_slot_first_q${slot}_d"]
  [$flop findITerm QN] connect $qn_net
  [$flop findITerm D] connect $d_net
  lappend report_lines "flop $name"
  lappend report_lines "new $name SDFHx1_ASAP7_75t_L"
  return [list $qn_net $d_net]
}

for { set lane 0 } { $lane < 4 } { incr lane } {
  set prefix u_array.u_lane$lane
  if { $lane > 0 } {
    map_port "hold_valid_qn\[[expr { $lane - 1 }]\]" [pin_net [register "$prefix.hold_valid"] QN]
  }
  foreach slot {0 1} {
    set index [expr { 2 * $lane + $slot }]
    map_port "loaded_qn\[$index\]" [pin_net [register "$prefix.slot_loaded\[$slot\]"] QN]
    if { $lane == 0 } {
      for { set bit 0 } { $bit < 6 } { incr bit } {
        map_port "sb_qn\[[expr { 6 * $slot + $bit }]\]" [pin_net [register "$prefix.slot_sb\[$slot\]\[$bit\]"] QN]
      }
    } else {
      set flag [expr { 2 * ($lane - 1) + $slot }]
      lassign [new_flag $lane $slot] qn_net d_net
      map_port "flag_qn\[$flag\]" $qn_net
      map_port "flag_d\[$flag\]" $d_net
      lassign [slot_enable $prefix $slot] load hold
      map_port "load_en\[$flag\]" $load
      map_port "load_en_n\[$flag\]" $hold
      map_port "last_qn\[$flag\]" [pin_net [register "$prefix.slot_last\[$slot\]"] QN]
    }
    for { set bit 0 } { $bit < 8 } { incr bit } {
      map_port "base_d\[[expr { 8 * $index + $bit }]\]" [pin_net [register "$prefix.slot_base\[$slot\]\[$bit\]"] D]
    }
    foreach bit {0 1} {
      map_cut from [expr { 2 * $index + $bit }] "$prefix.from$slot\[$bit\]"
    }
  }
  for { set bit 0 } { $bit < 8 } { incr bit } {
    map_cut request [expr { 8 * $lane + $bit }] "$prefix.request\[$bit\]"
  }
}

# Gates of the synthesized logic: CELL NAME ( .PIN(NET), ... );
set file [open $logic_netlist]
set text [read $file]
close $file
set gates {}
foreach {all master name pins} [regexp -all -inline {\n\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {all pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*([^()\s]+)\s*\)} $pins] {
    lappend connections $pin $net
  }
  lappend gates [list $master $name $connections]
}
if { [llength $gates] == 0 } {
  error "ECO: no gates read from $logic_netlist"
}
if { [regexp {\massign\M} $text] } {
  error "ECO: $logic_netlist joins ports by assign, which this script does not handle"
}

# Every port of the logic must be mapped, and every mapped port used
set used_ports [dict create]
foreach gate $gates {
  foreach {pin net} [lindex $gate 2] {
    if { ![string match {_*_} $net] } {
      if { ![dict exists $port_map $net] } {
        error "ECO: logic port $net has no database net"
      }
      dict set used_ports $net 1
    }
  }
}
foreach port [dict keys $port_map] {
  if { ![dict exists $used_ports $port] } {
    error "ECO: database net for $port is not used by the logic"
  }
}

# Inner nets of the logic
set inner [dict create]
proc logic_net { name } {
  global inner port_map block changed_nets
  if { [dict exists $port_map $name] } {
    return [dict get $port_map $name]
  }
  if { ![dict exists $inner $name] } {
    set net [odb::dbNet_create $block "r12_logic[string trim $name _]"]
    dict set inner $name $net
    dict set changed_nets [$net getName] 1
  }
  return [dict get $inner $name]
}

# Where a gate wants to be: the mean of the placed pins on its nets
proc anchor { connections } {
  set x 0.0
  set y 0.0
  set count 0
  foreach {pin name} $connections {
    foreach iterm [[logic_net $name] getITerms] {
      set inst [$iterm getInst]
      if { [$inst isPlaced] } {
        set box [$inst getBBox]
        set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
        set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
        incr count
      }
    }
  }
  if { $count == 0 } {
    return ""
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# Free spares by master: still on their tie, and marked dont_touch
set spares [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_\d+_\d+_(\w+)$} [$inst getName] -> tag] && $tag != "tie" && [$inst isDoNotTouch] } {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}

proc take_spare { master point } {
  global spares spare_reach dbu
  if { $point == "" || ![dict exists $spares $master] } {
    return ""
  }
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [dict get $spares $master] {
    set box [$inst getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "" || $best_distance > $spare_reach * $dbu } {
    return ""
  }
  dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
  return $best
}

# A spare leaves its tie. The tie net is dont_touch as well as the gate, and a
# pin cannot leave a dont_touch net, so both lose the mark; the tie cell goes
# once it drives nothing.
proc free_spare { inst } {
  $inst setDoNotTouch false
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm isInputSignal] } {
      $net setDoNotTouch false
      $iterm disconnect
      set loads 0
      foreach other [$net getITerms] {
        if { [$other isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 } {
        foreach other [$net getITerms] {
          set tie [$other getInst]
          $other disconnect
          $tie setDoNotTouch false
        }
        odb::dbNet_destroy $net
      }
    }
  }
}

# Gates go in over a few rounds: first those with placed neighbours, then the
# rest, whose anchors are the gates placed before them
set spare_count 0
set new_count 0
set pending $gates
for { set round 0 } { $round < 4 && [llength $pending] > 0 } { incr round } {
  set later {}
  foreach gate $pending {
    lassign $gate master name connections
    set point [anchor $connections]
    if { $point == "" && $round < 3 } {
      lappend later $gate
      continue
    }
    set inst [take_spare $master $point]
    if { $inst != "" } {
      free_spare $inst
      incr spare_count
      lappend report_lines "spare [$inst getName] $master"
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $master] "r12_logic[string trim $name _]"]
      incr new_count
      lappend report_lines "new [$inst getName] $master"
    }
    foreach {pin net_name} $connections {
      set iterm [$inst findITerm $pin]
      if { $iterm == "NULL" } {
        error "ECO: $master has no pin $pin"
      }
      $iterm connect [logic_net $net_name]
    }
  }
  set pending $later
}
if { [llength $pending] > 0 } {
  error "ECO: [llength $pending] gates found no place"
}

global_connect

foreach name [lsort [dict keys $changed_nets]] {
  lappend report_lines "net $name"
}
set report [open $results/eco1_1_netlist.txt w]
puts $report [join $report_lines "\n"]
close $report

puts [format "ECO netlist: %d gates (%d on spare cells, %d new), %d nets touched" \
  [llength $gates] $spare_count $new_count [dict size $changed_nets]]
write_db $results/eco1_1_netlist.odb
