# First functional ECO, netlist change on the routed 1.0 database
#
# The logic of flow/eco1_logic.v, synthesized into the spare cells' types, is
# joined to the 1.0 netlist by query: its inputs to register outputs and to the
# D nets that it cuts, its outputs to those D pins. Each of its gates takes the
# nearest free spare cell of its type, and a new cell where none is near. The
# two new registers are scan flops, left here without clock, scan enable and
# scan input; the placement stage connects those.

set start_db $::env(ECO_START_DB)
set logic_netlist $::env(ECO_LOGIC_NETLIST)
set results $::env(ECO_RESULTS)
# A gate takes a spare only within this distance (um) of where it wants to be.
# At 40 um the far spares strung the logic into long wires, and setup missed by
# 20 ps at SS on cur_holds_head and the job store's entry flags; spares are fixed,
# so repair could not mend that. At 15 um timing closes.
set spare_reach [expr { [info exists ::env(ECO_SPARE_REACH)] ? $::env(ECO_SPARE_REACH) : 15.0 }]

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

proc qn { name } {
  return [pin_net [register $name] QN]
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "ECO: no net on port $name"
  }
  return [$bterm getNet]
}

# Nets and cells that the change touches, for the later stages and the record
set changed_nets [dict create]
set report_lines {}

proc touched { net } {
  global changed_nets
  dict set changed_nets [$net getName] 1
}

# A D pin is cut from its net and gets a net of its own, which the new logic
# drives. The old net feeds the new logic.
proc cut_d { name } {
  set block [ord::get_db_block]
  set inst [register $name]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  if { $old == "NULL" } {
    error "ECO: $name/D has no net"
  }
  set new_name "eco1_[regsub -all {[^A-Za-z0-9]+} $name _]_d"
  set new [odb::dbNet_create $block $new_name]
  $iterm disconnect
  $iterm connect $new
  touched $old
  touched $new
  return [list $old $new]
}

# Port map of the new logic: module port (bit) -> database net
set port_map [dict create]

proc map_input { port net } {
  global port_map
  dict set port_map $port $net
  touched $net
}

proc map_register_bits { port reg width } {
  for { set bit 0 } { $bit < $width } { incr bit } {
    map_input "$port\[$bit\]" [qn "$reg\[$bit\]"]
  }
}

# Inputs: register outputs
foreach {port reg} {
  score_busy_qn u_search.score_busy  finish_now_qn u_search.finish_now
  gen_spec_qn u_search.gen_spec  fp_hold_qn u_search.fp_hold  move_qn u_search.move
  gen_last_qn u_search.gen_last  cur_buf_qn u_search.cur_buf
  result_valid_qn u_search.result_valid  pend_valid_qn u_search.pend_valid
  held_last_qn u_search.held_last  compare_qn u_search.u_cost.compare
  core_rst_qn u_reset.core_rst  armed_qn u_reset.armed  port_tail_qn u_reset.port_tail
  rst_stage2_qn u_reset.u_rst_sync.stage2  reload_pending_qn u_ring.reload_pending
  unit_head_qn u_cu_store.head_ptr  job_head_qn u_job.head_ptr
} {
  map_input $port [qn $reg]
}
map_register_bits gen_phase_qn u_search.gen_phase 3
map_register_bits cur_limit_qn u_search.cur_limit 3
map_register_bits winner_qn u_search.u_cost.winner 4
map_register_bits staging_qn u_ring.staging 3
map_register_bits unit_full_qn u_cu_store.full 2
map_register_bits tag0_qn u_cu_store.tag0 8
map_register_bits tag1_qn u_cu_store.tag1 8
map_register_bits len0_qn u_cu_store.len0 7
map_register_bits len1_qn u_cu_store.len1 7
map_register_bits job_full_qn u_job.full 2
foreach entry {0 1} {
  for { set bit 0 } { $bit < 8 } { incr bit } {
    map_input "job_tag${entry}_qn\[$bit\]" [qn "u_job.g_entry\[$entry\].header_q\[[expr { 78 + $bit }]\]"]
  }
  map_input "job_w32_qn\[$entry\]" [qn "u_job.g_entry\[$entry\].header_q\[51\]"]
  map_input "job_h32_qn\[$entry\]" [qn "u_job.g_entry\[$entry\].header_q\[50\]"]
  map_input "job_count2_qn\[$entry\]" [qn "u_job.g_entry\[$entry\].header_q\[2\]"]
}
# rst_n is taken behind its port buffer, since a port must meet a buffer first
proc buffered_port_net { name } {
  foreach iterm [[port_net $name] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          return [$out getNet]
        }
      }
    }
  }
  error "ECO: no buffer behind port $name"
}
map_input rst_n [buffered_port_net rst_n]
map_input test_mode [port_net test_mode]

# Lanes and the search's descriptor registers that feed them
for { set lane 0 } { $lane < 4 } { incr lane } {
  set prefix u_array.u_lane$lane
  map_input "lane_start_qn\[$lane\]" [qn $prefix.start]
  map_input "lane_head_qn\[$lane\]" [qn $prefix.head]
  map_input "lane_hold_valid_qn\[$lane\]" [qn $prefix.hold_valid]
  map_input "lane_fp_ready_qn\[$lane\]" [qn $prefix.fp_ready]
  map_input "lane_hold_y2_qn\[$lane\]" [qn "$prefix.hold_y\[2\]"]
  map_input "fp_full_qn\[$lane\]" [qn "u_search.fp_full\[$lane\]"]
  map_input "fp_y2_qn\[$lane\]" [qn "u_search.g_lane\[$lane\].u_affine.fp_y\[2\]"]
  foreach slot {0 1} {
    map_input "lane_loaded_qn\[[expr { 2 * $lane + $slot }]\]" [qn "$prefix.slot_loaded\[$slot\]"]
  }
  foreach bit {2 3 4} {
    set index [expr { 3 * $lane + $bit - 2 }]
    map_input "lane_hold_x_qn\[$index\]" [qn "$prefix.hold_x\[$bit\]"]
    map_input "fp_x_qn\[$index\]" [qn "u_search.g_lane\[$lane\].u_affine.fp_x\[$bit\]"]
  }
}

# Load enable of the scored job's registers and clear of the incumbent. In the
# 1.0 netlist these registers load where score_busy is low, but synthesis and
# repair have spread that condition over several nets: a gate of score_busy and
# the core reset whose net reaches most of them through buffers, and copies of
# score_busy's inverse that some of them take directly. Each net of
# score_busy's buffer and inverter tree that feeds gates serving only these
# registers gets a gate of the new logic: the gates move to a new net, which
# carries the old one or the handover. A net whose whole fanout serves these
# registers moves as a whole. This comes before the D pins are cut, while every
# register still hangs on its 1.0 logic.
proc is_buffer { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_register { inst } {
  return [regexp {^SDF|^DFF} [[$inst getMaster] getName]]
}

set scored_regs [dict create]
dict for {name inst} $registers {
  if { [regexp {^u_search\.(cur_(tag|x|y|w32|h32|six|lambda|rect_x|rect_y|rect_w|rect_h|count|pred|limit|buf)|u_cost\.best_key)(\[\d+\])?$} $name] } {
    dict set scored_regs [$inst getName] 1
  }
}
if { [dict size $scored_regs] != 223 } {
  error "ECO: found [dict size $scored_regs] of the 223 scored-job and incumbent registers"
}

# A gate serves only the scored registers if everything that its output reaches
# through logic is one of them. Buffers do not count against the depth.
proc serves_scored { inst depth } {
  global scored_regs
  if { $depth == 0 } {
    return 0
  }
  set reached 0
  foreach out [$inst getITerms] {
    if { ![$out isOutputSignal] } {
      continue
    }
    set net [$out getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      return 0
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set next [$load getInst]
      if { [is_register $next] } {
        if { ![dict exists $scored_regs [$next getName]] || [[$load getMTerm] getName] != "D" } {
          return 0
        }
        incr reached
      } elseif { [[$next getMaster] isBlock] || ![serves_scored $next [expr { [is_buffer $next] ? $depth : $depth - 1 }]] } {
        return 0
      } else {
        incr reached
      }
    }
  }
  return [expr { $reached > 0 }]
}

# A net is whole if every load is a gate that serves the scored registers or a
# buffer whose net is whole
proc whole_net { net } {
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    if { [is_buffer $inst] } {
      set out [output_net $inst]
      if { $out == "NULL" || ![whole_net $out] } {
        return 0
      }
    } elseif { [is_register $inst] || ![serves_scored $inst 6] } {
      return 0
    }
  }
  return [expr { [llength [$net getBTerms]] == 0 }]
}

# Walk score_busy's tree, polarity 1 where the net is high when the registers load
set load_points {}
proc walk_tree { net polarity } {
  global load_points
  if { [whole_net $net] } {
    lappend load_points [list $net $polarity all]
    return
  }
  set serving {}
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    if { [is_buffer $inst] } {
      set inverting [regexp {INV} [[$inst getMaster] getName]]
      set out [output_net $inst]
      if { $out != "NULL" } {
        walk_tree $out [expr { $inverting ? !$polarity : $polarity }]
      }
    } elseif { ![is_register $inst] && [serves_scored $inst 6] } {
      lappend serving $load
    }
  }
  if { [llength $serving] > 0 } {
    lappend load_points [list $net $polarity $serving]
  }
}
walk_tree [qn u_search.score_busy] 1

if { [llength $load_points] != 3 } {
  error "ECO: the scored registers take score_busy at [llength $load_points] points, the logic has 3"
}
set index 0
foreach point $load_points {
  lassign $point net polarity loads
  if { !$polarity } {
    error "ECO: [$net getName] carries score_busy itself into the scored registers, the logic expects its inverse"
  }
  set new [odb::dbNet_create $block "eco1_load_cur_$index"]
  if { $loads == "all" } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $new
  }
  dict set port_map "load_cur_d\[$index\]" $net
  dict set port_map "load_cur_n\[$index\]" $new
  touched $net
  touched $new
  lappend report_lines "load [$net getName] [llength $loads] pins"
  incr index
}

# Cut D pins: the old net goes to PORT_d, the new one comes from PORT_n
proc map_cut { port reg { bit "" } } {
  global port_map
  set index [expr { $bit == "" ? "" : "\[$bit\]" }]
  lassign [cut_d $reg$index] old new
  dict set port_map "${port}_d$index" $old
  dict set port_map "${port}_n$index" $new
}

foreach {port reg} {
  score_busy u_search.score_busy  round_improved u_search.round_improved
  step_now u_search.step_now  finish_now u_search.finish_now  gen_spec u_search.gen_spec
  fp_hold u_search.fp_hold  cur_holds_head u_search.cur_holds_head  fp_buf_q u_search.fp_buf_q
  job_head u_job.head_ptr  cur_buf u_search.cur_buf
} {
  map_cut $port $reg
}
foreach {port reg width} {
  rounds_done u_search.rounds_done 3  step_lane u_search.step_lane 4  job_full u_job.full 2
  cur_limit u_search.cur_limit 3  winner u_search.u_cost.winner 4
} {
  for { set bit 0 } { $bit < $width } { incr bit } {
    map_cut $port $reg $bit
  }
}

# Where each lane's fetch slots resume their requests (from0, from1), and the
# fill head's forced bank
proc map_cut_as { port index reg } {
  global port_map
  lassign [cut_d $reg] old new
  dict set port_map "${port}_d\[$index\]" $old
  dict set port_map "${port}_n\[$index\]" $new
}
for { set lane 0 } { $lane < 4 } { incr lane } {
  foreach slot {0 1} {
    foreach bit {0 1} {
      map_cut_as lane_from [expr { 4 * $lane + 2 * $slot + $bit }] "u_array.u_lane$lane.from$slot\[$bit\]"
    }
  }
}
for { set bit 0 } { $bit < 8 } { incr bit } {
  map_cut write_force u_array.u_fill.write_force $bit
}

# New registers, named as synthesis names them
set new_flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
foreach reg {u_search.pair_open u_search.early_paired} {
  set name "${reg}\$_DFFE_PP_"
  set flop [odb::dbInst_create $block $new_flop_master $name]
  set short [lindex [split $reg .] end]
  set q_net [odb::dbNet_create $block "eco1_${short}_qn"]
  set d_net [odb::dbNet_create $block "eco1_${short}_d"]
  [$flop findITerm QN] connect $q_net
  [$flop findITerm D] connect $d_net
  dict set port_map "${short}_qn" $q_net
  dict set port_map "${short}_d" $d_net
  touched $q_net
  touched $d_net
  lappend report_lines "flop $name"
  lappend report_lines "new $name SDFHx1_ASAP7_75t_L"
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
  global inner port_map block
  if { [dict exists $port_map $name] } {
    return [dict get $port_map $name]
  }
  if { ![dict exists $inner $name] } {
    set net [odb::dbNet_create $block "eco1_logic[string trim $name _]"]
    dict set inner $name $net
    touched $net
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

# Free spares by master
set spares [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_\d+_\d+_(\w+)$} [$inst getName] -> tag] && $tag != "tie" } {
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

# A spare leaves its tie: inputs off the tie net, the tie cell dropped once it
# drives nothing
proc free_spare { inst } {
  set block [ord::get_db_block]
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

# Gates go in twice: first those with placed neighbours, then the rest, whose
# anchors are the gates placed in the first round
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
      set inst [odb::dbInst_create $block [$db findMaster $master] "eco1_logic[string trim $name _]"]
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

# Nets left without a load (a cut D net that the logic no longer reads) go
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset changed_nets $name
  }
}

global_connect

foreach name [lsort [dict keys $changed_nets]] {
  lappend report_lines "net $name"
}
set report [open $results/eco1_1_netlist.txt w]
puts $report [join $report_lines "\n"]
close $report

puts [format "ECO netlist: %d gates (%d on spare cells, %d new), 2 new registers, %d nets touched" \
  [llength $gates] $spare_count $new_count [dict size $changed_nets]]
write_db $results/eco1_1_netlist.odb
