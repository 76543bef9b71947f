# Placement regions, then the checks and DEF of the floorplan

source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] .. oam_slice post_pdn.tcl]
