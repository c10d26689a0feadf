# ============================================================================
# views.tcl
# Top abstract and timing views for hand-off
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(OUT_DIR)
set view     $::env(VIEW)
source $::env(SETTINGS)
source $flow_dir/common/platform.tcl

read_db $::env(IN_DB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit 0
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# One corner a session. The SDC is read with igb_views set, which leaves out
# the input driving cells that would otherwise enter every arc.
set corners {slow {SS PORT_SLOW} typical {TT PORT_TYPICAL} fast {FF PORT_FAST}}
if {![dict exists $corners $view]} {
  error "views: unknown view $view"
}
lassign [dict get $corners $view] corner port_view
read_platform_libs $macro_masters $corner
read_liberty $::env($port_view)
source $flow_dir/common/rc.tcl

set ::igb_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name ${design}_$view $out_dir/${design}_$view.lib
