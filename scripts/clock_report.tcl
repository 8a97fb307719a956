# Clock insertion delay, skew and SRAM clock advance at one corner

# The SRAMs are clocked ahead of the register tree to lengthen the bank read
# path. At SS the advance must lie in this window.
set advance_least 40.0
set advance_most 80.0

# Skew bound at every corner, in ps: the spread of the arrivals over every
# register of a clock, gated or not, held to the bound that the tree is built
# for (tools/tree.mk). It is stricter than what the sign-off asks of the port
# registers, each within 5% of the period (44.45 ps) of their mean arrival,
# from which the port budgets count.
set skew_most 30.0

set corner $::env(CLOCK_CORNER)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics: extracted once routed, else estimated from the placement
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  estimate_parasitics -placement
}

# Arrival of a rising clock edge, midway between early and late
proc arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr { ($early + $late) / 2.0 }]
}

proc statistics { values } {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr { $total + $value }]
  }
  return [list [lindex $sorted 0] [expr { $total / [llength $values] }] [lindex $sorted end]]
}

# Clock pins behind a net, through the buffers and inverters of the tree
proc tree_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [regexp {^(BUF|INV|HB)} [$master getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Register clock pins by clock, split by whether a clock gate stands in front
# of them. Clock gates and SRAMs are not sinks of the register tree.
set registers [dict create]
set srams {}
foreach clock {clk ring_clk} {
  dict set registers $clock {}
  dict set registers "$clock gated" {}
}
foreach clock {clk ring_clk} {
  set pending [list [list [[$block findBTerm $clock] getNet] ""]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net gate
    set pending [lrange $pending 1 end]
    foreach iterm [tree_sinks $net] {
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if { [[$inst getMaster] isBlock] } {
        lappend srams $pin
      } elseif { [string match ICG* [[$inst getMaster] getName]] } {
        lappend pending [list [[$inst findITerm GCLK] getNet] " gated"]
      } elseif { [get_property $pin is_clock] } {
        dict lappend registers "$clock$gate" [arrival $pin]
      }
    }
  }
  dict lappend registers $clock {*}[dict get $registers "$clock gated"]
}

set failures 0
puts [format "Clock tree at %s (%s parasitics), ps" $corner [expr { $routed ? "extracted" : "estimated" }]]
puts [format "%-10s %8s %8s %8s %8s %8s" clock registers least mean most skew]
dict for {clock values} $registers {
  if { [llength $values] == 0 } {
    if { [string match "* gated" $clock] } {
      continue
    }
    puts "FAIL  $clock reaches no register"
    incr failures
    continue
  }
  lassign [statistics $values] least mean most
  set skew [expr { $most - $least }]
  puts [format "%-10s %8d %8.1f %8.1f %8.1f %8.1f" $clock [llength $values] $least $mean $most $skew]
  dict set means $clock $mean
  if { $skew > $skew_most && ![string match "* gated" $clock] } {
    puts [format "FAIL  %s skew %.1f ps is over %.1f ps" $clock $skew $skew_most]
    incr failures
  }
}

# SRAM advance against the mean register arrival of clk
if { [llength $srams] != 10 } {
  puts "FAIL  [llength $srams] SRAM clock pins are clocked by clk, not 10"
  incr failures
}
puts [format "%-40s %8s %8s" "SRAM clock pin" arrival advance]
set advances {}
foreach pin $srams {
  set advance [expr { [dict get $means clk] - [arrival $pin] }]
  lappend advances $advance
  puts [format "%-40s %8.1f %8.1f" [get_full_name $pin] [arrival $pin] $advance]
  if { $corner == "slow" && ($advance < $advance_least || $advance > $advance_most) } {
    puts [format "FAIL  %s advance %.1f ps is outside %.0f to %.0f ps" \
      [get_full_name $pin] $advance $advance_least $advance_most]
    incr failures
  }
}
if { [llength $advances] > 0 } {
  lassign [statistics $advances] least mean most
  puts [format "SRAM advance at %s: least %.1f, mean %.1f, most %.1f ps" $corner $least $mean $most]
}

if { $failures > 0 } {
  error "Clock tree check failed at $corner: $failures failures"
}
puts "Clock tree check passed at $corner"
