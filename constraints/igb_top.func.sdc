# ============================================================================
# igb_top.func.sdc
# Top level constraints, functional mode
# ============================================================================

# Times in ps, loads in fF, as the kit's Liberty.
source /opt/signoff/sdc.tcl

set core_period 888.9
set rx_period   1280.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The rx clocks are asynchronous to core_clk and to each other. The top has
# no register of its own on them: they pass the clock muxes to the
# partitions, whose own constraints hold their crossings.
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach port {0 1 2 3} {
  create_clock -name rx_clk_$port -period $rx_period [get_ports rx_clk_$port]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The clock muxes pass the functional clocks in this mode.
set_case_analysis 0 [get_ports scan_mode]

# Scan shift is off, so the scan flops and the clock gates' test pins take
# their functional inputs.
set_case_analysis 0 [get_ports scan_en]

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
# MAC receive, rx_clk_0 to rx_clk_3
# ----------------------------------------------------------------------------

set mac_budget [expr {0.45 * $rx_period}]
foreach port {0 1 2 3} {
  set mac_inputs [get_ports [list mac${port}_valid mac${port}_data* mac${port}_sop mac${port}_eop mac${port}_bytes* mac${port}_error]]
  set rx_outside [at_mean_arrival rx_clk_$port]
  set_input_delay {*}$rx_outside -max $mac_budget $mac_inputs
  set_input_delay {*}$rx_outside -min 0.0         $mac_inputs
}

# ----------------------------------------------------------------------------
# Fabric egress and credit return, core_clk
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set egress_outputs [get_ports {fab_tx_valid fab_tx_kind* fab_tx_queue* fab_tx_data* fab_tx_info*}]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $egress_outputs
set_output_delay {*}$core_outside -min 0.0                          $egress_outputs

set credit_inputs [get_ports fab_credit_valid]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $credit_inputs
set_input_delay {*}$core_outside -min 0.0                          $credit_inputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The resets are asynchronous and reach only reset synchronizers, here and
# in the partitions. Each is bounded to one core period across the die and
# has no hold check.
set reset_inputs [get_ports {core_rst_n rx_rst_n_*}]
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains are idle in this mode. Each port is timed on the clock of its
# chain's registers, so that no endpoint is left unconstrained, with a tenth
# of the period outside, since the tester reads these ports only in shift
# mode. Chains 16N and 16N + 1 are on rx_clk_N, the rest on core_clk.
set core_scan_bits {}
for {set bit 0} {$bit < 88} {incr bit} {
  lappend core_scan_bits $bit
}
foreach port {0 1 2 3} {
  set rx_scan_bits [list [expr {16 * $port}] [expr {16 * $port + 1}]]
  set core_scan_bits [lsearch -all -inline -not -regexp $core_scan_bits "^([join $rx_scan_bits |])\$"]
  set rx_outside [at_mean_arrival rx_clk_$port]
  set rx_scan_inputs  [get_ports [lmap bit $rx_scan_bits { format "scan_in\[%d\]" $bit }]]
  set rx_scan_outputs [get_ports [lmap bit $rx_scan_bits { format "scan_out\[%d\]" $bit }]]
  set_input_delay  {*}$rx_outside -max [expr {0.10 * $rx_period}] $rx_scan_inputs
  set_input_delay  {*}$rx_outside -min 0.0                        $rx_scan_inputs
  set_output_delay {*}$rx_outside -max [expr {0.10 * $rx_period}] $rx_scan_outputs
  set_output_delay {*}$rx_outside -min 0.0                        $rx_scan_outputs
}

set core_scan_inputs  [get_ports [lmap bit $core_scan_bits { format "scan_in\[%d\]" $bit }]]
set core_scan_outputs [get_ports [lmap bit $core_scan_bits { format "scan_out\[%d\]" $bit }]]
set_input_delay  {*}$core_outside -max [expr {0.10 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0                          $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.10 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0                          $core_scan_outputs
