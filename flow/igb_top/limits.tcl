# ============================================================================
# limits.tcl
# Routed repair of pins over their slew and load limits
# ============================================================================

# Pins over their limits in the present parasitics
proc limit_pins {} {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The next drive of the same cell and flavour, or an empty string
proc larger_drive {master} {
  if {![regexp {^([A-Z]+[0-9]*)x(\d+)f?_(ASAP7_75t_\w+)$} $master -> family drive tail]} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach lib_cell [get_lib_cells */${family}x*_$tail] {
    set name [get_name $lib_cell]
    if {[regexp "^${family}x(\\d+)f?_$tail\$" $name -> other] && $other > $drive && $other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

proc limit_cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  }
  return $states
}

# A net with a pin over its limit whose route detours, more than half as
# long again as its span, is routed again within a bound of its span (a
# 43 um scan hop had taken 189 um round the crowded centre). Any other
# such net gets its driver's next drive, up to three times on the same
# extracted wires, and where the driver has no larger drive the pin gets a
# buffer of its own halfway from the driver. The nets of every cell that
# changed or moved are then routed again. Returns the count of changed
# cells and nets and the route markers left.
proc repair_limit_drivers {stage route_limit} {
  global signal_layers top_layer out_dir limit_buffer limit_slew_target
  set block [ord::get_db_block]
  if {[info exists limit_slew_target] && $limit_slew_target > 0} {
    # Held for the rest of the session, whose later reports then count
    # pins over the target too
    set_max_transition $limit_slew_target [current_design]
    puts "$stage: pins repaired to a slew target of $limit_slew_target ps"
  }
  set changed {}
  set detours {}
  set buffers 0
  set states_before [limit_cell_states]
  global_route -start_incremental
  for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    set unsized {}
    foreach pin [limit_pins] {
      set index [string last / $pin]
      set name [string range $pin 0 [expr {$index - 1}]]
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL"} {
        puts "$stage: no instance for $pin"
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$index + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [dict exists $detours [$net getName]]} {
        continue
      }
      set box [$net getTermBBox]
      set span [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
      set wire [$net getWire]
      set routed [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
      if {$routed > 1.5 * $span + 10.0} {
        set bound [expr {round(1.2 * $span + 10.0)}]
        puts [format "%s: %s routed %.1f um over a span of %.1f um, routed again within %d um" \
          $stage [$net getName] $routed $span $bound]
        flow_net_max_length $net $bound
        dict set detours [$net getName] $net
        continue
      }
      set larger [larger_drive [[[$driver getInst] getMaster] getName]]
      if {$larger ne ""} {
        dict set drivers [[$driver getInst] getName] [list [$driver getInst] $larger]
      } elseif {[$iterm getIoType] eq "INPUT"} {
        lappend unsized [list $pin $driver $iterm]
      }
    }
    if {[dict size $drivers] == 0 && [llength $unsized] == 0} {
      break
    }
    dict for {name item} $drivers {
      lassign $item inst larger
      puts "$stage: $name from [[$inst getMaster] getName] to $larger for its load's slew"
      $inst swapMaster [[ord::get_db] findMaster $larger]
      dict set changed $name 1
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach item $unsized {
      lassign $item pin driver iterm
      lassign [$driver getAvgXY] found x0 y0
      lassign [$iterm getAvgXY] found x1 y1
      insert_buffer -buffer_cell $limit_buffer -load_pins [get_pins $pin] \
        -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -buffer_name ${stage}_limit_buffer_$buffers -net_name ${stage}_limit_net_$buffers
      puts "$stage: $pin buffered halfway from its driver [[$driver getInst] getName]"
      incr buffers
    }
  }
  detailed_placement
  set touched {}
  dict for {name state} [limit_cell_states] {
    if {[dict exists $states_before $name] && [dict get $states_before $name] eq $state && ![dict exists $changed $name]} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $detours {
    dict set touched $name $net
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[dict size $touched]} {
    flow_bounded_route $route_limit -output_drc $out_dir/${stage}_limit_drc.rpt \
      -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer -verbose 1
  }
  return [list [expr {[dict size $changed] + $buffers + [dict size $detours]}] [flow_finish_route]]
}
