# ============================================================================
# igb_port.clock_limits.tcl
# Port partition clock and area targets
# ============================================================================

# Insertion delay inside the partition, skew within it, the port_macros
# group's scheduled offset at each corner (Guingamp-IGB specification,
# sections 5.3 and 5.4) and the partition's cell shares (section 5.4 and
# the requirements' targets).
set insertion_limit_ps   {core_clk 215.0 rx_clk 250.0}
set skew_limit_ps        80.0
set offset_target_ps     {SS -80.0 FF -45.0}
set offset_agreement_ps  20.0
set offset_limit_ps      150.0
set hold_area_limit_pct  8.0
set slvt_limit_pct       25.0
