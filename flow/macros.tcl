# Window banks in two columns on the west and east edges, unit buffers on the
# south edge, and the keep-outs in front of their pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macros by name
set banks [dict create]
set unit_buffers [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {u_bank([0-7])\M} $name -> index] } {
    dict set banks $index $inst
  } elseif { [regexp {u_cu([01])\M} $name -> index] } {
    dict set unit_buffers $index $inst
  } else {
    error "Macro $name is not in the floorplan"
  }
}
if { [dict size $banks] != 8 || [dict size $unit_buffers] != 2 } {
  error "Expected 8 window banks and 2 unit buffers, found [dict size $banks] and [dict size $unit_buffers]"
}

# Grid
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
source [file join [file dirname [info script]] grid.tcl]

proc to_um { value } {
  return [expr { double($value) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

# Banks: 0 to 3 down the west edge, 4 to 7 down the east edge. The pins are on
# the master's west side, so the west column is mirrored (FN) to face the middle.
set bank_master [[dict get $banks 0] getMaster]
set bank_width [$bank_master getWidth]
lassign [bank_grid $bank_master $row_height] bank_step bank_pitch
set column_height [expr { 3 * $bank_pitch + [$bank_master getHeight] }]
set spare_steps [expr { ([$core dy] - $column_height) / $bank_step }]
set column_y0 [expr { [$core yMin] + ($spare_steps / 2) * $bank_step }]
set west_x [$core xMin]
set east_x [expr { [$core xMin] + (([$core dx] - $bank_width) / $site_width) * $site_width }]

for { set index 0 } { $index < 8 } { incr index } {
  set inst [dict get $banks $index]
  set level [expr { 3 - $index % 4 }]
  set y [expr { $column_y0 + $level * $bank_pitch }]
  if { $index < 4 } {
    $inst setOrient MY
    $inst setLocation $west_x $y
  } else {
    $inst setOrient R0
    $inst setLocation $east_x $y
  }
  $inst setPlacementStatus FIRM
}

# Unit buffers back to back at the middle of the south edge, pins facing out.
# A whole number of sites leaves only 20 nm between their M4 obstructions,
# under the spacing rule, so one more site is kept between them.
set unit_master [[dict get $unit_buffers 0] getMaster]
set unit_width [$unit_master getWidth]
set unit_sites [expr { ($unit_width + $site_width - 1) / $site_width }]
set middle [expr { [$core xMin] + ([$core dx] / 2 / $site_width) * $site_width }]
set unit_west [dict get $unit_buffers 0]
$unit_west setOrient R0
$unit_west setLocation [expr { $middle - ($unit_sites + 1) * $site_width }] [$core yMin]
$unit_west setPlacementStatus FIRM
set unit_east [dict get $unit_buffers 1]
$unit_east setOrient MY
$unit_east setLocation $middle [$core yMin]
$unit_east setPlacementStatus FIRM

# Channels. The rows stop CHANNEL_HALO short of every macro side, which keeps
# the pin faces clear for escapes. Over the rest of each bank column's channel
# a density cap leaves tracks for the bank outputs that run along the column.
set halo [expr { round($::env(CHANNEL_HALO) * $dbu) }]
set channel [expr { round($::env(CHANNEL_WIDTH) * $dbu) }]
set column_y1 [expr { $column_y0 + $column_height }]
set west_face [expr { $west_x + $bank_width }]
set east_face $east_x
create_blockage -region [list [to_um [expr { $west_face + $halo }]] [to_um $column_y0] \
  [to_um [expr { $west_face + $channel }]] [to_um $column_y1]] \
  -max_density $::env(CHANNEL_DENSITY)
create_blockage -region [list [to_um [expr { $east_face - $channel }]] [to_um $column_y0] \
  [to_um [expr { $east_face - $halo }]] [to_um $column_y1]] \
  -max_density $::env(CHANNEL_DENSITY)

# Legality: inside the core, on the placement grid, no overlap
set placed {}
foreach inst [concat [dict values $banks] [dict values $unit_buffers]] {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "Macro $name lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width != 0
       || ([$box yMin] - [$core yMin]) % $row_height != 0 } {
    error "Macro $name is off the placement grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      error "Macros $name and [$other getName] overlap"
    }
  }
  lappend placed $inst
  puts [format "Macro %-32s %-4s at %8.3f %8.3f" $name [$inst getOrient] \
    [to_um [$box xMin]] [to_um [$box yMin]]]
}
