# Minimal top around one ame, read from the abstract and timing views at one corner in one mode

set corner $::env(TOP_CHECK_CORNER)
set mode $::env(TOP_CHECK_MODE)
set library [expr { $mode == "func" ? "ame_$corner" : "ame_${mode}_$corner" }]
set condition [expr { $mode == "func" ? $corner : "$corner in the $mode mode" }]
set views $::env(TOP_CHECK_VIEWS)
set work $::env(TOP_CHECK_DIR)
set margin 10.0
set failures 0

proc result { name ok measured target } {
  global failures
  if { $ok } {
    set verdict pass
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-4s  %-16s %-46s target %s" $verdict $name $measured $target]
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

# Edge and layer that the specification gives each signal pin
proc expected_side { name } {
  if { [string match fill_* $name] } {
    return {north M5}
  }
  if { [regexp {^(job|orig|result)_} $name] } {
    return {west M6}
  }
  return {south M5}
}

# Views
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $views/ame.lef
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_liberty $views/$library.lib

set master [[ord::get_db] findMaster ame]
if { $master == "NULL" } {
  error "the abstract in $views has no macro ame"
}

# Register arrival, early and late, from which the budgets count. Both modes
# share the func views' file, since shift runs on the same clock tree.
set reference [dict create]
set latency_file [open $views/ame_${corner}_latency.txt]
foreach line [split [read $latency_file] "\n"] {
  if { [string trim $line] == "" || [string match "#*" $line] } {
    continue
  }
  lassign $line clock early late
  if { [llength $line] != 3 || ![string is double -strict $early] || ![string is double -strict $late] } {
    error "ame_${corner}_latency.txt: cannot read '$line'"
  }
  dict set reference $clock [list $early $late]
}
close $latency_file
foreach clock {clk ring_clk} {
  if { ![dict exists $reference $clock] } {
    error "ame_${corner}_latency.txt gives no arrival for $clock"
  }
}

# Top netlist: each signal pin of the block on a port of the same name
set buses [dict create]
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] == "POWER" || [$mterm getSigType] == "GROUND" } {
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if { [regexp {^(.+)\[(\d+)\]$} [$mterm getName] -> base bit] } {
    set msb $bit
    if { [dict exists $buses $base] } {
      set msb [expr { max($bit, [lindex [dict get $buses $base] 1]) }]
    }
    dict set buses $base [list $direction $msb]
  } else {
    dict set buses [$mterm getName] [list $direction -1]
  }
}
set netlist [open $work/ame_top.v w]
puts $netlist "module ame_top ([join [dict keys $buses] {, }]);"
set connections {}
dict for {name port} $buses {
  lassign $port direction msb
  if { $msb < 0 } {
    puts $netlist "  $direction $name;"
  } else {
    puts $netlist "  $direction \[$msb:0\] $name;"
  }
  lappend connections ".$name\($name\)"
}
puts $netlist "  ame u_ame ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $work/ame_top.v
link_design ame_top

# Die with a margin on every side
set width [um [$master getWidth]]
set height [um [$master getHeight]]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]] \
  -core_area [list $margin $margin [expr { $width + $margin }] [expr { $height + $margin }]]
place_inst -name u_ame -location [list $margin $margin] -orientation R0 -status FIRM
set inst [[ord::get_db_block] findInst u_ame]
set box [$inst getBBox]
puts [format "ame at %.3f %.3f in a die of %.3f x %.3f um" \
  [um [$box xMin]] [um [$box yMin]] [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]]

# Pins: edge and layer of each signal pin, and the supply straps
set misplaced {}
set signal_pins 0
set sides [dict create]
set shapes [dict create]
set ports [dict create]
set supplies [dict create]
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if { [$shape getTechLayer] != "NULL" } {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  set pin [$iterm getBBox]
  if { [$mterm getSigType] == "POWER" || [$mterm getSigType] == "GROUND" } {
    set straps {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend straps [list [um [expr { ([$shape xMin] + [$shape xMax]) / 2 }]] [um [$shape dx]] \
          [um [$shape yMin]] [um [$shape yMax]]]
      }
    }
    dict set supplies $name [list $layers [lsort -real -index 0 $straps]]
    continue
  }
  incr signal_pins
  if { [$pin yMax] == [$box yMax] } {
    set edge north
    set position [expr { ([$pin xMin] + [$pin xMax]) / 2 - [$box xMin] }]
  } elseif { [$pin yMin] == [$box yMin] } {
    set edge south
    set position [expr { ([$pin xMin] + [$pin xMax]) / 2 - [$box xMin] }]
  } elseif { [$pin xMin] == [$box xMin] } {
    set edge west
    set position [expr { ([$pin yMin] + [$pin yMax]) / 2 - [$box yMin] }]
  } elseif { [$pin xMax] == [$box xMax] } {
    set edge east
    set position [expr { ([$pin yMin] + [$pin yMax]) / 2 - [$box yMin] }]
  } else {
    set edge inside
    set position 0
  }
  dict lappend sides "$edge [join $layers +]" [um $position]
  dict lappend ports "[regsub {\[\d+\]$} $name {}] $edge" [um $position]
  dict set shapes "$edge [join $layers +]" [format "%.3f x %.3f" [um [$pin dx]] [um [$pin dy]]] 1
  if { [list $edge [join $layers +]] != [expected_side $name] } {
    lappend misplaced "$name on $edge [join $layers +], not [expected_side $name]"
  }
}

puts [format "%-6s %-5s %5s %10s %10s %10s  %s" edge layer pins "pitch um" "first um" "last um" "shape um"]
dict for {side positions} [lsort -stride 2 -index 0 $sides] {
  set positions [lsort -real $positions]
  set steps [dict create]
  for { set i 1 } { $i < [llength $positions] } { incr i } {
    dict incr steps [format %.3f [expr { [lindex $positions $i] - [lindex $positions $i-1] }]]
  }
  set pitch -
  if { [dict size $steps] > 0 } {
    set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
  }
  puts [format "%-6s %-5s %5d %10s %10.3f %10.3f  %s" {*}$side [llength $positions] $pitch \
    [lindex $positions 0] [lindex $positions end] [join [dict keys [dict get $shapes $side]] ", "]]
}
set rows {}
dict for {port positions} $ports {
  lassign $port base edge
  lappend rows [list $edge [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions] \
    $base [llength $positions]]
}
puts [format "%-6s %-14s %5s %10s %10s" edge port bits "first um" "last um"]
foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
  lassign $row edge first last base bits
  puts [format "%-6s %-14s %5d %10.3f %10.3f" $edge $base $bits $first $last]
}
result pin_sides [expr { $signal_pins > 0 && [llength $misplaced] == 0 }] \
  "[expr { $signal_pins - [llength $misplaced] }] of $signal_pins on their edge and layer" \
  "fill N M5, job orig result W M6, rest S M5"
foreach entry [lrange $misplaced 0 9] {
  puts "      $entry"
}

set supply_ok [expr { [lsort [dict keys $supplies]] == {VDD VSS} }]
puts [format "%-6s %-5s %6s %9s %9s %9s %9s %9s %9s" net layer straps "width um" "pitch um" \
  "first x" "last x" "lowest y" "highest y"]
dict for {net supply} $supplies {
  lassign $supply layers straps
  set supply_ok [expr { $supply_ok && $layers == "M7" && [llength $straps] > 1 }]
  if { [llength $straps] < 2 } {
    continue
  }
  lassign [lindex $straps 0] first width
  lassign [lindex $straps 1] second
  set lowest [tcl::mathfunc::min {*}[lmap strap $straps { lindex $strap 2 }]]
  set highest [tcl::mathfunc::max {*}[lmap strap $straps { lindex $strap 3 }]]
  puts [format "%-6s %-5s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $net [join $layers +] \
    [llength $straps] $width [expr { $second - $first }] $first [lindex $straps end 0] $lowest $highest]
}
result supply_pins $supply_ok "[join [dict keys $supplies] {, }] as straps" "VDD and VSS on M7"

# Liberty pins against the abstract's
set lef_pins {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] != "POWER" && [$mterm getSigType] != "GROUND" } {
    lappend lef_pins [$mterm getName]
  }
}
set lib_pins {}
foreach lib_pin [get_lib_pins $library/ame/*] {
  lappend lib_pins [get_name $lib_pin]
}
set only_lef [lmap name $lef_pins { expr { $name in $lib_pins ? [continue] : $name } }]
set only_lib [lmap name $lib_pins { expr { $name in $lef_pins ? [continue] : $name } }]
result views_agree [expr { [llength $only_lef] == 0 && [llength $only_lib] == 0 }] \
  "[llength $lib_pins] Liberty, [llength $lef_pins] abstract pins" "the same names"
foreach name [lrange [concat $only_lef $only_lib] 0 9] {
  puts "      $name in one view only"
}

# Top constraints: the block's own, with each port delay counted from the
# block's registers. Delays are collected while the constraints are read, and
# set afterwards with the register arrival added.
set port_delays {}
set constants {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::top_check_$command
  proc ::$command { args } "lappend ::port_delays \[list $command \$args\]"
}
rename ::set_case_analysis ::top_check_set_case_analysis
proc ::set_case_analysis { value objects } {
  foreach object $objects {
    lappend ::constants [get_full_name $object]
  }
  ::top_check_set_case_analysis $value $objects
}

set ::clock_tree_built 1
read_sdc $::env(TOP_CHECK_SDC)

foreach command {set_input_delay set_output_delay set_case_analysis} {
  rename ::$command ""
  rename ::top_check_$command ::$command
}

# The views carry the block's derates already
set_timing_derate -early -cell_delay 1.0 [get_cells u_ame]
set_timing_derate -late -cell_delay 1.0 [get_cells u_ame]

dict for {clock latency} $reference {
  puts [format "%-8s budgets count from %.1f ps (early) and %.1f ps (late) after the clock edge" \
    $clock {*}$latency]
}

# The outside registers take the block's early and late arrival: input
# delays start late for setup and early for hold, output delays end early for
# setup and late for hold. A delay for both sides is split in two.
foreach entry $port_delays {
  lassign $entry command words
  set clock ""
  set value_at -1
  set sides {}
  for { set i 0 } { $i < [llength $words] } { incr i } {
    set word [lindex $words $i]
    if { $word == "-clock" } {
      set clock [get_name [get_clocks [lindex $words [incr i]]]]
    } elseif { $word == "-reference_pin" } {
      error "a reference pin inside the block cannot be timed at the top: $command $words"
    } elseif { $word == "-max" || $word == "-min" } {
      lappend sides $word
    } elseif { $value_at < 0 && [string is double -strict $word] } {
      set value_at $i
    }
  }
  if { ![dict exists $reference $clock] || $value_at < 0 } {
    error "cannot count from the registers: $command $words"
  }
  lassign [dict get $reference $clock] early late
  set value [lindex $words $value_at]
  if { $sides == {} } {
    set sides {-max -min}
  }
  foreach side $sides {
    if { $command == "set_input_delay" } {
      set shifted [expr { $value + ($side == "-max" ? $late : $early) }]
    } else {
      set shifted [expr { $value - ($side == "-max" ? $early : $late) }]
    }
    set delay [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
    set value_index [lsearch -exact $delay $value]
    $command {*}[lreplace $delay $value_index $value_index $shifted] $side
  }
}

# Ports against their budgets: setup is judged at slow and hold at fast. In
# the func mode rst_n has no hold check, since it feeds only its synchronizer.
# In shift it acts directly on clk and is timed like the other inputs.
set no_hold [expr { $mode == "func" ? {rst_n} : {} }]
set judged [expr { $corner == "slow" ? "max" : "min" }]
set groups [dict create]
set missed {}
set untimed {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if { $name in $constants } {
    continue
  }
  set group [lindex [split $name {_[}] 0]
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if { $slack == "INF" || $slack == "" } {
      if { $side == "max" || $name ni $no_hold } {
        lappend untimed "$name $side"
      }
      continue
    }
    if { ![dict exists $groups $group $side] || $slack < [lindex [dict get $groups $group $side] 0] } {
      dict set groups $group $side [list $slack $name]
    }
    if { $side == $judged && $slack < 0 } {
      lappend missed [format "%s %s slack %.1f ps" $name [expr { $side == "max" ? "setup" : "hold" }] $slack]
    }
  }
}

puts "Ports at $condition, worst slack in ps"
puts [format "%-8s %10s %-18s %10s %-18s" group setup port hold port]
dict for {group worst} $groups {
  set row [list $group]
  foreach side {max min} {
    if { [dict exists $worst $side] } {
      lassign [dict get $worst $side] slack name
      lappend row [format %.1f $slack] $name
    } else {
      lappend row - -
    }
  }
  puts [format "%-8s %10s %-18s %10s %-18s" {*}$row]
}
set check [expr { $judged == "max" ? "setup" : "hold" }]
result "${check}_$corner" [expr { [dict size $groups] > 0 && [llength $missed] == 0 }] \
  "[llength $missed] ports short of their budget" "no negative $check slack"
foreach entry [lrange $missed 0 9] {
  puts "      $entry"
}
result timed [expr { [llength $untimed] == 0 }] \
  "[llength $untimed] checks missing, [llength $constants] ports constant" "every port with a budget"
foreach entry [lrange $untimed 0 9] {
  puts "      $entry has no path"
}
if { [llength $constants] > 0 } {
  puts "      held by the constraints: [join [lsort -unique $constants] {, }]"
}

if { $failures > 0 } {
  puts "TOP CHECK FAIL at $condition ($failures missed)"
  exit 1
}
puts "TOP CHECK PASS at $condition"
