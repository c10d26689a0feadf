# ============================================================================
# floorplan.tcl
# Top floorplan: partitions, macros, pins, taps, scan swap
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(OUT_DIR)
source $::env(SETTINGS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source $flow_dir/common/platform.tcl
source $flow_dir/common/checks.tcl
read_platform_lefs $macro_masters
read_lef $::env(PORT_LEF)
read_platform_libs $macro_masters SS
read_liberty $::env(PORT_LIB)
read_verilog $::env(NETLIST)
link_design $design
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
check_sdc_log $::env(SDC) $sdc_log
source $flow_dir/common/rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc insts_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [um [$cell getWidth]] [um [$cell getHeight]]]
}

# Group a master's instances into facing pairs, west half first.
proc pairs_of {master} {
  set pairs [dict create]
  foreach name [insts_of $master] {
    if {![regexp $::pair_pattern $name -> index]} {
      error "$name: no pair index in its name"
    }
    dict lappend pairs $index $name
  }
  set ordered {}
  foreach index [lsort -integer [dict keys $pairs]] {
    set members [dict get $pairs $index]
    if {[llength $members] != 2} {
      error "pair $index of $master has [llength $members] macros"
    }
    set west [lsearch -inline $members $::west_half]
    set east [lsearch -inline -not $members $::west_half]
    if {$west eq "" || $east eq ""} {
      error "pair $index of $master: no half matches $::west_half"
    }
    lappend ordered [list $west $east]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set ports [insts_of $block_master]
if {[llength $ports] != 4} {
  error "expected 4 partitions of $block_master, found [llength $ports]"
}
lassign [master_size $block_master]  port_width port_height
lassign [master_size $bank_master]   bank_width bank_height
lassign [master_size $header_master] header_width header_height
lassign [master_size $queue_master]  queue_width queue_height

set bank_pairs    [pairs_of $bank_master]
set header_pairs  [pairs_of $header_master]
set queues        [insts_of $queue_master]
set pairs_per_row [expr {([llength $bank_pairs] + 1) / 2}]
set pair_width    [expr {2 * $bank_width + $pair_column}]
set header_pair   [expr {2 * $header_width + $header_column}]
set bank_row      [expr {$pairs_per_row * $pair_width + ($pairs_per_row - 1) * $pair_gap}]
set header_row    [expr {[llength $header_pairs] * $header_pair + \
                         [llength $queues] * ($queue_width + $queue_column) + $queue_column}]
set row_width     [expr {max($bank_row, $header_row)}]

set die_width [snap_up [expr {2 * ($edge_channel + $port_width + $ingress_band) + $row_width}] $outline_step]
set die_height [snap_up [expr {$south_channel + 2 * $port_height + $middle_channel + $north_channel}] $outline_step]

# The centre must hold both bank rows, the header store and the egress band.
set centre_height [expr {2 * ($bank_height + $row_gap) + $header_height + $egress_band}]
if {$centre_height > $die_height - $south_channel} {
  error "centre needs $centre_height um of height, the die gives [expr {$die_height - $south_channel}]"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $place_site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "outline: die %.2f x %.2f um, %d bank pairs, %d a row" \
  $die_width $die_height [llength $bank_pairs] $pairs_per_row]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# P0 above P1 on the west edge, P2 above P3 on the east edge mirrored, so
# each MAC edge is on a die edge and each link edge faces the centre.
# The partition's pins lie on its own M4 and M5 tracks, so an origin in R0
# must be on the macro grid, or every pin falls between two of the top's
# tracks and the router finds no access to it. MY mirrors the M5 tracks'
# half-pitch offset, which the east edge's channel already meets.
set port_low_y  [snap_up $south_channel $macro_grid_y]
set port_high_y [snap_up [expr {$die_height - $north_channel - $port_height}] $macro_grid_y]
set port_west_x [snap_up $edge_channel $macro_grid_x]
set port_east_x [expr {$die_width - $edge_channel - $port_width}]

set port_place [dict create \
  0 [list $port_west_x $port_high_y R0] \
  1 [list $port_west_x $port_low_y  R0] \
  2 [list $port_east_x $port_high_y MY] \
  3 [list $port_east_x $port_low_y  MY]]

foreach name $ports {
  if {![regexp {([0-9]+)$} $name -> index] || ![dict exists $port_place $index]} {
    error "$name: no partition number in its name"
  }
  lassign [dict get $port_place $index] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set port_inst($index) [$block findInst $name]
}

# ----------------------------------------------------------------------------
# Payload banks
# ----------------------------------------------------------------------------

# Consecutive cells of a FIFO sit in consecutive pairs, and the egress reads
# two of them at once, so the rows run west to east on top and back east to
# west below: every pair stands next to the pair that follows it.
set centre_west  [expr {$edge_channel + $port_width + $ingress_band}]
set header_y     [expr {$die_height - $egress_band - $header_height}]
set upper_row_y  [expr {$header_y - $row_gap - $bank_height}]
set lower_row_y  [expr {$upper_row_y - $row_gap - $bank_height}]

proc place_pair {pair x y width column} {
  lassign $pair west east
  set x_west [snap $x $::macro_grid_x]
  set x_east [snap [expr {$x + $width + $column}] $::macro_grid_x]
  set y      [snap $y $::macro_grid_y]
  place_macro -macro_name $west -location [list $x_west $y] -orientation MY -exact
  place_macro -macro_name $east -location [list $x_east $y] -orientation R0 -exact
}

set bank_west [expr {$centre_west + ($row_width - $bank_row) / 2.0}]
set index 0
foreach pair $bank_pairs {
  if {$index < $pairs_per_row} {
    set slot $index
    set y    $upper_row_y
  } else {
    set slot [expr {2 * $pairs_per_row - 1 - $index}]
    set y    $lower_row_y
  }
  place_pair $pair [expr {$bank_west + $slot * ($pair_width + $pair_gap)}] $y $bank_width $pair_column
  incr index
}

# ----------------------------------------------------------------------------
# Header store and descriptor queue
# ----------------------------------------------------------------------------

# The header store stands as two columns at the ends of the row above the
# banks, the low halves of both pairs facing each other in the west one and
# the high halves in the east one. A header read then selects its pair
# within a column, and each half of the write data goes to one column only,
# so neither crosses the centre. Each header macro has twice a bank's pins
# on a shorter edge, so their column is wider. The queue stands between
# them, its top level with theirs, at the east end of the gap, so that its
# pins face one channel as wide as the gap allows.
if {[llength $header_pairs] != 2} {
  error "expected 2 header pairs, found [llength $header_pairs]"
}
set centre_east [expr {$centre_west + $row_width}]
lassign [lindex $header_pairs 0] low_0 high_0
lassign [lindex $header_pairs 1] low_1 high_1
place_pair [list $low_0 $low_1] $centre_west $header_y $header_width $header_column
place_pair [list $high_0 $high_1] [expr {$centre_east - $header_pair}] $header_y \
  $header_width $header_column

set queue_x [expr {$centre_east - $header_pair - [llength $queues] * ($queue_width + 2 * $macro_halo)}]
set queue_y [expr {$header_y + $header_height - $queue_height}]
foreach name $queues {
  place_macro -macro_name $name -orientation R0 -exact \
    -location [list [snap $queue_x $macro_grid_x] [snap $queue_y $macro_grid_y]]
  set queue_x [expr {$queue_x + $queue_width + $queue_column}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# ----------------------------------------------------------------------------
# MAC pins
# ----------------------------------------------------------------------------

# Each MAC port sits on the die edge level with the partition pin that it
# feeds, on that pin's layer, so the wire crosses the channel straight.
proc pin_of {iterm} {
  set box [$iterm getBBox]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      break
    }
  }
  return [list $layer [um [$box xCenter]] [um [$box yCenter]]]
}

set placed_ports {}
foreach index {0 1 2 3} {
  set inst   $port_inst($index)
  set edge_x [expr {$index < 2 ? 0.0 : $die_width}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^mac_(.*)$} $pin -> field]} {
      set port "mac${index}_$field"
    } elseif {$pin eq "rx_clk"} {
      set port "rx_clk_$index"
    } else {
      continue
    }
    if {[$block findBTerm $port] eq "NULL"} {
      error "no top port $port for $pin of [$inst getName]"
    }
    lassign [pin_of $iterm] layer x y
    place_pin -pin_name $port -layer $layer -location [list $edge_x $y] -force_to_die_boundary
    lappend placed_ports $port
  }
}

# ----------------------------------------------------------------------------
# Fabric pins
# ----------------------------------------------------------------------------

# Ports by bus name, every bit in index order
proc ports_of {buses} {
  set names {}
  foreach bus $buses {
    set bits {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[regsub {\[[0-9]+\]$} $name {}] eq $bus} {
        lappend bits $name
      }
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

proc spread_pins {names layer x0 x1 y} {
  set count [llength $names]
  set step  [expr {($x1 - $x0) / $count}]
  set x     [expr {$x0 + $step / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  lappend ::placed_ports {*}$names
}

# Every payload bit reaches both halves of the flit, as the first or the
# second cell, so bit k of each half sits beside bit k of the other. The
# control and credit pins take the centre of the north edge.
set fabric_data  [ports_of $pins_fabric_data]
set data_half    [expr {[llength $fabric_data] / 2}]
set interleaved  {}
foreach low [lrange $fabric_data 0 [expr {$data_half - 1}]] high [lrange $fabric_data $data_half end] {
  lappend interleaved $low $high
}
set centre_at    [expr {[llength $interleaved] / 2}]
set fabric_order [concat [lrange $interleaved 0 [expr {$centre_at - 1}]] \
                         [ports_of $pins_fabric_centre] \
                         [lrange $interleaved $centre_at end]]
spread_pins $fabric_order $pin_layer_north $pin_corner_keepout \
  [expr {$die_width - $pin_corner_keepout}] $die_height

# ----------------------------------------------------------------------------
# South pins
# ----------------------------------------------------------------------------

# core_clk takes the middle of the south edge, with the other clock, mode
# and reset pins beside it. Each partition's chains and rx reset lie under
# its own stack, the upper partition's half nearer the centre. The top's
# own chains take the rest of the centre.
set middle [expr {$die_width / 2.0}]
place_pin -pin_name core_clk -layer $pin_layer_south -location [list $middle 0] -force_to_die_boundary
lappend placed_ports core_clk
set side 1
set offset 1
foreach name [lsearch -all -inline -not $pins_south_centre core_clk] {
  set x [expr {$middle + $side * $offset * $pin_corner_keepout}]
  place_pin -pin_name $name -layer $pin_layer_south -location [list $x 0] -force_to_die_boundary
  lappend placed_ports $name
  if {$side < 0} {
    incr offset
  }
  set side [expr {-$side}]
}

proc chain_ports {first count} {
  set names {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

set half_port [expr {$port_width / 2.0}]
foreach {upper lower x0} [list 0 1 $port_west_x 2 3 $port_east_x] {
  set outer [concat rx_rst_n_$lower [chain_ports [expr {$lower * $scan_chains_per_port}] $scan_chains_per_port]]
  set inner [concat rx_rst_n_$upper [chain_ports [expr {$upper * $scan_chains_per_port}] $scan_chains_per_port]]
  if {$x0 > $middle} {
    lassign [list $inner $outer] outer inner
  }
  spread_pins $outer $pin_layer_south $x0 [expr {$x0 + $half_port}] 0
  spread_pins $inner $pin_layer_south [expr {$x0 + $half_port}] [expr {$x0 + $port_width}] 0
}

set top_chains [chain_ports [expr {4 * $scan_chains_per_port}] \
  [expr {[llength [ports_of scan_in]] - 4 * $scan_chains_per_port}]]
set chain_half [expr {[llength $top_chains] / 2}]
set gap        [expr {4 * $pin_corner_keepout}]
spread_pins [lrange $top_chains 0 [expr {$chain_half - 1}]] $pin_layer_south \
  $centre_west [expr {$middle - $gap}] 0
spread_pins [lrange $top_chains $chain_half end] $pin_layer_south \
  [expr {$middle + $gap}] $centre_east 0

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_ports && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: [lrange $unplaced 0 9]"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

source $flow_dir/common/scan.tcl
swap_scan_flops $scan_keep_patterns $tie_low_master $scan_tie_group

# ----------------------------------------------------------------------------
# Egress band
# ----------------------------------------------------------------------------

# The region is made after the scan swap, which rebuilds every flop. It
# holds the registers whose names match, and other cells may share it.
set band_bottom [expr {$header_y + $header_height + $macro_halo}]
set band [odb::dbRegion_create $block egress_band]
odb::dbBox_create $band [expr {round($centre_west * $dbu)}] [expr {round($band_bottom * $dbu)}] \
  [expr {round($centre_east * $dbu)}] [expr {round($die_height * $dbu)}]
$band setRegionType INCLUSIVE
set band_group [odb::dbGroup_create $band egress_band]
set band_count 0
foreach inst [$block getInsts] {
  if {[regexp $band_registers [$inst getName]] && [[$inst getMaster] isSequential]} {
    $band_group addInst $inst
    incr band_count
  }
}
if {$band_count == 0} {
  error "egress band: no register matches $band_registers"
}
puts [format "egress band: %d registers, y %.2f to %.2f um" $band_count $band_bottom $die_height]

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

puts [format "partitions: %.2f x %.2f um at x %.2f and %.2f, y %.2f and %.2f" \
  $port_width $port_height $port_west_x $port_east_x $port_low_y $port_high_y]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "  %-36s %-20s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
