# ============================================================================
# settings.tcl
# Spare cell plan by level
# ============================================================================

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Each cluster holds these spares, in this order, and one tie-low cell that
# holds every spare input. The gates are LVT at x1 or x2 drive, so that a fix
# on a setup-critical path is not slower than the RVT logic that it joins.
# The tie-high spare has no input and gives a fix a constant one.
set spare_kinds {
  inv   INVx2_ASAP7_75t_L    2
  buf   BUFx2_ASAP7_75t_L    1
  nand  NAND2x1_ASAP7_75t_L  1
  nor   NOR2x1_ASAP7_75t_L   1
  and   AND2x2_ASAP7_75t_L   1
  or    OR2x2_ASAP7_75t_L    1
  xnor  XNOR2x1_ASAP7_75t_L  1
  aoi   AOI22x1_ASAP7_75t_L  1
  oai   OAI22x1_ASAP7_75t_L  1
  flop  SDFHx1_ASAP7_75t_L   1
  one   TIEHIx1_ASAP7_75t_L  1
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_prefix     spare

# ----------------------------------------------------------------------------
# Grid and focus areas
# ----------------------------------------------------------------------------

# The pitch is an upper bound: the core is cut into equal columns and rows
# no wider than it, with a cluster aimed at the centre of each. A centre on
# a macro, a partition or a halo moves to the nearest free edge. Each focus area adds a cluster at the median place
# of the registers that its pattern names. The radius is the largest
# distance, along x plus y, from any cell to a spare of each kind.
if {$design eq "igb_port"} {
  set spare_pitch  21.6
  set spare_radius 27.0
  set spare_focus {
    frame_decode {^u_frame\.}
    crc          {^u_crc\.}
    trim         {^u_link\.st_trim|^u_frame\.cur_trim|^u_regs\.trim}
    registers    {^u_regs\.}
  }
} else {
  set spare_pitch  36.0
  set spare_radius 45.0
  set spare_focus {
    admission    {^u_admission\.}
    grant_loop   {^u_grant\.}
    egress       {^u_egress\.}
    config       {^u_config\.}
  }
}

# The plan's cluster counts, all clusters and those added for reach, which
# the stage must reach exactly. Clusters added for reach stand at the die's
# edges and corners and beside the macros, where no register lies within
# the radius, so they hold no flop. A spare flop's reach is counted from
# the level's registers.
if {$design eq "igb_port"} {
  set spare_clusters       26
  set spare_reach_clusters 4
} else {
  set spare_clusters       70
  set spare_reach_clusters 17
}
set spare_reach_skip {flop}

# A centre that lands within this distance of one already kept is dropped.
# A logic cell farther than the centre reach from every centre gets a
# centre of its own. The reach leaves room for the spread of a cluster's
# cells about its centre.
set spare_merge        [expr {$spare_pitch / 2.0}]
set spare_centre_reach [expr {$spare_radius - 5.0}]

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

# Each spare takes the nearest run of fill that is wide enough, at most this
# many rows from its cluster's centre.
set spare_room_rows 40

# Each spare flop is clocked now, so that the tree and its balance stay as
# they are when a fix takes the flop. A flop with its clock tied would be an
# unclocked register in timing. It takes the clock domain and gate that most
# registers within the radius share, and the nearest leaf of that domain.
set spare_clock_pin CLK

# Detailed route time limit, in seconds
set spare_route_limit 900
