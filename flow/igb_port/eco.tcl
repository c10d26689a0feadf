# ============================================================================
# eco.tcl
# Port partition timing ECO on the routed database
# ============================================================================

# One session a mode: MODE names the reports and OUT_DB the database, and
# SDC holds that mode's constraints.
set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(OUT_DIR)
set mode     $::env(MODE)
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

proc extract_and_read {name} {
  global out_dir
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/$name.spef
  }
}

extract_and_read eco_${mode}_before

# The routed branches came about 11 ps later than on the global routes, so
# their flavours are set once more on the extracted wires, ahead of the
# functional mode's repair. Same-footprint swaps need no new wires.
if {$mode eq "func"} {
  retune_macro_branches $fifo_master $macro_offset
}
report_corners eco_${mode}_before

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------

# An endpoint misses when setup fails or hold keeps less than its margin.
set misses 0
foreach corner {SS FF} {
  set misses [expr {$misses + [llength [find_timing_paths -corner $corner -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_setup_margin]]}]
  set misses [expr {$misses + [llength [find_timing_paths -corner $corner -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_hold_margin]]}]
}
if {$misses == 0} {
  puts "eco: $mode: no endpoint misses its margin on extracted parasitics, database unchanged"
  write_db $::env(OUT_DB)
  exit 0
}
puts "eco: $mode: $misses endpoint misses at SS and FF"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells and connections are recorded first, so that only the nets whose
# pins changed or moved lose their wires.
proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

set before [net_state]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_connect
set after [net_state]

set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $mode: $changed nets routed again"
global_route -end_incremental
detailed_route -output_drc $out_dir/eco_${mode}_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer
check_placement -verbose

extract_and_read eco_${mode}_after
check_constrained
report_corners eco_${mode}_after

write_db $::env(OUT_DB)
