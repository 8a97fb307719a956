# After the clock tree: SRAM clocks on the register tree, constraints again, repair

# Clock arrival at the slow corner, midway between early and late, in ps
proc slow_arrival { pin } {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 $pin
  set text [sta::redirect_string_end]
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "No rising edge of clk reaches [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc iterm_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_tree_cell { inst } {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Mean arrival at the registers of the whole tree, the SRAMs' own chains left
# out
proc register_mean { root_name } {
  set root [[ord::get_db_block] findInst $root_name]
  set registers {}
  set pending [list [[output_iterm $root] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match *_clock_buffer_* [$inst getName]] } {
        continue
      }
      if { [is_tree_cell $inst] } {
        lappend pending [[output_iterm $inst] getNet]
      } elseif { [string match ICG* [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif { [[$iterm getMTerm] getName] == "CLK" } {
        lappend registers [slow_arrival [iterm_pin $iterm]]
      }
    }
  }
  set total 0.0
  foreach value $registers {
    set total [expr { $total + $value }]
  }
  return [expr { $total / [llength $registers] }]
}

# Each SRAM is fed by a chain of buffers from a branch of its own, which starts
# at the root's input, ahead of every clock gate. The chain runs in a straight
# line to a last buffer beside the pin, its stages at most 50 um apart. The
# chain length is the one whose delay, guessed at first, brings the SRAM
# closest to its target; the guess is corrected by the measured delay and the
# choice made again, and the best chain tried is kept.
proc remove_chain { chain } {
  set nets {}
  foreach inst $chain {
    lappend nets [[output_iterm $inst] getNet]
    $inst setDoNotTouch false
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if { [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}

# Buffers from the tap's net to the pin, evenly along the straight line
proc build_chain { name tap_net clock_iterm stages from_x from_y to_x to_y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  set chain {}
  set net $tap_net
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set x [expr { round($from_x + double($to_x - $from_x) * $stage / $stages) }]
    set y [expr { round($from_y + double($to_y - $from_y) * $stage / $stages) }]
    set buffer [odb::dbInst_create $block $master "${name}_clock_buffer_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    if { $stage < $stages } {
      set net [odb::dbNet_create $block "${name}_clock_$stage"]
      $net setSigType CLOCK
    } else {
      set net [$clock_iterm getNet]
    }
    [output_iterm $buffer] connect $net
    lappend chain $buffer
  }
  return $chain
}

proc hang_sram { name taps target } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stage_length [expr { 50.0 * $dbu }]
  set stage_delay 25.0
  set core [$block getCoreArea]
  set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
  set inset [expr { round(8.0 * $dbu) }]

  set clock_iterm [[$block findInst $name] findITerm clk]
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set last_x [expr { $pin_x < $middle ? $pin_x + $inset : $pin_x - $inset }]
  set chain {}
  if { [$clock_iterm getNet] == "NULL" } {
    set clock_net [odb::dbNet_create $block "${name}_clock"]
    $clock_net setSigType CLOCK
    $clock_iterm connect $clock_net
  } else {
    for { set stage 1 } { [$block findInst "${name}_clock_buffer_$stage"] != "NULL" } { incr stage } {
      lappend chain [$block findInst "${name}_clock_buffer_$stage"]
    }
  }

  set base 10.0
  set tried {}
  set best ""
  for { set attempt 0 } { $attempt < 10 } { incr attempt } {
    set choice ""
    foreach tap $taps {
      lassign $tap tap_inst tap_arrival
      lassign [[output_iterm $tap_inst] getAvgXY] found tap_x tap_y
      set least [expr { 1 + int((abs($tap_x - $last_x) + abs($tap_y - $pin_y)) / $stage_length) }]
      for { set stages $least } { $stages <= $least + 8 } { incr stages } {
        if { [lsearch -exact $tried [list $tap_inst $stages]] >= 0 } {
          continue
        }
        set error [expr { abs($tap_arrival + $base + $stage_delay * $stages - $target) }]
        if { $choice == "" || $error < $choice_error } {
          set choice [list $tap_inst $tap_arrival $tap_x $tap_y $stages]
          set choice_error $error
        }
      }
    }
    lassign $choice tap_inst tap_arrival tap_x tap_y stages
    lappend tried [list $tap_inst $stages]
    remove_chain $chain
    set chain [build_chain $name [[output_iterm $tap_inst] getNet] $clock_iterm $stages \
      $tap_x $tap_y $last_x $pin_y]
    estimate_parasitics -placement
    set arrival [slow_arrival [iterm_pin $clock_iterm]]
    if { $best == "" || abs($arrival - $target) < abs([lindex $best 1] - $target) } {
      set best [list $tap_inst $arrival $tap_x $tap_y $stages]
    }
    if { abs($arrival - $target) <= $::env(SRAM_CLOCK_TOLERANCE) } {
      break
    }
    set base [expr { $arrival - $tap_arrival - $stage_delay * $stages }]
  }

  lassign $best tap_inst arrival tap_x tap_y stages
  remove_chain $chain
  set chain [build_chain $name [[output_iterm $tap_inst] getNet] $clock_iterm $stages \
    $tap_x $tap_y $last_x $pin_y]
  foreach buffer $chain {
    set_dont_touch [get_cells [$buffer getName]]
  }
  return [list [$tap_inst getName] $stages $arrival]
}

# Branch for the SRAM chains, fed from the root's input. Chains hung on tree
# buffers loaded those branches and spread the registers' arrivals by 7 ps.
set block [ord::get_db_block]
set root_inst [$block findInst $::clock_root]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] sram_clock_root]
$sram_root setLocation {*}[$root_inst getLocation]
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect [[$root_inst findITerm A] getNet]
set sram_root_net [odb::dbNet_create $block sram_clock]
$sram_root_net setSigType CLOCK
[output_iterm $sram_root] connect $sram_root_net
set_dont_touch [get_cells sram_clock_root]

# SRAMs onto their branch
estimate_parasitics -placement
set mean [register_mean $::clock_root]
set taps [list [list $sram_root [slow_arrival [iterm_pin [output_iterm $sram_root]]]]]
set target [expr { $mean - $::env(SRAM_CLOCK_ADVANCE) }]
puts [format "SRAM clocks: registers at %.1f ps on average at SS, SRAMs aimed at %.1f ps" $mean $target]
foreach name $::sram_clock_pins {
  lassign [hang_sram $name $taps $target] tap stages arrival
  puts [format "SRAM clocks: %-32s from %-32s %d buffers, advance %5.1f ps" $name $tap $stages \
    [expr { $mean - $arrival }]]
}

# Scan chains ordered again, now by clock leaf, so that most shift paths run
# between flops of one leaf net and need no hold buffers. The chains keep their
# port buffers, and buffers that fed only the old shift paths go.
source [file join [file dirname [info script]] scan_lib.tcl]
set flops [scan_flops_by_clock]
set chains $::env(SCAN_CHAINS_CORE)
set orders [list clk [scan_cut [scan_order_by_leaf [dict get $flops clk] $chains] $chains] \
                 ring_clk [scan_cut [scan_order_by_leaf [dict get $flops ring_clk] 1] 1]]
set ends {}
foreach entry [scan_chain_ports] {
  lassign $entry clock index
  lappend ends [list $clock $index [scan_head_net $index] [scan_tail_load $index]]
}
dict for {clock members} $flops {
  foreach flop $members {
    [[lindex $flop 0] findITerm SI] disconnect
  }
}
set next [dict create clk 0 ring_clk 0]
foreach entry $ends {
  lassign $entry clock index head tail
  set chain [lindex [dict get $orders $clock] [dict get $next $clock]]
  dict incr next $clock
  scan_connect $chain $head $tail
  set leaves {}
  foreach inst $chain {
    lappend leaves [[[$inst findITerm CLK] getNet] getName]
  }
  puts "Scan chain $index: [llength $chain] flops on $clock, [llength [lsort -unique $leaves]] clock leaves"
}
puts "Scan chains: [scan_sweep] buffers of the old shift paths removed"

# Repair rebuilds cones of logic, and took fill_valid's first inverter into an
# AND2, which left the port meeting logic with nothing between. The nets of the
# data inputs are held as placement left them. scan_en takes buffers below, and
# the clocks and test_mode are the tree's and case analysis's.
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getIoType] != "INPUT" || [lsearch -exact {clk ring_clk scan_en test_mode} [$bterm getName]] >= 0 } {
    continue
  }
  [$bterm getNet] setDoNotTouch 1
}

# scan_en and test_mode are held by case analysis in both modes, so repair
# leaves the slew of their nets alone, while sign-off checks it in every mode
# (signoff-2: 25 SE pins up to 0.56 ns at SS against 0.32). Their nets are
# repaired here with the two ports free; the modes below hold them again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design

# Both modes, so that repair covers the shift paths too
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement
repair_timing_helper

# Repair reworks the tree a little and moves the registers' mean arrival, so
# the SRAMs that left the tolerance are hung again and their paths repaired
set mean [register_mean $::clock_root]
set taps [list [list $sram_root [slow_arrival [iterm_pin [output_iterm $sram_root]]]]]
set target [expr { $mean - $::env(SRAM_CLOCK_ADVANCE) }]
set moved 0
foreach name $::sram_clock_pins {
  set clock_iterm [[[ord::get_db_block] findInst $name] findITerm clk]
  set advance [expr { $mean - [slow_arrival [iterm_pin $clock_iterm]] }]
  if { abs($advance - $::env(SRAM_CLOCK_ADVANCE)) <= $::env(SRAM_CLOCK_TOLERANCE) } {
    continue
  }
  lassign [hang_sram $name $taps $target] tap stages arrival
  puts [format "SRAM clocks: %-32s advance %5.1f ps, now from %-32s %d buffers, advance %5.1f ps" \
    $name $advance $tap $stages [expr { $mean - $arrival }]]
  incr moved
}
if { $moved > 0 } {
  estimate_parasitics -placement
  repair_timing_helper
}

# scan_en reaches the first stage of the reset synchronizer without a buffer.
# Both modes hold scan_en, so repair never sees that pin, and under the port's
# shift budget (min 0 at the mean register arrival) it missed hold by 35 ps at
# SS and 11 ps at FF. Three BUFx2 in front of that pin alone add about 60 ps at
# SS and 35 ps at FF.
set hold_sink [[ord::get_db_block] findInst {u_reset.u_rst_sync.stage1$_DFF_P_}]
set hold_at [$hold_sink getLocation]
for { set stage 1 } { $stage <= 3 } { incr stage } {
  insert_buffer -load_pins [get_pins {u_reset.u_rst_sync.stage1$_DFF_P_/SE}] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name scan_en_hold$stage -net_name scan_en_hold$stage \
    -location [list [ord::dbu_to_microns [lindex $hold_at 0]] [ord::dbu_to_microns [lindex $hold_at 1]]]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Timing after the clock tree and its repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
