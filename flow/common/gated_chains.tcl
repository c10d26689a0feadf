# ============================================================================
# gated_chains.tcl
# Scan chain order by clock gate and location
# ============================================================================

# ----------------------------------------------------------------------------
# Clock gate groups
# ----------------------------------------------------------------------------

# Returns the instance that drives a flop's clock net, seen through plain
# buffers, so flops behind one clock gate share a group. Flops clocked
# straight from a port or the clock mux share that driver's group.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set group "root"
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set group [$driver getName]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return $group
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Serpentine of horizontal strips over FLOPS ({name x y} each), as names.
proc serpentine {flops strip} {
  set low  [lindex [lsort -integer -index 2 $flops] 0 2]
  set rows {}
  foreach flop $flops {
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
  return $order
}

# Splits FLOPS into COUNT chains of equal length. The flops are grouped by
# clock gate, each group is ordered as a serpentine of strips at least
# STRIP high,
# and the groups follow one another by their centres in a serpentine of
# bands BAND high, so a shift wire crosses from one gate's branch to
# another only where a group ends.
proc order_chains_by_gate {flops count strip band} {
  set block  [ord::get_db_block]
  set groups {}
  foreach flop $flops {
    dict lappend groups [clock_group [$block findInst [lindex $flop 0]]] $flop
  }

  set centres {}
  dict for {group members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      incr x [lindex $flop 1]
      incr y [lindex $flop 2]
    }
    set size [llength $members]
    lappend centres [list $group [expr {$x / $size}] [expr {$y / $size}]]
  }

  # A group spread thinly over the die gets strips as high as the mean
  # spacing of its flops, or its shift wires cross the die once a strip.
  set order {}
  foreach group [serpentine $centres $band] {
    set members [dict get $groups $group]
    set xs [lsort -integer [lmap flop $members {lindex $flop 1}]]
    set ys [lsort -integer [lmap flop $members {lindex $flop 2}]]
    set area [expr {double([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0])}]
    set height [expr {max($strip, round(sqrt(2.0 * $area / [llength $members])))}]
    lappend order {*}[serpentine $members $height]
  }
  puts "scan: [llength $flops] flops behind [dict size $groups] clock drivers"

  set total  [llength $order]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {($i * $total) / $count}]
    set last  [expr {(($i + 1) * $total) / $count - 1}]
    lappend chains [lrange $order $first $last]
  }
  return $chains
}
