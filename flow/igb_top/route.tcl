# ============================================================================
# route.tcl
# Top global and detailed routing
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

# ----------------------------------------------------------------------------
# Descriptor queue pins
# ----------------------------------------------------------------------------

# The queue macro's M4 supply rails start 24 nm from the ends of its M4
# signal pins, so a VIA45 dropped into a pin comes 13 nm from a rail. A V4
# blockage over the pin column makes the router enter these pins along M4
# from outside the macro, as it enters the banks' covered pins.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $queue_master} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set pin_x [[$iterm getBBox] xMin]
      break
    }
  }
  set low  [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  if {$pin_x == [$box xMin]} {
    set west [expr {[$box xMin] / double($dbu)}]
    set east [expr {$west + $queue_pin_keepout}]
  } else {
    set east [expr {[$box xMax] / double($dbu)}]
    set west [expr {$east - $queue_pin_keepout}]
  }
  create_obstruction -region [list $west $low $east $high] -layer V4
  puts [format "route: V4 blockage over the pins of %s, x %.3f to %.3f um" [$inst getName] $west $east]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set stage_start [clock seconds]
global_route -verbose -congestion_report_file $out_dir/congestion.rpt
puts "time: global route [expr {[clock seconds] - $stage_start}] s"
estimate_parasitics -global_routing
report_corners global_route

# No repair on the global route. Its figures price some clock nets of the
# tree 100 to 200 ps above the tree stage's estimate, and setup and hold
# repaired on them took 13,000 hold buffers and overflowed the route.
# repair_design there added 44,000 buffers against neighbour switching
# over the blocks, which no limit asks for. Timing is repaired on
# extracted parasitics by the ECO stage instead.
check_constrained_top
report_utilization global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# ASAP7 has no antenna rules in its technology LEF, so the check is run for
# the record and no diodes are placed.
set stage_start [clock seconds]
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $route_end_iteration \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer \
  -verbose 1
puts "time: detailed route [expr {[clock seconds] - $stage_start}] s"
check_antennas -report_file $out_dir/antenna.rpt

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def
