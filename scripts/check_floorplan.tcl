# Floorplan, pin, keep-out, scan and layer targets on the floorplan and placed DEFs

set failures 0

proc result { name ok measured target } {
  global failures
  if { $ok } {
    set verdict pass
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-4s  %-28s %-34s target %s" $verdict $name $measured $target]
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

proc load { def_file } {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $def_file
}

proc is_physical { master } {
  return [expr { [string match TAPCELL* [$master getName]]
                 || [string match FILLER* [$master getName]]
                 || [string match DECAP* [$master getName]] }]
}

# Rows stop short of the macros, so the core is taken as the box around rows
# and macros together
proc core_box { block } {
  set boxes {}
  foreach row [$block getRows] {
    lappend boxes [$row getBBox]
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend boxes [$inst getBBox]
    }
  }
  set first [lindex $boxes 0]
  lassign [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] x0 y0 x1 y1
  foreach box $boxes {
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  set core [odb::Rect]
  $core init $x0 $y0 $x1 $y1
  return $core
}

proc banks { block } {
  set found [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {u_bank([0-7])\M} [$inst getName] -> index] && [[$inst getMaster] isBlock] } {
      dict set found $index $inst
    }
  }
  return $found
}

# Floorplan: utilization and outline
load $::env(CHECK_FLOORPLAN_DEF)
set block [ord::get_db_block]
set core [core_box $block]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![is_physical $master] } {
    set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}
set utilization [expr { 100.0 * $used / $core_area }]
result utilization [expr { abs($utilization - 46.0) <= 1.0 }] \
  [format "%.1f%% (cells and macros)" $utilization] "46 +- 1%"
set aspect [expr { double([$core dx]) / [$core dy] }]
result aspect_ratio [expr { $aspect >= 1.25 && $aspect <= 1.35 }] \
  [format "%.3f (%.1f x %.1f um)" $aspect [um [$core dx]] [um [$core dy]]] "1.25 to 1.35, wider"

# Floorplan: channel density caps in front of the bank columns
set channel_caps {}
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    lappend channel_caps $blockage
  }
}
set bank_insts [banks $block]
set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
foreach side {west east} {
  set face ""
  dict for {index inst} $bank_insts {
    set box [$inst getBBox]
    if { $side == "west" && [$box xMax] < $middle } {
      set face [$box xMax]
    } elseif { $side == "east" && [$box xMin] > $middle } {
      set face [$box xMin]
    }
  }
  set found "none"
  set ok 0
  foreach blockage $channel_caps {
    set box [$blockage getBBox]
    set near [expr { $side == "west" ? [$box xMin] - $face : $face - [$box xMax] }]
    set far [expr { $side == "west" ? [$box xMax] - $face : $face - [$box xMin] }]
    if { $face != "" && $near >= 0 && [um $near] <= 5.5 } {
      set density [$blockage getMaxDensity]
      set found [format "%.1f to %.1f um, %.0f%%" [um $near] [um $far] $density]
      set ok [expr { [um $far] >= 25 && $density <= 50 }]
    }
  }
  result "channel_$side" $ok $found "to 25 um or more, at most 50%"
}
ord::clear

# Placed design
load $::env(CHECK_PLACED_DEF)
set block [ord::get_db_block]
set core [core_box $block]
set die [$block getDieArea]
set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
set bank_insts [banks $block]

# Banks: 0 to 3 down the west edge, mirrored, 4 to 7 down the east edge
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
result bank_count [expr { [dict size $bank_insts] == 8 }] "[dict size $bank_insts] banks" 8
dict for {index inst} $bank_insts {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if { $index < 4 } {
    set ok [expr { $orient == "MY" && [$box xMin] == [$core xMin] }]
    set target "FN, flush west"
  } else {
    set ok [expr { $orient == "R0" && [$core xMax] - [$box xMax] < $site_width }]
    set target "N, flush east"
  }
  if { $index % 4 != 0 } {
    set above [[dict get $bank_insts [expr { $index - 1 }]] getBBox]
    set ok [expr { $ok && [$box yMax] <= [$above yMin] }]
    append target ", below bank [expr { $index - 1 }]"
  }
  result "bank$index" $ok [format "%s at %.3f %.3f" $orient [um [$box xMin]] [um [$box yMin]]] $target
}

# Unit buffers on the south edge near the middle
foreach inst [$block getInsts] {
  if { [regexp {u_cu([01])\M} [$inst getName] -> index] && [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set offset [expr { abs(([$box xMin] + [$box xMax]) / 2 - $middle) }]
    set ok [expr { [$box yMin] == [$core yMin] && $offset < [$core dx] / 8 }]
    result "unit_buffer$index" $ok [format "%s at %.3f %.3f" [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]]] "south edge, middle quarter"
  }
}

# Hard halo: no row within 5 um of a bank's pin face
set halo_ok 1
set closest ""
dict for {index inst} $bank_insts {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin] } {
      continue
    }
    if { $index < 4 } {
      set gap [expr { [$row_box xMin] - [$box xMax] }]
    } else {
      set gap [expr { [$box xMin] - [$row_box xMax] }]
    }
    if { $gap >= 0 && ($closest == "" || $gap < $closest) } {
      set closest $gap
    }
  }
}
result bank_halo [expr { $closest != "" && [um $closest] >= 5.0 - [um $site_width] }] \
  [format "first row %.3f um from a face" [um $closest]] "5 um"

# Placed cell density in each channel
set channel [expr { round(30 * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
foreach side {west east} {
  set x0 ""
  set y0 ""
  set y1 ""
  dict for {index inst} $bank_insts {
    set box [$inst getBBox]
    if { $side == "west" && $index < 4 } {
      set x0 [$box xMax]
      set x1 [expr { $x0 + $channel }]
    } elseif { $side == "east" && $index >= 4 } {
      set x1 [$box xMin]
      set x0 [expr { $x1 - $channel }]
    } else {
      continue
    }
    if { $y0 == "" || [$box yMin] < $y0 } { set y0 [$box yMin] }
    if { $y1 == "" || [$box yMax] > $y1 } { set y1 [$box yMax] }
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [is_physical $master] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
    }
  }
  set density [expr { 100.0 * $area / ([um [expr { $x1 - $x0 }]] * [um [expr { $y1 - $y0 }]]) }]
  result "placed_density_$side" [expr { $density <= 50.0 }] [format "%.1f%% in 30 um" $density] \
    "at most 50%"
}

# Pin sides and layers
proc pin_edge { bterm die } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  return inside
}
proc pin_layer { bterm } {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  return [[[lindex $boxes 0] getTechLayer] getName]
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  incr pins
  if { [llength [$bterm getBPins]] == 0 } {
    lappend misplaced "$name unplaced"
    continue
  }
  set edge [pin_edge $bterm $die]
  set layer [pin_layer $bterm]
  if { [string match fill_* $name] } {
    set want north
  } elseif { [regexp {^(job|orig|result)_} $name] } {
    set want west
    if { $layer != "M6" } {
      lappend misplaced "$name on $layer"
    }
  } else {
    set want south
  }
  if { $edge != $want } {
    lappend misplaced "$name $edge"
  }
}
result pin_sides [expr { [llength $misplaced] == 0 }] \
  "[expr { $pins - [llength $misplaced] }] of $pins right" "fill N, job orig result W on M6, rest S"
foreach entry [lrange $misplaced 0 9] {
  puts "      $entry"
}

# Scan chains: follow each scan input through the SI pins to a scan output
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        foreach name {CLK A} {
          set input [[$driver getInst] findITerm $name]
          if { $input != "NULL" } {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}
proc next_scan_flop { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINVDC)} $master_name] } {
      set out [[$iterm getInst] findITerm Y]
      if { $out != "NULL" && [$out getNet] != "NULL" } {
        set found [next_scan_flop [$out getNet]]
        if { $found != "NULL" } {
          return $found
        }
      }
    }
  }
  return "NULL"
}
proc reaches_port { net } {
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINVDC)} $master_name] } {
      set out [[$iterm getInst] findITerm Y]
      if { $out != "NULL" && [$out getNet] != "NULL" } {
        set port [reaches_port [$out getNet]]
        if { $port != "" } {
          return $port
        }
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set chained 0
set core_lengths {}
set ring_lengths {}
set broken {}
foreach bterm [$block getBTerms] {
  if { ![string match scan_in* [$bterm getName]] || [$bterm getNet] == "NULL" } {
    continue
  }
  set flop [next_scan_flop [$bterm getNet]]
  if { $flop == "NULL" } {
    continue
  }
  set length 0
  set clock [clock_port [$flop findITerm CLK]]
  set end ""
  while { $flop != "NULL" && $length <= $scan_flops } {
    incr length
    if { [clock_port [$flop findITerm CLK]] != $clock } {
      lappend broken "[$bterm getName] changes clock at [$flop getName]"
    }
    set net [[$flop findITerm QN] getNet]
    set end [reaches_port $net]
    if { $end != "" } {
      break
    }
    set flop [next_scan_flop $net]
  }
  if { $end == "" } {
    lappend broken "[$bterm getName] reaches no scan output"
  }
  incr chained $length
  if { $clock == "clk" } {
    lappend core_lengths $length
  } elseif { $clock == "ring_clk" } {
    lappend ring_lengths $length
  } else {
    lappend broken "[$bterm getName] on clock '$clock'"
  }
}
set spread 0
if { [llength $core_lengths] > 0 } {
  set sorted [lsort -integer $core_lengths]
  set spread [expr { [lindex $sorted end] - [lindex $sorted 0] }]
}
result scan_chains [expr { [llength $core_lengths] == 8 && [llength $ring_lengths] == 1 }] \
  "[llength $core_lengths] on clk, [llength $ring_lengths] on ring_clk" "8 on clk, 1 on ring_clk"
result scan_balance [expr { [llength $core_lengths] > 0 && $spread <= 4 }] \
  "lengths $core_lengths" "within 4 flops"
result scan_coverage [expr { $chained == $scan_flops && [llength $broken] == 0 }] \
  "$chained of $scan_flops flops" "every scan flop, one clock a chain"
foreach entry [lrange $broken 0 9] {
  puts "      $entry"
}

# Routing layers: settings, signal wires and pins at M7 or below
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [$decoder next] != $odb::dbWireDecoder_END_DECODE } {
    set layer [$decoder getLayer]
    if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
      lappend above [$net getName]
      break
    }
  }
}
set flow_layer $::env(MAX_ROUTING_LAYER)
result routing_layers [expr { $flow_layer == "M7" && [llength $above] == 0 }] \
  "flow top $flow_layer, [llength $above] nets above M7" "M7 and below"

# Supply: nothing on M8 or M9, pins on M7
set supply_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers "pin:[[$box getTechLayer] getName]" 1
      }
    }
  }
}
set layers [lsort [dict keys $supply_layers]]
set ok [expr { [lsearch -regexp $layers {^(pin:)?M[89]$}] < 0
               && [lsearch $layers pin:M7] >= 0 && [llength [lsearch -all $layers pin:*]] == 1 }]
result supply_layers $ok $layers "M7 at most, pins on M7"

if { $failures > 0 } {
  puts "check_floorplan: $failures targets missed"
  exit 1
}
puts "check_floorplan: every target met"
