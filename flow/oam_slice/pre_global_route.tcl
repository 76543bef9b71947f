# No hold repair at global route
#
# The global-route estimate reads the clock tree's trunk nets far slower than
# their extraction (26.6 fF against 18.6 fF on one trunk net of the top, whose
# far leaves it put up to 60 ps late), so hold repaired here padded thousands
# of paths that met hold once routed, some of them setup-critical. Hold is
# repaired after the tree and on the extracted database in the ECO stage.
# Setup repair alone still mends hold misses, so the hold margin of this stage
# lies below any slack that the estimate can show.

set ::env(HOLD_SLACK_MARGIN) -1000
rename ::repair_timing_helper ::repair_timing_helper_both
proc ::repair_timing_helper { args } {
  ::repair_timing_helper_both -setup {*}$args
}
