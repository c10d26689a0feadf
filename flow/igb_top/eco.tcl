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
check_placement -verbose

write_db $out_dir/$design.odb

extract_and_read eco_after
check_constrained_top
report_corners eco_after
