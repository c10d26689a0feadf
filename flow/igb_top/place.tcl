# ============================================================================
# place.tcl
# Top placement and placed timing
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

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

with_output_to_variable sdc_log { read_sdc $::env(SDC) }
check_sdc_log $::env(SDC) $sdc_log

# UNCONSTRAINED_REASON lets a trial run go on past unconstrained points, with
# the reason printed beside the list. Only a trial's command line sets it.
if {[catch {check_constrained_top} fault]} {
  if {![info exists ::env(UNCONSTRAINED_REASON)] || $::env(UNCONSTRAINED_REASON) eq ""} {
    error $fault
  }
  puts "check: NOT MET, run goes on: $::env(UNCONSTRAINED_REASON)"
}
check_macros
check_supply_pins

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port gets a buffer of its own, which later repairs keep. buffer_ports
# leaves out the ports under case analysis: scan_mode takes one here, and
# scan_en one when the chains are stitched.
flow_keep_port_buffers
buffer_ports
insert_buffer -buffer_cell $port_buffer -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_net

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set stage_start [clock seconds]
global_placement -timing_driven -density $place_density
puts "time: global placement [expr {[clock seconds] - $stage_start}] s"
estimate_parasitics -placement

# PLACE_STOP=global ends the stage here, for a quick look at the placement.
if {$::env(PLACE_STOP) eq "global"} {
  check_macros
  check_supply_pins
  report_stage global
  write_db  $out_dir/global.odb
  write_def $out_dir/global.def
  exit 0
}

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

set stage_start [clock seconds]
repair_design
puts "time: repair_design [expr {[clock seconds] - $stage_start}] s"

set stage_start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
puts "time: detailed placement [expr {[clock seconds] - $stage_start}] s"

estimate_parasitics -placement
report_stage placed
report_risks placed

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Placement leaves x1 cells on long wires. One round of setup repair sizes
# and buffers them, so that what still fails afterwards is the logic's own.
# Pins are not swapped, which keeps the netlist's logic for the proof.
set stage_start [clock seconds]
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
puts "time: setup repair [expr {[clock seconds] - $stage_start}] s"

estimate_parasitics -placement
check_macros
check_supply_pins
report_stage place
report_risks place
report_utilization place

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def
