# ============================================================================
# groute.tcl
# Top global route, congestion and repair on its wires
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(OUT_DIR)
source $::env(SETTINGS)
source $flow_dir/common/platform.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/igb_top/reports.tcl

read_db $::env(IN_DB)
read_platform_libs $macro_masters SS
read_liberty $::env(PORT_LIB)
source $flow_dir/common/rc.tcl
set_dont_use $::dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

with_output_to_variable sdc_log { read_sdc $::env(SDC) }
check_sdc_log $::env(SDC) $sdc_log

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set stage_start [clock seconds]
global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt \
  -guide_file $out_dir/route.guide
puts "time: global route [expr {[clock seconds] - $stage_start}] s"
report_route_map route $out_dir/route.guide $route_map_tile

estimate_parasitics -global_routing
report_stage route_estimate
report_risks route_estimate

# ----------------------------------------------------------------------------
# Repair on global-route wires
# ----------------------------------------------------------------------------

# Placement parasitics miss the detours and the layers that the router
# gives long nets, so slew and setup are repaired again on the routes, as
# two rounds. The cells that move are legalized and only their nets are
# routed anew after each, so that setup repair sees the routes that the
# slew repair left.
set stage_start [clock seconds]
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_design.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
check_placement -verbose
puts "time: repair on routes [expr {[clock seconds] - $stage_start}] s"

estimate_parasitics -global_routing
check_macros
report_stage groute
report_risks groute
report_utilization groute

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_guides $out_dir/groute.guide
report_route_map groute $out_dir/groute.guide $route_map_tile
write_db  $out_dir/$design.odb
write_def $out_dir/$design.def
