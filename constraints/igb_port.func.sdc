# ============================================================================
# igb_port.func.sdc
# Port partition constraints, functional mode
# ============================================================================

# Times in ps, loads in fF, as the kit's Liberty.
source /opt/signoff/sdc.tcl

set core_period 888.9
set rx_period   1280.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk   -period $rx_period   [get_ports rx_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in the functional mode, so the scan flops and the
# clock gates' test pins take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The FIFO macro has a typical view only, so it takes 10% both ways in
# place of the 5% on library cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written with igb_views set, because the abstract would
# otherwise count the driver into every arc of the partition.
if {![info exists ::igb_views] || !$::igb_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# MAC receive, rx_clk
# ----------------------------------------------------------------------------

# The top's budget outside the die is 45% of the rx period (576 ps). The
# partition's west edge lies on the die edge, so the top adds only its port
# buffer and a short stub, taken as 24 ps: 576 + 24 = 600 ps at this pin.
set mac_inputs [get_ports {mac_valid mac_data* mac_sop mac_eop mac_bytes* mac_error}]
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 600.0 $mac_inputs
set_input_delay {*}$rx_outside -min 0.0   $mac_inputs

# ----------------------------------------------------------------------------
# Link and register bus, core_clk
# ----------------------------------------------------------------------------

# Both ends are registered and the top's ingress registers sit across a
# channel of at most 12 um. The top takes 60% of the period (533 ps) for
# its wire and input logic, so the partition has 356 ps from its register
# to the pin. Inputs come from top registers through the same channel and
# are given the same split the other way.
set core_outside [at_mean_arrival core_clk]
set link_budget  [expr {0.60 * $core_period}]

set link_outputs [get_ports {lnk_valid lnk_kind lnk_data* lnk_last lnk_bytes* lnk_status* lnk_rsv_valid lnk_rsv_class lnk_rsv_config cfg_rvalid cfg_rdata*}]
set_output_delay {*}$core_outside -max $link_budget $link_outputs
set_output_delay {*}$core_outside -min 0.0          $link_outputs

set link_inputs [get_ports {lnk_ready lnk_above* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core_outside -max $link_budget $link_inputs
set_input_delay {*}$core_outside -min 0.0          $link_inputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous at the pins and reach only the reset
# synchronizers, so each is bounded to one core period and has no hold check.
set reset_inputs [get_ports {core_rst_n rx_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings between rx_clk and core_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them is a Gray pointer,
# a synchronized reset or a word held stable behind a synchronized flag,
# so the bound is one core period to keep Gray bits within a capture edge,
# and there is no hold relation to check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# The core side's ready state and read pointer cross the other way under
# the same rule.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains are idle in this mode. Each port is timed on the clock of its
# chain's registers (chains 0 and 1 on rx_clk), so that no endpoint is left
# unconstrained. A tenth of the period is left outside, because the top
# takes the chain straight to its own scan port and the functional value
# of these paths is never captured.
set rx_scan_inputs    [get_ports {scan_in[0] scan_in[1]}]
set rx_scan_outputs   [get_ports {scan_out[0] scan_out[1]}]
set core_scan_inputs  [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set_input_delay  {*}$rx_outside   -max [expr {0.10 * $rx_period}]   $rx_scan_inputs
set_input_delay  {*}$rx_outside   -min 0.0                          $rx_scan_inputs
set_output_delay {*}$rx_outside   -max [expr {0.10 * $rx_period}]   $rx_scan_outputs
set_output_delay {*}$rx_outside   -min 0.0                          $rx_scan_outputs
set_input_delay  {*}$core_outside -max [expr {0.10 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0                          $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.10 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0                          $core_scan_outputs
