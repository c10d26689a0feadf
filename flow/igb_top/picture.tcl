# ============================================================================
# picture.tcl
# Top layout picture from a DEF
# ============================================================================

# The shared picture script reads the kit's views only, and the top also
# needs the partition abstract, so the top has this one. Runs in OpenROAD
# with a Qt platform that needs no display.
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(SETTINGS)
read_platform_lefs $macro_masters
read_lef $::env(PORT_LEF)
read_def $::env(DEF)

save_image -resolution 0.25 $::env(IMAGE)

# Power straps hide the cells, so a second picture leaves them out.
save_image -resolution 0.25 -display_option {Nets/Power false} \
  [file rootname $::env(IMAGE)].cells.png
