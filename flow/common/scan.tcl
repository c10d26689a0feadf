# ============================================================================
# scan.tcl
# Scan flop swap by odb
# ============================================================================

# Every DFFHQNxN becomes SDFHxN of the same threshold, with D, CLK and QN on
# their old nets. SE and SI are tied low until the chains are stitched, one
# tie cell to each GROUP flops in netlist order, so that a tie lands near
# its flops. Flops whose name matches one of PATTERNS keep their master.
# Any other register without a scan twin is an error.
proc swap_scan_flops {keep_patterns tie_master group} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set tie   [$db findMaster $tie_master]
  if {$tie eq "NULL"} {
    error "tie cell $tie_master not found"
  }
  foreach term [$tie getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
      set tie_pin [$term getName]
    }
  }

  set swapped 0
  set kept    {}
  set refused {}
  set tie_net "NULL"
  set tie_nets {}
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      continue
    }
    set held 0
    foreach pattern $keep_patterns {
      if {[string match $pattern $name]} {
        set held 1
      }
    }
    if {$held} {
      lappend kept $name
      continue
    }
    if {[string match SDFH* $master]} {
      continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
      lappend refused "$name ($master)"
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      lappend refused "$name ($master)"
      continue
    }

    # Record the pins, then rebuild the flop under its own name.
    set nets {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {D CLK QN}} {
        dict set nets $pin [$iterm getNet]
      }
    }
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    if {$module ne "NULL"} {
      $module addInst $flop
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }

    if {$swapped % $group == 0} {
      set index   [expr {$swapped / $group}]
      set tie_net [odb::dbNet_create $block scan_tie_net_$index]
      lappend tie_nets $tie_net
      set cell    [odb::dbInst_create $block $tie scan_tie_$index]
      [$cell findITerm $tie_pin] connect $tie_net
    }
    [$flop findITerm SE] connect $tie_net
    [$flop findITerm SI] connect $tie_net
    incr swapped
  }

  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  puts "scan swap: $swapped flops to SDFH, [llength $kept] kept off the chains, [expr {($swapped + $group - 1) / $group}] tie cells"
  foreach name $kept {
    puts "  kept: $name"
  }
  if {[llength $refused]} {
    foreach name $refused {
      puts "  no scan twin: $name"
    }
    error "[llength $refused] registers have no scan twin"
  }
  return $swapped
}
