# ============================================================================
# tag_eco.tcl
# Netlist ECO on a routed database
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(OUT_DIR)

# Reports and parasitics are named after the ECO.
set eco_name tag
if {[info exists ::env(ECO_NAME)]} {
  set eco_name $::env(ECO_NAME)
}
source $::env(SETTINGS)
source $flow_dir/common/platform.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/eco/settings.tcl
if {$design eq "igb_top"} {
  source $flow_dir/igb_top/reports.tcl
  set constrained_check check_constrained_top
} else {
  set constrained_check check_constrained
}

read_db $::env(IN_DB)
define_corners SS FF
read_platform_libs $macro_masters SS SS
read_platform_libs $macro_masters FF FF
if {[info exists ::env(PORT_SLOW)]} {
  read_liberty -corner SS $::env(PORT_SLOW)
  read_liberty -corner FF $::env(PORT_FAST)
}
source $flow_dir/common/rc.tcl
set_dont_use $eco_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set ::clock_tree_built 1
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
check_sdc_log $::env(SDC) $sdc_log
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc extract_and_read {name} {
  global out_dir
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/$name.spef
  }
}

extract_and_read ${eco_name}_before
report_corners ${eco_name}_before

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------

# The patch file names every edit. Nets whose pins change lose their wires
# later, so they are collected here.
set ::eco_cells   {}
set ::eco_touched {}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_add_cell {name master pins} {
  set block  [ord::get_db_block]
  set cell   [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net_name} $pins {
    set net [eco_net $net_name]
    [$inst findITerm $pin] connect $net
    dict set ::eco_touched $net_name 1
  }
  lappend ::eco_cells $inst
}

proc eco_move_load {inst_name pin old_name new_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_name} {
    error "eco: $inst_name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [eco_net $new_name]
  dict set ::eco_touched $old_name 1
  dict set ::eco_touched $new_name 1
}

proc eco_remove_cell {name} {
  set block [ord::get_db_block]
  set inst  [$block findInst $name]
  set box   [$inst getBBox]
  lappend ::eco_freed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::eco_touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  lappend ::eco_removed $name
}
set ::eco_removed {}
set ::eco_freed   {}

# A patch may give a cell its aim, in database units, in place of the
# mean of its pins.
set ::eco_aims [dict create]

source $::env(PATCH)

# Nets left with no pin at all are removed.
set emptied {}
dict for {name flag} $::eco_touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend emptied $name
    odb::dbNet_destroy $net
    dict unset ::eco_touched $name
  }
}
global_connect
puts "eco: [llength $::eco_cells] cells added, [llength $::eco_removed] removed, [llength $emptied] nets emptied"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The new decode takes the place of the old one, whose gates the placer
# had put between the register and the decode's loads: every new cell aims
# at the centre of the removed gates. Without removed gates, a cell aims at
# the mean of the pins that it joins, the cells of the patch placed in the
# order of the file, so that the later ones see the earlier ones.
proc pin_mean {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      }
      # A new cell stands at the origin until it is placed, so its aim
      # counts in its place, and one without an aim yet is left out.
      if {[lsearch -exact $::eco_cells $peer] >= 0} {
        if {![dict exists $placed [$peer getName]]} {
          continue
        }
        lassign [dict get $placed [$peer getName]] peer_x peer_y
        set sum_x [expr {$sum_x + $peer_x}]
        set sum_y [expr {$sum_y + $peer_y}]
        incr count
        continue
      }
      set box [$peer getBBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
      set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set placed {}
if {[llength $::eco_freed]} {
  set sum_x 0.0
  set sum_y 0.0
  foreach box $::eco_freed {
    lassign $box x0 y0 x1 y1
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
  }
  set centre [list [expr {round($sum_x / [llength $::eco_freed])}] [expr {round($sum_y / [llength $::eco_freed])}]]
  foreach inst $::eco_cells {
    dict set placed [$inst getName] $centre
  }
  puts [format "eco: new cells aim at %.3f %.3f um, the centre of the removed gates" \
    [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
} else {
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $::eco_cells {
      set place [pin_mean $inst $placed]
      if {$place ne ""} {
        dict set placed [$inst getName] $place
      }
    }
  }
}
dict for {name aim} $::eco_aims {
  dict set placed $name $aim
}
foreach inst $::eco_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: no place found for [$inst getName]"
  }
}

# Each new cell takes the run of filler cells and freed sites in a row
# nearest its aim that is wide enough, starting at a run piece's edge.
# Only the fillers that it covers are removed, and the remainder of a cut
# filler is filled again in the final stage.
proc place_in_runs {insts targets free_boxes} {
  global eco_room_rows
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set rows {}
  foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set runs {}
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend runs [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  foreach box $free_boxes {
    lassign $box x0 y0 x1 y1
    dict lappend runs $y0 [list $x0 $x1 {}]
  }
  set row_height [expr {round(0.270 * $dbu)}]
  set freed 0
  foreach inst $insts {
    lassign [dict get $targets [$inst getName]] aim_x aim_y
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost 1e18
    dict for {row_y pieces} $runs {
      set row_cost [expr {abs($row_y - ($aim_y - $row_height / 2))}]
      if {$row_cost > $eco_room_rows * $row_height || $row_cost >= $best_cost} {
        continue
      }
      set pieces [lsort -integer -index 0 $pieces]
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
          set best [list $row_y $start $first $last]
        }
      }
    }
    if {$best eq ""} {
      error "eco: no run of fill wide enough near [$inst getName]"
    }
    lassign $best row_y start first last
    set pieces [lsort -integer -index 0 [dict get $runs $row_y]]
    foreach piece [lrange $pieces $first $last] {
      if {[lindex $piece 2] ne ""} {
        odb::dbInst_destroy [$block findInst [lindex $piece 2]]
        incr freed
      }
    }
    dict set runs $row_y [lreplace $pieces $first $last]
    $inst setOrient [dict get $rows $row_y]
    $inst setLocation $start $row_y
    $inst setPlacementStatus PLACED
  }
  return $freed
}

set freed [place_in_runs $::eco_cells $placed $::eco_freed]
puts "eco: $freed filler cells removed to make room"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_cells $inst] >= 0} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $::eco_cells {
  lassign [dict get $placed [$inst getName]] x y
  lassign [$inst getLocation] px py
  set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
  set y [expr {$y - [[$inst getMaster] getHeight] / 2}]
  puts [format "eco: %-16s %-22s at %8.3f %8.3f um, %.2f um from its mean" [$inst getName] \
    [[$inst getMaster] getName] [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] \
    [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

if {[catch {global_route -start_incremental} message]} {
  puts "eco: $message"
  global_route -allow_congestion
  global_route -start_incremental
}
set rerouted 0
dict for {name flag} $::eco_touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
puts "eco: $rerouted nets routed again: [lsort [dict keys $::eco_touched]]"

flow_bounded_route $eco_route_limit -output_drc $out_dir/${eco_name}_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer -verbose 1
set markers [flow_finish_route]
puts "eco: $markers route markers left"
if {$markers > 0} {
  error "eco: the route keeps $markers markers"
}

extract_and_read ${eco_name}_after
$constrained_check
report_corners ${eco_name}_after

# ----------------------------------------------------------------------------
# Paths through the patch
# ----------------------------------------------------------------------------

# Every path through a rerouted net is listed with its slack, at both
# corners and both checks. A miss there is the patch's, and repair then
# runs. Paths elsewhere keep their release figures.
proc report_patch_paths {name} {
  global out_dir eco_setup_margin eco_hold_margin
  set block [ord::get_db_block]
  set report [open $out_dir/$name.rpt w]
  puts $report "# Generated by flow/eco/tag_eco.tcl"
  puts $report [format "%-6s %-5s %10s  %s" corner check slack_ps endpoint]
  set kinds {}
  foreach corner {SS FF} {
    foreach {check delay margin} [list setup max $eco_setup_margin hold min $eco_hold_margin] {
      set nets {}
      dict for {net_name flag} $::eco_touched {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
          lappend nets [sta::db_net_to_sta $net]
        }
      }
      foreach path [find_timing_paths -corner $corner -path_delay $delay -through $nets \
          -group_path_count 200 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        puts $report [format "%-6s %-5s %10.1f  %s" $corner $check $slack [get_full_name [get_property $path endpoint]]]
        if {$slack < $margin} {
          dict incr kinds $check
        }
      }
    }
  }
  close $report
  return $kinds
}

set miss_kinds [report_patch_paths ${eco_name}_paths]
set misses [expr {[dict exists $miss_kinds setup] ? [dict get $miss_kinds setup] : 0}]
incr misses [expr {[dict exists $miss_kinds hold] ? [dict get $miss_kinds hold] : 0}]
puts "eco: $misses paths through the patch miss their margin"

if {$misses > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  # Repair may size and buffer only the new cells and the nets of the
  # patch. Every other cell and net is held.
  set held_insts {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::eco_cells $inst] < 0} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $::eco_touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  global_route -start_incremental
  if {[dict exists $miss_kinds setup]} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
  }
  if {[dict exists $miss_kinds hold]} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  # New and resized cells go into fill again, from where repair left them.
  set moving {}
  set targets {}
  set free_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[dict exists $before $name]} {
      set old [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
      lassign [lrange [dict get $before $name] 1 2] old_x old_y
      lappend free_boxes [list $old_x $old_y [expr {$old_x + [$old getWidth]}] [expr {$old_y + [$old getHeight]}]]
    }
    lappend moving $inst
    dict set targets $name [list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
  }
  set freed_repair [place_in_runs $moving $targets $free_boxes]
  puts "eco: repair: [llength $moving] cells placed in fill, $freed_repair filler cells removed"
  foreach inst $moving {
    if {[lsearch -exact $::eco_cells $inst] < 0} {
      lappend ::eco_cells $inst
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
        && [lsearch -exact $::eco_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  set touched {}
  foreach inst [$block getInsts] {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: repair: [dict size $touched] nets routed again"
  flow_bounded_route $eco_route_limit -output_drc $out_dir/${eco_name}_repair_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer -verbose 1
  set markers [flow_finish_route]
  if {$markers > 0} {
    error "eco: the route keeps $markers markers after repair"
  }
  extract_and_read ${eco_name}_repair
  $constrained_check
  report_corners ${eco_name}_repair
  set left [report_patch_paths ${eco_name}_paths_repair]
  if {[dict size $left] > 0} {
    error "eco: paths through the patch still miss after repair: $left"
  }
}

check_placement -verbose
write_db $::env(OUT_DB)
