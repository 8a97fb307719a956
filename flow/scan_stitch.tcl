# Scan chains stitched by placement: eight on clk and one on ring_clk, each
# between a buffer at its scan_in port and one at its scan_out port. The clock
# tree step orders them again by clock leaf (cts_finish.tcl).

source [file join [file dirname [info script]] scan_lib.tcl]

set block [ord::get_db_block]

# The scan output, which synthesis tied low, possibly behind buffers, comes off
# its tie and gets a port buffer of its own
proc scan_out_buffer { index } {
  set block [ord::get_db_block]
  set port "scan_out\[$index\]"
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set load $bterm
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      error "$port has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match TIE* $master_name] } {
      break
    }
    if { ![string match BUF* $master_name] } {
      error "$port is driven by [$inst getName] ($master_name), not by a tie"
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  if { ![string match TIE* $master_name] } {
    error "$port: no tie found behind its buffers"
  }
  $load disconnect
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  if { $load != $bterm } {
    # A port buffer is there already
    return $load
  }
  set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
  $bterm connect $port_net
  set buffer [scan_port_buffer "scan_out_buffer_$index" $port]
  [scan_output_iterm $buffer] connect $port_net
  return [$buffer findITerm A]
}

# The scan input, which synthesis left unread, drives a port buffer
proc scan_in_buffer { index } {
  set block [ord::get_db_block]
  set port "scan_in\[$index\]"
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  if { [llength [$net getITerms]] > 0 } {
    error "$port is read already"
  }
  set buffer [scan_port_buffer "scan_in_buffer_$index" $port]
  [$buffer findITerm A] connect $net
  set head [odb::dbNet_create $block "scan_in_${index}_buffered"]
  [scan_output_iterm $buffer] connect $head
  return $head
}

set flops [scan_flops_by_clock]
set chains $::env(SCAN_CHAINS_CORE)
set orders [list clk [scan_cut [scan_order_by_location [dict get $flops clk] $chains] $chains] \
                 ring_clk [scan_cut [scan_order_by_location [dict get $flops ring_clk] 1] 1]]
set next [dict create clk 0 ring_clk 0]
foreach entry [scan_chain_ports] {
  lassign $entry clock index
  set chain [lindex [dict get $orders $clock] [dict get $next $clock]]
  dict incr next $clock
  scan_connect $chain [scan_in_buffer $index] [scan_out_buffer $index]
  foreach name [list "scan_in_buffer_$index" "scan_out_buffer_$index"] {
    set buffer [$block findInst $name]
    if { $buffer != "NULL" } {
      $buffer setDoNotTouch true
    }
  }
  puts "Scan chain $index: [llength $chain] flops on $clock"
}

# Spare cells go in before the check, so that it covers them too
source [file join [file dirname [info script]] spare_cells.tcl]

if { ![check_setup -verbose -unconstrained_endpoints] } {
  error "Scan chains leave endpoints unconstrained"
}
