# Liberty view of the top at one corner
#
# Only this corner's libraries are loaded: with several corners in one session
# the fast view gets the slow corner's clock-to-output. The slice is timed by
# its own view of the same corner.

foreach name {VIEW_LIBS VIEW_ODB VIEW_SPEF VIEW_SDC VIEW_MODEL} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "timing_model: $name is not set"
  }
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The flow's mode, without the driving cell, as the slice's views are made
set ::env(SDC_VIEWS) 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(VIEW_MODEL)
puts "timing_model: wrote $::env(VIEW_MODEL)"
