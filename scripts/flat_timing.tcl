# ============================================================================
# flat_timing.tcl
# Flat timing of the top with every partition copy
# ============================================================================

# Exits with status 1 on negative setup or hold slack at either corner.
# With STEP=parasitics it only writes a level's netlist and SPEF.

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common/platform.tcl
source $flow_dir/common/checks.tcl

proc require_file {name} {
  if {![file exists $name]} {
    error "flat: missing input $name"
  }
  return $name
}

# ----------------------------------------------------------------------------
# Parasitics of one level
# ----------------------------------------------------------------------------

# A routed database is extracted with the kit's rules. A database without
# wires gets the placement estimate, and the note beside the SPEF says so.
if {[info exists ::env(STEP)] && $::env(STEP) eq "parasitics"} {
  source [require_file $::env(SETTINGS)]
  read_db [require_file $::env(IN_DB)]
  read_platform_libs $macro_masters SS
  source $flow_dir/common/rc.tcl

  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {$wired} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SPEF)
    set origin "extracted from $::env(IN_DB) ($wired routed nets)"
  } else {
    estimate_parasitics -placement -spef_file $::env(SPEF)
    set origin "estimated from the placement of $::env(IN_DB)"
  }
  write_verilog $::env(NETLIST_OUT)
  set note [open $::env(SPEF).source w]
  puts $note $origin
  close $note
  puts "flat: parasitics $origin"
  exit 0
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

set mode     $::env(MODE)
set corners  {SS FF}
set top_spef [require_file $::env(TOP_SPEF)]
set port_spef [require_file $::env(PORT_SPEF)]

source [require_file $::env(PORT_SETTINGS)]
set port_macros $macro_masters
source [require_file $::env(TOP_SETTINGS)]
set macros [concat $port_macros $macro_masters]

define_corners {*}$corners
foreach corner $corners {
  read_platform_libs $macros $corner $corner
}

# The partition's netlist defines the module igb_port, so every copy in the
# top's netlist links to the same routed cells.
read_verilog [require_file $::env(TOP_NETLIST)]
read_verilog [require_file $::env(PORT_NETLIST)]
link_design igb_top

set copies [lsort [lmap cell [get_cells -filter "ref_name == igb_port" *] {get_full_name $cell}]]
if {![llength $copies]} {
  error "flat: no instance of igb_port in the top's netlist"
}
if {![get_property [get_cells [lindex $copies 0]] is_hierarchical]} {
  error "flat: [lindex $copies 0] did not link to the partition's netlist"
}

# Fill and tap cells have no Liberty and become empty boxes. Any other
# unlinked cell would hide a path.
set masters {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  dict set masters [get_property $cell ref_name] 1
}
set empty {}
foreach master [dict keys $masters] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $master] && [get_lib_cells -quiet */$master] eq ""} {
    lappend empty $master
  }
}
if {[llength $empty]} {
  error "flat: cells without Liberty: $empty"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The parasitics go in before the SDC, so that its port delays refer to the
# routed clock arrivals. The top's file is read again after the SDC because
# set_load on the top's outputs is timed wrongly until it is.
read_spef $top_spef
foreach copy $copies {
  read_spef -path $copy $port_spef
}

set ::clock_tree_built 1
with_output_to_variable sdc_log { read_sdc [require_file $::env(SDC)] }
check_sdc_log $::env(SDC) $sdc_log
set_propagated_clock [all_clocks]
read_spef $top_spef

# The partition's own constraints bound every path between rx_clk and
# core_clk to one core period with no hold check, and the top's constraints
# leave those crossings to the partition. Each rx clock reaches only its own
# partition, so the same rule is set here on each pair of clocks.
set crossings 0
if {[llength [get_clocks -quiet core_clk]]} {
  set core_period [get_property [get_clocks core_clk] period]
  foreach rx_clock [get_clocks -quiet rx_clk_*] {
    set_max_delay -ignore_clock_latency $core_period -from $rx_clock -to [get_clocks core_clk]
    set_false_path -hold -from $rx_clock -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $rx_clock
    set_false_path -hold -from [get_clocks core_clk] -to $rx_clock
    incr crossings
  }
}

# In the shift mode scan_clk reaches a partition's two clock pins through
# different trees, and the synchronizers' first stages see the skew between
# them as hold on their functional inputs. Every scan flop takes its scan
# input while scan_en is high, so those inputs are never captured in this
# mode: the scan shift check forces X on them for the whole shift and every
# chain still shifts clean (Project checks, section 2.2). Their hold checks
# are left out in this mode alone, and the pins must be found.
set shift_exempt {}
if {[llength [get_clocks -quiet scan_clk]] && ![llength [get_clocks -quiet core_clk]]} {
  set shift_exempt [get_pins -quiet u_port*/u_sync_*.stage1*/D]
  if {![llength $shift_exempt]} {
    error "flat: no synchronizer first stage found for the shift-mode exception"
  }
  set_false_path -hold -to $shift_exempt
  puts "flat: shift-mode hold left out at [llength $shift_exempt] synchronizer first stages"
}

# The FIFO macros have a typical view only, and the partition's constraints
# derate them by 10% both ways. The top's constraints do not name them.
foreach master $port_macros {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$master]
}

# Tie cells and outputs that drive nothing have no wire in either file.
# Every other driver must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  if {[regexp {^TIE} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set report [open $::env(REPORT) w]
puts $report "# Generated by scripts/flat_timing.tcl, mode $mode"
puts $report ""
puts $report [format "%-16s %s" constraints $::env(SDC)]
puts $report [format "%-16s %s" top_netlist $::env(TOP_NETLIST)]
set origin "written by the top's final stage"
if {[file exists $top_spef.source]} {
  set origin [string trim [exec cat $top_spef.source]]
}
puts $report [format "%-16s %s (%s)" top_parasitics $top_spef $origin]
puts $report [format "%-16s %s" port_netlist $::env(PORT_NETLIST)]
puts $report [format "%-16s %s" port_parasitics $port_spef]
puts $report [format "%-16s %s" copies $copies]
puts $report [format "%-16s %d clock pairs" crossings $crossings]
puts $report [format "%-16s %d, %d of them with loads" unannotated $unannotated [llength $bare]]

set failures {}
if {[llength $bare]} {
  lappend failures "[llength $bare] drivers with loads have no parasitics, first [lindex $bare 0]"
}

puts $report ""
puts $report [format "%-6s %10s %12s %8s %10s %12s %8s" corner setup_ps tns_ps failing hold_ps hold_tns_ps failing]
foreach corner $corners {
  set row [list $corner]
  foreach side {max min} {
    set worst [worst_slack -$side -corner $corner]
    set total [total_negative_slack -$side -corner $corner]
    set failing [llength [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max -0.001]]
    lappend row $worst $total $failing
    if {$worst < 0} {
      lappend failures [format "%s %s slack %.1f ps on %d endpoints" $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $failing]
    }
  }
  puts $report [format "%-6s %10.1f %12.1f %8d %10.1f %12.1f %8d" {*}$row]
}

# ----------------------------------------------------------------------------
# Paths across partition boundaries
# ----------------------------------------------------------------------------

# The levels that a path passes, in order: top or a partition copy. The
# path was found through the pins of THROUGH.
proc level_of {name copies} {
  foreach copy $copies {
    if {[string match $copy/* $name]} {
      return $copy
    }
  }
  return top
}

proc path_levels {path through copies} {
  set start [level_of [get_full_name [get_property $path startpoint]] $copies]
  set end   [level_of [get_full_name [get_property $path endpoint]] $copies]
  set levels [list $start]
  if {$through ni [list $start $end]} {
    lappend levels $through
  }
  if {$end ne [lindex $levels end]} {
    lappend levels $end
  }
  return [join $levels " > "]
}

set path_count 10
set detail [open $::env(REPORT).paths w]
foreach corner $corners {
  foreach side {max min} {
    puts $detail "# $corner, [expr {$side eq "max" ? "setup" : "hold"}], worst path"
    with_output_to_variable text {
      report_checks -path_delay $side -corner $corner -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 1
    }
    puts $detail $text

    set found {}
    foreach copy $copies {
      foreach path [find_timing_paths -through [get_pins $copy/*] -path_delay $side -corner $corner \
          -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
        set key "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
        if {![dict exists $found $key]} {
          dict set found $key [list [get_property $path slack] $path $copy]
        }
      }
    }
    set ranked [lsort -real -index 0 [dict values $found]]
    puts $report ""
    puts $report "Worst paths across a partition boundary, [expr {$side eq "max" ? "setup" : "hold"}], $corner"
    puts $report [format "%10s  %-24s %s" slack_ps levels "startpoint > endpoint"]
    foreach item [lrange $ranked 0 [expr {$path_count - 1}]] {
      lassign $item slack path through
      puts $report [format "%10.1f  %-24s %s > %s" $slack [path_levels $path $through $copies] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if {![llength $ranked]} {
      lappend failures "no $side path crosses a partition boundary at $corner"
      continue
    }
    set worst [lindex $ranked 0 1]
    puts $detail "# $corner, [expr {$side eq "max" ? "setup" : "hold"}], worst path across a boundary"
    with_output_to_variable text {
      report_checks -path_delay $side -corner $corner -from [get_property $worst startpoint] \
        -to [get_property $worst endpoint] -format full_clock_expanded -fields {capacitance slew fanout} -digits 1
    }
    puts $detail $text
  }
}
close $detail

puts $report ""
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "FAIL flat timing, mode $mode" : "PASS flat timing, mode $mode"}]
close $report
puts [exec cat $::env(REPORT)]
exit [expr {[llength $failures] ? 1 : 0}]
