# Timing and DEF after global placement

set report_stage 3_3_place_gp
source [file join [file dirname [info script]] report_paths.tcl]

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
