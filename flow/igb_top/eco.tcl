# ============================================================================
# eco.tcl
# Top timing ECO and route repair on the routed database
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(OUT_DIR)
source $::env(SETTINGS)
source $flow_dir/common/platform.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/common/clocks.tcl
source $flow_dir/igb_top/reports.tcl
source $flow_dir/igb_top/limits.tcl

read_db $::env(IN_DB)
define_corners SS FF
read_platform_libs $macro_masters SS SS
read_platform_libs $macro_masters FF FF
read_liberty -corner SS $::env(PORT_SLOW)
read_liberty -corner FF $::env(PORT_FAST)
source $flow_dir/common/rc.tcl
flow_cut_resistances
set_dont_use $::dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set ::clock_tree_built 1
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
check_sdc_log $::env(SDC) $sdc_log
set_propagated_clock [all_clocks]

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc extract_and_read {name} {
  global out_dir rules
  flow_extract_with_faults -ext_model_file $rules
  write_spef $out_dir/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/$name.spef
  }
}

# ----------------------------------------------------------------------------
# Route markers
# ----------------------------------------------------------------------------

# The detailed route stopped with markers left in the crowded centre. The
# router goes on from its own wires for a bounded time, and the markers it
# leaves are mended where they stand.
set stage_start [clock seconds]
flow_bounded_route $eco_route_limit -output_drc $out_dir/eco_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer -verbose 1
set markers [flow_finish_route]
puts "eco: $markers route markers left, [expr {[clock seconds] - $stage_start}] s"

extract_and_read eco_before
report_corners eco_before

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The routed repair below can decline a route that keeps many markers, and
# those at the queue macro's pins always stay, so hold is first repaired
# here on the extracted parasitics of both corners. Every net of a cell
# that the repair adds, resizes or moves loses its wires and is routed
# again.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  }
  return $states
}

set stage_start [clock seconds]
set states_before [cell_states]
if {[catch {global_route -start_incremental} message]} {
  puts "eco: $message"
  global_route -allow_congestion
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Macro branch tap
# ----------------------------------------------------------------------------

# The tree stage sets the macro branch on placement estimates, and the
# routed branch came 4 to 35 ps later than that from run to run (runs
# top_route_05 to 09). Its offset is measured here on the extracted wires.
# A late branch loses delay buffers from its chain, or, with none left,
# takes the net ahead of the tap's own; an early one gains delay buffers.
# The nets that change are routed again with the hold repair's.
proc macro_group_offset {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend pins [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
      }
    }
  }
  lassign [arrival_spread $pins] low high mean
  lassign [arrival_spread [flop_clock_arrivals core_clk]] low high flop_mean
  return [expr {$mean - $flop_mean}]
}

set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[string match macro_clock_tap_* [$inst getName]]} {
    lappend taps $inst
  }
}
if {[llength $taps] != 1} {
  error "eco: [llength $taps] macro branch taps, expected one"
}
set tap       [lindex $taps 0]
set tap_input [$tap findITerm A]
set offset    [macro_group_offset]
set error     [expr {$offset + $macro_offset}]
set tap_nets  [list [[$tap findITerm Y] getNet]]
puts [format "eco: macro group offset %.1f ps against %.1f ps" $offset [expr {-$macro_offset}]]
if {$error > $eco_tap_tolerance} {
  while {$error > $eco_tap_tolerance} {
    set feed   [$tap_input getNet]
    set driver [[$feed getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      puts "eco: macro branch already tapped at the root, offset left"
      break
    }
    set before [[$driver findITerm A] getNet]
    set gain   [expr {[get_property [get_pins [$tap getName]/A] arrival_max_rise] - \
                      [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
    if {$error < $gain / 2.0} {
      puts [format "eco: macro branch kept, %.1f ps late against a step of %.1f ps" $error $gain]
      break
    }
    set error [expr {$error - $gain}]
    lappend tap_nets $feed $before
    $tap_input disconnect
    $tap_input connect $before
    if {[string match macro_clock_delay_* [$driver getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $feed
      set tap_nets [lsearch -all -inline -not -exact $tap_nets $feed]
      puts "eco: delay buffer [$driver getName] taken out of the macro branch"
    } else {
      puts "eco: macro branch tapped from [$before getName], ahead of [$driver getName]"
      break
    }
  }
} elseif {$error < -$eco_tap_tolerance} {
  set steps [expr {max(1, round(-$error / $eco_tap_step))}]
  lassign [$tap getLocation] tap_x tap_y
  for {set i 0} {$i < $steps} {incr i} {
    set feed [$tap_input getNet]
    set net  [odb::dbNet_create $block macro_clock_eco_net_$i]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_delay] macro_clock_eco_$i]
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$tap_x - round(0.6 * ($i + 1) * [$block getDbUnitsPerMicron])}] $tap_y
    $inst setPlacementStatus PLACED
    $tap_input disconnect
    $tap_input connect $net
    lappend tap_nets $feed $net
  }
  puts "eco: $steps delay buffers added ahead of the macro branch tap"
}

# A delay buffer moves the group by about 39 ps at SS, twice the
# tolerance, so the branch's tap, trunk and quarter drivers and the pins'
# gates then take the threshold flavours that land it nearest its target.
proc macro_branch_cells {} {
  set groups [dict create tap {} trunk {} quarter {} gate {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match macro_clock_tap_* $name]} {
      dict lappend groups tap $inst
    } elseif {$name eq "macro_clock_trunk"} {
      dict lappend groups trunk $inst
    } elseif {[string match macro_clock_quarter_* $name]} {
      dict lappend groups quarter $inst
    } elseif {[[$inst getMaster] getName] in $::macro_masters} {
      foreach iterm [$inst getITerms] {
        set gate [macro_pin_gate $iterm]
        if {$gate ne ""} {
          dict lappend groups gate $gate
        }
      }
    }
  }
  return [dict values $groups]
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]]} {
        lappend macro_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
lassign [arrival_spread [flop_clock_arrivals core_clk]] low high flop_mean
tune_flavours [macro_branch_cells] $macro_pins [expr {$flop_mean - $macro_offset}]
puts [format "eco: macro group offset %.1f ps with the branch's flavours set" [macro_group_offset]]

# ----------------------------------------------------------------------------
# Scan clock chains to the rx muxes
# ----------------------------------------------------------------------------

# In the shift mode each partition times its synchronizers between its two
# clock pins, both on scan_clk. The tree stage set each rx chain level with
# the core tree on estimates, and the routed core tree then came up to
# 150 ps away from them (runs top_route_09 and 10: shift hold missed by 55
# ps at the synchronizers). The chains are set level again here on the
# extracted wires, a delay buffer at a time at their start. The muxes pass
# scan_clk for the measurement as in the shift mode, and each rx pin is
# aimed the partition's own difference of insertion ahead of its core pin.
proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set_case_analysis 1 [get_ports scan_mode]
create_clock -name scan_level -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_level]
lassign [[$block findBTerm scan_clk] getFirstPinLocation] found scan_x scan_y
foreach port {0 1 2 3} {
  set error [expr {[pin_arrival u_port$port/rx_clk] - [pin_arrival u_port$port/core_clk] - $port_rx_lead}]
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match scan_feed_delay_${port}_* [$inst getName]]} {
      lappend delays $inst
    }
  }
  set first [$block findInst scan_feed_${port}_0]
  set first_input [$first findITerm A]
  set step $eco_tap_step
  if {[llength $delays]} {
    set delay [lindex $delays 0]
    set step  [expr {max($step, [pin_arrival [$delay getName]/Y] - [pin_arrival [$delay getName]/A])}]
  }
  if {$error > $scan_feed_tolerance} {
    set steps [expr {min([llength $delays], round($error / $step))}]
    for {set i 0} {$i < $steps} {incr i} {
      set feed   [$first_input getNet]
      set driver [[$feed getFirstOutput] getInst]
      if {![string match scan_feed_delay_* [$driver getName]]} {
        break
      }
      set before [[$driver findITerm A] getNet]
      lappend tap_nets $before
      $first_input disconnect
      $first_input connect $before
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $feed
    }
    puts [format "eco: rx chain %d %.1f ps late, %d delay buffers taken out" $port $error $steps]
  } elseif {$error < -$scan_feed_tolerance} {
    set steps [expr {round(-$error / $step)}]
    for {set i 0} {$i < $steps} {incr i} {
      set feed [$first_input getNet]
      set net  [odb::dbNet_create $block scan_feed_eco_net_${port}_$i]
      $net setSigType CLOCK
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_delay] scan_feed_eco_${port}_$i]
      [$inst findITerm A] connect $feed
      [$inst findITerm Y] connect $net
      $inst setLocation [expr {round($scan_x + (($port % 2) ? 1 : -1) * 0.6 * ($i + 1) * [$block getDbUnitsPerMicron])}] \
        [expr {round(($scan_feed_channel + 0.54) * [$block getDbUnitsPerMicron])}]
      $inst setPlacementStatus PLACED
      $first_input disconnect
      $first_input connect $net
      lappend tap_nets $feed $net
    }
    puts [format "eco: rx chain %d %.1f ps early, %d delay buffers added" $port $error $steps]
  } else {
    puts [format "eco: rx chain %d within %.1f ps of the core tree" $port $error]
  }
}
delete_clock [get_clocks scan_level]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Clock sinks far from their leaf
# ----------------------------------------------------------------------------

# The tree stage clusters the sinks on placement, and one flop of the new
# top stood 42 um from its leaf from that stage on, with 20 fF of wire. It
# read 60.008 ps of clock slew
# against the sign-off's 60 ps at TT (71.4 ps at SS), while every other
# flop read under 50 ps at TT (run relayout_signoff_01). A flop clock pin
# over clock_sink_slew_limit at SS is moved to the nearest leaf of the same
# tree, below the same gate or root, when that leaf's buffer stands at
# most seven tenths as far. The leaves of one tree are balanced, and the
# hold repair below sees the new latency. Both nets are routed again with
# the tap's.
proc clock_tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
      return $net
    }
    set net $input
  }
}

proc is_flop_clock {iterm} {
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && \
                [string match {[DS][FD]F*} [[[$iterm getInst] getMaster] getName]]}]
}

# Leaf nets below a root: nets driven by a buffer of the tree that reach a
# flop clock pin
proc clock_tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
          lappend queue $output
        }
      } elseif {[is_flop_clock $iterm]} {
        set flops 1
      }
    }
    set driver [$net getFirstOutput]
    if {$flops && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pin_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc move_far_clock_sinks {limit} {
  set moved {}
  set far {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![is_flop_clock $iterm]} {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/CLK]
      if {$pin eq ""} {
        error "eco: the timer has no pin [[$iterm getInst] getName]/CLK"
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        lappend far [list $iterm $net $slew]
      }
    }
  }
  foreach item $far {
    lassign $item iterm net slew
    set name [[$iterm getInst] getName]/CLK
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts [format "eco: %s at %.1f ps of clock slew has no driver, left" $name $slew]
      continue
    }
    set distance [pin_distance $iterm $driver]
    set best ""
    set best_distance $distance
    foreach leaf [clock_tree_leaves [clock_tree_root $net]] {
      if {$leaf eq $net} {
        continue
      }
      set other [pin_distance $iterm [$leaf getFirstOutput]]
      if {$other < $best_distance} {
        set best $leaf
        set best_distance $other
      }
    }
    if {$best eq "" || $best_distance > 0.7 * $distance} {
      puts [format "eco: %s at %.1f ps of clock slew, %.1f um from its leaf, has no nearer leaf, left" \
        $name $slew $distance]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend moved $net $best
    puts [format "eco: %s at %.1f ps of clock slew moved from %s (%.1f um) to %s (%.1f um)" \
      $name $slew [$net getName] $distance [$best getName] $best_distance]
  }
  puts "eco: [expr {[llength $moved] / 2}] of [llength $far] flop clock pins over $limit ps moved"
  return $moved
}

if {$clock_sink_slew_limit > 0} {
  lappend tap_nets {*}[move_far_clock_sinks $clock_sink_slew_limit]
}

foreach net [lsort -unique $tap_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_delay_cells
detailed_placement
global_connect

set touched {}
dict for {name state} [cell_states] {
  if {[dict exists $states_before $name] && [dict get $states_before $name] eq $state} {
    continue
  }
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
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
puts "eco: [dict size $touched] nets routed again after hold repair"

flow_bounded_route $eco_route_limit -output_drc $out_dir/eco_hold_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer -verbose 1
set markers [flow_finish_route]
puts "eco: $markers route markers left after hold repair, [expr {[clock seconds] - $stage_start}] s"

extract_and_read eco_hold
report_corners eco_hold

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Each round repairs on extracted parasitics, routes the changed nets and
# extracts again, and a round that loses is taken back. The router's time
# is bounded for all rounds together.
set stage_start [clock seconds]
unset_dont_use $hold_delay_cells
flow_routed_repair $eco_rounds $eco_setup_margin $eco_hold_margin $rules $eco_route_limit \
  [lindex [split $signal_layers -] 0] $top_layer
set_dont_use $hold_delay_cells
global_connect
puts "time: routed repair [expr {[clock seconds] - $stage_start}] s"

set markers [flow_finish_route]
puts "eco: $markers route markers left after the repair"

# ----------------------------------------------------------------------------
# Drivers of pins over their limits
# ----------------------------------------------------------------------------

# The routed repair is taken back when it would reroute thousands of nets
# against neighbour switching, and with it the few pins over the library's
# slew limit. These are long scan and repair hops whose routes detour in the
# crowded centre (81 pins, up to 663 ps against 320, with the sizing after
# the tree at the low area price). Each such net's driver takes the next
# drive of its own cell, up to three times on the same extracted wires, and
# the nets of the cells that changed or moved are routed again.
set stage_start [clock seconds]
extract_and_read eco_limits
lassign [repair_limit_drivers eco $eco_route_limit] changed markers
puts "eco: $changed cells changed for limits, $markers route markers left, [expr {[clock seconds] - $stage_start}] s"
check_placement -verbose

write_db $out_dir/$design.odb

extract_and_read eco_after
check_constrained_top
report_corners eco_after
