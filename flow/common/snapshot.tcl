# Snapshots of a database, to tell what an ECO changed

# Master, place and orientation of every cell, and its status with status 1
proc cell_snapshot { block {status 0} } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { $status } {
      lappend entry [$inst getPlacementStatus]
    }
    dict set cells [$inst getName] $entry
  }
  return $cells
}

# Pins of every signal net
proc net_snapshot { block } {
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list "" [$bterm getName]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
