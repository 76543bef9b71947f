# Timing and DEF after detailed placement

set report_stage 3_place
source [file join [file dirname [info script]] report_paths.tcl]

write_def $::env(RESULTS_DIR)/3_place.def
