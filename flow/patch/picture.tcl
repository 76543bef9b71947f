# Picture of the functional ECO: its cells highlighted on the final layout

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The netlist update's cells in one colour, repair's buffers in another
set handle [open $::env(PICTURE_CELLS)]
set count 0
foreach line [split [read $handle] \n] {
  if { [regexp {^added (by repair )?(\S+) } $line -> repair name] } {
    set group [expr { $repair eq "" ? 0 : 1 }]
    gui::highlight_inst $name $group
    incr count
  }
}
close $handle
if { $count == 0 } {
  error "picture: no added cells in $::env(PICTURE_CELLS)"
}

set area {}
if { [info exists ::env(PICTURE_AREA)] } {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -width $::env(PICTURE_WIDTH) {*}$area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} -display_option {Tracks/Pref false} \
  $::env(PICTURE)
exit
