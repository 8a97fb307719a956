# Release 1.2 ECO placement, and clock, scan enable and scan chain of the new
# registers. The same stage as the first ECO's placement (eco2_place.tcl, which
# stays as it is for the 1.1.1 layout), but each new register takes the clock
# leaf of the register that loads with it.

source [file join [file dirname [info script]] scan_lib.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

read_db $::env(RESULTS_DIR)/eco1_1_netlist.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set netlist [eco_records $::env(RESULTS_DIR)/eco1_1_netlist.txt]
set new_cells [eco_names $netlist new]
set flops [eco_names $netlist flop]
set is_new [dict create]
foreach name $new_cells {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "New cell $name is not in the database"
  }
  if { [$inst isPlaced] } {
    error "New cell $name is placed already"
  }
  dict set is_new $name 1
}
foreach name $flops {
  if { ![dict exists $is_new $name] } {
    error "Register $name is not among the new cells"
  }
}

set record [open $::env(RESULTS_DIR)/eco2_place.txt w]

# Fillers
# Every filler leaves the rows so that the new cells find free sites. The list
# goes to a file, and the routing stage puts back each one that no new cell
# covers, under its own name.
set fillers [open $::env(RESULTS_DIR)/eco2_fillers.txt w]
set filler_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    puts $fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    incr filler_count
  }
}
close $fillers
remove_fillers
puts "ECO placement: $filler_count fillers taken out"

# Start points
# Each net of a new cell pulls it to the centre of the net's other pins. Nets
# of new cells alone follow the cells as they settle, over a few rounds.
# Supply, clock and nets of more than 32 pins pull nothing.
proc pin_xy { iterm } {
  set inst [$iterm getInst]
  if { [$inst isPlaced] } {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      return [list $x $y]
    }
    set box [$inst getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return {}
}

proc pulling_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 32 } {
      continue
    }
    lappend nets $net
  }
  return $nets
}

set where [dict create]
for { set round 0 } { $round < 20 } { incr round } {
  set next [dict create]
  foreach name $new_cells {
    set inst [$block findInst $name]
    set sum_x 0.0
    set sum_y 0.0
    set pulls 0
    foreach net [pulling_nets $inst] {
      set net_x 0.0
      set net_y 0.0
      set points 0
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if { $other == $inst } {
          continue
        }
        set xy [pin_xy $iterm]
        if { $xy == {} && [dict exists $where [$other getName]] } {
          set xy [dict get $where [$other getName]]
        }
        if { $xy != {} } {
          set net_x [expr { $net_x + [lindex $xy 0] }]
          set net_y [expr { $net_y + [lindex $xy 1] }]
          incr points
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if { $found } {
          set net_x [expr { $net_x + $x }]
          set net_y [expr { $net_y + $y }]
          incr points
        }
      }
      if { $points > 0 } {
        set sum_x [expr { $sum_x + $net_x / $points }]
        set sum_y [expr { $sum_y + $net_y / $points }]
        incr pulls
      }
    }
    if { $pulls > 0 } {
      dict set next $name [list [expr { round($sum_x / $pulls) }] [expr { round($sum_y / $pulls) }]]
    }
  }
  set where $next
}

set core [$block getCoreArea]
foreach name $new_cells {
  if { ![dict exists $where $name] } {
    error "New cell $name connects to nothing placed"
  }
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign [dict get $where $name] x y
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2)) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set where $name [list $x $y]
}

# Legalization
# Every placed cell of the 1.0 layout is locked around the legalizer, so only
# the new cells move.
set locked [eco_lock $new_cells]
detailed_placement
eco_unlock $locked
check_placement -verbose

set worst 0.0
foreach name $new_cells {
  set inst [$block findInst $name]
  lassign [dict get $where $name] x y
  lassign [$inst getLocation] placed_x placed_y
  set shift [expr { double(abs($placed_x - $x) + abs($placed_y - $y)) / $dbu }]
  set worst [expr { max($worst, $shift) }]
  puts $record [format "place %s %s %.3f %.3f %.3f" $name [[$inst getMaster] getName] \
    [expr { double($placed_x) / $dbu }] [expr { double($placed_y) / $dbu }] $shift]
}
puts [format "ECO placement: %d new cells placed, at most %.2f um from their start points" \
  [llength $new_cells] $worst]

# Register hook-up
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# A leaf of the tree is ungated if the clk port reaches it through buffers
# alone
proc ungated_leaf { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [expr { [$bterm getName] == "clk" }]
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]] } {
    lappend scan_flops $inst
  }
}

# The database refuses to connect a dont_touch cell or net, so the mark is
# lifted for the change and put back after it
proc hook_up { iterm net } {
  set inst [$iterm getInst]
  set marked {}
  foreach object [list $inst $net [$iterm getNet]] {
    if { $object != "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch false
      lappend marked $object
    }
  }
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch true
  }
}

# Scan enable from the nearest scan flop. The clock comes from the leaf of the
# register beside which the new one loads, the last-footprint register of the
# same lane and slot, which must hang on an ungated leaf of clk as the RTL's
# clock of both is clk.
foreach name $flops {
  set flop [$block findInst $name]
  foreach pin {CLK SE SI} {
    if { [[$flop findITerm $pin] getNet] != "NULL" } {
      error "Register $name has $pin connected already"
    }
  }
  if { ![regexp {^(u_array\.u_lane\d)\.g_first_flags\.slot_first_q\\\[(\d)\\\]\$_DFFE_PP_$} $name -> lane slot] } {
    error "Register $name is none of the lanes' subblock-0 flags"
  }
  set partner_name "$lane.slot_last\\\[$slot\\\]\$_DFFE_PP_"
  set partner [$block findInst $partner_name]
  if { $partner == "NULL" } {
    error "No register $partner_name for the clock of $name"
  }
  set leaf [[$partner findITerm CLK] getNet]
  if { ![ungated_leaf $leaf] } {
    error "The clock leaf [$leaf getName] of $partner_name is gated"
  }
  set nearest ""
  foreach inst $scan_flops {
    set gap [distance $flop $inst]
    if { $nearest == "" || $gap < $nearest_gap } {
      set nearest $inst
      set nearest_gap $gap
    }
  }
  set enable [[$nearest findITerm SE] getNet]
  hook_up [$flop findITerm SE] $enable
  hook_up [$flop findITerm CLK] $leaf
  puts $record "net [$enable getName]"
  puts $record "net [$leaf getName]"
  puts [format "ECO placement: %s on scan enable %s (from %s) and clock leaf %s (from %s, %.1f um)" \
    $name [$enable getName] [$nearest getName] [$leaf getName] $partner_name \
    [expr { double([distance $flop $partner]) / $dbu }]]
}

# Scan chains
# Each chain of clk is traced from its head through the SI pins that every
# QN reaches through buffers and inverters.
proc scan_inputs { net depth } {
  set found {}
  foreach iterm [scan_loads $net] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SI" } {
      lappend found $iterm
    } elseif { $depth < 16 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      set output [[scan_output_iterm $inst] getNet]
      if { $output != "NULL" } {
        lappend found {*}[scan_inputs $output [expr { $depth + 1 }]]
      }
    }
  }
  return $found
}

proc trace_chain { index } {
  set chain {}
  set net [scan_head_net $index]
  while { 1 } {
    set inputs [scan_inputs $net 0]
    if { [llength $inputs] == 0 } {
      break
    }
    if { [llength $inputs] > 1 } {
      error "Scan chain $index forks at [$net getName]"
    }
    set flop [[lindex $inputs 0] getInst]
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $chain
}

set chains {}
for { set index 0 } { $index < $::env(SCAN_CHAINS_CORE) } { incr index } {
  lappend chains [trace_chain $index]
}

# Each new register goes on the nearest of the shortest chains that has none
# yet, so that the chains stay within one flop of each other, between the two
# neighbours that lengthen the chain least. It takes the net of its
# successor's SI pin, hold buffers and all, and drives that pin from its QN.
set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
set used {}
foreach name $flops {
  set flop [$block findInst $name]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set best ""
  for { set index 0 } { $index < [llength $chains] } { incr index } {
    if { $index in $used || [lindex $lengths $index] > $shortest } {
      continue
    }
    set chain [lindex $chains $index]
    for { set position 0 } { $position < [llength $chain] } { incr position } {
      set gap [distance $flop [lindex $chain $position]]
      if { $best == "" || $gap < [lindex $best 0] } {
        set best [list $gap $index $position]
      }
    }
  }
  if { $best == "" } {
    error "No scan chain left for $name"
  }
  lassign $best gap index position
  set chain [lindex $chains $index]
  set last [expr { [llength $chain] - 1 }]
  set choices {}
  foreach successor [list $position [expr { $position + 1 }]] {
    if { $successor < 1 || $successor > $last } {
      continue
    }
    set before [lindex $chain [expr { $successor - 1 }]]
    set after [lindex $chain $successor]
    lappend choices [list [expr { [distance $before $flop] + [distance $flop $after] - [distance $before $after] }] \
      $successor]
  }
  lassign [lindex [lsort -integer -index 0 $choices] 0] added successor
  set before [lindex $chain [expr { $successor - 1 }]]
  set after [lindex $chain $successor]

  set after_input [$after findITerm SI]
  set shift_net [$after_input getNet]
  set output [scan_output_net $flop]
  hook_up $after_input $output
  hook_up [$flop findITerm SI] $shift_net
  lappend used $index
  lset lengths $index [expr { [lindex $lengths $index] + 1 }]
  puts $record "chain $index $name [$before getName] [$after getName]"
  puts $record "net [$shift_net getName]"
  puts $record "net [$output getName]"
  puts [format "ECO placement: %s on scan chain %d between %s and %s, %.1f um more wire" \
    $name $index [$before getName] [$after getName] [expr { double($added) / $dbu }]]
}
close $record

write_db $::env(RESULTS_DIR)/eco2_place.odb
