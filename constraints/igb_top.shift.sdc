# ============================================================================
# igb_top.shift.sdc
# Top level constraints, scan shift mode
# ============================================================================

# Times in ps, loads in fF, as the kit's Liberty.
source /opt/signoff/sdc.tcl

set scan_period 10000.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# scan_clk reaches every clock root through its clock mux.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The clock muxes select scan_clk in this mode.
set_case_analysis 1 [get_ports scan_mode]

# Only shifting is timed in this mode: every scan flop takes its scan input
# and every clock gate is held open by its test pin.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take 10% both ways in
# place of the 5% on library cells.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written with igb_views set, because the abstract would
# otherwise count the driving cell into every input arc.
if {![info exists ::igb_views] || !$::igb_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Scan and functional ports, scan_clk
# ----------------------------------------------------------------------------

# The tester drives and samples every pin on scan_clk. Each side of a pin
# gets 30% of the period, which leaves the chains' own wiring 4 ns.
set scan_outside [at_mean_arrival scan_clk]
set scan_budget  [expr {0.30 * $scan_period}]

set test_inputs [get_ports {scan_en scan_in* mac* fab_credit_valid}]
set_input_delay {*}$scan_outside -max $scan_budget $test_inputs
set_input_delay {*}$scan_outside -min 0.0          $test_inputs

set test_outputs [all_outputs]
set_output_delay {*}$scan_outside -max $scan_budget $test_outputs
set_output_delay {*}$scan_outside -min 0.0          $test_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The resets are asynchronous and reach only reset synchronizers, so each
# is bounded to a tenth of the scan period and has no hold check.
set reset_inputs [get_ports {core_rst_n rx_rst_n_*}]
set_max_delay -ignore_clock_latency 1000.0 -from $reset_inputs
set_false_path -hold -from $reset_inputs
