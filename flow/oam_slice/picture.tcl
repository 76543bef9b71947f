# Picture of a placed level from its DEF

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set area {}
if { [info exists ::env(PICTURE_AREA)] } {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -width $::env(PICTURE_WIDTH) {*}$area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Tracks/Pref false} \
  $::env(PICTURE)
