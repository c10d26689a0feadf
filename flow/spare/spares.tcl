# ============================================================================
# spares.tcl
# Spare cluster placement and ties on a routed database
# ============================================================================

proc spare_um {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$value / double($dbu)}]
}

proc spare_dbu {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {round($value * $dbu)}]
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------

# Macro boxes grown by their halo, and partition boxes, in database units
proc spare_obstacles {halo} {
  set grow [spare_dbu $halo]
  set macros {}
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    if {[string match fake* [$master getName]]} {
      lappend macros $rect
    } else {
      lappend blocks $rect
    }
  }
  return [list $macros $blocks]
}

proc spare_inside {x y rects} {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# A centre on a macro or its halo moves to the nearest point just outside,
# inside the core, that no other macro covers.
proc spare_clear {x y macros core} {
  lassign $core cx0 cy0 cx1 cy1
  set step [spare_dbu 0.54]
  for {set round 0} {$round < 8 && [spare_inside $x $y $macros]} {incr round} {
    set best {}
    set best_cost 1e18
    foreach rect $macros {
      lassign $rect x0 y0 x1 y1
      if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} {
        continue
      }
      foreach place [list [list [expr {$x0 - $step}] $y] [list [expr {$x1 + $step}] $y] \
          [list $x [expr {$y0 - $step}]] [list $x [expr {$y1 + $step}]]] {
        lassign $place px py
        if {$px < $cx0 || $px > $cx1 || $py < $cy0 || $py > $cy1} {
          continue
        }
        set cost [expr {abs($px - $x) + abs($py - $y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $place
        }
      }
    }
    if {$best eq ""} {
      return {}
    }
    lassign $best x y
  }
  if {[spare_inside $x $y $macros]} {
    return {}
  }
  return [list $x $y]
}

proc spare_median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Grid centres first, then one at the registers' median of each focus area.
# Each entry is a name, the centre in database units and its origin.
proc spare_centres {pitch merge focus halo reach} {
  set block [ord::get_db_block]
  set core_box [$block getCoreArea]
  set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
  lassign $core cx0 cy0 cx1 cy1
  lassign [spare_obstacles $halo] macros blocks

  set columns [expr {int(ceil(($cx1 - $cx0) / double([spare_dbu $pitch])))}]
  set rows    [expr {int(ceil(($cy1 - $cy0) / double([spare_dbu $pitch])))}]
  set step_x  [expr {($cx1 - $cx0) / double($columns)}]
  set step_y  [expr {($cy1 - $cy0) / double($rows)}]
  puts [format "spares: grid of %d x %d, pitch %.2f x %.2f um" $columns $rows [spare_um $step_x] [spare_um $step_y]]

  set kept {}
  set dropped 0
  set moved 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($cx0 + ($column + 0.5) * $step_x)}]
      set y [expr {round($cy0 + ($row + 0.5) * $step_y)}]
      if {[spare_inside $x $y $blocks]} {
        incr dropped
        continue
      }
      set place [spare_clear $x $y $macros $core]
      if {$place eq ""} {
        incr dropped
        continue
      }
      if {$place ne [list $x $y]} {
        incr moved
      }
      lassign $place x y
      set near 0
      foreach entry $kept {
        lassign $entry name kx ky
        if {abs($kx - $x) + abs($ky - $y) < [spare_dbu $merge]} {
          set near 1
          break
        }
      }
      if {$near} {
        incr dropped
        continue
      }
      lappend kept [list grid_${row}_${column} $x $y grid]
    }
  }
  puts "spares: [llength $kept] grid centres, $moved moved off a macro, $dropped dropped"

  foreach {area pattern} $focus {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      error "spares: no register matches the focus area $area ($pattern)"
    }
    set place [spare_clear [spare_median $xs] [spare_median $ys] [concat $macros $blocks] $core]
    if {$place eq ""} {
      error "spares: no free place near the focus area $area"
    }
    lassign $place x y
    puts [format "spares: focus %-14s %5d registers, centre %.2f %.2f um" $area [llength $xs] [spare_um $x] [spare_um $y]]
    lappend kept [list $area $x $y focus]
  }

  # Where the grid leaves a logic cell farther than the reach from every
  # centre, as in the narrow channels beside the partitions, a centre is
  # added at the farthest such cell, until none is left.
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set limit [spare_dbu $reach]
  for {set added 0} {$added < 64} {incr added} {
    set far_cell {}
    set far_distance 0
    foreach cell $cells {
      lassign $cell x y
      set nearest 1e18
      foreach entry $kept {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $far_distance} {
        set far_distance $nearest
        set far_cell $cell
      }
    }
    if {$far_distance <= $limit} {
      break
    }
    lassign $far_cell x y
    set place [spare_clear $x $y $macros $core]
    if {$place eq ""} {
      error "spares: no free place near the cell at [spare_um $x] [spare_um $y] um"
    }
    lassign $place x y
    puts [format "spares: reach centre at %.2f %.2f um, %.2f um from the nearest" [spare_um $x] [spare_um $y] [spare_um $far_distance]]
    lappend kept [list reach_$added $x $y reach]
  }
  return $kept
}

# ----------------------------------------------------------------------------
# Fill runs
# ----------------------------------------------------------------------------

# Runs of filler cells in each row, by the row's y, each piece its x span
# and the filler's name. Pieces that touch form a run.
proc spare_fill_runs {} {
  set block [ord::get_db_block]
  set runs {}
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend runs [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  dict for {row_y pieces} $runs {
    dict set runs $row_y [lsort -integer -index 0 $pieces]
  }
  set ::spare_runs $runs
  set ::spare_rows {}
  foreach row [$block getRows] {
    dict set ::spare_rows [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set ::spare_row_ys [lsort -integer [dict keys $runs]]
  return [dict size $runs]
}

# The instance takes the run nearest its aim that is wide enough, starting
# at the run's first piece. Only the fillers that it covers are removed;
# the rest of the last one is free again and is filled in the final step.
proc spare_place {inst aim_x aim_y room_rows} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  set best_cost 1e18
  foreach row_y $::spare_row_ys {
    set row_cost [expr {abs($row_y + $height / 2 - $aim_y)}]
    if {$row_cost > $room_rows * $height || $row_cost >= $best_cost} {
      continue
    }
    set pieces [dict get $::spare_runs $row_y]
    set count [llength $pieces]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $pieces $first] start end
      set last $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $pieces $last+1 0] == $end} {
        incr last
        set end [lindex $pieces $last 1]
      }
      if {$end - $start < $width} {
        continue
      }
      set cost [expr {$row_cost + abs($start + $width / 2 - $aim_x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row_y $start $first $last $end]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no run of fill wide enough near [$inst getName]"
  }
  lassign $best row_y start first last end
  set pieces [dict get $::spare_runs $row_y]
  set removed 0
  foreach piece [lrange $pieces $first $last] {
    if {[lindex $piece 2] ne ""} {
      odb::dbInst_destroy [$block findInst [lindex $piece 2]]
      incr removed
    }
  }
  set rest {}
  if {$start + $width < $end} {
    set rest [list [list [expr {$start + $width}] $end {}]]
  }
  dict set ::spare_runs $row_y [lreplace $pieces $first $last {*}$rest]
  $inst setOrient [dict get $::spare_rows $row_y]
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  return $removed
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Every signal input of a spare but a flop's clock goes to its cluster's
# tie-low net. Outputs stay open. A cluster added for reach leaves out the
# kinds in reach_skip.
proc spare_build {centres kinds tie_master prefix room_rows clock_pin reach_skip} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set tie   [$db findMaster $tie_master]
  if {$tie eq "NULL"} {
    error "spares: no master $tie_master"
  }
  set spares {}
  set ties {}
  set removed 0
  set index 0
  foreach entry $centres {
    lassign $entry area x y origin
    set cluster [format "%s_%02d" $prefix $index]
    set net [odb::dbNet_create $block ${cluster}_low]
    set tie_cell [odb::dbInst_create $block $tie ${cluster}_tielo]
    foreach mterm [$tie getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        [$tie_cell findITerm [$mterm getName]] connect $net
      }
    }
    set members {}
    foreach {kind master_name count} $kinds {
      if {$origin eq "reach" && $kind in $reach_skip} {
        continue
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master ${cluster}_${kind}${copy}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && !([$master isSequential] && [[$iterm getMTerm] getName] eq $clock_pin)} {
            $iterm connect $net
          }
        }
        lappend members $inst
      }
    }
    lappend members $tie_cell
    foreach inst $members {
      incr removed [spare_place $inst $x $y $room_rows]
    }
    lappend spares {*}[lrange $members 0 end-1]
    lappend ties $tie_cell
    dict set ::spare_cluster_places $cluster [list $area $origin $x $y]
    dict set ::spare_members $cluster [lmap inst $members {$inst getName}]
    incr index
  }
  return [list $spares $ties $removed]
}
set ::spare_cluster_places {}
set ::spare_members  {}

proc spare_join_regions {insts} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} {
      continue
    }
    set joined 0
    foreach box [$region getBoundaries] {
      foreach inst $insts {
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
            [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
    puts "spares: $joined spares and ties join the region [$region getName]"
  }
}

# ----------------------------------------------------------------------------
# Spare flop clocks
# ----------------------------------------------------------------------------

# The domain of a clock net: the net at the top of its buffer chain, past
# any clock gate, and the first clock gate on the way up, empty where none
# stops the clock.
proc spare_clock_domain {net} {
  if {[dict exists $::spare_domains [$net getName]]} {
    return [dict get $::spare_domains [$net getName]]
  }
  set gate ""
  set current $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [spare_net_driver $current]
    if {$driver eq "" || ![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} {
      break
    }
    if {$gate eq "" && [string match ICG* [[$driver getMaster] getName]]} {
      set gate [$driver getName]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          !([string match ICG* [[$driver getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK")} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      break
    }
    set current $input
  }
  set domain [list [$current getName] $gate]
  dict set ::spare_domains [$net getName] $domain
  return $domain
}
set ::spare_domains {}

proc spare_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A leaf is a net that clocks flip-flops alone, driven by a buffer, an
# inverter or a clock gate. Macro branches, which run early by the skew
# schedule, clock SRAMs and clock gates and are left out. Each leaf comes
# with the centres of its driver and sinks and its domain. The registers
# come with their centres and the domains of their clock nets.
proc spare_clock_leaves {clock_pin prefix} {
  set block [ord::get_db_block]
  set nets {}
  set ::spare_registers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]] || [string match ${prefix}_* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set box [$inst getBBox]
    lappend ::spare_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] [spare_clock_domain $net]]
    dict set nets [$net getName] $net
  }
  set found {}
  dict for {name net} $nets {
    set driver [spare_net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} {
      continue
    }
    set flops_only 1
    set points {}
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {$sink ne $driver && ![regexp {^(SDFH|DFFH)} [[$sink getMaster] getName]]} {
        set flops_only 0
      }
      set box [$sink getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$flops_only} {
      lappend found [list $name $points [spare_clock_domain $net]]
    }
  }
  return $found
}

# Each spare flop takes the domain that most registers within the radius
# share, so that it serves a fix of the logic around it, and joins the
# nearest leaf of that domain. A leaf's distance is that of its nearest
# pin, where the new branch leaves its wire. The leaf nets lose their
# wires, so that the incremental route takes them again with the new sink.
proc spare_clock_flops {flops leaves clock_pin radius} {
  set block [ord::get_db_block]
  set limit [spare_dbu $radius]
  set touched {}
  set worst 0
  set gated 0
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set votes {}
    foreach register $::spare_registers {
      lassign $register rx ry domain
      if {abs($rx - $x) + abs($ry - $y) <= $limit} {
        dict incr votes $domain
      }
    }
    set domain {}
    set most 0
    dict for {candidate count} $votes {
      if {$count > $most} {
        set most $count
        set domain $candidate
      }
    }
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf name points leaf_domain
      if {$domain ne "" && $leaf_domain ne $domain} {
        continue
      }
      foreach {lx ly} $points {
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $name
          set best_domain $leaf_domain
        }
      }
    }
    if {$best eq ""} {
      error "spares: no clock leaf of the domain $domain for [$inst getName]"
    }
    [$inst findITerm $clock_pin] connect [$block findNet $best]
    dict set touched $best 1
    set worst [expr {max($worst, $best_distance)}]
    lassign $best_domain root gate
    if {$gate ne ""} {
      incr gated
    }
    dict set ::spare_leaves [$inst getName] [list $best [spare_um $best_distance] $root $gate]
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "spares: %d flops on %d clock leaves, %d of them behind a clock gate, the farthest %.2f um from its leaf" \
    [llength $flops] [dict size $touched] $gated [spare_um $worst]]
  return [dict keys $touched]
}
set ::spare_leaves {}

# ----------------------------------------------------------------------------
# Timing after the stage
# ----------------------------------------------------------------------------

# The spares load no net of the start design but the clock leaves, so a
# miss here lies on a path that no repair of the spares' own nets can
# mend, and the stage stops.
proc spare_slack_gate {} {
  set misses {}
  foreach corner [flow_corner_names] {
    foreach {check delay} {setup max hold min} {
      foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < 0} {
          lappend misses [format "%s %s %.1f ps at %s" $corner $check $slack \
            [get_full_name [get_property $path endpoint]]]
        }
      }
    }
  }
  if {[llength $misses]} {
    error "spares: timing misses after the stage: [join $misses {; }]"
  }
  puts "spares: setup and hold met at every corner, no repair needed"
}

# One line a cell: cluster, instance, kind, master, place and the cluster's
# centre, for the integrator's list and the run record.
proc spare_report {path} {
  set block [ord::get_db_block]
  set report [open $path w]
  puts $report "# Generated by flow/spare/spares.tcl"
  puts $report [format "%-10s %-14s %-24s %-10s %10s %10s %-6s %-14s %s" \
    cluster instance master role x_um y_um orient area "clock_leaf distance_um root gate"]
  dict for {cluster info} $::spare_cluster_places {
    lassign $info area origin cx cy
    foreach name [dict get $::spare_members $cluster] {
      set inst [$block findInst $name]
      set role [expr {[string match *_tielo $name] ? "tie" : "spare"}]
      lassign [$inst getLocation] x y
      set leaf -
      if {[dict exists $::spare_leaves $name]} {
        lassign [dict get $::spare_leaves $name] leaf_net distance root gate
        set leaf [format "%s %.2f %s %s" $leaf_net $distance $root [expr {$gate eq "" ? "free" : $gate}]]
      }
      puts $report [format "%-10s %-14s %-24s %-10s %10.3f %10.3f %-6s %-14s %s" $cluster $name \
        [[$inst getMaster] getName] $role [spare_um $x] [spare_um $y] [$inst getOrient] $area $leaf]
    }
  }
  close $report
}
