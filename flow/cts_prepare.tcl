# Before the clock tree: SRAM clock pins off the net, root at the centre

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The SRAMs are clocked a set time ahead of the registers, which the tree
# builder cannot aim at. Their clock pins come off the net here and are hung
# on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { [$iterm getNet] != $clock_net } {
    error "SRAM [$inst getName] is not clocked straight from clk"
  }
  $iterm disconnect
  lappend ::sram_clock_pins [$inst getName]
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off clk"

# The RTL's clock gates are the RVT ICG, which repair may not size. The fill
# buffer's gates take fill_valid straight from the port, and with their 63 ps
# of enable setup at SS that path ended 9 ps short in a trial. The LVT cell has
# the same pins and a shorter setup, and goes in before the tree is built
# around it.
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ICGx1_ASAP7_75t_R" } {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock tree: $gates clock gates taken to ICGx1_ASAP7_75t_L"

# Root of the clk tree at the die's centre, so that the branches to the bank
# columns and to the south edge are of about equal length. The pin is on the
# south edge, and the tree builder buffers the wire up to the root.
set die [$block getDieArea]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set centre_y [expr { ([$die yMin] + [$die yMax]) / 2.0 / $dbu }]
set root [insert_buffer -net clk -buffer_cell $::env(CTS_ROOT_BUFFER) \
  -location [list $centre_x $centre_y] -buffer_name clk_root -net_name clk_root]
set_dont_touch $root
set ::clock_root [get_full_name $root]
puts [format "Clock tree: root %s at %.2f %.2f" [get_full_name $root] $centre_x $centre_y]
