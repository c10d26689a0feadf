# ============================================================================
# settings.tcl
# Top flow settings of the new layout
# ============================================================================

source $::env(FLOW_DIR)/igb_top/settings.tcl

# ----------------------------------------------------------------------------
# Setup margin
# ----------------------------------------------------------------------------

# The sizing after the tree repairs to the SDC, whose 27 ps of setup
# uncertainty already stands between the estimate and the routes. With
# 15 ps in hand the new layout ended at +14.1 ps at SS and 9,597.2 um2, with
# none at +36.0 ps and 9,424.5 um2 (run top_relayout_01): the margin bought
# area that the routed repair did not need.
set setup_margin      0.0

# ----------------------------------------------------------------------------
# Hold margins
# ----------------------------------------------------------------------------

# The routed repairs pad every endpoint under their margin. At 10 ps after
# the tree and 5 ps on the routed wires the new layout took 10,323 hold
# buffers (7.4% of its cell area); at 4 ps after the tree and none on the
# routed wires and in the shift mode it took 5,084, and still ended at
# +5.3 ps at FF. The sign-off reads hold about 2 ps below the flow, and its
# SDC carries the 8 ps hold uncertainty.
set hold_margin       4.0
set eco_hold_margin   0.0
set shift_hold_margin 0.0

# ----------------------------------------------------------------------------
# Routed limits
# ----------------------------------------------------------------------------

# The sign-off extracts with the kit's via resistance and failed two pins
# by a hair (run relayout_signoff_01): a data pin at 320.2 ps against the
# libraries' 320 ps at SS, and a flop clock pin at 60.008 ps against 60 ps
# at TT. The routed stages extract with the same via values, and the ECO
# stage moves flop clock pins over 65 ps at SS to a nearer leaf. At SS that
# pin read 71.4 ps, and the next flop 42.2 ps at TT (on the sign-off's own
# parasitics). The sign-off's extraction still differs from the flow's net
# by net: of the pins over 240 ps at SS, most read lower there, but a few
# long nets read up to 9.2 ps higher, and the data pin stayed at 320.2 ps
# with the routed limit repair at 315 ps (run top_relayout_02). That repair
# therefore works to 305 ps.
set extract_cut_resistance 1
set limit_slew_target      305
set clock_sink_slew_limit  65.0
