# ============================================================================
# picture.tcl
# Layout picture from a DEF
# ============================================================================

# Run in OpenROAD with a Qt platform that needs no display. DEF names the
# layout, IMAGE the PNG, and MACRO_MASTERS the level's SRAM masters.

source $::env(FLOW_DIR)/common/platform.tcl
read_platform_lefs $::env(MACRO_MASTERS)
read_def $::env(DEF)

save_image -resolution 0.05 $::env(IMAGE)
