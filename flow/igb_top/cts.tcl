# ============================================================================
# cts.tcl
# Top clock tree, macro group and timing repair
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(OUT_DIR)
source $::env(SETTINGS)
source $flow_dir/common/platform.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/clocks.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/igb_top/reports.tcl

read_db $::env(IN_DB)
define_corners SS FF
read_platform_libs $macro_masters SS SS
read_platform_libs $macro_masters FF FF
read_liberty -corner SS $::env(PORT_SLOW)
read_liberty -corner FF $::env(PORT_FAST)
source $flow_dir/common/rc.tcl
set_dont_use $::dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

with_output_to_variable sdc_log { read_sdc $::env(SDC) }
check_sdc_log $::env(SDC) $sdc_log

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set root_net [[[$block findInst $core_clock_mux] findITerm Y] getNet]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The SRAM clock pins, or the clock inputs of their gates, come off the
# mux net, so the tree balances the top flops and the partitions alone.
set macro_iterms {}
foreach iterm [$root_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] in $macro_masters} {
    lappend macro_iterms $iterm
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set gate [macro_pin_gate $iterm]
    if {$gate ne "" && [[[$gate findITerm CLK] getNet] getName] eq [$root_net getName]} {
      lappend macro_iterms $iterm
    }
  }
}
foreach iterm $macro_iterms {
  [macro_pin_sink $iterm] disconnect
}
puts "cts: [llength $macro_iterms] macro clock pins off the tree"

# Clock root at the die centre
# The placer left the core clock mux beside a partition, so every branch,
# the macros' included, first ran back across the die. The mux and its
# select inverter go to the centre, and the scan clock and scan mode wires
# from the south ports get a buffer every quarter of the way.
proc new_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set die    [$block getDieArea]
set root_x [expr {([$die xMin] + [$die xMax]) / 2}]
set root_y [expr {([$die yMin] + [$die yMax]) / 2}]
set mux    [$block findInst $core_clock_mux]
set select [$block findInst [regsub {u_mux$} $core_clock_mux u_inv]]
foreach inst [list $mux $select] {
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
}
foreach {pin loads} [list B1 [list [$mux findITerm B1]] B2 [list [$mux findITerm B2] [$select findITerm A]]] {
  set net   [[$mux findITerm $pin] getNet]
  if {[llength [$net getBTerms]]} {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found port_x port_y
  } else {
    lassign [[$net getFirstOutput] getAvgXY] found port_x port_y
  }
  set into $net
  for {set step 1} {$step <= 3} {incr step} {
    set out [odb::dbNet_create $block root_[string tolower $pin]_net_$step]
    new_buffer $root_feed_buffer root_[string tolower $pin]_buffer_$step \
      [expr {$port_x + ($root_x - $port_x) * $step / 4.0}] [expr {$port_y + ($root_y - $port_y) * $step / 4.0}] $into $out
    set into $out
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $into
  }
}
detailed_placement
set_dont_touch [list [$mux getName] [$select getName]]
puts [format "cts: clock root at %.1f %.1f um" [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

set stage_start [clock seconds]
flow_clock_tree $cts_buffers $cts_root_buffer $cts_max_skew
set_propagated_clock [all_clocks]
global_connect
estimate_parasitics -placement
puts "time: clock tree [expr {[clock seconds] - $stage_start}] s"

# The rx clocks reach one partition pin each, which the tree builder leaves
# without a buffer.
foreach port {0 1 2 3} {
  set net [[[$block findInst u_rx_clock_mux_$port.u_mux] findITerm Y] getNet]
  if {[llength [$net getITerms]] == 2} {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [$net getName] \
      -buffer_name rx_clock_buffer_$port -net_name rx_clock_net_$port
  }
}

# ----------------------------------------------------------------------------
# Macro group
# ----------------------------------------------------------------------------

# Nets of the tree driven in true polarity by a buffer, as {net pin x y}.
proc tree_nets {start} {
  set front [list $start]
  set driver [$start getFirstOutput]
  set nets  [list [list $start "[[$driver getInst] getName]/Y" {*}[lrange [$driver getAvgXY] 1 2]]]
  set seen  {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match macro_clock* [$inst getName]]} {
          continue
        }
        set out [$inst findITerm Y]
        if {[$out getNet] eq "NULL"} {
          continue
        }
        lappend next [$out getNet]
        lassign [$out getAvgXY] found x y
        lappend nets [list [$out getNet] "[$inst getName]/Y" $x $y]
      }
    }
    set front $next
  }
  return $nets
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# The macro pins share a branch of their own. A driver stands beside each
# pin, since a macro clock pin loads about 25 fF. The drivers of each
# quarter of the macro area hang on a buffer at their middle, and those on
# a trunk buffer at the middle of all. A tap buffer beside a tree net feeds
# the trunk, so that the long trunk wire loads no tree net. The tap net
# and the count of delay buffers behind the tap are chosen so that the
# pins' mean arrival lands on the aim, and chosen again with the branch
# delay measured.
set pin_names {}
set xs {}
set ys {}
foreach iterm $macro_iterms {
  lassign [$iterm getAvgXY] found x y
  lappend xs $x
  lappend ys $y
  lappend pin_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set mid_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set mid_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

set trunk_net [clock_net macro_clock_trunk]
set quarters {}
foreach iterm $macro_iterms x $xs y $ys {
  dict lappend quarters [expr {($x > $mid_x) + 2 * ($y > $mid_y)}] [list $iterm $x $y]
}
set index 0
dict for {quarter members} $quarters {
  set qx 0.0
  set qy 0.0
  foreach member $members {
    set qx [expr {$qx + [lindex $member 1]}]
    set qy [expr {$qy + [lindex $member 2]}]
  }
  set qx [expr {$qx / [llength $members]}]
  set qy [expr {$qy / [llength $members]}]
  set quarter_net [clock_net macro_clock_quarter_$quarter]
  new_buffer $macro_group_driver macro_clock_quarter_$quarter $qx $qy $trunk_net $quarter_net
  foreach member $members {
    lassign $member iterm x y
    hang_macro_pin $iterm $macro_clock_driver $macro_gate_cell macro_clock_pin_$index $quarter_net \
      [expr {round($x + 0.6 * $dbu)}] $y
    incr index
  }
}
set branch_in [clock_net macro_clock_branch]
new_buffer $macro_trunk_driver macro_clock_trunk $mid_x $mid_y $branch_in $trunk_net

set branch_delay 110.0
set step  14.0
set chain {}
set tap   {}
set previous {}
for {set round 0} {$round < 6} {incr round} {
  lassign [arrival_spread [flop_clock_arrivals core_clk]] flop_low flop_high flop_mean
  set aim [expr {$flop_mean - $macro_offset}]
  set best_cost 1e9
  foreach candidate [tree_nets $root_net] {
    lassign $candidate net pin cx cy
    set arrival [pin_arrival $pin]
    for {set depth 0} {$depth <= 12} {incr depth} {
      set distance [expr {(abs($cx - $mid_x) + abs($cy - $mid_y)) / double($dbu)}]
      set cost [expr {abs($arrival + $branch_delay + $depth * $step - $aim) + 0.02 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $pin $arrival $cx $cy $depth]
      }
    }
  }
  if {$best eq $previous} {
    break
  }
  set previous $best
  lassign $best source source_pin source_arrival sx sy depth

  # Old tap and delay chain out, new ones in, from the branch back to the
  # tap net.
  foreach inst [concat $tap $chain] {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne $branch_in} {
      odb::dbNet_destroy $out
    }
  }
  set chain {}
  set into $source
  for {set i 0} {$i < $depth} {incr i} {
    set net [clock_net macro_clock_delay_net_${round}_$i]
    lappend chain [new_buffer $macro_clock_delay macro_clock_delay_${round}_$i \
      [expr {$sx + ($i + 1) * 0.6 * $dbu}] [expr {$sy + 0.27 * $dbu}] $into $net]
    set into $net
  }
  set tap [new_buffer $macro_trunk_driver macro_clock_tap_$round [expr {$sx - 1.2 * $dbu}] $sy $into $branch_in]
  puts [format "cts: macro branch from %s (%.1f ps) with %d delay buffers" [$source getName] $source_arrival $depth]

  estimate_parasitics -placement
  set arrivals [lmap pin $pin_names {list $pin [pin_arrival $pin]}]
  lassign [arrival_spread $arrivals] low high mean
  lassign [arrival_spread [flop_clock_arrivals core_clk]] flop_low flop_high flop_mean
  set tap_arrival [pin_arrival [$tap getName]/A]
  if {$depth > 0} {
    set step [expr {($tap_arrival - [pin_arrival [[lindex $chain 0] getName]/A]) / double($depth)}]
  }
  set branch_delay [expr {$mean - $tap_arrival}]
  puts [format "cts: round %d, flops %.1f ps, macro pins %.1f to %.1f ps, offset %.1f ps" \
    $round $flop_mean $low $high [expr {$mean - $flop_mean}]]
  if {abs($mean - $flop_mean + $macro_offset) <= $macro_tolerance} {
    break
  }
}

# The step of a delay buffer is wider than the tolerance, so the branch's
# drivers and the pins' gates then take the threshold flavours that land
# the pins nearest the aim.
set groups [list $tap [list [$block findInst macro_clock_trunk]] \
  [lmap quarter [dict keys $quarters] {$block findInst macro_clock_quarter_$quarter}] \
  [lsearch -all -inline -not -exact [lsort -unique [lmap iterm $macro_iterms {macro_pin_gate $iterm}]] {}]]
lassign [arrival_spread [flop_clock_arrivals core_clk]] flop_low flop_high flop_mean
set mean [tune_flavours $groups $pin_names [expr {$flop_mean - $macro_offset}]]
puts [format "cts: branch flavours set, offset %.1f ps" [expr {$mean - $flop_mean}]]
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Scan clock to the rx clock muxes
# ----------------------------------------------------------------------------

# In the shift mode scan_clk reaches each partition through both of its
# clock pins, and the synchronizers inside it time one against the other.
# The functional mode takes scan_clk for data, so repair had left it a
# chain of small inverters that brought the rx muxes 260 ps after the core
# mux (run top_route_06). Each rx mux now gets a chain of its own along
# the south and edge channels, with delay buffers at its start until its
# partition's rx_clk pin comes level with the core_clk pins.
proc pin_net {pin} {
  lassign [split $pin /] inst term
  return [[[[ord::get_db_block] findInst $inst] findITerm $term] getNet]
}

# The functional constraints give scan_clk no delay, so one is set against
# core_clk while the chains are measured.
set scan_port  [$block findBTerm scan_clk]
set scan_net   [$scan_port getNet]
set_input_delay 0 -clock core_clk [get_ports scan_clk]
estimate_parasitics -placement

set old_feed {}
set front [list $scan_net]
while {[llength $front]} {
  set net   [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] \
        && ![string match root_* [$inst getName]]} {
      lappend old_feed [$inst getName]
      lappend front [[$inst findITerm Y] getNet]
    }
  }
}
lassign [$scan_port getFirstPinLocation] found scan_x scan_y
set feed_y     [expr {round($scan_feed_channel * $dbu)}]
set feed_step  [expr {round($scan_feed_spacing * $dbu)}]
set core_pins  [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $block_master} continue
  pin_arrival [$inst getName]/core_clk
}]
set core_lag   [expr {[tcl::mathop::+ {*}$core_pins] / [llength $core_pins] - [pin_arrival $core_clock_mux/Y]}]
set core_feed  [pin_arrival $core_clock_mux/B1]

foreach port {0 1 2 3} {
  set rx_mux [$block findInst u_rx_clock_mux_$port.u_mux]
  set load   [$rx_mux findITerm B1]
  lassign [$load getAvgXY] found mux_x mux_y
  set points {}
  set length [expr {abs($mux_x - $scan_x) + abs($mux_y - $feed_y)}]
  set count  [expr {max(1, int(ceil($length / double($feed_step))))}]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / double($count + 1)}]
    set run   [expr {abs($mux_x - $scan_x)}]
    if {$along <= $run} {
      lappend points [list [expr {$scan_x + ($mux_x > $scan_x ? 1 : -1) * $along}] $feed_y]
    } else {
      lappend points [list $mux_x [expr {$feed_y + ($mux_y > $feed_y ? 1 : -1) * ($along - $run)}]]
    }
  }
  set into $scan_net
  set feed {}
  set index 0
  foreach point $points {
    set out [clock_net scan_feed_net_${port}_$index]
    lappend feed [new_buffer $root_feed_buffer scan_feed_${port}_$index {*}$point $into $out]
    set into $out
    incr index
  }
  $load disconnect
  $load connect $into

  # Delay buffers at the chain's start until the rx pin is level
  set rx_lag [expr {[pin_arrival u_port$port/rx_clk] - [pin_arrival u_rx_clock_mux_$port.u_mux/Y]}]
  set target [expr {$core_feed + $core_lag - $rx_lag}]
  set delays 0
  estimate_parasitics -placement
  while {[pin_arrival u_rx_clock_mux_$port.u_mux/B1] < $target - $scan_feed_tolerance && $delays < 12} {
    set first [lindex $feed 0]
    set out [clock_net scan_feed_delay_net_${port}_$delays]
    set input [[$first findITerm A] getNet]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $out
    new_buffer $macro_clock_delay scan_feed_delay_${port}_$delays \
      [expr {$scan_x + (($port % 2) ? 1 : -1) * 0.6 * $dbu * ($delays + 1)}] [expr {$feed_y + 0.27 * $dbu}] $input $out
    incr delays
    estimate_parasitics -placement
  }
  puts [format "cts: scan clock to rx mux %d through %d buffers and %d delay buffers, %.1f ps against %.1f ps" \
    $port [llength $feed] $delays [pin_arrival u_rx_clock_mux_$port.u_mux/B1] $target]
}

unset_input_delay -clock core_clk [get_ports scan_clk]

# The cells that repair had put on scan_clk now drive nothing, except
# those on the way to the core mux's own chain
set removed 0
foreach name [lreverse $old_feed] {
  set inst [$block findInst $name]
  set net  [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    continue
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "cts: $removed of [llength $old_feed] cells of the old scan clock feed removed"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------

proc report_tree {file_name} {
  global block
  set report [open $file_name w]
  puts $report "# Generated by flow/igb_top/cts.tcl, SS, placement parasitics"
  puts $report [format "%-34s %8s %8s %8s %8s" group min_ps max_ps mean_ps spread_ps]
  lassign [arrival_spread [flop_clock_arrivals core_clk]] low high mean
  puts $report [format "%-34s %8.1f %8.1f %8.1f %8.1f" "top flops" $low $high $mean [expr {$high - $low}]]
  set flop_mean $mean
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "igb_port"} {
      lappend pins [list [$inst getName]/core_clk [pin_arrival [$inst getName]/core_clk]]
    }
  }
  lassign [arrival_spread $pins] low high mean
  puts $report [format "%-34s %8.1f %8.1f %8.1f %8.1f" "partition core_clk pins" $low $high $mean [expr {$high - $low}]]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::macro_masters} {
      foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]]} {
          lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] \
            [pin_arrival [$inst getName]/[[$iterm getMTerm] getName]]]
        }
      }
    }
  }
  lassign [arrival_spread $pins] low high mean
  puts $report [format "%-34s %8.1f %8.1f %8.1f %8.1f" "macro clock pins" $low $high $mean [expr {$high - $low}]]
  puts $report [format "%-34s %8.1f" "macro offset from top flops" [expr {$mean - $flop_mean}]]
  close $report
  puts [exec cat $file_name]
}
report_tree $out_dir/clock_tree.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port delays follow the tree once it is built, so the SDC is read again.
set ::clock_tree_built 1
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
check_sdc_log $::env(SDC) $sdc_log
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_tree

# The tree builder moves clock gates beside their registers, away from
# their enable logic and from the scan_en tree that the stitch built (run
# top_route_09: gate enables of 180 um without a buffer, and 928 ps of slew
# at the gates' test pins). Slew, load and fanout are repaired again here,
# with margins for the routes' detours. On the wires of a global route the
# same repair added 34,797 buffers and the route failed (run
# top_route_12), so placement parasitics serve. The mode ports are under
# case analysis and have no arrival, so the timer gives their nets no slew
# and repair passed 520 ps at the gates' test pins as 28 ps (run
# top_route_11). For the repair they are freed and given an arrival, which
# also covers the shift mode.
set stage_start [clock seconds]
set mode_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $mode_ports
set_input_delay 0 -clock core_clk $mode_ports
estimate_parasitics -placement
flow_repair_case_ports -slew_margin $design_slew_margin -cap_margin $design_cap_margin
unset_input_delay -clock core_clk $mode_ports
set_case_analysis 0 $mode_ports
global_connect
puts "time: repair_design [expr {[clock seconds] - $stage_start}] s"
estimate_parasitics -placement
report_corners cts_design

# Setup repair sizes every cell together. Held to the cells of failing
# paths, it left the clock gates' enables 150 ps short behind chains of
# small buffers (run top_route_10), while sizing all cells closed them for
# 2% of area and 194 buffers. The margin is kept for the routes' detours.
# The sizing alone runs at the low area price, and the repairs after it at
# the stock one: at the low price the shift mode's hold cells left 81 pins
# over the slew limit on the routed wires.
set stage_start [clock seconds]
flow_area_price $repair_area_price
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap -skip_buffering
flow_area_price_reset
global_connect
puts "time: setup repair [expr {[clock seconds] - $stage_start}] s"

set stage_start [clock seconds]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
global_connect
puts "time: hold repair [expr {[clock seconds] - $stage_start}] s"

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_constrained_top
check_macros
check_supply_pins
report_corners cts
report_tree $out_dir/clock_tree_repaired.rpt

write_db      $out_dir/$design.odb
write_def     $out_dir/$design.def
write_verilog $out_dir/$design.v
