# ============================================================================
# pnr_hooks.tcl
# laypnr's own commands behind the layout hooks
# ============================================================================

# Read by flow/common/hooks.tcl after its defaults, from PNR_HOOKS.

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------

# The timer gives corner objects, not names.
proc flow_corner_names {} {
  return [lmap corner [sta::corners] {$corner name}]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# No copies of gates in the clock network: copies of the top's clock mux
# had unbuffered select and scan clock inputs (run top_route_04).
proc flow_clock_tree {buffers root_buffer max_skew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew -no_gate_clones
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The top's repairs had taken out or turned into inverter pairs the buffers
# behind 45 ports (sign-off electrical check, run clean_signoff_01).
proc flow_keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

proc flow_repair_case_ports {args} {
  repair_design -case_ports {*}$args
}

# The stock price paid up to 81 times the area for a near miss: setup
# repair after the top's tree upsized 17,751 cells for 1,283 um2.
proc flow_area_price {price} {
  set_opt_config -area_per_period $price
}

proc flow_area_price_reset {} {
  reset_opt_config -area_per_period
}

# Such nets go first in the router and give way last.
proc flow_net_max_length {net length} {
  set_net_routing -max_length $length [sta::db_net_to_sta $net]
}

proc flow_narrow_repair {args} {
  repair_timing {*}$args -few_cells
}

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

proc flow_extract_with_faults {args} {
  extract_parasitics {*}$args -allow_connection_faults
}

proc flow_bounded_route {limit args} {
  detailed_route {*}$args -droute_time_limit $limit
}

proc flow_finish_route {} {
  return [finish_route]
}

# The repair and the router are held as in the clock tree stage, and the
# router's time limit holds for all rounds together.
proc flow_routed_repair {rounds setup_margin hold_margin rules route_limit bottom_layer top_layer} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -allow_connection_faults] \
    -repair_args {-skip_pin_swap -few_cells} \
    -route_args [list -droute_time_limit $route_limit \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
