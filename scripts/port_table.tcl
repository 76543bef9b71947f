# Flat timing of the top's output ports, at one corner and mode

foreach name {PORTS_CORNER PORTS_MODE PORTS_LIBS PORTS_SDC PORTS_FLAT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "port table: $name is not set"
  }
}

set session_label "port table"
set session_libs $::env(PORTS_LIBS)
set session_sdc $::env(PORTS_SDC)
set session_mode $::env(PORTS_MODE)
source [file join [file dirname [file normalize [info script]]] flat_session.tcl]

# The worst path to every output port that is timed
set table [open $::env(PORTS_FLAT) w]
puts $table "check\tport\tslack_ns\tstart"
set counts {}
foreach {side check} {max setup min hold} {
  set count 0
  foreach port [get_ports -filter "direction == output"] {
    foreach path_end [find_timing_paths -path_delay $side -to $port -group_path_count 1 -sort_by_slack] {
      puts $table [join [list $check [get_full_name $port] [format %.6f [expr { [$path_end slack] * 1e9 }]] \
        [get_full_name [get_property $path_end startpoint]]] "\t"]
      incr count
    }
  }
  lappend counts "$check $count"
}
close $table

set model [expr { $joint_inputs_set ? " with joint inputs $::env(JOINT_INPUTS)" : "" }]
puts "port table $::env(PORTS_CORNER) $::env(PORTS_MODE)$model: [join $counts {, }] ports"
