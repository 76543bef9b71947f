# The final SPEF as sign-off extracts it, for the hand-off views

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source [file join [file dirname [info script]] extraction.tcl]
extract_layout $::env(RESULTS_DIR)/6_final.spef
