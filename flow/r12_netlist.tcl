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

# Lanes 1 to 3 have no subblock registers in the 1.1.1 netlist: synthesis
# removed them as unread. This stage reads lane 0's in their place, which is
# wrong, so the layout that it makes is not the 1.2 RTL (run gap-3). The stage
# is to add subblock-0 flag registers to lanes 1 to 3 instead.
proc joined_register { name kept } {
  global registers
  if { [dict exists $registers $name] } {
    return [dict get $registers $name]
  }
  puts "ECO: $name is missing, $kept read in its place (wrong, see run gap-3)"
  return [register $kept]
}

# Ports of the logic
map_port early_paired_qn [pin_net [register u_search.early_paired] QN]
map_port core_rst_qn [pin_net [register u_reset.core_rst] QN]
foreach bit {0 1} {
  map_port "first_lane_qn\[$bit\]" [pin_net [register "u_array.u_alloc.first_lane\[$bit\]"] QN]
}
for { set lane 0 } { $lane < 4 } { incr lane } {
  set prefix u_array.u_lane$lane
  foreach slot {0 1} {
    set index [expr { 2 * $lane + $slot }]
    map_port "loaded_qn\[$index\]" [pin_net [register "$prefix.slot_loaded\[$slot\]"] QN]
    for { set bit 0 } { $bit < 6 } { incr bit } {
      set reg [joined_register "$prefix.slot_sb\[$slot\]\[$bit\]" "u_array.u_lane0.slot_sb\[$slot\]\[$bit\]"]
      map_port "sb_qn\[[expr { 6 * $index + $bit }]\]" [pin_net $reg QN]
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
