# ============================================================================
# floorplan.tcl
# Port partition outline, macros, pins, taps, grid and scan swap
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(OUT_DIR)
source $::env(SETTINGS)
source $flow_dir/common/platform.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan.tcl

read_platform_lefs $macro_masters
read_platform_libs $macro_masters SS
read_verilog $::env(NETLIST)
link_design $design
source $flow_dir/common/rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell and macro area of the netlist as synthesized, before the scan swap.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps are estimated at two end caps and two taps a tap distance in each
# row, and the die grows in whole steps until the core holds the target.
set tap_master_obj [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap_master_obj getWidth] * [$tap_master_obj getHeight] / double($dbu * $dbu)}]
set row_height 0.27
set die_width [expr {$outline_step * ceil(sqrt(($cell_area + $macro_area) / $target_utilization / $outline_aspect) / $outline_step)}]
if {$frozen_die_width ne ""} {
  set die_width $frozen_die_width
}
while 1 {
  set die_height  [expr {$outline_aspect * $die_width}]
  set core_width  [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  set rows        [expr {int($core_height / $row_height)}]
  set taps        [expr {$rows * (2 + 2 * ceil($core_width / $tap_distance))}]
  set used        [expr {$cell_area + $macro_area + $taps * $tap_area}]
  if {$frozen_die_width ne "" || $used / ($core_width * $core_height) <= $target_utilization} {
    break
  }
  set die_width [expr {$die_width + $outline_step}]
}
if {$used / ($core_width * $core_height) > $frozen_utilization} {
  error [format "outline: %.1f%% planned in the frozen outline, over %.1f%%" \
    [expr {100.0 * $used / ($core_width * $core_height)}] [expr {100.0 * $frozen_utilization}]]
}
set die_width  [format %.3f $die_width]
set die_height [format %.3f $die_height]
puts [format "outline: cells %.1f um2, macros %.1f um2, taps about %d" $cell_area $macro_area [expr {int($taps)}]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * $used / ($core_width * $core_height)}]]

initialize_floorplan -site $place_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# FIFO column
# ----------------------------------------------------------------------------

# Which edge of the master holds its signal pins decides the orientation
# that turns them east, toward the rx capture logic and the core side.
set fifo_master_obj [[ord::get_db] findMaster $fifo_master]
set fifo_width  [expr {[$fifo_master_obj getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo_master_obj getHeight] / double($dbu)}]
set pin_x {}
foreach mterm [$fifo_master_obj getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
set pin_x [lsort -real $pin_x]
if {[lindex $pin_x end] < $fifo_width / 2} {
  set fifo_orient MY
} elseif {[lindex $pin_x 0] > $fifo_width / 2} {
  set fifo_orient R0
} else {
  error "floorplan: $fifo_master has signal pins on both vertical edges"
}

# Instances are found by master and stacked in name order, which is the
# order of the 64-bit slices of the MAC beat, so bit order runs up the
# column as it does at the pins. The macros abut at the nearest pitch on the
# grid and the column is centred, which leaves no short rows between them.
set fifos [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $fifo_master ? [$inst getName] : [continue]}
}]]
if {[llength $fifos] != $fifo_count} {
  error "floorplan: found [llength $fifos] $fifo_master, expected $fifo_count"
}
set fifo_x     [expr {$fifo_grid_x * round($fifo_west_gap / $fifo_grid_x)}]
set fifo_pitch [expr {$fifo_grid_y * ceil($fifo_height / $fifo_grid_y)}]
set column     [expr {($fifo_count - 1) * $fifo_pitch + $fifo_height}]
set fifo_y     [expr {$fifo_grid_y * round(($die_height - $column) / 2 / $fifo_grid_y)}]
set index 0
foreach name $fifos {
  set y [expr {$fifo_y + $index * $fifo_pitch}]
  place_macro -macro_name $name -location [list $fifo_x $y] -orientation $fifo_orient -exact
  puts [format "macro: %s at (%.3f %.3f) %s" $name $fifo_x $y $fifo_orient]
  incr index
}
check_macros

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are cut a halo away from each macro, which also keeps cells off it.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $fifo_halo -halo_width_y $fifo_halo

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

swap_scan_flops $scan_keep_patterns $tie_low_master $scan_tie_group

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source $flow_dir/igb_port/pdn.tcl
check_supply_pins

# ----------------------------------------------------------------------------
# Spine bands on M6
# ----------------------------------------------------------------------------

# The gaps between the partition's own M6 straps are found from the grid as
# built, and each gets one band, centred, in whole tracks. The bands are
# obstructions, so no partition wire enters them.
set spine [[ord::get_db_tech] findLayer $spine_layer]
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq $spine && ![$sbox isVia]} {
        lappend strap_spans [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
}
set track_pitch  [$spine getPitch]
set track_grid   [$block findTrackGrid $spine]
set track_offset [lindex [$track_grid getGridPatternY 0] 0]
set core_tracks  [expr {int(($core_height * $dbu) / $track_pitch)}]

# A VDD strap and its VSS partner form one group. The bands share the
# reserved tracks of the whole core, so the partial periods at the ends
# are made up in the gaps.
set strap_spans [lsort -integer -index 0 $strap_spans]
set groups {}
foreach span $strap_spans {
  lassign $span low high
  if {[llength $groups] && $low - [lindex $groups end 1] < $m6_strap_pitch * $dbu / 4} {
    lset groups end 1 [expr {max([lindex $groups end 1], $high)}]
  } else {
    lappend groups [list $low $high]
  }
}
set gaps [expr {[llength $groups] - 1}]
set band_tracks [expr {int(ceil($spine_track_share * $core_tracks / $gaps))}]

set bands 0
for {set i 1} {$i < [llength $groups]} {incr i} {
  set low  [lindex $groups [expr {$i - 1}] 1]
  set high [lindex $groups $i 0]
  set first [expr {int(ceil(double(($low + $high) / 2 - $band_tracks * $track_pitch / 2 - $track_offset) / $track_pitch))}]
  set bottom [expr {$track_offset + $first * $track_pitch - $track_pitch / 2}]
  set top    [expr {$bottom + $band_tracks * $track_pitch}]
  odb::dbObstruction_create $block $spine 0 $bottom [[$block getDieArea] xMax] $top
  incr bands
}

puts [format "spine: %d bands of %d %s tracks, %.1f%% of %d tracks over the core" \
  $bands $band_tracks $spine_layer [expr {100.0 * $bands * $band_tracks / $core_tracks}] $core_tracks]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Buses are kept whole and in bit order, low bits to the south, so the top
# wires them without crossings. Each 64-bit slice of the MAC beat enters
# beside the macro that stores it, and the same slice of the link leaves
# the east edge at that height, so the datapath runs straight across. Each
# clock pin sits at the middle of its edge.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

set middle [expr {$die_height / 2}]
set clock_window [list [expr {$middle - 2}] [expr {$middle + 2}]]
set_io_pin_constraint -pin_names rx_clk   -region left:[join $clock_window -]
set_io_pin_constraint -pin_names core_clk -region right:[join $clock_window -]

# lnk_ready and lnk_above arrive late in the cycle and steer every link
# register, which spread over the full height with the data slices, so
# they enter at the middle too.
set steer_window [list [expr {$middle - 6}] [expr {$middle + 6}]]
set_io_pin_constraint -pin_names [port_names {lnk_ready lnk_above*}] -region right:[join $steer_window -]

set slice_width [expr {[llength [get_ports mac_data*]] / $fifo_count}]
set index 0
foreach name $fifos {
  set box   [[$block findInst $name] getBBox]
  set span  [format "%.3f-%.3f" [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  foreach bus {mac_data lnk_data} edge {left right} {
    set slice {}
    for {set bit [expr {$index * $slice_width}]} {$bit < ($index + 1) * $slice_width} {incr bit} {
      lappend slice "$bus\[$bit\]"
    }
    set_io_pin_constraint -pin_names $slice -region $edge:$span
    set_io_pin_constraint -pin_names $slice -group -order
  }
  incr index
}

set west_pins  [port_names [lsearch -all -inline -not $pins_west rx_clk]]
set east_pins  [port_names [lsearch -all -inline -not $pins_east core_clk]]
set south_pins [port_names $pins_south]
set_io_pin_constraint -pin_names [port_names {mac_valid mac_sop mac_eop mac_error mac_bytes*}] -region left:*
set_io_pin_constraint -pin_names [port_names {lnk_status*}] -region right:*
set_io_pin_constraint -pin_names [port_names {lnk_status*}] -group -order
set_io_pin_constraint -pin_names [port_names {lnk_valid lnk_kind lnk_last lnk_bytes* lnk_rsv* cfg_*}] -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names [port_names {scan_in*}] -group -order
set_io_pin_constraint -pin_names [port_names {scan_out*}] -group -order

set placed_names [concat rx_clk core_clk $west_pins $east_pins $south_pins]
set all_names    [lmap name [port_names *] {
  expr {[[$block findBTerm $name] getSigType] eq "SIGNAL" ? $name : [continue]}
}]
set loose        [lmap name $all_names {expr {$name in $placed_names ? [continue] : $name}}]
if {[llength $loose]} {
  error "floorplan: ports without an edge: $loose"
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_keepout

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set report [open $out_dir/floorplan.rpt w]
puts $report "# Generated by flow/igb_port/floorplan.tcl"
puts $report [format "%-22s %s" netlist $::env(NETLIST)]
puts $report [format "%-22s %s" netlist_sha256 [lindex [exec sha256sum $::env(NETLIST)] 0]]
puts $report [format "%-22s %.3f %.3f" die_um $die_width $die_height]
puts $report [format "%-22s %.3f %.3f %.3f %.3f" core_um $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts $report [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-22s %.1f" planned_utilization_pct [expr {100.0 * $used / ($core_width * $core_height)}]]
puts $report [format "%-22s %d x %d tracks" spine_bands $bands $band_tracks]
close $report

write_db  $out_dir/igb_port.odb
write_def $out_dir/igb_port.def
write_verilog $out_dir/igb_port.v
