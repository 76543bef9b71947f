# Synthesis of one level, with its sources and settings from make

set top $::env(TOP)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Libraries at the slow corner
# RVT comes first and sets the units, and the memory's view comes last.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Slow views of hardened blocks, once their layout has written them
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_256x32} {
  read_lef $platform/lef/$lef.lef
}

# Cells left out
# SLVT is left to timing repair in layout, which must keep the whole block under
# its share. Flip-flops without a scan twin (DFFHQx4, DFFLQx4 and the one with
# asynchronous set and reset) are barred, as are the platform's own exclusions.
set_dont_use {
  *_ASAP7_75t_SL
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
}

# Sources
set blackboxes {}
if {[info exists ::env(BLACKBOXES)]} {
  set blackboxes $::env(BLACKBOXES)
}
set read_options [list -top $top]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(SOURCES)

# Registers keep their names, values and polarity, so that sign-off's RTL check
# can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_worst_slack -max > $out/slack.txt
write_netlist $out/$top.v
