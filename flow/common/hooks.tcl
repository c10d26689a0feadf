# ============================================================================
# hooks.tcl
# Layout steps that the layout tool may replace
# ============================================================================

# Each proc is written here with OpenROAD's own commands. The make include
# of the layout tool can name a file in PNR_HOOKS that defines them again,
# and that file is read last.

# ----------------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------------

proc flow_corner_names {} {
  return [get_scenes]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# OpenROAD's tree builder takes no bound on skew, so the tree is built
# without it and the skew must be judged from the tree report.
proc flow_clock_tree {buffers root_buffer max_skew} {
  puts "hooks: clock tree built without the skew bound of $max_skew"
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Port buffers kept through later repairs. OpenROAD's repairs leave the
# cells that buffer_ports put in, so nothing is needed.
proc flow_keep_port_buffers {} {
}

# Electrical repair that also covers ports under case analysis (scan_en).
# OpenROAD's repair_design has no such choice, so the enable tree must be
# checked after it.
proc flow_repair_case_ports {args} {
  puts "hooks: repair_design run without ports under case analysis"
  repair_design {*}$args
}

# Price of cell area against period in the repairs' sizing and buffering.
# OpenROAD's repairs take no such price, so they run at their own.
proc flow_area_price {price} {
  puts "hooks: repairs run at their own area price, not $price"
}

proc flow_area_price_reset {} {
}

# A bound on the routed length of a net, in microns, which the router keeps
# to as far as it can. OpenROAD's router takes none, so the net is routed
# again without it.
proc flow_net_max_length {net length} {
  puts "hooks: [$net getName] routed again without a length bound of $length um"
}

# Setup repair held to the cells of failing paths. OpenROAD's repair_timing
# works from the failing endpoints already and takes the arguments as given.
proc flow_narrow_repair {args} {
  repair_timing {*}$args
}

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

# Extraction of a route that still holds shorts or opens
proc flow_extract_with_faults {args} {
  extract_parasitics {*}$args
}

# OpenROAD's detailed router has no time limit, so it runs to its own end.
proc flow_bounded_route {limit args} {
  puts "hooks: detailed route run without the limit of $limit s"
  detailed_route {*}$args
}

# Mending of the markers that the router left, returning the count left.
# OpenROAD has no such step, so the stage stops here.
proc flow_finish_route {} {
  error "hooks: no step mends the router's markers, set PNR_HOOKS"
}

# Rounds of repair on extracted parasitics, each routed and extracted
# again and taken back if it loses. OpenROAD has no such step, so the
# stage stops here.
proc flow_routed_repair {rounds setup_margin hold_margin rules route_limit bottom_layer top_layer} {
  error "hooks: no step repairs timing on the routed design, set PNR_HOOKS"
}

# ----------------------------------------------------------------------------
# Layout tool's own steps
# ----------------------------------------------------------------------------

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
