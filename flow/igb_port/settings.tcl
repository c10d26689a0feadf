# ============================================================================
# settings.tcl
# Port partition floorplan and placement settings
# ============================================================================

set design        igb_port
set macro_masters {fakeregfile_64x64}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Utilization counts cells, taps and macros over the core, as the
# sign-off placement check does. The die is twice as tall as wide.
set target_utilization  0.53
set outline_aspect      2.0
set core_margin         1.08
set outline_step        0.27

# The outline is frozen with the RTL (specification, section 1), so later
# netlists keep it and the top's pins and tracks, up to a planned 55%.
set frozen_die_width    65.34
set frozen_utilization  0.55

# ----------------------------------------------------------------------------
# FIFO column
# ----------------------------------------------------------------------------

# Macro origins sit on the site grid in x and on a row boundary that is also
# an M4 track step in y, so the pins land on M4 tracks.
set fifo_master         fakeregfile_64x64
set fifo_count          4
set fifo_west_gap       8.0
set fifo_halo           1.08
set fifo_grid_x         0.432
set fifo_grid_y         2.16

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_corner_keepout   2.16
set pins_west  {rx_clk mac_*}
set pins_east  {core_clk lnk_* cfg_*}
set pins_south {core_rst_n rx_rst_n scan_*}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M1 carries the rails and cell pins only, as in the kit's own flow.
set signal_layers  M2-M6
set clock_layers   M4-M6
set top_layer      M6

# ----------------------------------------------------------------------------
# M6 reservation
# ----------------------------------------------------------------------------

# A third of the M6 tracks over the core stays free for the top's egress
# spine, as one band of equal height in each gap between the partition's
# M6 strap pairs.
set spine_layer          M6
set spine_track_share    0.34

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The partition's share of the static drop is 0.5%. A 5.4 um M5 pitch and
# a 9.6 um M6 pitch gave 1.19% on the placed estimate. The drop lies mostly
# in the rails between M5 straps, so M5 is doubled in width at 2.16 um, and
# M6 runs at 4.8 um (75 tracks: 26 for a band, 12 under the strap pair, 37
# for the partition). Sign-off feeds each FIFO macro's current in at one
# point of its M4 rails, where the routed layout dropped 4.7 mV (0.68%), so
# the straps over the macros run at half the core pitch, 1.08 um (0.44%).
set rail_width          0.018
set m2_rail_width       0.018
set m5_strap_width      0.216
set m5_strap_spacing    0.072
set m5_strap_pitch      2.16
set m5_strap_offset     0.300
set m6_strap_width      0.288
set m6_strap_spacing    0.096
set m6_strap_pitch      4.80
set m6_strap_offset     0.528
set macro_strap_width   0.120
set macro_strap_spacing 0.072
set macro_strap_pitch   1.08
set tap_distance        25

# Static drop estimate at the typical corner, 0.7 V, with each FIFO macro at
# the specification's 3 mW and a toggle rate on every input.
set ir_share            0.005
set ir_supply           0.7
set ir_macro_power      0.003
set ir_input_activity   0.5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The reset synchronizers have an asynchronous reset and stay off the chains.
set scan_keep_patterns  {*_reset.*}
set scan_tie_group      32

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.60

# SLVT is capped at a quarter of the cells. Timing-driven placement spent
# 28% on paths that miss by two periods, so placement repairs in LVT and
# RVT only and the share is left to the later timing repair.
set place_dont_use      {*_ASAP7_75t_SL}
set place_pad_left      0
set place_pad_right     0

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are numbered as the scan ports. Each clock's flops are split
# evenly over its chains, and a chain never ends on a synchronizer's first
# stage. The serpentine strips are four rows high.
set scan_chains         {rx_clk {0 1} core_clk {2 3 4 5 6 7 8 9 10 11 12 13 14 15}}
set scan_chain_limit    500
set scan_no_end         {u_sync_*.stage1*}
set scan_strip          1.08
set scan_buffer         BUFx3_ASAP7_75t_R
set scan_enable_fanout  24

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is built of LVT buffers, estimated on M5. The FIFO macros'
# clock pins are left off the tree and hung afterwards on branches that
# reach them the scheduled offset ahead of the flops' mean arrival. The
# budgets are the insertion delays inside the partition.
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer     BUFx12f_ASAP7_75t_L
set macro_offset        80.0
set macro_tolerance     10.0
set clock_budget        {core_clk 215.0 rx_clk 250.0}
set macro_branch_driver BUFx12f_ASAP7_75t_L
set macro_clock_driver  BUFx6f_ASAP7_75t_L
set macro_clock_delay   BUFx2_ASAP7_75t_R

# A gated macro pin is driven by its own gate, sized up in place of the
# pin's driver. ICGx1 with a driver behind it put the pins 47 ps later
# than the offset allows, even straight from the port.
set macro_gate_cell     ICGx4_ASAP7_75t_SL

# Hold is repaired to 10 ps above the limit, for the 4 to 6 ps that flat
# timing at the top loses inside a block and the corner's own spread.
set setup_margin        5.0

# Area is priced low in the repairs' sizing and buffering, as at the top,
# and near misses get no higher price.
set repair_area_price   0.2
set hold_margin         10.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_end_iteration 64

# Every threshold has its own fill, since the implants must match.
set fill_cells          {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The routed database is repaired only where extracted timing misses these
# margins, and only the nets that changed are routed again. Sign-off read
# hold about 1 ps below the flow's own figure, so hold keeps 5 ps.
set eco_setup_margin    0.0
set eco_hold_margin     5.0
