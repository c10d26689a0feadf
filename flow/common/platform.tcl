# ============================================================================
# platform.tcl
# ASAP7 technology, cell and macro views
# ============================================================================

# Every file is read in place from the kit. MACROS lists the level's SRAM
# masters, and CORNER is SS, FF or TT.

set ::platform_dir $::env(PLATFORM_DIR)

set ::dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFHQx4_* DFFLQ* DHL* DLL*}
set ::tap_master     TAPCELL_ASAP7_75t_R
set ::tie_low_master TIELOx1_ASAP7_75t_R
set ::place_site     asap7sc7p5t

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

proc read_platform_lefs {macros} {
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $lef_dir/$macro.lef
  }
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# All three thresholds are read so that any netlist of the project links.
# Macros come last, since the first library sets the units. The macros have
# one view for every corner. With STA_CORNER given, the files are read into
# that timing corner, for sessions that hold SS and FF together.
proc read_platform_libs {macros corner {sta_corner ""}} {
  set where [expr {$sta_corner eq "" ? {} : [list -corner $sta_corner]}]
  set lib_dir $::platform_dir/lib/NLDM
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty {*}$where $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $dates $group].lib.gz
    }
    read_liberty {*}$where $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty {*}$where $lib_dir/$macro.lib
  }
}
