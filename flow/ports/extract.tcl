# One layout's SPEF as sign-off extracts it

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EXTRACT_ODB)
source [file join [file dirname [info script]] .. patch extraction.tcl]
extract_layout $::env(EXTRACT_SPEF)
