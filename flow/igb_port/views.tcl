# ============================================================================
# views.tcl
# Port partition abstract and timing views
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(OUT_DIR)
set view     $::env(VIEW)
source $::env(SETTINGS)
source $flow_dir/common/platform.tcl
source $flow_dir/common/checks.tcl

if {$view ni {abstract slow typical fast func shift}} {
  error "views: unknown view $view"
}

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A routed database is timed on its extracted wires and its built tree,
# so the port delays refer to the registers' mean clock arrival.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the partition uses is closed over the die, except on
# M6: the spine bands stay open for the top's wires, and the supply straps,
# which are the partition's pins, stay open for the top's vias. The writer
# closes M6 whole, so its obstruction is written again as the strips that
# lie between them.
if {$view eq "abstract"} {
  set raw $out_dir/$design.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw

  set die    [$block getDieArea]
  set spine  [[ord::get_db_tech] findLayer $spine_layer]
  set bands  {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $spine} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  if {![llength $bands]} {
    error "views: no $spine_layer bands in the database"
  }
  set open $bands
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $spine} {
          lappend open [list [$sbox yMin] [$sbox yMax]]
        }
      }
    }
  }
  set open [lsort -integer -index 0 $open]

  # Closed strips run between the open spans, with the spacing of the
  # layer kept clear beside each strap.
  set spacing [$spine getSpacing]
  set strips {}
  set bottom [$die yMin]
  foreach span $open {
    lassign $span low high
    set low  [expr {$low - $spacing}]
    set high [expr {$high + $spacing}]
    if {$low > $bottom} {
      lappend strips [list $bottom $low]
    }
    set bottom [expr {max($bottom, $high)}]
  }
  if {$bottom < [$die yMax]} {
    lappend strips [list $bottom [$die yMax]]
  }
  set rects {}
  foreach strip $strips {
    lassign $strip low high
    lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" \
      [expr {[$die xMin] / double($dbu)}] [expr {$low / double($dbu)}] \
      [expr {[$die xMax] / double($dbu)}] [expr {$high / double($dbu)}]]
  }

  # Within OBS, the M6 section's RECT lines give way to the strips.
  set source [open $raw]
  set lines  [split [read $source] "\n"]
  close $source
  set output {}
  set in_obs 0
  set in_spine 0
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set in_spine 0
    }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set in_spine [expr {$layer eq $spine_layer}]
      lappend output $line
      if {$in_spine} {
        lappend output {*}$rects
        incr replaced
      }
      continue
    }
    if {$in_spine && [regexp {^\s*RECT} $line]} {
      continue
    }
    lappend output $line
  }
  if {$replaced != 1} {
    error "views: found $replaced $spine_layer obstruction sections in $raw, expected one"
  }
  set lef [open $out_dir/$design.lef w]
  puts -nonewline $lef [join $output "\n"]
  close $lef
  file delete $raw
  puts "views: $design.lef with [llength $rects] $spine_layer obstruction strips around [llength $bands] bands and the straps"
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# One corner a session. The SDC is read with igb_views set, which leaves out
# the input driving cells that would otherwise enter every arc.
set corners {slow SS typical TT fast FF}
if {[dict exists $corners $view]} {
  read_platform_libs $macro_masters [dict get $corners $view]
  source $flow_dir/common/rc.tcl
  set ::igb_views 1
  set ::clock_tree_built $routed
  read_sdc $::env(SDC)
  if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out_dir/${design}_$view.spef
    read_spef $out_dir/${design}_$view.spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$view $out_dir/${design}_$view.lib
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode's SDC is read with all three corners loaded, so that each port
# delay names the register nearest the mean clock arrival at every corner,
# and written back with every value fixed. The SPEF is read first, so that
# the arrivals are those of the routed wires.
if {$view in {func shift}} {
  define_corners SS TT FF
  foreach corner {SS TT FF} {
    read_platform_libs $macro_masters $corner $corner
  }
  set ::clock_tree_built $routed
  if {$routed} {
    read_spef $::env(SPEF)
  } else {
    source $flow_dir/common/rc.tcl
    estimate_parasitics -placement
  }
  with_output_to_variable sdc_log { read_sdc $::env(SDC) }
  check_sdc_log $::env(SDC) $sdc_log

  set raw $out_dir/$design.$view.raw.sdc
  write_sdc -no_timestamp $raw
  set handle [open $raw]
  set text [read $handle]
  close $handle
  file delete $raw

  # The writer's header comments give way to the file's own. The writer
  # names the slow library of the driving cell, which a session at another
  # corner does not hold, so the library is left to the cell.
  regsub {^(#[^\n]*\n)+} $text {} text
  regsub -all { -library \S+} $text {} text

  # A derate on a macro comes once for each corner's copy of its library.
  set kept {}
  foreach line [split $text "\n"] {
    if {[string match set_timing_derate* $line] && $line in $kept} {
      continue
    }
    lappend kept $line
  }
  set text [join $kept "\n"]
  if {[regexp -line {^.*\m(source|at_mean_arrival|mean_clock_arrival)\M.*$} $text line]} {
    error "views: $design.$view.sdc still depends on the source: $line"
  }
  set sdc [open $out_dir/$design.$view.sdc w]
  puts $sdc "# $design.$view.sdc"
  puts $sdc "# Generated by flow/igb_port/views.tcl from [file tail $::env(SDC)] on [file tail $::env(IN_DB)]."
  puts $sdc "# Times are in ps and loads in fF."
  puts -nonewline $sdc $text
  close $sdc
  puts "views: $design.$view.sdc from [file tail $::env(SDC)], routed $routed"
}
