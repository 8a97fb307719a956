# Swap every flip-flop for the kit's mux-D scan flop of the same drive

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  error "Port scan_en drives no net"
}

# The flow's own scan replacement cannot be used here, so the cells are swapped
# by hand. A scan flop has two more pins than its plain twin, which rules out
# swapMaster: each flop is deleted and made again under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFF|DHL|DLL)} $master_name] } {
    continue
  }
  if { ![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $master_name -> edge drive suffix] } {
    error "Register [$inst getName] ($master_name) has no scan twin"
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}${suffix}"]
  if { $scan_master == "NULL" } {
    error "No SDF${edge}x${drive}${suffix} for [$inst getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan replacement: $swapped flip-flops swapped"
