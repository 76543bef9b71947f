# Verilog netlist of a placed DEF

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x32.lef
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $lef
}

read_def $::env(DEF)
write_verilog $::env(NETLIST)
