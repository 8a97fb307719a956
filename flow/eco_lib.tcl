# Procedures shared by the ECO stages

# Records of the stages, one entry a line with its kind first (new, spare, net,
# flop, added, resized and so on): a dict of each kind to its entries, each
# entry the rest of its line
#
# Lines are split at blanks, not read as Tcl lists, since database names keep
# their backslashes (u_job.g_entry\[1\]).
proc eco_records { files } {
  set records [dict create]
  foreach file $files {
    set channel [open $file r]
    while { [gets $channel line] >= 0 } {
      set fields [regexp -all -inline {\S+} $line]
      if { [llength $fields] == 0 } {
        continue
      }
      dict lappend records [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
  }
  return $records
}

# First fields of the entries of one kind
proc eco_names { records kind } {
  set names {}
  if { [dict exists $records $kind] } {
    foreach entry [dict get $records $kind] {
      lappend names [lindex $entry 0]
    }
  }
  return [lsort -unique $names]
}

# Every placed cell but the named ones is locked, so that a legalizer or a
# repair moves none of them. Returns the cells locked, for eco_unlock.
proc eco_lock { free } {
  set keep [dict create]
  foreach name $free {
    dict set keep $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $keep [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock { locked } {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Wires of the named nets go, so that the router wires them again
proc eco_unwire { names } {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
