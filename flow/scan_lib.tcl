# Scan chain procedures shared by the stitching after global placement and the
# re-ordering after the clock tree

# Clock port that reaches a pin, through buffers, inverters and clock gates
proc scan_clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if { $input != "NULL" } {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Scan flops of the design by clock port: a dict of clk and ring_clk, each a
# list of {inst x y}
proc scan_flops_by_clock {} {
  set flops [dict create clk {} ring_clk {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set source [scan_clock_source [$inst findITerm CLK]]
    if { ![dict exists $flops $source] } {
      error "Scan flop [$inst getName] is clocked from '$source'"
    }
    dict lappend flops $source [list $inst $x $y]
  }
  return $flops
}

# Serpentine through a strip of {item x y ...} entries: north along its western
# half, south along its eastern half, so the chain starts and ends near the
# south pins
proc scan_serpentine { entries } {
  set by_x [lsort -real -index 1 $entries]
  set half [expr { [llength $by_x] / 2 }]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr { $half - 1 }]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [list $up $down]
}

proc scan_first { entries } {
  set items {}
  foreach entry $entries {
    lappend items [lindex $entry 0]
  }
  return $items
}

# Order by location alone: equal strips from west to east, each a serpentine
proc scan_order_by_location { flops strips } {
  set by_x [lsort -integer -index 1 $flops]
  set count [llength $by_x]
  set order {}
  for { set index 0 } { $index < $strips } { incr index } {
    set first [expr { $index * $count / $strips }]
    set last [expr { ($index + 1) * $count / $strips - 1 }]
    lassign [scan_serpentine [lrange $by_x $first $last]] up down
    lappend order {*}[scan_first $up] {*}[scan_first $down]
  }
  return $order
}

# Order by clock leaf: the flops that share a leaf net of the tree follow one
# another, so a shift path inside a leaf sees only that net's skew and none of
# the tree's variation. The leaves go in strips from west to east by their
# centres, each strip a serpentine, and the flops of a leaf by their height in
# the direction of travel.
proc scan_order_by_leaf { flops strips } {
  set groups [dict create]
  foreach flop $flops {
    set leaf [[[lindex $flop 0] findITerm CLK] getNet]
    dict lappend groups [$leaf getName] $flop
  }
  set leaves {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr { $sum_x + [lindex $member 1] }]
      set sum_y [expr { $sum_y + [lindex $member 2] }]
    }
    set count [llength $members]
    lappend leaves [list $members [expr { $sum_x / $count }] [expr { $sum_y / $count }] $count]
  }
  set total [llength $flops]
  set filled 0
  for { set index 0 } { $index < $strips } { incr index } {
    set strip($index) {}
  }
  foreach leaf [lsort -real -index 1 $leaves] {
    set middle [expr { $filled + [lindex $leaf 3] / 2.0 }]
    set index [expr { min($strips - 1, int($middle * $strips / $total)) }]
    lappend strip($index) $leaf
    incr filled [lindex $leaf 3]
  }
  set order {}
  for { set index 0 } { $index < $strips } { incr index } {
    lassign [scan_serpentine $strip($index)] up down
    foreach leaf $up {
      lappend order {*}[scan_first [lsort -integer -index 2 [lindex $leaf 0]]]
    }
    foreach leaf $down {
      lappend order {*}[scan_first [lsort -integer -decreasing -index 2 [lindex $leaf 0]]]
    }
  }
  return $order
}

# An order cut into chains of equal length, within one flop
proc scan_cut { order chains } {
  set count [llength $order]
  set result {}
  for { set index 0 } { $index < $chains } { incr index } {
    set first [expr { $index * $count / $chains }]
    set last [expr { ($index + 1) * $count / $chains - 1 }]
    lappend result [scan_move_synchronizer_from_end [lrange $order $first $last]]
  }
  return $result
}

# A chain must not end on a synchronizer's first stage, whose output may be
# metastable in capture
proc scan_move_synchronizer_from_end { chain } {
  if { ![string match *stage1* [[lindex $chain end] getName]] } {
    return $chain
  }
  for { set index [expr { [llength $chain] - 2 }] } { $index >= 0 } { incr index -1 } {
    set inst [lindex $chain $index]
    if { ![string match *stage1* [$inst getName]] } {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "Scan chain holds only synchronizer first stages"
}

proc scan_output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_QN"]
    $iterm connect $net
  }
  return $net
}

# A port buffer, placed at the port's pin and pulled inside the core; the
# placer legalises it. Once connected it is kept from removal by timing repair
# (dont_touch), which also bars new connections until it is lifted.
proc scan_port_buffer { name port_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if { $master == "NULL" } {
    error "No cell $::env(SCAN_PORT_BUFFER) for the scan port buffers"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set bterm [$block findBTerm $port_name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], $x)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], $y)) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net that the scan input reaches through its port buffer, and through any
# buffers that drive only the next
proc scan_head_net { index } {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      break
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      break
    }
    set net [[scan_output_iterm $inst] getNet]
  }
  if { $net == [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet] } {
    error "scan_in\[$index\] has no port buffer"
  }
  return $net
}

# The input pin that the scan output's port buffer, or the first of a string of
# buffers that drive only the next, takes the chain's end at
proc scan_tail_load { index } {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  set load "NULL"
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      error "scan_out\[$index\] has no driver"
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      break
    }
    if { [llength [scan_loads $net]] + [llength [$net getBTerms]] != 1 } {
      break
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  if { $load == "NULL" } {
    error "scan_out\[$index\] has no port buffer"
  }
  return $load
}

proc scan_output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Stitch chains between port buffers: the head net drives the first SI, each
# flop's QN the next SI, and the last QN the tail load
proc scan_connect { chain head_net tail_load } {
  set net $head_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $net
    set net [scan_output_net $inst]
  }
  set tail_inst [$tail_load getInst]
  set kept [$tail_inst isDoNotTouch]
  $tail_inst setDoNotTouch false
  $tail_load disconnect
  $tail_load connect $net
  $tail_inst setDoNotTouch $kept
}

# Buffers and nets that drive nothing any more, once the old shift paths are
# gone
proc scan_sweep {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while { $changed } {
    set changed 0
    foreach inst [$block getInsts] {
      if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
        continue
      }
      set output [scan_output_iterm $inst]
      set net [$output getNet]
      if { $net != "NULL" && ([llength [scan_loads $net]] > 0 || [llength [$net getBTerms]] > 0) } {
        continue
      }
      if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
      if { $input != "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0 } {
        odb::dbNet_destroy $input
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}

# Scan ports: the chain's clock and its index
proc scan_chain_ports {} {
  set ports {}
  for { set index 0 } { $index < $::env(SCAN_CHAINS_CORE) } { incr index } {
    lappend ports [list clk $index]
  }
  lappend ports [list ring_clk $::env(SCAN_CHAINS_CORE)]
  return $ports
}
