# Threshold-voltage mix of a placed DEF or a netlist

if { [llength $argv] != 1 } {
  puts stderr "usage: vt_mix.tcl FILE.def|FILE.v"
  exit 2
}
set file_name [lindex $argv 0]

# The specification's limit
set slvt_max_pct 28.0

set counts [dict create R 0 L 0 SL 0]
set rvt_cells [dict create]
set channel [open $file_name r]
set in_components [expr { ![string match *.def $file_name] }]

while { [gets $channel line] >= 0 } {
  if { [string match *.def $file_name] } {
    if { [regexp {^COMPONENTS\s} $line] } {
      set in_components 1
      continue
    }
    if { [regexp {^END COMPONENTS} $line] } {
      break
    }
    if { !$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master] } {
      continue
    }
  } elseif { ![regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> master] } {
    continue
  }
  if { ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] } {
    continue
  }
  # Taps, fillers and decaps carry no logic, so they are not counted
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    continue
  }
  dict incr counts $flavour
  if { $flavour == "R" } {
    dict incr rvt_cells $master
  }
}
close $channel

set total 0
dict for {flavour count} $counts {
  incr total $count
}
if { $total == 0 } {
  puts "VT MIX FAIL: no standard cells in $file_name"
  exit 1
}

puts [format "%-5s %8s %7s" flavour cells share]
foreach flavour {SL L R} {
  set count [dict get $counts $flavour]
  puts [format "%-5s %8d %6.2f%%" $flavour $count [expr { 100.0 * $count / $total }]]
}
puts [format "%-5s %8d" total $total]

# RVT only for the clock-gate cell that its wrapper instantiates
set failures {}
set slvt_pct [expr { 100.0 * [dict get $counts SL] / $total }]
if { $slvt_pct > $slvt_max_pct } {
  lappend failures [format "SLVT %.2f%% of cells, above %.0f%%" $slvt_pct $slvt_max_pct]
}
dict for {master count} $rvt_cells {
  if { ![string match ICG* $master] } {
    lappend failures "$master is RVT ($count cells)"
  }
}

if { [llength $failures] > 0 } {
  puts "VT MIX FAIL: [join $failures {; }]"
  exit 1
}
puts [format "VT MIX PASS: SLVT %.2f%% of %d cells, at most %.0f%%" $slvt_pct $total $slvt_max_pct]
