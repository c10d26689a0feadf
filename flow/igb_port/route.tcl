# ============================================================================
# route.tcl
# Port partition global and detailed routing
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(OUT_DIR)
source $::env(SETTINGS)
source $flow_dir/common/platform.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/clocks.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/hooks.tcl

read_db $::env(IN_DB)
define_corners SS FF
read_platform_libs $macro_masters SS SS
read_platform_libs $macro_masters FF FF
source $flow_dir/common/rc.tcl
set_dont_use [concat $::dont_use_cells $place_dont_use]
flow_area_price $repair_area_price
set_routing_layers -signal $signal_layers -clock $clock_layers

set ::clock_tree_built 1
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
check_sdc_log $::env(SDC) $sdc_log
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set stage_start [clock seconds]
global_route -verbose -congestion_report_file $out_dir/congestion.rpt
puts "time: global route [expr {[clock seconds] - $stage_start}] s"
estimate_parasitics -global_routing
report_corners global_route

# The routed rx branch came about 11 ps later than the tree stage's
# estimate, so the branches' flavours are set again on the global routes.
retune_macro_branches $fifo_master $macro_offset

# Repair on the routes' parasitics, then route again only what moved.
set stage_start [clock seconds]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose
puts "time: repair on global routes [expr {[clock seconds] - $stage_start}] s"
estimate_parasitics -global_routing
check_constrained
report_corners global_repair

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

write_db  $out_dir/igb_port.odb
write_def $out_dir/igb_port.def
