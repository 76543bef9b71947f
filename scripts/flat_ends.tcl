# Worst paths at the top's ends and through the slices' inputs
#
# The caller has sourced flat_session.tcl and opened ::table.

proc row {direction check end path_end} {
  puts $::table [join [list $direction $check $end [format %.6f [expr { [$path_end slack] * 1e9 }]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] "\t"]
}

# Ends out of the slices: the worst path of every top endpoint
proc top_ends {side check} {
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path_end endpoint]]
    if { [string match u_slice*/* $end] } {
      continue
    }
    row out $check $end $path_end
    incr count
  }
  return $count
}

# Ends into the slices: the worst path through every slice input
set slice_inputs {}
foreach slice $slices {
  lappend slice_inputs {*}[get_pins -of_objects $slice -filter "direction == input"]
}
proc slice_ends {side check} {
  set count 0
  foreach pin $::slice_inputs {
    foreach path_end [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -sort_by_slack] {
      row into $check [get_full_name $pin] $path_end
      incr count
    }
  }
  return $count
}
