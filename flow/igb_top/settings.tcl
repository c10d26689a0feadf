# ============================================================================
# settings.tcl
# Top floorplan, power grid and placement settings
# ============================================================================

set design        igb_top
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
set block_master  igb_port

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is built up from the partition outline and the macro rows, then
# rounded up to 1.08 um (20 sites, 4 rows). Channels are measured from the
# die edge or the next partition to the partition outline.
set edge_channel        5.40
set south_channel       6.48
set middle_channel      6.48
set north_channel       8.64
set outline_step        1.08

# ----------------------------------------------------------------------------
# Centre
# ----------------------------------------------------------------------------

# Ingress bands lie between each partition stack and the bank rows. Each
# bank pair faces across its own logic column, which takes the width that
# the header row above leaves over, for the write mux and read select. The
# row gaps carry most of the crossbar's east-west wires, so they take the
# height that the partitions leave. The egress band is the top of the
# centre, above the header store.
set ingress_band        12.96
set pair_column         14.40
set header_column       16.20
set queue_column        10.80
set pair_gap            1.08
set row_gap             15.12
set egress_band         21.60
set macro_halo          1.08

# Registers that belong in the egress band over the centre, kept there by
# an inclusive region so that the pin spread does not pull them out to the
# partitions' edges
set band_registers      {^u_egress\.}

# Macro origins go on a step of both the site and the M5 track in x, and of
# both the row and the M4 track in y, so that the M4 pins land on tracks.
set macro_grid_x        0.432
set macro_grid_y        2.16

# Pairs are found by instance name: the index in the pattern gives the pair,
# and the half that matches west_half is placed mirrored, west of the column.
# The database keeps the netlist's escaped brackets.
set bank_master         fakeram_256x128
set header_master       fakeram7_64x256
set queue_master        fakeregfile_128x64
set pair_pattern        {g_\w*pair\\?\[([0-9]+)\\?\]}
set west_half           *u_low*

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# MAC pins mirror the partition pin that each one feeds, on the same layer.
# The fabric link spreads over the whole north edge. The egress spine
# reaches the pins above the partitions on M6 and drops to them on M7.
set pin_layer_north     M7
set pin_layer_south     M5
set pin_corner_keepout  2.16
set pins_fabric_data    {fab_tx_data}
set pins_fabric_centre  {fab_tx_valid fab_tx_kind fab_tx_queue fab_credit_valid fab_tx_info}
set pins_south_centre   {scan_clk scan_mode scan_en core_rst_n core_clk}
set scan_chains_per_port 16

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M4-M7
set top_layer           M7
set supply_layers       {M8 M9}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M1 and M2 rails, M5 straps down to the rails and the macros' M4 pins, and
# the M8 and M9 mesh. No top supply runs on M6 or M7, which carry signals
# and the spine.
set rail_width          0.018
set m5_strap_width      0.120
set m5_strap_spacing    0.072
set m5_strap_pitch      5.40
set m5_strap_offset     0.300
set macro_strap_pitch   2.16
set queue_strap_pitch   1.08

# Each M8 strap over a bank drops to the bank's M5 straps through M6, and
# those via stacks take M6 tracks that the write data needs across the bank
# rows. M8 is narrow for that reason, and dense for the drop over the banks.
# M9 reaches the die edge, under the bumps there.
set m8_strap_width      0.80
set m8_strap_pitch      10.00
set m8_strap_offset     2.00
set m9_strap_width      1.60
set m9_strap_pitch      10.00
set m9_strap_offset     1.20
set bank_m9_width       3.20

# Via arrays above M5 use wider cut pitches than the generator's default,
# which break the kit's V6 spacing and the M8 to M9 cut rules.
set cut_pitch_m5_m8     {0.078 0.078}
set cut_pitch_m8_m9     {0.114 0.114}

# A stack under an 0.80 um M8 strap takes ten rows of cuts, which leave an
# M6 pad 0.756 um tall against the kit's 0.640 um for M6 across its
# direction (run top_signoff_01). Eight rows leave 0.600 um, and the same
# count across bounds the M7 pads over the partitions' pins.
set stack_rows          8
set stack_columns       8
set port_wide_via       M7_M6widePWR1p152
set tap_distance        25

# Resistance of the supply layers, which the kit leaves at zero (ohm/um)
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Each rail has a bump every 40 um both ways, the two rails offset by half a
# pitch. A bump feeds the M9 straps of its net under its 16 um pad, so M9
# starts with a ground strap at x = 1.2 um, under the VSS bumps on the west
# edge.
set bump_pitch          40.0
set bump_offset_vdd     {20.0 20.0}
set bump_offset_vss     {0.0 0.0}
set bump_pad            16.0

# ----------------------------------------------------------------------------
# Drop estimate
# ----------------------------------------------------------------------------

# The specification's macro powers and the top's share of the drop limit.
# Each partition draws what its own placed estimate gives. The input
# activity is that of the partition's estimate.
set ir_supply           0.7
set ir_share            0.025
set ir_macro_power      {fakeram_256x128 0.008 fakeram7_64x256 0.006 fakeregfile_128x64 0.003}
set ir_input_activity   0.5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_keep_patterns  {*_reset_sync.*}
set scan_tie_group      32

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.55
set port_buffer         BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The top's own flops are all on core_clk and take the scan ports above the
# partitions' 64. The partitions' chains are wired through in the netlist.
set scan_chains         {core_clk {64 65 66 67 68 69 70 71 72 73 74 75 76 77 78 79 80 81 82 83 84 85 86 87}}
set scan_chain_limit    550
set scan_no_end         {*sync*.stage1*}
set scan_strip          1.08
set scan_buffer         BUFx3_ASAP7_75t_R

# Stitching keeps to RVT and LVT, so that SLVT goes to setup repair alone.
set repair_dont_use     {*_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree starts at the core clock mux and is built of LVT buffers. The
# partitions' clock pins are sinks whose own latency comes from their
# views. The SRAM clock pins come off the tree before it is built and hang
# afterwards on a branch of their own, tapped from the tree net that puts
# them the scheduled offset ahead of the top flops' mean arrival.
set core_clock_mux      u_core_clock_mux.u_mux
set root_feed_buffer    BUFx6f_ASAP7_75t_L
set scan_feed_channel   3.24
set scan_feed_spacing   60.0
set scan_feed_tolerance 10.0
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer     BUFx12f_ASAP7_75t_L
set cts_max_skew        60
set macro_offset        80.0
set macro_tolerance     10.0
set macro_clock_driver  BUFx6f_ASAP7_75t_L
set macro_group_driver  BUFx12f_ASAP7_75t_L
set macro_trunk_driver  BUFx12f_ASAP7_75t_L
set macro_clock_delay   BUFx2_ASAP7_75t_R
set macro_gate_cell     ICGx4_ASAP7_75t_L

# Routes came 60 ps slower than the tree stage's estimate (run top_route_09).
# Setup is repaired there with 15 ps in hand, and the routed repair closes
# the rest on extracted wires: with 30 ps in hand the sizing at the low area
# price cost 47 um2 more and the route took 17 minutes against 11.
set setup_margin        15.0
set hold_margin         10.0
set design_slew_margin  30
set design_cap_margin   20

# The sizing after the tree prices area at a sixth of the repairs' stock
# far-from-target price, and near misses get no higher one: at the stock
# price it upsized 17,751 cells for 1,283 um2, at 0.2 it closed the same
# paths for 514 um2. Placement keeps the stock price, since at 0.2 its
# layout overflowed 105 edges in the centre.
set repair_area_price   0.2

# The kit's delay cells are barred with the other xp cells, and are freed
# for hold repair alone. Without them the shift links between the top's
# flops took 11,601 hold buffers (10.7% of the cell area), with them 6,439.
set hold_delay_cells    {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_end_iteration 64
set queue_pin_keepout   0.048
set fill_cells          {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Sign-off reads the same extraction rules, so small margins serve. The
# router gets eight minutes for the markers, as long again for the nets of
# the hold repair, and as long again over all rounds of the routed repair.
set eco_setup_margin    0.0
set eco_hold_margin     5.0
set shift_hold_margin   $eco_hold_margin
set eco_rounds          1
set eco_tap_tolerance   8.0
set eco_tap_step        14.0

# The partition's core tree is 10.6 ps deeper than its rx tree at SS on the
# flops' mean (its own clock report, run port_route_04), so its rx pin is
# aimed that far behind its core pin in the shift mode.
set port_rx_lead        10.6
set eco_route_limit     480

# Buffer for a routed pin over its slew limit whose driver has no larger
# drive
set limit_buffer        BUFx4_ASAP7_75t_R

# The routed repair of pins over their limits works to the libraries' slew
# limit unless a lower target in ps is given here, and the routed stages
# extract without via resistance unless it is set (flow/common/rc.tcl).
# Flop clock pins over clock_sink_slew_limit ps (none when 0) are moved to
# a nearer leaf of their own tree at the start of the ECO stage.
set limit_slew_target      0
set extract_cut_resistance 0
set clock_sink_slew_limit  0

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Registers of the one-cycle grant loop, by flat instance name
set grant_registers     {u_grant.*}

# Tiles of the route map, and the layers that it counts
set route_map_tile      10.0
set route_map_layers    {M2 M3 M4 M5 M6 M7}
