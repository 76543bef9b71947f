# A released buffer moved east by its own width
source [file join [file dirname [info script]] released.tcl]
set inst [released_buffer]
lassign [$inst getLocation] x y
$inst setLocation [expr { $x + [[$inst getMaster] getWidth] }] $y
