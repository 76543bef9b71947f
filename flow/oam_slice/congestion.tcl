# Global route of a placed level, for its congestion only

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt -allow_congestion -verbose
