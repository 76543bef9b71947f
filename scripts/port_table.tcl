# Flat timing of the top's ports, at one corner and mode

foreach name {TABLE_CORNER TABLE_MODE TABLE_LIBS TABLE_SDC TABLE_FLAT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "port table: $name is not set"
  }
}

set session_label "port table"
set session_libs $::env(TABLE_LIBS)
set session_sdc $::env(TABLE_SDC)
set session_mode $::env(TABLE_MODE)
set scripts [file dirname [file normalize [info script]]]
source [file join $scripts flat_session.tcl]

set table [open $::env(TABLE_FLAT) w]
puts $table "direction\tcheck\tend\tslack_ns\tstart\tendpoint"
source [file join $scripts flat_ends.tcl]

# The worst path to every output port that is timed
set counts {}
foreach {side check} {max setup min hold} {
  set count 0
  foreach port [get_ports -filter "direction == output"] {
    foreach path_end [find_timing_paths -path_delay $side -to $port -group_path_count 1 -sort_by_slack] {
      row output $check [get_full_name $port] $path_end
      incr count
    }
  }
  lappend counts "$check outputs $count"
}

# Input ports
# Sign-off reports the worst path of every end with its startpoint, so the
# table compares, for each input, the ends whose worst path starts there.
# The worst path from each input tells a port that starts no end's worst
# path from one that has no timed path.
foreach {side check} {max setup min hold} {
  set count 0
  foreach port [get_ports -filter "direction == input"] {
    foreach path_end [find_timing_paths -path_delay $side -from $port -group_path_count 1 -sort_by_slack] {
      row from $check [get_full_name $port] $path_end
      incr count
    }
  }
  lappend counts "$check ends [top_ends $side $check], slice inputs [slice_ends $side $check], from inputs $count"
}
close $table

set model [expr { $joint_inputs_set ? " with joint inputs $::env(JOINT_INPUTS)" : "" }]
puts "port table $::env(TABLE_CORNER) $::env(TABLE_MODE)$model: paths [join $counts {; }]"
