# Scan chains ordered by clock leaf, once the tree is built
#
# The chains are stitched by location at placement, before the tree exists,
# so about half the hops joined flops on different leaves, and a hop whose
# capture leaf runs late needs hold buffers. Each chain keeps its flops and
# ports. Its units (a flop, or a synchronizer's stages in order) are grouped
# by the leaf net of their first flop, the groups in the order in which the
# chain first reached them and the units of a group in their old order. The
# buffers and inverter pairs that served only the old hops are removed. The
# port buffers stay.

namespace eval scan_order {
  variable block [ord::get_db_block]

  proc driver { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return $iterm
      }
    }
    return "NULL"
  }

  proc is_buffer { inst } {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
  }

  # Next scan input, or the scan output port, behind a net through buffers
  # and pairs of inverters
  proc next_stop { net buffers_name {inverted 0} } {
    upvar $buffers_name buffers
    set found {}
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && !$inverted } {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match SDF* [[$inst getMaster] getName]] } {
        if { [[$iterm getMTerm] getName] eq "SI" } {
          if { $inverted } {
            error "Scan input of [$inst getName] sits behind an odd number of inverters."
          }
          lappend found [list flop $inst]
        }
      } elseif { [is_buffer $inst] } {
        set before [llength $buffers]
        lappend buffers $inst
        set parity [expr { [string match INV* [[$inst getMaster] getName]] ? !$inverted : $inverted }]
        set below [next_stop [[$inst findITerm Y] getNet] buffers $parity]
        if { [llength $below] == 0 } {
          set buffers [lrange $buffers 0 [expr { $before - 1 }]]
        }
        lappend found {*}$below
      }
    }
    return $found
  }

  proc sync_parent { inst } {
    set parent [regsub {[./][^./]+$} [$inst getName] ""]
    foreach pattern $::env(SCAN_SYNC_PATTERNS) {
      if { [string match $pattern $parent] } {
        return $parent
      }
    }
    return ""
  }

  proc reorder { index } {
    variable block
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    # The chain's head net lies behind the input port's own buffer
    set head [$scan_in getNet]
    foreach iterm [$head getITerms] {
      set inst [$iterm getInst]
      if { [string match input* [$inst getName]] && [is_buffer $inst] } {
        set head [[$inst findITerm Y] getNet]
      }
    }

    # The old order, and the buffers on its hops
    set flops {}
    set buffers {}
    set net $head
    set tail_pin "NULL"
    while { 1 } {
      set stops [next_stop $net buffers]
      if { [llength $stops] != 1 } {
        error "Chain $index: [llength $stops] scan stops behind net [$net getName]."
      }
      lassign [lindex $stops 0] kind object
      if { $kind eq "port" } {
        break
      }
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    }
    if { [$scan_out getName] ne [$object getName] } {
      error "Chain $index ends on [$object getName], not on its own scan output."
    }

    # The scan output's own buffer takes the new last flop
    set port_net [$scan_out getNet]
    set out_driver [driver $port_net]
    if { $out_driver ne "NULL" && [string match output* [[$out_driver getInst] getName]] } {
      set tail_pin [[$out_driver getInst] findITerm A]
      set buffers [lsearch -all -inline -not -exact $buffers [$out_driver getInst]]
    }

    # Units by leaf
    set units {}
    set unit {}
    set unit_parent ""
    foreach flop $flops {
      set parent [sync_parent $flop]
      if { [llength $unit] > 0 && ($parent eq "" || $parent ne $unit_parent) } {
        lappend units $unit
        set unit {}
      }
      lappend unit $flop
      set unit_parent $parent
    }
    lappend units $unit
    set groups [dict create]
    foreach unit $units {
      dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set order {}
    dict for {leaf members} $groups {
      foreach unit $members {
        lappend order {*}$unit
      }
    }

    # Old hops off, hop-only buffers out, new hops on
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    if { $tail_pin ne "NULL" } {
      $tail_pin disconnect
    } else {
      $scan_out disconnect
    }
    set removed 0
    foreach buffer [lreverse $buffers] {
      set output [[$buffer findITerm Y] getNet]
      if { [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
      }
    }
    set previous $head
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    if { $tail_pin ne "NULL" } {
      $tail_pin connect $previous
    } else {
      $scan_out connect $previous
    }

    set before 0
    set after 0
    foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
      if { [[$first findITerm CLK] getNet] ne [[$second findITerm CLK] getNet] } {
        incr before
      }
    }
    foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
      if { [[$first findITerm CLK] getNet] ne [[$second findITerm CLK] getNet] } {
        incr after
      }
    }
    puts [format "Scan chain %2d: %5d flops on %3d leaves, hops across leaves %4d before, %4d after, %d hop buffers removed" \
      $index [llength $flops] [dict size $groups] $before $after $removed]
  }
}

foreach chain $::env(SCAN_CHAINS) {
  scan_order::reorder [lindex [split $chain :] 1]
}
