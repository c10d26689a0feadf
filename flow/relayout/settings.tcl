# ============================================================================
# settings.tcl
# Top flow settings of the new layout
# ============================================================================

source $::env(FLOW_DIR)/igb_top/settings.tcl

# ----------------------------------------------------------------------------
# Hold margins
# ----------------------------------------------------------------------------

# The routed repair pads every endpoint under its margin. At 10 ps after the
# tree and 5 ps on the routed wires the new layout took 10,323 hold buffers
# (7.4% of its cell area, run top_relayout_01); at 4 and 2 ps it took 6,370
# and ended at +6.7 ps at FF. The sign-off reads hold about 2 ps below the
# flow, and its SDC carries the 8 ps hold uncertainty.
set hold_margin     4.0
set eco_hold_margin 2.0
