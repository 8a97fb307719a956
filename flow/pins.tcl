# Pin placement by edge, buses kept together and in bit order

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Port names, least significant bit first
proc ports { pattern } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend found [list $index $name]
    }
  }
  if { $found == {} } {
    error "No port matches $pattern"
  }
  set names {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Places the pins from start (um) along the edge, west to east or south to
# north, a given number of tracks apart
proc place_row { names layer_name edge start tracks } {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set pitch [expr { double([$layer getPitch]) / $dbu }]
  set width [expr { double([$layer getWidth]) / $dbu }]
  set length [expr { 4 * $width }]
  set die [[ord::get_db_block] getDieArea]

  set position [expr { round($start / $pitch) * $pitch }]
  foreach name $names {
    switch $edge {
      north {
        set location [list $position [expr { double([$die yMax]) / $dbu }]]
        set size [list $width $length]
      }
      south {
        set location [list $position [expr { double([$die yMin]) / $dbu }]]
        set size [list $width $length]
      }
      west {
        set location [list [expr { double([$die xMin]) / $dbu }] $position]
        set size [list $length $width]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr { $position + $tracks * $pitch }]
  }
}

set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
set core_width [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]
set middle [expr { ($core_x0 + $core_x1) / 2 }]
set m5_pitch [expr { double([[$tech findLayer M5] getPitch]) / $dbu }]
set m6_pitch [expr { double([[$tech findLayer M6] getPitch]) / $dbu }]

# North: fill port in the middle, so the fill buffer sits right under it
set fill [concat [ports fill_valid] [ports fill_ready] [ports fill_addr*] [ports fill_data*]]
set fill_tracks 4
set fill_span [expr { [llength $fill] * $fill_tracks * $m5_pitch }]
place_row $fill M5 north [expr { $middle - $fill_span / 2 }] $fill_tracks

# West: original, job and result ports on M6, south to north, whose wires
# cross the west bank column. They spread over most of the edge to share out
# the M6 tracks over the banks.
set orig [concat [ports orig_valid] [ports orig_ready] [ports orig_first] [ports orig_last] \
  [ports orig_tag*] [ports orig_data*]]
set job [concat [ports job_valid] [ports job_ready] [ports job_last] [ports job_data*]]
set result [concat [ports result_valid] [ports result_ready] [ports result_data*]]
set west_count [expr { [llength $orig] + [llength $job] + [llength $result] }]
set west_tracks [expr { int(0.9 * $core_height / ($west_count + 8) / $m6_pitch) }]
set position [expr { $core_y0 + 0.05 * $core_height }]
foreach group [list $orig $job $result] {
  place_row $group M6 west $position $west_tracks
  set position [expr { $position + ([llength $group] + 4) * $west_tracks * $m6_pitch }]
}

# South: a scan-in and scan-out pair under each eighth of the core, near
# where the chain that starts and ends there runs
set chains $::env(SCAN_CHAINS_CORE)
for { set chain 0 } { $chain < $chains } { incr chain } {
  set x [expr { $core_x0 + ($chain + 0.5) * $core_width / $chains }]
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M5 south $x 8
}

# South, between the second and third pairs: reset, ring ports and the
# ring's own chain, next to the ring logic in the south-west
set ring [concat [ports rst_n] [ports ring_clk] [ports ring_rst_n] [ports ring_in] \
  [ports ring_shift] [ports ring_update] [ports ring_capture] [ports ring_out] \
  [ports scan_in\\\[8\\\]] [ports scan_out\\\[8\\\]] [ports test_mode] [ports scan_en]]
place_row $ring M5 south [expr { $core_x0 + 2.0 * $core_width / $chains + 1 }] 8

# South: clock in the middle
place_row [ports clk] M5 south $middle 1

# Every signal port must have been placed
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    error "Port [$bterm getName] has no place"
  }
}
