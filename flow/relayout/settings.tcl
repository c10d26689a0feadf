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
