# The first released BUFx2 by name, which the isolation ECO leaves in place
proc released_buffer {} {
  foreach name [lsort -dictionary [dict keys $::cells_before]] {
    if { [lindex [dict get $::cells_before $name] 0] eq "BUFx2_ASAP7_75t_R" } {
      puts "isolate case: released cell $name"
      return [$::block findInst $name]
    }
  }
  error "isolate case: no released BUFx2_ASAP7_75t_R"
}
