# ============================================================================
# cell_breakdown.tcl
# Cells of one level's layout by origin
# ============================================================================

# STEP=names writes the instances of an earlier database of the level.
# STEP=count reads the final database with two such lists and writes the
# breakdown and the hold repair's share of cell area into REPORT.

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common/platform.tcl

proc require_file {name} {
  if {![file exists $name]} {
    error "cells: missing input $name"
  }
  return $name
}

# Paths as the checkout names them
proc relative {name} {
  return [string map [list "[pwd]/" ""] $name]
}

# ----------------------------------------------------------------------------
# Instances of an earlier database
# ----------------------------------------------------------------------------

if {$::env(STEP) eq "names"} {
  read_db [require_file $::env(IN_DB)]
  set out [open $::env(OUT).new w]
  puts $out [list database [relative $::env(IN_DB)]]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $out [list [$inst getName] [[$inst getMaster] getName] [$inst getSourceType]]
  }
  close $out
  file rename -force $::env(OUT).new $::env(OUT)
  exit 0
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

source [require_file $::env(SETTINGS)]
read_db [require_file $::env(IN_DB)]
read_platform_libs $macro_masters SS

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Instance to master and source, and the database the list was written from
proc read_names {file_name} {
  set handle [open [require_file $file_name]]
  set names {}
  set database ""
  while {[gets $handle line] >= 0} {
    lassign $line name master source
    if {$name eq "database"} {
      set database $master
    } else {
      dict set names $name [list $master $source]
    }
  }
  close $handle
  if {![dict size $names]} {
    error "cells: $file_name lists no instances"
  }
  return [list $database $names]
}

# The floorplan database holds the synthesized netlist as linked, with the
# scan swap's ties. Hold is first repaired in the clock tree stage, so the
# stitched database holds no hold repair cell.
lassign [read_names $::env(NETLIST_NAMES)] netlist_database synthesized
lassign [read_names $::env(HOLD_REFERENCE_NAMES)] reference_database before_hold
dict for {name item} $synthesized {
  if {[lindex $item 1] eq "TIMING"} {
    error "cells: $netlist_database holds $name, which a repair made, so it is not the floorplan"
  }
}

# Cell kind from the LEF class and the Liberty function
set kinds {}
proc master_kind {master} {
  global kinds
  set name [$master getName]
  if {[dict exists $kinds $name]} {
    return [dict get $kinds $name]
  }
  set type [$master getType]
  set kind logic
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master isFiller] || $type eq "CORE_SPACER"} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind tap
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    set kind tie
  } else {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      error "cells: no Liberty cell for $name"
    }
    if {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    }
  }
  dict set kinds $name $kind
  return $kind
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc drives_clock_net {inst} {
  foreach iterm [signal_iterms $inst OUTPUT] {
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc inserted_buffer {inst} {
  global synthesized
  return [expr {![dict exists $synthesized [$inst getName]] &&
                [master_kind [$inst getMaster]] in {buffer inverter}}]
}

# A hold repair cell is a buffer or delay cell that a tool step made
# (source TIMING) after the stitched database, off the clock network.
# Setup repair buffers of the same stages meet these rules too, so the
# figure is an upper bound.
proc hold_cell {inst} {
  global before_hold
  return [expr {![dict exists $before_hold [$inst getName]] && [$inst getSourceType] eq "TIMING" &&
                [master_kind [$inst getMaster]] eq "buffer" && ![drives_clock_net $inst]}]
}

# ----------------------------------------------------------------------------
# Cells behind the ports
# ----------------------------------------------------------------------------

# Inserted buffers and inverters met from the ports that match PATTERN,
# forward from an input and back from an output, up to the first netlist
# cell. With FIRST set, only the first cell that is not a hold repair cell
# is kept on each path, which is the port buffer. Clock ports are left to
# the clock tree.
proc cells_behind_ports {pattern skip first} {
  set block [ord::get_db_block]
  set front {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$bterm getName]] && ![string match $skip [$bterm getName]]} {
      lappend front [list $net [$bterm getIoType]]
    }
  }
  set seen {}
  set kept {}
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net direction
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {($direction eq "INPUT") != ([[$iterm getMTerm] getIoType] eq "INPUT")} {
          continue
        }
        if {[dict exists $seen [$inst getName]] || ![inserted_buffer $inst]} {
          continue
        }
        dict set seen [$inst getName] 1
        set passing [expr {$first && [hold_cell $inst]}]
        if {!$passing} {
          dict set kept [$inst getName] 1
        }
        if {$first && !$passing} {
          continue
        }
        set onward [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
        foreach pin [signal_iterms $inst $onward] {
          lappend next [list [$pin getNet] $direction]
        }
      }
    }
    set front $next
  }
  return $kept
}

# The scan inputs (scan_en, scan_mode, scan_in) and outputs with their
# whole buffer trees, then the port buffers of every other port
set scan_cells [cells_behind_ports scan_* "" 0]
set port_cells [cells_behind_ports * scan_* 1]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# The first rule that holds gives a cell its class. Spare cells and their
# tie cells, which the spare stage names spare_NN_*, are a class of their
# own, so a spare buffer is never a hold or repair buffer.
set categories {synthesis tie clock_tree hold scan port_buffers repair_buffers repair_logic spare other}
set excluded   {fill tap block}
foreach name [concat $categories $excluded] {
  dict set count $name 0
  dict set area $name 0.0
}
set delay_cells {}
if {[info exists hold_delay_cells]} {
  set delay_cells $hold_delay_cells
}
set sized_to_delay 0
set sized_to_delay_area 0.0
set listing [open $::env(REPORT).cells w]
set tree_in_reference 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  set kind   [master_kind $master]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

  if {$kind in $excluded} {
    set class $kind
  } elseif {[regexp {^spare_[0-9]+_} $name]} {
    set class spare
  } elseif {[dict exists $synthesized $name]} {
    set class synthesis
  } elseif {$kind eq "tie"} {
    set class tie
  } elseif {[drives_clock_net $inst]} {
    set class clock_tree
    if {[dict exists $before_hold $name]} {
      incr tree_in_reference
    }
  } elseif {[hold_cell $inst]} {
    set class hold
  } elseif {[dict exists $scan_cells $name]} {
    set class scan
  } elseif {[dict exists $port_cells $name]} {
    set class port_buffers
  } elseif {$kind in {buffer inverter}} {
    set class repair_buffers
  } elseif {[$inst getSourceType] eq "TIMING"} {
    set class repair_logic
  } else {
    set class other
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + $cell_area}]
  if {$class ni {fill tap}} {
    puts $listing [list $name [$master getName] [$inst getSourceType] $class]
  }

  # Cells that were there before hold repair and now are delay cells, which
  # only hold repair may use
  if {[dict exists $before_hold $name] && [$master getName] in $delay_cells &&
      [lindex [dict get $before_hold $name] 0] ne [$master getName]} {
    incr sized_to_delay
    set sized_to_delay_area [expr {$sized_to_delay_area + $cell_area}]
  }
}

close $listing

# A reference that already holds the clock tree comes after the first hold
# repair and would hide its cells.
if {$tree_in_reference} {
  error "cells: $reference_database holds $tree_in_reference clock tree cells, so it is not the stitched database"
}

# Synthesized cells that repair took out, ties of the scan swap left aside
set removed 0
set present {}
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
dict for {name item} $synthesized {
  if {[dict exists $present $name]} {
    continue
  }
  set master [[ord::get_db] findMaster [lindex $item 0]]
  if {$master ne "NULL" && [master_kind $master] ni {tie fill tap block}} {
    incr removed
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set total_count 0
set total_area  0.0
foreach name $categories {
  incr total_count [dict get $count $name]
  set total_area [expr {$total_area + [dict get $area $name]}]
}

set report [open $::env(REPORT).new w]
puts $report "# Generated by scripts/cell_breakdown.tcl"
puts $report [format "%-22s %s" level [$block getName]]
puts $report [format "%-22s %s" database [relative $::env(IN_DB)]]
puts $report [format "%-22s %s" netlist_reference $netlist_database]
puts $report [format "%-22s %s" hold_reference $reference_database]
puts $report ""
puts $report [format "%-22s %8s %10s" class cells area_um2]
foreach name $categories {
  puts $report [format "%-22s %8d %10.1f" $name [dict get $count $name] [dict get $area $name]]
}
puts $report [format "%-22s %8d %10.1f" total $total_count $total_area]
puts $report ""
foreach name $excluded {
  puts $report [format "%-22s %8d %10.1f" "not_counted_$name" [dict get $count $name] [dict get $area $name]]
}
puts $report [format "%-22s %8d" synthesis_removed $removed]
puts $report [format "%-22s %8d %10.1f" sized_to_delay_cells $sized_to_delay $sized_to_delay_area]
puts $report [format "%-22s %8.2f" hold_area_pct [expr {100.0 * [dict get $area hold] / $total_area}]]
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
puts [exec cat $::env(REPORT)]
exit 0
