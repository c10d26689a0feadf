# ============================================================================
# check_floorplan.tcl
# Port partition floorplan and scan target check
# ============================================================================

# Reads DEF (the placed or floorplanned partition) and SETTINGS (the flow's
# settings), prints one line for each item, and exits 1 if any fails.

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(SETTINGS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# From the specification's floorplan, power and scan sections.
set spec_aspect        2.0
set spec_utilization   0.53
set spec_top_layer     M6
set spec_spine_share   [expr {1.0 / 3}]
set spec_fifo_gap      8.0
set spec_slvt_share    0.25
set spec_sides {
  west  {mac_* rx_clk}
  east  {lnk_* cfg_* core_clk}
  south {scan_* core_rst_n rx_rst_n}
}

# Limits of this check, not of the specification: the column may stand a
# site grid step either side of 8 um, the macro halo must hold at least
# one cell row, a placed core above 65% has lost the margin that the 53%
# start left, and an M6 strap gap above 10 um leaves a macro fed from
# afar.
set fifo_gap_tolerance 1.0
set least_halo         0.27
set placed_ceiling     0.65
set strap_gap_ceiling  10.0

set failures 0
proc verdict {ok item text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

verdict [expr {abs($outline_aspect - $spec_aspect) < 1e-6}] settings.aspect "outline_aspect $outline_aspect, target $spec_aspect"
verdict [expr {abs($target_utilization - $spec_utilization) < 1e-6}] settings.utilization "target_utilization $target_utilization, target $spec_utilization"
verdict [expr {$top_layer eq $spec_top_layer && [lindex [split $signal_layers -] end] eq $spec_top_layer}] \
  settings.layers "signal layers $signal_layers, top layer $top_layer"
verdict [expr {$spine_track_share >= $spec_spine_share}] settings.spine "spine_track_share $spine_track_share"
verdict [expr {abs($fifo_west_gap - $spec_fifo_gap) <= $fifo_gap_tolerance}] settings.column "fifo_west_gap $fifo_west_gap um"
verdict [expr {$fifo_halo >= $least_halo}] settings.halo "fifo_halo $fifo_halo um"
foreach {side patterns} $spec_sides {
  set listed [set pins_$side]
  set missing [lmap pattern $patterns {expr {$pattern in $listed ? [continue] : $pattern}}]
  set foreign {}
  foreach {other other_patterns} $spec_sides {
    if {$other ne $side} {
      lappend foreign {*}[lmap pattern $other_patterns {expr {$pattern in $listed ? $pattern : [continue]}}]
    }
  }
  verdict [expr {![llength $missing] && ![llength $foreign]}] settings.pins.$side \
    "missing {$missing}, from other edges {$foreign}"
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_platform_lefs $macro_masters
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
# Highest routing level that a net's wire reaches, vias included
proc wire_top_level {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      set level [expr {max($level, [$layer getRoutingLevel])}]
    }
  }
  return $level
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Outline
set aspect [expr {double([$die dy]) / [$die dx]}]
verdict [expr {abs($aspect - $spec_aspect) < 0.005}] outline.aspect \
  [format "die %.3f x %.3f um, height over width %.4f" [um [$die dx]] [um [$die dy]] $aspect]

# Utilization: cells, taps and macros over the core.
set cell_area  0.0
set macro_area 0.0
set counts [dict create R 0 L 0 SL 0]
set plain_flops {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isFiller] || [string match FILLER* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
  if {[regexp {^DFF} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict [expr {$unplaced == 0}] placement.placed "$unplaced cells unplaced"
verdict [expr {$utilization <= $placed_ceiling}] utilization \
  [format "%.1f%% (cells %.1f, macros %.1f, core %.1f um2), ceiling %.0f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $placed_ceiling}]]
set cells_total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt [expr {double([dict get $counts SL]) / max(1, $cells_total)}]
verdict [expr {$slvt <= $spec_slvt_share}] vt.slvt [format "%.1f%% of %d cells" [expr {100 * $slvt}] $cells_total]

# FIFO column: position, orientation by pin side, keep-out.
set fifos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $fifo_master} {
    lappend fifos $inst
  }
}
verdict [expr {[llength $fifos] == $fifo_count}] macros.count "[llength $fifos] $fifo_master"
foreach inst $fifos {
  set name [$inst getName]
  set box  [$inst getBBox]
  set gap  [um [expr {[$box xMin] - [$die xMin]}]]
  verdict [expr {abs($gap - $spec_fifo_gap) <= $fifo_gap_tolerance}] macros.column \
    [format "%s west edge %.3f um from the die edge" $name $gap]

  set east 0
  set west 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
      incr east
    } else {
      incr west
    }
  }
  verdict [expr {$east > 0 && $west == 0}] macros.orientation \
    "$name [$inst getOrient], $east signal pins east, $west west"

  set halo  [expr {round($fifo_halo * $dbu)}]
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [[$other getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax] + $halo && [$obox xMax] > [$box xMin] - $halo &&
        [$obox yMin] < [$box yMax] + $halo && [$obox yMax] > [$box yMin] - $halo} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] macros.keepout "$name: $intruders cells within $fifo_halo um"
}

# Pin sides
set side_faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set box  [$bterm getBBox]
  set side ""
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  set wanted ""
  foreach {spec_side patterns} $spec_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $spec_side
      }
    }
  }
  if {$wanted eq "" || $side ne $wanted} {
    lappend side_faults "$name on '$side', wanted '$wanted'"
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getRoutingLevel]
      if {$layer > [[[ord::get_db_tech] findLayer $spec_top_layer] getRoutingLevel]} {
        lappend side_faults "$name on [[$pin_box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {![llength $side_faults]}] pins "[llength $side_faults] faults [lrange $side_faults 0 4]"

# Routing layers: no signal or supply shape above the top layer.
set top_level [[[ord::get_db_tech] findLayer $spec_top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_top_level $wire] > $top_level} {
    lappend high [$net getName]
  }
}
verdict [expr {![llength $high]}] layers "[llength [lsort -unique $high]] nets above $spec_top_layer"

# M6: reserved share, spread of the bands, and straps over the full height.
set spine  [[ord::get_db_tech] findLayer $spine_layer]
set pitch  [$spine getPitch]
set bands  {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $spine} {
    lappend bands [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set grid [$block findTrackGrid $spine]
set all_tracks 0
set free_tracks 0
foreach y [$grid getGridY] {
  if {$y < [$core yMin] || $y > [$core yMax]} {
    continue
  }
  incr all_tracks
  foreach band $bands {
    lassign $band low high left right
    if {$y > $low && $y < $high && $left <= [$die xMin] && $right >= [$die xMax]} {
      incr free_tracks
      break
    }
  }
}
set share [expr {double($free_tracks) / max(1, $all_tracks)}]
verdict [expr {$share >= $spec_spine_share - 0.005}] spine.share \
  [format "%d of %d %s tracks over the core reserved (%.1f%%)" $free_tracks $all_tracks $spine_layer [expr {100 * $share}]]

set straps {}
foreach net_name {VDD VSS} {
  set ys {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $spine && [$sbox getDX] >= [$die dx] / 2} {
        lappend ys [$sbox yMin] [$sbox yMax]
      }
    }
  }
  set ys [lsort -integer $ys]
  set widest [expr {[llength $ys] ? max([lindex $ys 0] - [$die yMin], [$die yMax] - [lindex $ys end]) : [$die dy]}]
  for {set i 1} {$i < [llength $ys] - 1} {incr i 2} {
    set widest [expr {max($widest, [lindex $ys [expr {$i + 1}]] - [lindex $ys $i])}]
  }
  verdict [expr {[um $widest] <= $strap_gap_ceiling}] supply.$net_name \
    [format "%d %s straps, widest gap %.2f um" [expr {[llength $ys] / 2}] $spine_layer [um $widest]]
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq [$block findNet $net_name]} {
      incr pins [llength [$bterm getBPins]]
    }
  }
  verdict [expr {$pins > 0}] supply.$net_name.pins "$pins pins"
}
set band_gap 0
for {set i 1} {$i < [llength $bands]} {incr i} {
  set band_gap [expr {max($band_gap, [lindex $bands $i 0] - [lindex $bands [expr {$i - 1}] 1])}]
}
set ends [expr {[llength $bands] ? max([lindex $bands 0 0] - [$core yMin], [$core yMax] - [lindex $bands end 1]) : [$die dy]}]
verdict [expr {[llength $bands] > 1 && [um $band_gap] <= 2 * $m6_strap_pitch && [um $ends] <= 2 * $m6_strap_pitch}] spine.spread \
  [format "%d bands, widest gap %.2f um, %.2f um from the core's end" [llength $bands] [um $band_gap] [um $ends]]

# Scan: every register but the reset synchronizers is a scan flop.
set stray [lmap name $plain_flops {
  set held 0
  foreach pattern $scan_keep_patterns {
    if {[string match $pattern $name]} {
      set held 1
    }
  }
  expr {$held ? [continue] : $name}
}]
verdict [expr {![llength $stray]}] scan.swap "[llength $stray] registers without scan [lrange $stray 0 4]"

set tied 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL" && [string match scan_tie_net_* [$net getName]]} {
      incr tied
    }
  }
}
if {$tied == $scan_flops} {
  puts "SKIP scan.chains: all $scan_flops scan flops have SI tied low, the chains are not stitched at this stage"
} else {
  # A stitched layout: no scan flop may keep its tie. The chains' order and
  # length are traced by the final stage and shifted by scan-shift.
  verdict [expr {$tied == 0}] scan.chains "$tied of $scan_flops scan flops still tied after stitching"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
