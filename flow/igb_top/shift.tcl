# ============================================================================
# shift.tcl
# Top hold repair in the scan shift mode
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(OUT_DIR)
source $::env(SETTINGS)
source $flow_dir/common/platform.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/hooks.tcl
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

# The earlier stages repair hold in the functional mode alone. In the shift
# mode scan_clk reaches the flops through other buffers, and the ports'
# delays follow it, so an input's hold can miss there alone (run
# top_route_10: fab_credit_valid by 3.3 ps at FF).
set ::clock_tree_built 1
with_output_to_variable sdc_log { read_sdc $::env(SHIFT_SDC) }
check_sdc_log $::env(SHIFT_SDC) $sdc_log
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

extract_and_read shift_before
report_corners shift_before

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  }
  return $states
}

set stage_start [clock seconds]
set states_before [cell_states]
global_route -start_incremental
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $shift_hold_margin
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
puts "shift: [dict size $touched] nets routed again after hold repair"

if {[dict size $touched]} {
  flow_bounded_route $eco_route_limit -output_drc $out_dir/shift_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer -verbose 1
}
set markers [flow_finish_route]
puts "shift: $markers route markers left, [expr {[clock seconds] - $stage_start}] s"

# The shift mode's hold cells can leave new pins over their slew limits,
# which get the same repair as in the ECO stage.
set stage_start [clock seconds]
extract_and_read shift_limits
lassign [repair_limit_drivers shift $eco_route_limit] changed markers
puts "shift: $changed cells changed for limits, $markers route markers left, [expr {[clock seconds] - $stage_start}] s"
check_placement -verbose

write_db $out_dir/$design.odb

extract_and_read shift_after
report_corners shift_after
