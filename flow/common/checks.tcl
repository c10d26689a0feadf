# ============================================================================
# checks.tcl
# Stage checks that stop the flow
# ============================================================================

# Each check prints what it found and raises an error on a fault, so that
# the stage ends with a non-zero status and writes no database.

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# read_sdc only warns on a name that matches nothing, so the caller reads
# the SDC inside with_output_to_variable and hands the text over here. The
# read must stay at global level: inside a proc, OpenROAD dropped the port
# delays of the project's SDC without a message.
proc check_sdc_log {sdc_file log} {
  puts -nonewline $log
  set misses [regexp -all -inline -line {^.*(?:not found|no match|matches nothing).*$} $log]
  if {[llength $misses]} {
    foreach line $misses {
      puts "check: unmatched in $sdc_file: $line"
    }
    error "check: [llength $misses] names in $sdc_file match nothing"
  }
  if {![llength [all_clocks]]} {
    error "check: $sdc_file made no clock"
  }
  puts "check: every name in $sdc_file matches"
}

# Unconstrained endpoints, unclocked registers, loops and clock faults stop
# the stage. Ports without a delay are listed only: the asynchronous resets
# are bounded by set_max_delay and carry none.
proc check_constrained {} {
  with_output_to_variable ports { check_setup -verbose -no_input_delay -no_output_delay }
  set ports [string trim $ports]
  if {$ports ne ""} {
    puts "check: note: $ports"
  }
  with_output_to_variable log {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }

  # Once the tree is built, input ports that drive nothing (unused bits
  # of cfg_wdata) are listed as unconstrained endpoints, since their delay
  # refers to a register's clock pin. They are noted, not counted.
  set kept {}
  set idle {}
  foreach line [split [string trim $log] "\n"] {
    set name [string trim $line]
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input" &&
        [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
      lappend idle $name
    } elseif {![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
      lappend kept $line
    }
  }
  if {[llength $idle]} {
    puts "check: note: [llength $idle] input ports drive nothing: $idle"
  }
  set log [string trim [join $kept "\n"]]
  if {$log ne ""} {
    puts $log
    error "check: check_setup reports unconstrained or unclocked points"
  }
  puts "check: no unconstrained endpoint, unclocked register or loop"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A macro must be placed and fixed, inside the core, with its lower left
# corner on the site grid in x and on a row in y, and clear of every other
# macro.
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set row    [lindex [$block getRows] 0]
  set site   [$row getSite]
  set site_w [$site getWidth]
  set site_h [$site getHeight]
  set x0     [$core xMin]
  set y0     [$core yMin]
  set faults {}
  set boxes  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    set ox [$box xMin]
    set oy [$box yMin]
    if {($ox - $x0) % $site_w != 0 || ($oy - $y0) % $site_h != 0} {
      lappend faults "$name origin ($ox $oy) is off the placement grid"
    }
    foreach {other obox} $boxes {
      if {[$box xMin] < [lindex $obox 2] && [lindex $obox 0] < [$box xMax] &&
          [$box yMin] < [lindex $obox 3] && [lindex $obox 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    foreach fault $faults {
      puts "check: macro: $fault"
    }
    error "check: [llength $faults] illegal macros"
  }
  puts "check: [expr {[llength $boxes] / 2}] macros placed legally"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of every instance must sit on a supply net that carries
# grid wires.
proc check_supply_pins {} {
  set block  [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type || [llength [$net getSWires]] == 0} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], which has no grid"
      }
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "check: supply: $fault"
    }
    error "check: [llength $faults] supply pins unconnected"
  }
  puts "check: every supply pin is on the grid"
}
