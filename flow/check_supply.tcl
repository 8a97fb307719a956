# Stops the flow on a supply pin off its net or a supply net off the grid

set block [ord::get_db_block]

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      if { $open_pins < 10 } {
        puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr open_pins
    }
  }
}
if { $open_pins > 0 } {
  error "$open_pins supply pins are not connected"
}

# Standard cells are not legalized yet, so only fixed cells (macros, taps) are
# held to the grid here
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
