# Core and die outline from the synthesized cell area

# The flow resizes cells at the floorplan before it reads its list of cells to
# avoid, so the list is applied first.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Flops are swapped for their scan twins after the floorplan, so they are
# counted at the twin's area here to keep the starting utilization exact.
proc scan_twin_name { master_name } {
  if { [regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $master_name -> edge drive suffix] } {
    return "SDF${edge}x${drive}${suffix}"
  }
  return ""
}

set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set bank_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    if { [regexp {u_bank[0-7]} [$inst getName]] } {
      set bank_master $master
    }
    continue
  }
  set twin [scan_twin_name [$master getName]]
  if { $twin != "" } {
    set twin_master [$db findMaster $twin]
    if { $twin_master != "NULL" } {
      set area [expr { double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu }]
    }
  }
  set cell_area [expr { $cell_area + $area }]
}
if { $bank_master == "" } {
  error "No window bank (u_bank0 to u_bank7) in the netlist"
}

# Placement grid
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

source [file join [file dirname [info script]] grid.tcl]
lassign [bank_grid $bank_master $row_height] bank_step bank_pitch
set column_height [expr { 3 * $bank_pitch + [$bank_master getHeight] }]

# Size
set utilization [expr { $::env(CORE_UTILIZATION_TARGET) / 100.0 }]
set core_area [expr { ($cell_area + $macro_area) / $utilization * $dbu * $dbu }]
set height [expr { sqrt($core_area / $::env(CORE_ASPECT_TARGET)) }]
if { $height < $column_height } {
  set height $column_height
}
set height [expr { int(ceil($height / $row_height)) * $row_height }]
set width [expr { int(ceil($core_area / $height / $site_width)) * $site_width }]
set aspect [expr { double($width) / $height }]

set margin [expr { round($::env(DIE_MARGIN) * $dbu) }]
if { $margin % $bank_step != 0 } {
  error "DIE_MARGIN must be a multiple of [expr { double($bank_step) / $dbu }] um"
}

set core_x0 [expr { double($margin) / $dbu }]
set core_x1 [expr { double($margin + $width) / $dbu }]
set core_y1 [expr { double($margin + $height) / $dbu }]
set die_x1 [expr { double(2 * $margin + $width) / $dbu }]
set die_y1 [expr { double(2 * $margin + $height) / $dbu }]
set ::env(CORE_AREA) "$core_x0 $core_x0 $core_x1 $core_y1"
set ::env(DIE_AREA) "0 0 $die_x1 $die_y1"

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, aspect %.3f" \
  $cell_area $macro_area [expr { double($width) / $dbu }] [expr { double($height) / $dbu }] $aspect]
if { $aspect < $::env(CORE_ASPECT_LEAST) } {
  puts [format "Warning: aspect ratio %.3f is below %.2f at %s%% utilization" \
    $aspect $::env(CORE_ASPECT_LEAST) $::env(CORE_UTILIZATION_TARGET)]
}
