# ============================================================================
# settings.tcl
# Service tag ECO settings by level
# ============================================================================

# Each new cell goes into a run of fill at most this many rows from its
# aim.
set eco_room_rows 40

# Repair touches only the patch's cells and nets, so every flavour may
# serve there. The few cells leave the SLVT share as it was.
set eco_dont_use $::dont_use_cells

# Detailed route time limit of the partition, in seconds. The top has its
# own in its settings.
if {$design eq "igb_port"} {
  set eco_route_limit 900
}
