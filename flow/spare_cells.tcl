# Spare cell groups on a regular grid over the standard-cell rows

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cells of a group, west to east in one row, the tie first. The kit has no mux
# cell, so the AO22 with one of the inverters on its select stands in for one.
set group_cells {
  tie  TIELOx1_ASAP7_75t_L
  inv0 INVx2_ASAP7_75t_L
  inv1 INVx2_ASAP7_75t_L
  nand NAND2x1_ASAP7_75t_L
  nor  NOR2x1_ASAP7_75t_L
  aoi  AOI22x1_ASAP7_75t_L
  mux  AO22x1_ASAP7_75t_L
  buf  BUFx2_ASAP7_75t_L
}

set masters [dict create]
set group_width 0
dict for {tag master_name} $group_cells {
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "No cell $master_name for the spare groups"
  }
  dict set masters $tag $master
  incr group_width [$master getWidth]
}

# Row pieces by their lower edge, since the macros split rows
set rows [dict create]
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set first_row [tcl::mathfunc::min {*}[dict keys $rows]]

# Taken stretches of each row, as {x0 x1} lists keyed by the row's lower edge
proc mark_taken { taken_name rows first_row row_height x0 y0 x1 y1 } {
  upvar $taken_name taken
  set low [expr { max(0, ($y0 - $first_row) / $row_height) }]
  set high [expr { ($y1 - 1 - $first_row) / $row_height }]
  for { set index $low } { $index <= $high } { incr index } {
    set y [expr { $first_row + $index * $row_height }]
    if { [dict exists $rows $y] } {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}

# Keep-outs: the blockages, which include the channel caps, and every cell
# already fixed (macros and taps). The macro halos hold no rows.
set taken [dict create]
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if { [$inst isFixed] } {
    lappend keepouts [$inst getBBox]
  }
}
foreach box $keepouts {
  mark_taken taken $rows $first_row $row_height [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc is_free { stretches x0 x1 } {
  foreach stretch $stretches {
    if { [lindex $stretch 0] < $x1 && $x0 < [lindex $stretch 1] } {
      return 0
    }
  }
  return 1
}

# Grid over the core at SPARE_PITCH both ways, centred
set core [$block getCoreArea]
set pitch [expr { round($::env(SPARE_PITCH) * $dbu) }]
set columns [expr { [$core dx] / $pitch }]
set lines [expr { [$core dy] / $pitch }]
set x_start [expr { [$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2 }]
set y_start [expr { [$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2 }]

# Each grid point takes the nearest free run of sites on its own row or on the
# two rows either side, within 3 um. A point on a macro, in its halo or deep in
# a channel finds none and is left out.
set shift_limit [expr { round(3.0 * $dbu / $site_width) }]
set groups 0
set cells 0
set left_out 0
for { set line 0 } { $line < $lines } { incr line } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { $x_start + $column * $pitch }]
    set y [expr { $y_start + $line * $pitch }]
    set home [expr { $first_row + (($y - $first_row) / $row_height) * $row_height }]

    set best ""
    foreach step {0 1 -1 2 -2} {
      set row_y [expr { $home + $step * $row_height }]
      if { ![dict exists $rows $row_y] } {
        continue
      }
      set stretches {}
      if { [dict exists $taken $row_y] } {
        set stretches [dict get $taken $row_y]
      }
      foreach row [dict get $rows $row_y] {
        set box [$row getBBox]
        set nominal [expr { ($x - $group_width / 2 - [$box xMin]) / $site_width }]
        set found ""
        for { set shift 0 } { $shift <= $shift_limit && $found == "" } { incr shift } {
          foreach index [list [expr { $nominal + $shift }] [expr { $nominal - $shift }]] {
            set x0 [expr { [$box xMin] + $index * $site_width }]
            set x1 [expr { $x0 + $group_width }]
            if { $x0 >= [$box xMin] && $x1 <= [$box xMax] && [is_free $stretches $x0 $x1] } {
              set found $x0
              break
            }
          }
        }
        if { $found == "" } {
          continue
        }
        set cost [expr { abs($found + $group_width / 2 - $x) + abs($row_y - $y) }]
        if { $best == "" || $cost < [lindex $best 0] } {
          set best [list $cost $found $row_y [$row getOrient]]
        }
      }
    }
    if { $best == "" } {
      incr left_out
      continue
    }

    # Cells side by side, every input on the tie and every output open. They
    # are fixed and dont_touch, so that legalization, repair and the sweep of
    # unloaded buffers after the clock tree leave them alone. The database
    # refuses to connect a pin of a dont_touch cell, so the mark goes on last.
    lassign $best cost x0 y0 orient
    set name "spare_${column}_${line}"
    set tie_net [odb::dbNet_create $block "${name}_low"]
    set cell_x $x0
    dict for {tag master} $masters {
      set inst [odb::dbInst_create $block $master "${name}_$tag"]
      $inst setOrient $orient
      $inst setLocation $cell_x $y0
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      foreach iterm [$inst getITerms] {
        if { ($tag == "tie" && [$iterm isOutputSignal]) || ($tag != "tie" && [$iterm isInputSignal]) } {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch true
      incr cells
    }
    $tie_net setDoNotTouch true
    mark_taken taken $rows $first_row $row_height $x0 $y0 $cell_x [expr { $y0 + $row_height }]
    incr groups
  }
}

if { $groups == 0 } {
  error "No place found for any spare group"
}
global_connect

puts [format "Spare cells: %d groups of %d cells (%d spare gates) on a %d x %d grid at %.2f um, %d points left out" \
  $groups [dict size $masters] [expr { $groups * ([dict size $masters] - 1) }] $columns $lines \
  [expr { double($pitch) / $dbu }] $left_out]
