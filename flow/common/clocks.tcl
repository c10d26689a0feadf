# ============================================================================
# clocks.tcl
# Clock arrivals and the early macro branches
# ============================================================================

# Arrivals are the timer's latest rising clock arrival at each pin, so the
# clocks must be propagated and the parasitics estimated or read.

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Clock pins of flip-flops (scan flops and reset synchronizers) on CLOCK,
# as a list of {pin arrival}.
proc flop_clock_arrivals {clock} {
  set arrivals {}
  foreach cell [get_cells -hierarchical -filter "is_sequential == true"] {
    if {![regexp {^(SDF|DFF)} [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {$clock ni $clocks} {
      continue
    }
    lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

# Minimum, maximum and mean of the second field of each item.
proc arrival_spread {arrivals} {
  if {![llength $arrivals]} {
    error "clocks: no arrivals to measure"
  }
  set values [lmap item $arrivals {lindex $item 1}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
}

# The clock gate whose output drives ITERM's net, or an empty string.
proc macro_pin_gate {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver getIoType] eq "OUTPUT" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [$driver getInst]
    }
  }
  return ""
}

# The iterm by which a macro clock pin hangs on its tree: the pin itself,
# or the clock input of the gate that drives it.
proc macro_pin_sink {iterm} {
  set gate [macro_pin_gate $iterm]
  if {$gate eq ""} {
    return $iterm
  }
  return [$gate findITerm CLK]
}

# Clock pins of the macros of MASTER, as a dict from pin name to the clock
# port whose net drove the pin, or the pin's gate, in the netlist.
proc macro_clock_pins {master} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [[macro_pin_sink $iterm] getNet]
      if {$net eq "NULL"} {
        continue
      }
      dict set pins [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

# Hangs a macro clock pin on BRANCH at x, y. An ungated pin gets a driver
# of DRIVER_MASTER named NAME. A gated pin keeps its gate as its driver:
# the gate becomes GATE_MASTER, stands at x, y, and its clock input joins
# the branch.
proc hang_macro_pin {iterm driver_master gate_master name branch x y} {
  set block [ord::get_db_block]
  set gate  [macro_pin_gate $iterm]
  if {$gate eq ""} {
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $driver_master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$driver findITerm Y] connect $net
    [$driver findITerm A] connect $branch
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    return
  }
  [$iterm getNet] setSigType CLOCK
  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  set clock [$gate findITerm CLK]
  $clock disconnect
  $clock connect $branch
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------------

# Nets of the tree below the port ROOT that a buffer drives in true
# polarity, ahead of any clock gate, as a list of {net driver_pin x y}.
proc clock_tree_nets {root} {
  set block [ord::get_db_block]
  set front [list [list [[$block findBTerm $root] getNet] 0]]
  set nets  {}
  set seen  {}
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            set flip [expr {[string match *INV* $master] ? !$inverted : $inverted}]
            lappend next [list [$out getNet] $flip]
            if {!$flip} {
              lassign [$out getAvgXY] found x y
              lappend nets [list [[$out getNet] getName] "[$inst getName]/[[$out getMTerm] getName]" $x $y]
            }
          }
        }
      }
    }
    set front $next
  }
  return $nets
}

# A coordinate moved inside the core, STEP sites apart for a chain.
proc clamp_to_core {value step {axis x}} {
  set core [[ord::get_db_block] getCoreArea]
  set site 54
  if {$axis eq "x"} {
    set low  [$core xMin]
    set high [expr {[$core xMax] - 10 * $site}]
  } else {
    set low  [$core yMin]
    set high [expr {[$core yMax] - 270}]
  }
  set value [expr {min(max($value, $low), $high)}]
  if {$axis eq "x" && $value > ($low + $high) / 2} {
    return [expr {$value - $step * 6 * $site}]
  }
  return [expr {$value + $step * 6 * $site}]
}

# ----------------------------------------------------------------------------
# Early macro branches
# ----------------------------------------------------------------------------

# The macro pins of one clock share a branch of their own: a driver at
# the port or tree net whose arrival lands the pins closest to the flops'
# mean arrival less OFFSET, behind a chain of delay buffers beside it. The
# driver keeps the source's own wire short and drives the long wire to the
# column. The branch is rebuilt with the measured delays until the
# pins' mean arrival is within TOLERANCE of the aim. Returns the flops'
# and the pins' mean arrival.
proc hang_macro_pins {pins root offset tolerance budget branch_master driver_master gate_master delay_master} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set driver [[ord::get_db] findMaster $branch_master]
  set delay  [[ord::get_db] findMaster $delay_master]

  # Pins and their middle.
  set iterms {}
  set xs {}
  set ys {}
  foreach pin $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set pin_name  [string range $pin [expr {[string last / $pin] + 1}] end]
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    lappend iterms $iterm
    lappend xs $x
    lappend ys $y
  }
  set mid_x [expr {[tcl::mathfunc::max {*}$xs] + round(0.5 * $dbu)}]
  set mid_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set stem  ${root}_macro

  # Each pin has its own driver beside it, since a macro clock pin loads
  # 25 fF and one driver for the column slewed the far pins by 120 ps.
  set branch [odb::dbNet_create $block ${stem}_net]
  $branch setSigType CLOCK
  set index 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    hang_macro_pin $iterm $driver_master $gate_master ${stem}_pin_$index $branch [expr {$x + round(0.5 * $dbu)}] $y
    incr index
  }

  # First guess: 50 ps for the two drivers and the wires, 12 ps a delay
  # buffer and 0.2 ps a micron from the source.
  set base  50.0
  set step  12.0
  set chain {}
  set port  [$block findBTerm $root]
  lassign [$port getFirstPinLocation] found port_x port_y
  set root_delays 0
  set previous {}
  for {set round 0} {$round < 8} {incr round} {
    lassign [arrival_spread [flop_clock_arrivals $root]] low high flop_mean
    set aim [expr {$flop_mean - $offset}]
    set port_net [[$port getNet] getName]
    set candidates [list [list $port_net [get_property [get_ports $root] arrival_max_rise] $port_x $port_y]]
    foreach item [clock_tree_nets $root] {
      lassign $item net pin x y
      if {[string match ${stem}* $net]} {
        continue
      }
      lappend candidates [list $net [get_property [get_pins $pin] arrival_max_rise] $x $y]
    }

    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      set distance [expr {(abs($x - $mid_x) + abs($y - $mid_y)) / double($dbu)}]
      for {set depth 0} {$depth <= 10} {incr depth} {
        set cost [expr {abs($arrival + $base + 0.2 * $distance + $depth * $step - $aim)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $candidate $depth $distance]
        }
      }
    }
    if {$round > 0 && $best eq $previous} {
      break
    }
    set previous $best
    lassign $best candidate depth distance
    lassign $candidate source_net source_arrival source_x source_y
    puts [format "clocks: %s macro branch from %s (%.1f ps) with %d delay buffers" $root $source_net $source_arrival $depth]

    # Old chain out, new chain in, from the driver back to the source.
    foreach inst $chain {
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL" && $out ne $branch} {
        odb::dbNet_destroy $out
      }
    }
    set chain {}
    set net $branch
    for {set i 0} {$i <= $depth} {incr i} {
      set master [expr {$i == 0 ? $driver : $delay}]
      set inst [odb::dbInst_create $block $master ${stem}_${round}_$i]
      [$inst findITerm Y] connect $net
      $inst setLocation [clamp_to_core $source_x [expr {$i + 1}]] [clamp_to_core $source_y 0 y]
      $inst setPlacementStatus PLACED
      lappend chain $inst
      if {$i < $depth} {
        set net [odb::dbNet_create $block ${stem}_net_${round}_$i]
        $net setSigType CLOCK
        [$inst findITerm A] connect $net
      }
    }
    [[lindex $chain end] findITerm A] connect [$block findNet $source_net]

    # Measure, and correct the drivers' and the delay buffers' figures.
    estimate_parasitics -placement
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [list $pin [get_property [get_pins $pin] arrival_max_rise]]
    }
    lassign [arrival_spread $arrivals] low high mean
    if {$depth > 0} {
      set into [get_property [get_pins [[lindex $chain end] getName]/Y] arrival_max_rise]
      set out  [get_property [get_pins [[lindex $chain 0] getName]/Y] arrival_max_rise]
      set step [expr {($out - $into) / double($depth)}]
    }
    set base [expr {$mean - $source_arrival - $depth * $step - 0.2 * $distance}]
    lassign [arrival_spread [flop_clock_arrivals $root]] flop_low flop_high flop_mean
    puts [format "clocks: round %d, %s flops %.1f ps, macro pins %.1f to %.1f ps, offset %.1f ps" \
      $round $root $flop_mean $low $high [expr {$mean - $flop_mean}]]
    set miss [expr {$mean - $flop_mean + $offset}]
    if {abs($miss) <= $tolerance} {
      break
    }

    # Even the shortest branch from the port is late, so the tree itself
    # waits one delay buffer longer behind the port, where its flops'
    # latest arrival leaves room in BUDGET for that buffer.
    if {$miss > $tolerance && $source_net eq $port_net && $depth == 0 &&
        $flop_high + $step + 10.0 <= $budget} {
      set wait [odb::dbInst_create $block $delay ${root}_tree_delay_$root_delays]
      set tree [odb::dbNet_create $block ${root}_tree_net_$root_delays]
      $tree setSigType CLOCK
      foreach iterm [[$port getNet] getITerms] {
        if {[$iterm getInst] ne [lindex $chain end]} {
          $iterm disconnect
          $iterm connect $tree
        }
      }
      [$wait findITerm A] connect [$port getNet]
      [$wait findITerm Y] connect $tree
      $wait setLocation [clamp_to_core $port_x [expr {$root_delays + 2}]] [clamp_to_core $port_y 1 y]
      $wait setPlacementStatus PLACED
      incr root_delays
      estimate_parasitics -placement
      puts "clocks: $root tree delayed by $root_delays buffers at the port"
    }
  }

  # A delay buffer moves the pins by 12 to 40 ps, more than the
  # tolerance, so the branch's driver and gates then take the threshold
  # flavour that lands the pins nearest the aim.
  set gates {}
  foreach iterm $iterms {
    set gate [macro_pin_gate $iterm]
    if {$gate ne ""} {
      lappend gates $gate
    }
  }
  lassign [arrival_spread [flop_clock_arrivals $root]] flop_low flop_high flop_mean
  set mean [tune_flavours [list [list [lindex $chain 0]] $gates] $pins [expr {$flop_mean - $offset}]]
  puts [format "clocks: %s flavours set, macro pins %.1f ps, offset %.1f ps" $root $mean [expr {$mean - $flop_mean}]]
  return [list $flop_mean $mean]
}

# Mean arrival of PINS, each a full pin name
proc pins_mean_arrival {pins} {
  lassign [arrival_spread [lmap pin $pins {list $pin [get_property [get_pins $pin] arrival_max_rise]}]] low high mean
  return $mean
}

# The master of the same cell in another threshold flavour (R, L or SL)
proc flavour_master {master flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" name
  return [[ord::get_db] findMaster $name]
}

# Tries every threshold flavour for each group of GROUPS (a list of
# instance lists whose members change together) and keeps the set that
# lands the mean arrival of PINS nearest AIM. Returns that mean.
proc tune_flavours {groups pins aim} {
  set groups [lsearch -all -inline -not -exact $groups {}]
  set masters [lmap group $groups {lmap inst $group {[$inst getMaster] getName}}]
  set best_cost 1e9
  set best {}
  set count [expr {round(pow(3, [llength $groups]))}]
  for {set code 0} {$code < $count} {incr code} {
    set choice {}
    set rest $code
    foreach group $groups names $masters {
      set flavour [lindex {L SL R} [expr {$rest % 3}]]
      set rest [expr {$rest / 3}]
      foreach inst $group name $names {
        set master [flavour_master $name $flavour]
        if {$master ne "NULL" && [$master getName] ne [[$inst getMaster] getName]} {
          $inst swapMaster $master
        }
      }
      lappend choice $flavour
    }
    set cost [expr {abs([pins_mean_arrival $pins] - $aim)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $choice
    }
  }
  foreach group $groups names $masters flavour $best {
    foreach inst $group name $names {
      set master [flavour_master $name $flavour]
      if {$master ne "NULL"} {
        $inst swapMaster $master
      }
    }
  }
  return [pins_mean_arrival $pins]
}

# Sets the flavours of each macro branch of MASTER again on the present
# parasitics: the branch's driver and the pins' gates.
proc retune_macro_branches {master offset} {
  set groups {}
  dict for {pin net} [macro_clock_pins $master] {
    dict lappend groups $net $pin
  }
  dict for {net pins} $groups {
    set root [regsub {_macro_net$} $net ""]
    set driver [[[[ord::get_db_block] findNet $net] getFirstOutput] getInst]
    set gates {}
    foreach pin $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set pin_name  [string range $pin [expr {[string last / $pin] + 1}] end]
      set gate [macro_pin_gate [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]]
      if {$gate ne ""} {
        lappend gates $gate
      }
    }
    lassign [arrival_spread [flop_clock_arrivals $root]] low high flop_mean
    set before [pins_mean_arrival $pins]
    set mean [tune_flavours [list [list $driver] $gates] $pins [expr {$flop_mean - $offset}]]
    puts [format "clocks: %s branch offset %.1f ps, %.1f ps with flavours set again" $root \
      [expr {$before - $flop_mean}] [expr {$mean - $flop_mean}]]
  }
}

