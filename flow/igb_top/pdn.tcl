# ============================================================================
# pdn.tcl
# Top power grid and bump feed points
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(OUT_DIR)
source $::env(SETTINGS)

source $flow_dir/common/platform.tcl
source $flow_dir/common/checks.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid and mesh
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch \
  -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
  -offset $m9_strap_offset -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# M5 straps cross the SRAMs' M4 rails and rise to M8. The grid's halo is
# half that of the rows, so that the core straps still reach the last rail
# beside a macro.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [lsearch -all -inline -not $macro_masters $queue_master] \
  -halo [lrepeat 4 [expr {$macro_halo / 2.0}]]
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $stack_rows

# The descriptor queue is 8.4 um wide, so the macro pitch gives it two
# straps of each rail, and with eight rows of cuts a stack its ground
# dropped 2.73% against the top's 2.5% (run top_route_10). Its straps
# stand at half the pitch.
define_pdn_grid -name queue -voltage_domains CORE -macro -cells $queue_master \
  -halo [lrepeat 4 [expr {$macro_halo / 2.0}]]
add_pdn_stripe -grid queue -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $queue_strap_pitch -offset [expr {$queue_strap_pitch / 2.0}]
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $stack_rows

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions' supply pins are M6 straps over their full width. M9 drops
# onto them where it crosses, and no top strap runs on M6 or M7 above them.
# The pins are as wide as the kit's wide M6 to M7 bar via, whose cuts the
# generator would set 34 nm apart against the 45 nm that V6 needs, so the
# stacks take the plain cuts of the core's, eight columns wide to keep the
# M7 pad under its width limit.
define_pdn_grid -name ports -voltage_domains CORE -macro -cells $block_master
add_pdn_connect -grid ports -layers {M6 M9} -cut_pitch $cut_pitch_m5_m8 \
  -dont_use_vias $port_wide_via -max_columns $stack_columns

pdngen

# ----------------------------------------------------------------------------
# M9 over the payload banks
# ----------------------------------------------------------------------------

# The banks draw about 4.2 W/mm2. Each M9 strap that crosses the bank rows
# is widened over their height, on its own centre line.
set bank_x0 Inf
set bank_y0 Inf
set bank_x1 -Inf
set bank_y1 -Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set box [$inst getBBox]
    set bank_x0 [expr {min($bank_x0, [$box xMin])}]
    set bank_y0 [expr {min($bank_y0, [$box yMin])}]
    set bank_x1 [expr {max($bank_x1, [$box xMax])}]
    set bank_y1 [expr {max($bank_y1, [$box yMax])}]
  }
}
set m9_layer   [[ord::get_db_tech] findLayer M9]
set half_width [expr {round($bank_m9_width * $dbu / 2.0)}]
set widened    0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9_layer} {
        continue
      }
      set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if {$centre < $bank_x0 || $centre > $bank_x1} {
        continue
      }
      odb::dbSBox_create $swire $m9_layer [expr {$centre - $half_width}] $bank_y0 \
        [expr {$centre + $half_width}] $bank_y1 STRIPE
      incr widened
    }
  }
}
puts "M9 over the banks: $widened straps widened to $bank_m9_width um"

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Each bump feeds the M9 straps of its net whose centre lines cross its pad,
# at both ends and the middle of each strap piece under the pad. The boxes
# of a strap are joined along its centre line first, because the widening
# over the banks lies on top of the full-height strap. A widened strap
# whose centre line is outside the pad can reach under its edge, and is not
# fed there.
proc m9_straps {net_name} {
  set spans [dict create]
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9" || [$wire getDY] <= [$wire getDX]} {
        continue
      }
      dict lappend spans [expr {([$wire xMin] + [$wire xMax]) / 2}] [list [$wire yMin] [$wire yMax]]
    }
  }
  set straps [dict create]
  foreach centre [lsort -integer [dict keys $spans]] {
    set pieces {}
    foreach span [lsort -integer -index 0 [dict get $spans $centre]] {
      lassign $span low high
      if {[llength $pieces] > 0 && $low <= [lindex $pieces end 1]} {
        lset pieces end 1 [expr {max($high, [lindex $pieces end 1])}]
      } else {
        lappend pieces $span
      }
    }
    dict set straps $centre $pieces
  }
  return $straps
}

# Pads of the bottom and top VSS rows reach past the die and are cut back
# to it, so their strap pieces end at the die edge.
set die      [$block getDieArea]
set half_pad [expr {round($bump_pad * $dbu / 2.0)}]
set pitch    [expr {round($bump_pitch * $dbu)}]
set bumps    {}
set sources  [dict create VDD {} VSS {}]
foreach net {VDD VSS} offset [list $bump_offset_vdd $bump_offset_vss] {
  set straps [m9_straps $net]
  for {set x [expr {round([lindex $offset 0] * $dbu)}]} {$x < [$die xMax]} {incr x $pitch} {
    for {set y [expr {round([lindex $offset 1] * $dbu)}]} {$y < [$die yMax]} {incr y $pitch} {
      set pad_left   [expr {max([$die xMin], $x - $half_pad)}]
      set pad_right  [expr {min([$die xMax], $x + $half_pad)}]
      set pad_bottom [expr {max([$die yMin], $y - $half_pad)}]
      set pad_top    [expr {min([$die yMax], $y + $half_pad)}]
      set fed 0
      dict for {centre pieces} $straps {
        if {$centre <= $pad_left || $centre >= $pad_right} {
          continue
        }
        foreach piece $pieces {
          set bottom [expr {max([lindex $piece 0], $pad_bottom)}]
          set top    [expr {min([lindex $piece 1], $pad_top)}]
          if {$bottom >= $top} {
            continue
          }
          foreach point_y [list $bottom [expr {($bottom + $top) / 2}] $top] {
            dict lappend sources $net [format {["M9", %.3f, %.3f]} \
              [expr {double($centre) / $dbu}] [expr {double($point_y) / $dbu}]]
          }
          incr fed
        }
      }
      set centre_x [expr {double($x) / $dbu}]
      set centre_y [expr {double($y) / $dbu}]
      if {$fed == 0} {
        error [format "bump %s at (%.1f, %.1f) has no M9 strap of its net under its pad" $net $centre_x $centre_y]
      }
      lappend bumps [format "%s %.1f %.1f %d" $net $centre_x $centre_y $fed]
    }
  }
}

set bump_file [open $out_dir/bumps.toml w]
puts $bump_file "# Generated by flow/igb_top/pdn.tcl: bump feed points of $design, for \[power\]."
puts $bump_file "# Bumps (net, x, y in um, M9 straps fed):"
foreach bump $bumps {
  puts $bump_file "#   $bump"
}
dict for {net points} $sources {
  puts $bump_file "sources.$net = \["
  for {set first 0} {$first < [llength $points]} {incr first 4} {
    puts $bump_file "  [join [lrange $points $first [expr {$first + 3}]] {, }],"
  }
  puts $bump_file "\]"
}
close $bump_file

# The same bumps as sources for the drop estimate: x, y, size and volts.
foreach net {VDD VSS} volts [list $ir_supply 0.0] {
  set source_file [open $out_dir/bumps_$net.vsrc w]
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net eq $net} {
      puts $source_file "$x, $y, $bump_pad, $volts"
    }
  }
  close $source_file
}
puts "bumps: [llength $bumps] with [expr {[llength [dict get $sources VDD]] + [llength [dict get $sources VSS]]}] feed points, in $out_dir/bumps.toml"

# The database is written only once the points pass their check on the
# DEF, so that make reruns the stage after a failure.
write_def $out_dir/$design.def
exec tclsh $flow_dir/igb_top/check_sources.tcl $out_dir/$design.def $out_dir/bumps.toml >@ stdout 2>@ stderr
write_db  $out_dir/$design.odb
