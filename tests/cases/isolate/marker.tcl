# A marker written into the router's report once the route is done
# The route itself is clean, so the marker stands for one that the router left.
proc add_marker { command args } {
  set report [lindex $command [expr { [lsearch -exact $command -output_drc] + 1 }]]
  set handle [open $report a]
  puts $handle "violation type: Short"
  puts $handle "\tsrcs: iso_case_a iso_case_b"
  puts $handle "\tbbox = ( 1.000, 1.000 ) - ( 1.100, 1.100 ) on Layer M2"
  close $handle
  puts "isolate case: marker added to $report"
}
trace add execution detailed_route leave add_marker
