# Trial global route of the placed design, failing on overflow at a bank face

read_db $::env(RESULTS_DIR)/3_place.odb

# The pins fill every M4 track along a bank face, so the gcells there always
# run at the margin that the route stage keeps. This check asks whether the
# faces have the tracks at all, and so gives the router every track.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_route_check.rpt

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [expr { round($::env(CHANNEL_WIDTH) * $dbu) }]
set core [$block getCoreArea]
set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]

# The channel in front of each bank's pin face
set faces {}
foreach inst [$block getInsts] {
  if { ![regexp {u_bank[0-7]\M} [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] < $middle } {
    lappend faces [list [$box xMax] [$box yMin] [expr { [$box xMax] + $channel }] [$box yMax]]
  } else {
    lappend faces [list [expr { [$box xMin] - $channel }] [$box yMin] [$box xMin] [$box yMax]]
  }
}

set overflow 0
set at_faces 0
foreach category [$block getMarkerCategories] {
  if { [$category getName] != "Global route" } {
    continue
  }
  foreach kind [$category getMarkerCategories] {
    foreach marker [$kind getMarkers] {
      incr overflow
      set box [$marker getBBox]
      foreach face $faces {
        lassign $face x0 y0 x1 y1
        if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
          incr at_faces
          break
        }
      }
    }
  }
}

puts "Trial global route: $overflow congested gcells, $at_faces of them at a bank face"
if { $at_faces > 0 } {
  error "Global route overflows at the bank faces"
}
