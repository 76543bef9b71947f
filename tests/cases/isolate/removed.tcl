# A released buffer removed
source [file join [file dirname [info script]] released.tcl]
odb::dbInst_destroy [released_buffer]
