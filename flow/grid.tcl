# Bank column grid, shared by the outline and the macro placement

# Banks step by the least common multiple of the row height and the M4 pitch,
# so each bank is on the placement grid with its pins on M4 tracks. Returns the
# step and the bank pitch in database units.
proc bank_grid { bank_master row_height } {
  set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  set a $row_height
  set b $m4_pitch
  while { $b != 0 } {
    set remainder [expr { $a % $b }]
    set a $b
    set b $remainder
  }
  set step [expr { $row_height * $m4_pitch / $a }]
  set pitch [expr { (([$bank_master getHeight] + $step - 1) / $step) * $step }]
  return [list $step $pitch]
}
