# ============================================================================
# chains.tcl
# Scan chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

# Returns a dict from clock name to a list of {name x y} for every SDFH
# flop, with the clock taken from the timer, so flops behind clock gates
# count with their root clock. A flop with no clock or two is an error.
proc scan_flops_by_clock {} {
  set block [ord::get_db_block]
  set flops {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name   [$inst getName]
    set clocks [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] clocks]
    if {[llength $clocks] != 1} {
      lappend faults "$name has [llength $clocks] clocks"
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend flops [get_name [lindex $clocks 0]] [list $name $x $y]
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "scan: $fault"
    }
    error "scan: [llength $faults] flops without exactly one clock"
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Splits the flops into COUNT chains of equal length in bands from south to
# north, and orders each band in a serpentine of horizontal strips, so that
# every shift wire runs to a near neighbour.
proc order_chains {flops count strip} {
  set flops  [lsort -integer -index 2 $flops]
  set total  [llength $flops]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {($i * $total) / $count}]
    set last  [expr {(($i + 1) * $total) / $count - 1}]
    set band  [lrange $flops $first $last]
    set low   [lindex $band 0 2]
    set rows  {}
    foreach flop $band {
      dict lappend rows [expr {([lindex $flop 2] - $low) / $strip}] $flop
    }
    set order {}
    foreach row [lsort -integer [dict keys $rows]] {
      set cells [lsort -integer -index 1 [dict get $rows $row]]
      if {$row % 2} {
        set cells [lreverse $cells]
      }
      lappend order {*}[lmap cell $cells {lindex $cell 0}]
    }
    lappend chains $order
  }
  return $chains
}

# A chain must not end on a flop that matches one of PATTERNS (the first
# stage of a synchronizer), so such a last flop trades places with the
# nearest flop before it that matches none.
proc keep_chain_end {order patterns} {
  set end [expr {[llength $order] - 1}]
  for {set i $end} {$i >= 0} {incr i -1} {
    set name [lindex $order $i]
    set held 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set held 1
      }
    }
    if {!$held} {
      break
    }
  }
  if {$i < 0} {
    error "scan: every flop of a chain matches $patterns"
  }
  if {$i != $end} {
    set tail [lindex $order $end]
    lset order $end [lindex $order $i]
    lset order $i $tail
  }
  return $order
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

# Connects one chain: SCAN_IN's net to the first flop's SI, each QN to the
# next SI, and the last QN to the input of the buffer that drives
# SCAN_OUT. Every SE goes onto ENABLE_NET. The tie cells that held SI and
# SE are removed once nothing reads them. The swap marked the tie nets
# dont_touch, which is lifted here to move their pins.
proc stitch_chain {order scan_in scan_out enable_net} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm $scan_in] getNet]
  set previous $in_net
  foreach name $order {
    set flop [$block findInst $name]
    foreach pin {SI SE} {
      set iterm [$flop findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
      }
      $iterm disconnect
      if {$old ne "NULL"} {
        remove_idle_tie $old
      }
    }
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $enable_net
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_scan_qn]
      [$flop findITerm QN] connect $previous
    }
  }

  # The output port already has its buffer, fed by a tie cell.
  set out_net [[$block findBTerm $scan_out] getNet]
  set driver {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {}} {
    [$block findBTerm $scan_out] disconnect
    [$block findBTerm $scan_out] connect $previous
    return
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $previous
      if {$old ne "NULL"} {
        remove_idle_tie $old
      }
    }
  }
}

# A net whose only pins are a tie cell's output is removed with the cell.
proc remove_idle_tie {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]]} {
    return
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match TIE* [[$inst getMaster] getName]]} {
    return
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# Follows a chain from SCAN_IN to SCAN_OUT through buffers and inverters
# and returns its flops in order. Repair may route a shift wire through a
# functional inverter and a second one of its own, so inverters count, and
# each step must reach exactly one SI pin, or at the end the output port,
# through an even number of them, or the chain is broken.
proc trace_chain {scan_in scan_out} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm $scan_in] getNet]
  set flops {}
  set seen  {}
  while 1 {
    set targets {}
    set front [list [list $net 0]]
    set visited {}
    while {[llength $front]} {
      set next {}
      foreach item $front {
        lassign $item current inverted
        if {[dict exists $visited [$current getName],$inverted]} {
          continue
        }
        dict set visited [$current getName],$inverted 1
        foreach bterm [$current getBTerms] {
          if {[$bterm getName] eq $scan_out && !$inverted} {
            lappend targets port
          }
        }
        foreach iterm [$current getITerms] {
          if {[$iterm getIoType] ne "INPUT"} {
            continue
          }
          set inst   [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            if {!$inverted} {
              lappend targets $inst
            }
          } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
              lappend next [list $out [expr {[string match INV* $master] ? !$inverted : $inverted}]]
            }
          }
        }
      }
      set front $next
    }
    if {[llength $targets] != 1} {
      error "scan: chain from $scan_in reaches [llength $targets] scan inputs after [llength $flops] flops"
    }
    set target [lindex $targets 0]
    if {$target eq "port"} {
      return $flops
    }
    if {[dict exists $seen [$target getName]]} {
      error "scan: chain from $scan_in loops at [$target getName]"
    }
    dict set seen [$target getName] 1
    lappend flops [$target getName]
    set net [[$target findITerm QN] getNet]
  }
}
