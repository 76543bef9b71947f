# Taps in the row pieces that the tap insertion left short
#
# Every site must lie within tap_distance (set by the hook that sources
# this) of a tap centre in its own row piece.

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set reach [ord::microns_to_dbu $tap_distance]

# Tap centres by row height
set centres [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" && [$inst isPlaced] } {
    set box [$inst getBBox]
    dict lappend centres [$box yMin] [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
}

set added 0
set pieces 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  set site [[$row getSite] getWidth]
  set inside {}
  if { [dict exists $centres $y] } {
    foreach x [dict get $centres $y] {
      if { $x >= $x0 && $x <= $x1 } {
        lappend inside $x
      }
    }
  }

  # Gaps wider than two reaches, counting the row ends as half gaps
  set previous [expr { $x0 - $reach }]
  set short 0
  foreach next [concat [lsort -integer $inside] [expr { $x1 + $reach }]] {
    set gap [expr { $next - $previous }]
    if { $gap > 2 * $reach } {
      set count [expr { int(ceil(double($gap) / (2 * $reach))) - 1 }]
      for { set k 1 } { $k <= $count } { incr k } {
        set centre [expr { $previous + $k * $gap / ($count + 1) }]
        set left [expr { $x0 + (($centre - $tap_width / 2 - $x0) / $site) * $site }]
        set left [expr { max($x0, min($left, $x1 - $tap_width)) }]
        set inst [odb::dbInst_create $block $tap_master "TAP_FILL_[incr added]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
      }
      set short 1
    }
    set previous $next
  }
  incr pieces $short
}
puts "Taps added by script: $added in $pieces row pieces"
