# ============================================================================
# pdn.tcl
# Port partition power grid
# ============================================================================

# Sourced by floorplan.tcl after the settings.

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M6 straps are the partition's supply pins. They run the full width,
# pair after pair over the full height, and the spine bands sit between
# them. The grid ends at M6, so the cut pitches that the kit's V6 and V8
# spacing rules need are the top's to set where its M7 meets these pins.
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $m2_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# FIFO macros
# ----------------------------------------------------------------------------

# The macros' rails are horizontal on M4. Dense M5 straps over each macro
# pick them up and meet the core's M6 straps, so every macro is fed from
# the M6 pins above it. The grid keeps no halo of its own: with one, the
# rails of the rows cut beside a macro lost their vias to M5.
define_pdn_grid -name fifo -voltage_domains CORE -macro -cells $fifo_master -grid_over_boundary
add_pdn_stripe -grid fifo -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}

pdngen
