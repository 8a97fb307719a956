# Scan chains of a netlist, traced from scan_in to scan_out for the shift simulation

if { [llength $argv] != 2 } {
  puts stderr "usage: scan_flush.tcl NETLIST ARGS_FILE"
  exit 2
}
lassign $argv netlist_file args_file

set failures {}
proc fail { message } {
  global failures
  lappend failures $message
}

# An escaped name keeps its closing blank in the file, and loses its
# backslash and that blank here
proc net_name { text } {
  set text [string trim $text]
  if { [string index $text 0] == "\\" } {
    return [string range $text 1 end]
  }
  return $text
}

# Netlist, as the netlist writer lays it out: master and instance on one line
# with the first pin, then one pin a line
set ports {}
set alias [dict create]
set scan_flops {}
set inst ""
set channel [open $netlist_file r]

while { [gets $channel line] >= 0 } {
  set line [string trim $line]
  set first [string index $line 0]
  if { $first == "." || $first == "(" } {
    # pin line
  } elseif { [regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name] } {
    if { $high == "" } {
      lappend ports $name
    } else {
      for { set bit $low } { $bit <= $high } { incr bit } {
        lappend ports "$name\[$bit\]"
      }
    }
    continue
  } elseif { [regexp {^assign\s+(.+?)\s*=\s*(.+?)\s*;$} $line -> left right] } {
    dict set alias [net_name $left] [net_name $right]
    continue
  } elseif { [string match {*_ASAP7_75t_* *} $line] } {
    set space [string first " " $line]
    set cell [string range $line 0 [expr { $space - 1 }]]
    set line [string trimleft [string range $line $space end]]
    set space [string first " " $line]
    set inst [net_name [string range $line 0 $space]]
    set master($inst) $cell
    set line [string trimleft [string range $line $space end]]
  }
  if { [string index $line 0] == "(" } {
    set line [string range $line 1 end]
  }
  if { $inst == "" || [string index $line 0] != "." } {
    continue
  }

  set open [string first "(" $line]
  set close [string first ")" $line $open]
  set pin [string range $line 1 [expr { $open - 1 }]]
  set net [net_name [string range $line [expr { $open + 1 }] [expr { $close - 1 }]]]
  if { $net != "" } {
    set pin_net($inst,$pin) $net
    if { $pin in {Y QN GCLK} } {
      set driver($net) $inst
    } else {
      lappend load($net) [list $inst $pin]
    }
    if { $pin == "SI" } {
      lappend scan_flops $inst
    }
  }
  if { [string range $line end-1 end] == ");" } {
    set inst ""
  }
}
close $channel

foreach port $ports {
  set is_port($port) 1
}

# Scan outputs by the net that drives them
foreach port $ports {
  if { [regexp {^scan_out\[(\d+)\]$} $port -> index] } {
    if { [dict exists $alias $port] } {
      set scan_out([dict get $alias $port]) $index
    } else {
      set scan_out($port) $index
    }
  }
}

# SI pins and scan outputs that a net reaches through buffers and inverters,
# each with the number of inverters on the way. Timing repair also buffers
# shift paths with clock inverters (CKINVDC).
proc scan_sinks { net inverted depth } {
  global load master pin_net scan_out
  set found {}
  if { [info exists scan_out($net)] } {
    lappend found [list port $scan_out($net) $inverted]
  }
  if { ![info exists load($net)] || $depth > 16 } {
    return $found
  }
  foreach entry $load($net) {
    lassign $entry inst pin
    if { $pin == "SI" } {
      lappend found [list flop $inst $inverted]
    } elseif { $pin == "A" && [regexp {^(BUF|HB|INV|CKINVDC)} $master($inst)] && [info exists pin_net($inst,Y)] } {
      set through [expr { $inverted + [regexp {^(INV|CKINVDC)} $master($inst)] }]
      lappend found {*}[scan_sinks $pin_net($inst,Y) $through [expr { $depth + 1 }]]
    }
  }
  return $found
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port { net } {
  global driver pin_net is_port
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [info exists is_port($net)] } {
      return $net
    }
    if { ![info exists driver($net)] } {
      return "none"
    }
    set inst $driver($net)
    if { [info exists pin_net($inst,CLK)] } {
      set net $pin_net($inst,CLK)
    } elseif { [info exists pin_net($inst,A)] } {
      set net $pin_net($inst,A)
    } else {
      return "none"
    }
  }
  return "none"
}

# Chains, written as plusargs. A chain that is cut, forks, changes clock or
# ends at the wrong output fails.
set chain_count [llength [lsearch -all -regexp $ports {^scan_in\[\d+\]$}]]
set lines [list "+scan_chains=$chain_count"]

for { set index 0 } { $index < $chain_count } { incr index } {
  set net "scan_in\[$index\]"
  set inversions 0
  set length 0
  set clocks {}
  set end ""

  while { $end == "" } {
    set sinks [scan_sinks $net 0 0]
    if { [llength $sinks] == 0 } {
      set end "a net that reaches no SI pin or scan output ($net)"
      break
    }
    if { [llength $sinks] > 1 } {
      set end "a fork to [llength $sinks] scan inputs ($net)"
      break
    }
    lassign [lindex $sinks 0] kind target inverted
    incr inversions $inverted
    if { $kind == "port" } {
      set end "scan_out\[$target\]"
      break
    }
    if { [info exists on_chain($target)] } {
      set end "a flop already on chain $on_chain($target) ($target)"
      break
    }
    set on_chain($target) $index
    incr length

    set clock [clock_port $pin_net($target,CLK)]
    if { $clock ni $clocks } {
      lappend clocks $clock
    }
    if { ![info exists pin_net($target,QN)] } {
      set end "a flop with its output open ($target)"
      break
    }
    set net $pin_net($target,QN)
    incr inversions
  }

  set invert [expr { $inversions % 2 }]
  puts [format "chain %d: %5d flops, clock %s, %s, ends at %s" $index $length \
    [join $clocks ,] [expr { $invert ? "inverting" : "non-inverting" }] $end]
  if { $end != "scan_out\[$index\]" } {
    fail "chain $index ends at $end"
  }
  if { [llength $clocks] != 1 || ![info exists is_port([lindex $clocks 0])] } {
    fail "chain $index is clocked from [join $clocks {, }]"
  }
  lappend lines "+scan_length$index=$length" "+scan_invert$index=$invert" \
    "+scan_clock$index=[lindex $clocks 0]"
}

# Every flop on exactly one chain
set missing 0
foreach inst $scan_flops {
  if { ![info exists on_chain($inst)] } {
    if { $missing < 5 } {
      puts "not on a chain: $inst"
    }
    incr missing
  }
}
if { $missing > 0 } {
  fail "$missing of [llength $scan_flops] scan flops are on no chain"
}
foreach {inst cell} [array get master] {
  if { [regexp {^(DFF|DHL|DLL|ASYNC)} $cell] } {
    fail "flop $inst ($cell) has no scan input"
  }
}

set channel [open $args_file w]
puts $channel [join $lines "\n"]
close $channel

if { [llength $failures] > 0 } {
  foreach message [lrange $failures 0 9] {
    puts "error: $message"
  }
  puts "SCAN CHAINS FAIL: [llength $failures] faults"
  exit 1
}
puts "SCAN CHAINS PASS: $chain_count chains, [llength $scan_flops] flops"
