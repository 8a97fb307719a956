# Pictures of the ECO layout, the cells of the change highlighted

source [file join [file dirname [info script]] eco_lib.tcl]

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram7_128x64.lef
read_def $::env(IMAGE_DEF)

# New cells and repair buffers in one colour, spares taken into use in
# another
set records [eco_records $::env(IMAGE_RECORDS)]
set groups [list 0 [concat [eco_names $records new] [eco_names $records added]] 4 [eco_names $records spare]]

# Highlights need the viewer, which runs here without a window. The second
# picture shows the area of the change.
proc draw { groups } {
  set block [ord::get_db_block]
  set x0 ""
  foreach {group names} $groups {
    foreach name $names {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        continue
      }
      gui::highlight_inst $name $group
      set box [$inst getBBox]
      if { $x0 == "" } {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr { min($x0, [$box xMin]) }]
      set y0 [expr { min($y0, [$box yMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
      set y1 [expr { max($y1, [$box yMax]) }]
    }
  }
  if { $x0 == "" } {
    error "No cell of the change in [file tail $::env(IMAGE_DEF)]"
  }

  set options {
    -display_option {Rows/* false}
    -display_option {Nets/* false}
    -display_option {Instances/Physical/* false}
    -display_option {Instances/StdCells/* false}
  }
  set width [expr { [info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1400 }]
  save_image -width $width {*}$options $::env(IMAGE_PNG)

  # 10 um round the cells of the change
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin 10.0
  set area [list [expr { double($x0) / $dbu - $margin }] [expr { double($y0) / $dbu - $margin }] \
                 [expr { double($x1) / $dbu + $margin }] [expr { double($y1) / $dbu + $margin }]]
  save_image -width $width -area $area {*}$options $::env(IMAGE_ZOOM_PNG)
}

gui::show [list draw $groups] false
