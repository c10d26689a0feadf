# ============================================================================
# rc.tcl
# Wire and via parasitics for estimates
# ============================================================================

# The kit's layer values are read in place. Clock nets are estimated on M5,
# where the tree is routed, in place of the kit's averaged 51 ohm/um.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
