# Worst setup paths at the slow corner, with their logic depth
#
# Expects report_stage (file stem) from the hook that sources it. Paths from
# scan_en and test_mode are listed apart: the flow times those static test
# inputs at the functional period, which sign-off does in neither mode.

set corner_args {}
if { [env_var_exists_and_non_empty CORNERS] } {
  set corner_args [list -corner [lindex $::env(CORNERS) 0]]
}

set rows {}
set worst_function ""
set path_ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 400 -endpoint_path_count 1 {*}$corner_args]
foreach path_end $path_ends {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set depth 0
  foreach pin [$path pins] {
    if { $pin eq $start } {
      break
    }
    if { ![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output" } {
      incr depth
    }
  }
  set start_name [get_full_name $start]
  if { ![$start is_top_level_port] } {
    set start_name [get_full_name [get_cells -of_objects $start]]
  }
  set slack [expr { [$path_end slack] * 1e9 }]
  set test [expr { $start_name in {scan_en test_mode} }]
  if { !$test && $worst_function eq "" } {
    set worst_function $slack
  }
  lappend rows [list $test [format "%-8.3f %-5d %-60s %s" $slack $depth $start_name [get_full_name [$path_end pin]]]]
}

set report [open $::env(REPORTS_DIR)/${report_stage}_paths.rpt w]
set heading "[format %-8s slack] [format %-5s depth] [format %-60s startpoint] endpoint"
puts $report "Worst endpoints, functional paths\n\n$heading"
foreach row [lrange [lsearch -all -inline -index 0 $rows 0] 0 39] {
  puts $report [lindex $row 1]
}
puts $report "\nWorst endpoints from scan_en and test_mode\n\n$heading"
foreach row [lrange [lsearch -all -inline -index 0 $rows 1] 0 19] {
  puts $report [lindex $row 1]
}
close $report

puts "Timing at $report_stage ([lindex $corner_args end]):"
report_worst_slack -max -digits 3
report_tns -digits 3
if { $worst_function ne "" } {
  puts [format "worst slack of functional paths %.3f ns" $worst_function]
}
puts "Worst paths in $::env(REPORTS_DIR)/${report_stage}_paths.rpt"
