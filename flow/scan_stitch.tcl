# Scan chains stitched by placement: eight on clk and one on ring_clk

set block [ord::get_db_block]

# Clock port that reaches a pin, through buffers, inverters and clock gates
proc clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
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

# Serpentine through a strip: north along its western half, south along its
# eastern half, so the chain starts and ends near the south pins
proc serpentine { flops } {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr { [llength $by_x] / 2 }]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr { $half - 1 }]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach entry [concat $up $down] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, whose output may be
# metastable in capture
proc move_synchronizer_from_end { chain } {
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

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_QN"]
    $iterm connect $net
  }
  return $net
}

# The chain's last flop takes over the scan output, which synthesis tied low,
# possibly behind a port buffer
proc drive_scan_out { port net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set load $bterm
  set load_net [$bterm getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver "NULL"
    foreach iterm [$load_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      error "$port has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match TIE* $master_name] } {
      $load disconnect
      $load connect $net
      if { [llength [$load_net getITerms]] == 1 && [llength [$load_net getBTerms]] == 0 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $load_net
      }
      return
    }
    if { ![string match BUF* $master_name] } {
      error "$port is driven by [$inst getName] ($master_name), not by a tie"
    }
    set load [$inst findITerm A]
    set load_net [$load getNet]
  }
  error "$port: no tie found behind its buffers"
}

proc stitch { chain index } {
  set block [ord::get_db_block]
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set net [$port_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  drive_scan_out "scan_out\[$index\]" $net
}

# Scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set source [clock_source [$inst findITerm CLK]]
  switch $source {
    clk { lappend core_flops [list $inst $x $y] }
    ring_clk { lappend ring_flops [list $inst $x $y] }
    default { error "Scan flop [$inst getName] is clocked from '$source'" }
  }
}

# Core chains: equal counts in strips from west to east
set chains $::env(SCAN_CHAINS_CORE)
set by_x [lsort -integer -index 1 $core_flops]
set count [llength $by_x]
for { set index 0 } { $index < $chains } { incr index } {
  set first [expr { $index * $count / $chains }]
  set last [expr { ($index + 1) * $count / $chains - 1 }]
  set chain [move_synchronizer_from_end [serpentine [lrange $by_x $first $last]]]
  stitch $chain $index
  puts "Scan chain $index: [llength $chain] flops on clk"
}

# Ring chain
set chain [move_synchronizer_from_end [serpentine $ring_flops]]
stitch $chain $chains
puts "Scan chain $chains: [llength $chain] flops on ring_clk"

if { ![check_setup -verbose -unconstrained_endpoints] } {
  error "Scan chains leave endpoints unconstrained"
}
