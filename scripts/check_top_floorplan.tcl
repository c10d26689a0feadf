# ============================================================================
# check_top_floorplan.tcl
# Top floorplan target check
# ============================================================================

# Runs in OpenROAD on the top's DEF after the grid or placement. It exits 1
# when any item fails or cannot be judged.

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(SETTINGS)
read_platform_lefs $macro_masters
read_lef $::env(PORT_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# From the specification's floorplan and power sections
set spec_channel      12.0
set spec_top_layer    M7
set spec_supply       {M8 M9}
set spec_spine_share  [expr {1.0 / 3}]
set spec_port_place {
  0 {west upper R0}
  1 {west lower R0}
  2 {east upper MY}
  3 {east lower MY}
}

# Limits of this check, not of the specification: core_clk may stand one
# twentieth of the die width off the middle, and each third of a
# partition's height may fall one stripe short of a third, as its edges cut
# the stripe pattern.
set clock_offset_share 0.05
set third_share        0.30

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
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

verdict [expr {$top_layer eq $spec_top_layer && [lindex [split $signal_layers -] end] eq $spec_top_layer}] \
  settings.layers "signal layers $signal_layers, top layer $top_layer"
verdict [expr {$supply_layers eq $spec_supply}] settings.supply "supply layers $supply_layers"

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_master} {
    lappend ports $inst
  }
}
verdict [expr {[llength $ports] == 4}] partitions.count "[llength $ports] instances of $block_master"

set port_box [dict create]
foreach inst $ports {
  set name [$inst getName]
  if {![regexp {([0-9]+)$} $name -> index] || ![dict exists $spec_port_place $index]} {
    verdict 0 partitions.$name "no partition number in the name"
    continue
  }
  dict set port_box $index [box_um [$inst getBBox]]
}

if {[dict size $port_box] == 4} {
  set middle_x [expr {($die_x0 + $die_x1) / 2.0}]
  set middle_y [expr {($die_y0 + $die_y1) / 2.0}]
  foreach index {0 1 2 3} {
    set inst [$block findInst [lindex [lsearch -all -inline -regexp [lmap i $ports {$i getName}] "${index}\$"] 0]]
    lassign [dict get $spec_port_place $index] side level orient
    lassign [dict get $port_box $index] x0 y0 x1 y1
    set on_side  [expr {$side eq "west" ? $x1 < $middle_x : $x0 > $middle_x}]
    set on_level [expr {$level eq "upper" ? $y0 > $middle_y : $y1 < $middle_y}]
    verdict [expr {$on_side && $on_level}] partitions.place.$index \
      [format "%s at (%.2f, %.2f), expected %s %s" [$inst getName] $x0 $y0 $level $side]
    verdict [expr {[$inst getOrient] eq $orient}] partitions.orient.$index \
      "[$inst getName] is [$inst getOrient], expected $orient"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] partitions.fixed.$index \
      "[$inst getName] is [$inst getPlacementStatus]"
  }

  # Channels: die edge to partition, and between the two of each stack
  set channels [dict create \
    west.edge   [expr {[lindex [dict get $port_box 0] 0] - $die_x0}] \
    west.edge.1 [expr {[lindex [dict get $port_box 1] 0] - $die_x0}] \
    east.edge   [expr {$die_x1 - [lindex [dict get $port_box 2] 2]}] \
    east.edge.3 [expr {$die_x1 - [lindex [dict get $port_box 3] 2]}] \
    west.north  [expr {$die_y1 - [lindex [dict get $port_box 0] 3]}] \
    east.north  [expr {$die_y1 - [lindex [dict get $port_box 2] 3]}] \
    west.middle [expr {[lindex [dict get $port_box 0] 1] - [lindex [dict get $port_box 1] 3]}] \
    east.middle [expr {[lindex [dict get $port_box 2] 1] - [lindex [dict get $port_box 3] 3]}] \
    west.south  [expr {[lindex [dict get $port_box 1] 1] - $die_y0}] \
    east.south  [expr {[lindex [dict get $port_box 3] 1] - $die_y0}]]
  dict for {name width} $channels {
    verdict [expr {$width >= 0.0 && $width <= $spec_channel}] channel.$name \
      [format "%.2f um, limit %.1f" $width $spec_channel]
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every macro and partition is fixed, inside the die, on the site and row
# grid, clear of every other, and in R0 or MY, the two orientations that
# keep the M4 pins on tracks. Each SRAM's pin edge faces another SRAM's pin
# edge across a column, or open space.
set row     [lindex [$block getRows] 0]
set site_w  [[$row getSite] getWidth]
set site_h  [[$row getSite] getHeight]
set core    [$block getCoreArea]
set blocks  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}

set faults {}
foreach inst $blocks {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [[$block getDieArea] xMin] || [$box yMin] < [[$block getDieArea] yMin] ||
      [$box xMax] > [[$block getDieArea] xMax] || [$box yMax] > [[$block getDieArea] yMax]} {
    lappend faults "$name is outside the die"
  }
  if {([$box xMin] - [$core xMin]) % $site_w != 0 || ([$box yMin] - [$core yMin]) % $site_h != 0} {
    lappend faults "$name at ([um [$box xMin]], [um [$box yMin]]) is off the site and row grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name is [$inst getOrient]"
  }
  foreach other $blocks {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
verdict [expr {[llength $faults] == 0}] macros.legal \
  "[llength $blocks] blocks[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ""}]"

# The pin edge of an SRAM: the side on which its signal pins lie.
proc pin_side {inst} {
  set box  [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xCenter] - [$box xMin] < [$box xMax] - [$pin xCenter]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west > 0 && $east == 0} {
    return west
  } elseif {$east > 0 && $west == 0} {
    return east
  }
  return mixed
}

set srams {}
foreach inst $blocks {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend srams $inst
  }
}
set facing_faults {}
set facing_pairs 0
foreach inst $srams {
  set side [pin_side $inst]
  set box  [$inst getBBox]
  if {$side eq "mixed"} {
    lappend facing_faults "[$inst getName] has pins on both edges"
    continue
  }
  # Nearest block across the pin edge, among those that share some height
  set nearest ""
  set gap Inf
  foreach other $blocks {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "west" && [$obox xMax] <= [$box xMin]} {
      set distance [um [expr {[$box xMin] - [$obox xMax]}]]
    } elseif {$side eq "east" && [$obox xMin] >= [$box xMax]} {
      set distance [um [expr {[$obox xMin] - [$box xMax]}]]
    } else {
      continue
    }
    if {$distance < $gap} {
      set gap $distance
      set nearest $other
    }
  }
  if {$nearest eq ""} {
    continue
  }
  if {[$nearest getName] in [lmap s $srams {$s getName}]} {
    set other_side [pin_side $nearest]
    if {($side eq "west" && $other_side eq "east") || ($side eq "east" && $other_side eq "west")} {
      incr facing_pairs
      if {$gap < $pair_column - 0.5} {
        lappend facing_faults [format "%s faces %s across %.2f um" [$inst getName] [$nearest getName] $gap]
      }
      continue
    }
  }
  if {$gap < $pair_column - 0.5} {
    lappend facing_faults [format "pins of %s face the back of %s at %.2f um" \
      [$inst getName] [$nearest getName] $gap]
  }
}
verdict [expr {[llength $facing_faults] == 0 && $facing_pairs > 0}] macros.facing \
  "[expr {$facing_pairs / 2}] facing pairs[expr {[llength $facing_faults] ? ": [join [lrange $facing_faults 0 4] {; }]" : ""}]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      return [list [[$shape getTechLayer] getName] [um [expr {([$shape xMin] + [$shape xMax]) / 2}]] \
        [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]]
    }
  }
  return {}
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set edge_tolerance 0.5
set pin_faults [dict create]
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend unplaced $name
    continue
  }
  lassign $place layer x y
  set level [layer_number $layer]
  if {$level < [layer_number M2] || $level > [layer_number $spec_top_layer]} {
    dict lappend pin_faults layers "$name on $layer"
  }

  if {[regexp {^mac([0-9])_} $name -> index] || [regexp {^rx_clk_([0-9])$} $name -> index]} {
    set group mac
    if {![dict exists $port_box $index]} {
      dict lappend pin_faults $group "$name: no partition $index"
      continue
    }
    lassign [dict get $port_box $index] x0 y0 x1 y1
    set edge_x [expr {[lindex [dict get $spec_port_place $index] 0] eq "west" ? $die_x0 : $die_x1}]
    if {abs($x - $edge_x) > $edge_tolerance || $y < $y0 || $y > $y1} {
      dict lappend pin_faults $group [format "%s at (%.2f, %.2f)" $name $x $y]
    }
  } elseif {[string match fab_* $name]} {
    if {abs($y - $die_y1) > $edge_tolerance} {
      dict lappend pin_faults fabric [format "%s at (%.2f, %.2f)" $name $x $y]
    }
  } elseif {$name eq "core_clk"} {
    set middle [expr {($die_x0 + $die_x1) / 2.0}]
    if {abs($y - $die_y0) > $edge_tolerance || abs($x - $middle) > $clock_offset_share * $die_width} {
      dict lappend pin_faults clock [format "core_clk at (%.2f, %.2f)" $x $y]
    }
  } elseif {[regexp {^(scan_|core_rst_n|rx_rst_n_)} $name]} {
    if {abs($y - $die_y0) > $edge_tolerance} {
      dict lappend pin_faults test [format "%s at (%.2f, %.2f)" $name $x $y]
    }
  } else {
    dict lappend pin_faults other "$name has no side in this check"
  }
}
verdict [expr {[llength $unplaced] == 0}] pins.placed "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
foreach {group text} {
  mac    "MAC pins on the die edge beside their partition"
  fabric "fabric pins on the north edge"
  clock  "core_clk in the middle of the south edge"
  test   "reset and scan pins on the south edge"
  layers "pins on M2 to the top signal layer"
  other  "every pin in a group"
} {
  set faults [expr {[dict exists $pin_faults $group] ? [dict get $pin_faults $group] : {}}]
  verdict [expr {[llength $faults] == 0}] pins.$group \
    "$text[expr {[llength $faults] ? ": [llength $faults] off, such as [lrange $faults 0 2]" : ""}]"
}

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------

# Signal wires, once there are any, stay at or below the top layer. Supply
# straps of the top stay off M6 and M7, which carry the spine and signals.
# Via stacks through them and the generator's fill patches beside the cuts
# are not straps.
set top_level  [layer_number $spec_top_layer]
set high_wires 0
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired_nets
  if {[wire_top_level $wire] > $top_level} {
    incr high_wires
  }
}
verdict [expr {$high_wires == 0}] routing.signal "$high_wires of $wired_nets routed signal nets above $spec_top_layer"

set supply_layers_used [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} {
        dict incr supply_layers_used [[$shape getTechLayer] getName]
      }
    }
  }
}
set stray [lsearch -all -inline -regexp [dict keys $supply_layers_used] {^M[67]$}]
verdict [expr {[dict size $supply_layers_used] > 0 && [llength $stray] == 0}] routing.supply \
  "supply straps on [lsort [dict keys $supply_layers_used]]"
foreach layer $spec_supply {
  verdict [dict exists $supply_layers_used $layer] routing.mesh.$layer "power mesh on $layer"
}

# ----------------------------------------------------------------------------
# Free M6 over each partition
# ----------------------------------------------------------------------------

# A track is free when no M6 shape crosses it anywhere over the partition:
# the abstract's own M6 pins and obstructions, and the top's M6 shapes.
set m6        [[ord::get_db_tech] findLayer M6]
set m6_pitch  [um [$m6 getPitch]]
foreach inst $ports {
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [box_um $box] px0 py0 px1 py1
  set master [$inst getMaster]
  set width  [um [$master getWidth]]
  set spans  {}

  # Master shapes, moved by the placement; R0 and MY keep y as it is.
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $m6} {
      lappend spans [list [expr {$py0 + [um [$obstruction yMin]]}] [expr {$py0 + [um [$obstruction yMax]]}]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m6} {
          lappend spans [list [expr {$py0 + [um [$shape yMin]]}] [expr {$py0 + [um [$shape yMax]]}]]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m6} {
          continue
        }
        lassign [box_um $shape] sx0 sy0 sx1 sy1
        if {$sx1 > $px0 && $sx0 < $px1 && $sy1 > $py0 && $sy0 < $py1} {
          lappend spans [list $sy0 $sy1]
        }
      }
    }
  }

  set half_width [expr {[um [$m6 getWidth]] / 2.0}]
  set thirds     {0 0 0}
  set free       {0 0 0}
  for {set y [expr {$py0 + $m6_pitch / 2.0}]} {$y < $py1} {set y [expr {$y + $m6_pitch}]} {
    set third [expr {min(2, int(3.0 * ($y - $py0) / ($py1 - $py0)))}]
    lset thirds $third [expr {[lindex $thirds $third] + 1}]
    set blocked 0
    foreach span $spans {
      if {$y + $half_width > [lindex $span 0] && $y - $half_width < [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lset free $third [expr {[lindex $free $third] + 1}]
    }
  }
  set total_free   [expr {[lindex $free 0] + [lindex $free 1] + [lindex $free 2]}]
  set total_tracks [expr {[lindex $thirds 0] + [lindex $thirds 1] + [lindex $thirds 2]}]
  set share [expr {$total_tracks ? double($total_free) / $total_tracks : 0.0}]
  verdict [expr {$share >= $spec_spine_share - 1e-9}] spine.$name \
    [format "%.1f%% of %d M6 tracks free, target %.1f%%" [expr {100 * $share}] $total_tracks [expr {100 * $spec_spine_share}]]
  set shares {}
  set short 0
  foreach count $thirds count_free $free {
    set third_free [expr {$count ? double($count_free) / $count : 0.0}]
    lappend shares [format "%.1f%%" [expr {100 * $third_free}]]
    if {$third_free < $third_share} {
      set short 1
    }
  }
  verdict [expr {!$short}] spine.$name.thirds "free share by third of the height, south to north: [join $shares {, }]"
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Once cells are placed, none may sit within a macro's halo.
set placed 0
set in_halo {}
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  incr placed
  set box [$inst getBBox]
  foreach macro $blocks {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
      lappend in_halo "[$inst getName] at [$macro getName]"
      break
    }
  }
}
verdict [expr {[llength $in_halo] == 0}] halos \
  "$placed placed cells, [llength $in_halo] within $macro_halo um of a macro [lrange $in_halo 0 2]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_top_floorplan: $failures items FAIL"
  exit 1
}
puts "check_top_floorplan: every item passes"
