# Slack of the paths between clk and axi_clk on the final top, one corner a session

foreach name {CORNER LIBS ODB SPEF SDC REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "clock window: $name is not set"
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::env(SDC_MODE) [expr { [info exists ::env(MODE)] ? $::env(MODE) : "func" }]
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_parasitic_annotation

set out [open $::env(REPORT) w]
file delete $::env(REPORT).paths

# Worst path of one group, or an error when there is none
proc worst {side from to} {
  set paths [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
               -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    error "clock window: no $side path from $from to $to"
  }
  set path [lindex $paths 0]
  list [expr { [$path slack] * 1e12 }] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

proc table {label} {
  upvar out out
  set result {}
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach side {max min} {
      lassign [worst $side $from $to] slack start end
      puts $out [format "%s %s %-7s -> %-7s %s %8.2f ps  %s -> %s" $::env(CORNER) $label $from $to \
                   [expr { $side eq "max" ? "setup" : "hold " }] $slack $start $end]
      dict set result $from,$to,$side $slack
    }
  }
  return $result
}

set base [table base]

# A late axi_clk root takes from clk-to-axi_clk hold and axi_clk-to-clk setup,
# an early one from clk-to-axi_clk setup and axi_clk-to-clk hold.
set late [expr { min([dict get $base clk,axi_clk,min], [dict get $base axi_clk,clk,max]) }]
set early [expr { min([dict get $base clk,axi_clk,max], [dict get $base axi_clk,clk,min]) }]
puts $out [format "%s tolerance: axi_clk late %.2f ps, early %.2f ps" $::env(CORNER) $late $early]

# Check: move the clk root against axi_clk by each tolerance and read the
# slack again. An axi_clk that comes late is a clk that comes early.
foreach {label shift} [list late [expr { -$late }] early $early] {
  set_clock_latency -source $shift [get_clocks clk]
  table "shift_$label"
}
set_clock_latency -source 0 [get_clocks clk]

# Every end of a crossing path, with its worst crossing slack
set ends [open $::env(REPORT).ends w]
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      puts $ends [format "%s\t%s\t%s\t%.3f\t%s\t%s" $from $to $side [expr { [$path slack] * 1e12 }] \
                    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
}
close $ends

foreach {from to} {clk axi_clk axi_clk clk} {
  foreach side {max min} {
    report_checks -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
      -format full_clock_expanded -digits 1 >> $::env(REPORT).paths
  }
}
close $out
puts [format "clock window %s: axi_clk late by %.1f ps or early by %.1f ps at most" $::env(CORNER) $late $early]
