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

# About 800 pixels across the die
set block [ord::get_db_block]
set die   [$block getDieArea]
set resolution [expr {([$die xMax] - [$die xMin]) / double([$block getDbUnitsPerMicron]) / 800.0}]
save_image -resolution $resolution $::env(IMAGE)

# Power straps hide the cells, so a second picture leaves them out.
save_image -resolution $resolution -display_option {Nets/Power false} \
  [file rootname $::env(IMAGE)].cells.png
