# ============================================================================
# rc.tcl
# Wire and via parasitics for estimates
# ============================================================================

# The kit's layer values are read in place. Clock nets are estimated on M5,
# where the tree is routed, in place of the kit's averaged 51 ohm/um.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Via resistance of the extraction
# ----------------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance, so the extraction
# of the routed stages leaves the vias out, while the kit's estimate values
# above hold one for each cut. With extract_cut_resistance set, a routed
# stage gives each cut layer the kit's value from the same file before it
# extracts, in ohms (the libraries' resistance unit is the kilohm), as the
# sign-off's extraction does. Earlier stages are left as they are, since
# the drop analysis of the grid stage reads the same layer values.
proc flow_cut_resistances {} {
  if {![info exists ::extract_cut_resistance] || !$::extract_cut_resistance} {
    return
  }
  set tech [ord::get_db_tech]
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $file]
  close $file
  set count 0
  foreach {line layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $text] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "rc: no layer $layer in the technology for the via resistance"
    }
    $cut setResistance [expr {$kohm * 1000.0}]
    incr count
  }
  if {$count == 0} {
    error "rc: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  puts "rc: $count cut layers given the kit's via resistance for extraction"
}
